R03 Placement of both partitions
================================

Both partitions were taken through floorplan, scan swap, power grid, global
placement, scan stitching and detailed placement at their starting utilization.

===========  ================  ===========  ======  ====  ============
Level        Core um           Utilization  WNS ps  TNS   SLVT share
===========  ================  ===========  ======  ====  ============
asu_bank     153.0 x 58.3      0.518        +76     0     4.7%
asu_ingress  153.0 x 149.3     0.500        +33     0     3.6%
===========  ================  ===========  ======  ====  ============

The bank's worst paths were its scan outputs against the partition port budget
(226 ps inside), then the integer loop from ``rd_alu_select_q`` to ``ex1_result_q``
at about +100 ps. The ingress's worst path ran from a receiver's valid register
through the allocator into ``bank_req_data``. Both netlists were proved equal to the
RTL with scan held off, and the floorplan check passed on both. Both are within the
specification's placement timing target, a worst setup slack of -56 ps or better
(Banyoles-ASU specification, Placement results), so no RTL change followed.
