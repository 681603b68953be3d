R04 Placement of the top
========================

The top was placed on its L (342.1 x 479.5 um less the 171.1 x 239.8 um north-east
notch) with the partitions as blocks from their placed abstracts.

The run missed the bound of -56 ps: WNS -269 ps, TNS -516 ps. Both failing endpoints
were ``scan_in[21]`` and ``scan_out[21]``::

    Startpoint: scan_in[21] (input port clocked by clk)
    Endpoint: ring-domain scan flop (clocked by ring_clk)

Chain 21 holds the ring-domain registers, but the functional and shift SDC timed its
ports against ``clk``. With those two ports on ``ring_clk`` the same placement gave
WNS +182 ps, TNS 0, the worst path then being an ingress pin to ``plane_link_up[3]``.
The SDC was fixed in commit 2149099. Global routing at this stage had no overflow; the tightest spot was
115% at the corner channel's east end. With a 5 um east margin on the partition
column instead of a 12 um channel, global routing had 258 overflows along bank2's
east edge, which is why the column has a 12 um channel on its east side.
