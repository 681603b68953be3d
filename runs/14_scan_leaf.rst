R14 Scan chains by clock leaf
=============================

Hold repair added about a third of the bank's cells and 14,000 cells to the ingress,
most of them delay cells on shift paths between neighbouring chain flops on
different leaves of the clock tree. The chains were stitched by location after
global placement, before the tree existed, so a chain changed leaf at almost every
flop (4,783 of the bank's 6,225 links, 13,410 of the ingress's 15,637).

The chains are now stitched again after the tree is built and before hold repair
(``scan_leaf_stitch.tcl``, sourced by the tree stage of every level). Each domain's
flops are grouped by leaf net and the leaves ordered in the same stripes and
serpentines as before, so that a chain changes leaf only between groups. A link that
changes leaf still needs a delay cell unless the target leaf is about 6 ps earlier:
the 5% derate on the clock path that two leaves do not share costs about 0.09 ps a
ps of it, and in the balanced tree most neighbouring leaves differ by less than 5 ps.

Both partitions were built from the RTL of b5b6a63 twice, once with the old order and
once with the new one, and routed. Figures are the router's own final reports.

=============================  ===========  ===========  ============  ============
Figure                         Bank, old    Bank, new    Ingress, old  Ingress, new
=============================  ===========  ===========  ============  ============
leaf changes along the chains  4,783        691          13,410        3,280
delay cells from hold repair   5,798        2,064        13,835        6,017
cells                          24,527       20,779       87,822        79,968
cell area                      4,048.9 um2  3,798.5 um2  13,845.3 um2  13,340.3 um2
setup WNS, slow corner         +8.7 ps      +8.4 ps      +6.1 ps       +3.9 ps
hold WNS, fast corner          +3.5 ps      +8.4 ps      -2.7 ps       +8.0 ps
scan wire                      9.3 mm       17.3 mm      23.6 mm       62.7 mm
router violations              0            0            0             0
=============================  ===========  ===========  ============  ============

At the top the chains' leaf changes fell from 1,295 to 211, and the top keeps its
scan pins. The ingress's leaves hold about four flops each over 12 um, so any order
that keeps leaves together needs about 42 mm of scan wire there; it still routes with
no violation, and its setup margin fell by 2 ps. Two other orders were measured on
the placed databases and not taken: keeping sibling leaves together (bank 912 delay
cells, ingress 2,492, but 91 mm of scan wire and twice the global-route overflow in
the ingress), and splitting leaves at 5 um gaps in the ingress (6,914 delay cells,
42 mm). Power was not measured for the old order on this RTL. Sign-off's whole runs
of the new order (R16) read 34.57 mW for the bank and 15.02 mW for the ingress on the
workload, against 34.19 and 14.56 mW in the whole runs R10 and R11 of the old order,
whose RTL and floorplan were older; the longer scan wires load every flop's output,
which toggles in functional mode too, and the bank's two port input registers now
load on every edge.
