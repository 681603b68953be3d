Integration notes
=================

Banyoles-ASU is delivered as one hard macro, ``asu_top``, placed eight times on the
GPU, once beside each HBM controller. The ports, protocols and registers are in the
interface guide, "Banyoles-ASU interface", and the design in "Banyoles-ASU
specification". These notes cover what chip integration must provide and what it
receives.

Hand-off views
--------------

The block comes in two revisions, the base revision and the one with the
deferred-eviction ECO, which changes only the bank partition, and that in metal
alone: it rewires spare cells that the base bank already holds, so every cell and
the front-end layers, V0 and M1 are the base's, and the masks of M2 to M6 and V1 to V5
are remade. The ECO revision therefore differs from the base in the bank's views and
in the top's GDS and timing, which contain the bank; the top's own layout, the
ingress and every pin are the same.
What differs at the ports is the eviction order, given in the interface guide's
section "Revisions". ``make handoff`` puts the views of the base revision into
``build/handoff/base/LEVEL`` and ``make handoff-eco`` those of the ECO revision into
``build/handoff/eco/LEVEL``. The ECO revision's top database, netlist and SPEF are the
base top's, and its GDS and Liberty views are made with the ECO bank's. ASAP7 has one
set of extraction rules, so the SPEF of every corner is the same extraction.

The ECO revision's top is signed off as the base top's layout, read from the base
top's DEF, with the ECO bank's timing views and GDS in each bank's place: timed in
both modes at both corners, its IR drop computed with the ECO bank's power, DRC and
LVS run on the GDS merged with the ECO bank's, and ``levels`` holding the ECO bank and
the ingress to their own sign-off. Its configuration has no ``[frozen]`` table, since
its layout is the base top's DEF itself; the frozen check stands in the ECO bank's
configuration, the level that the ECO changes. Flat timing and the clock tree across
levels are checked with the ECO bank's netlist and parasitics in all four banks.

==========  ==========================================  ====================================
View        ``asu_top``                                 ``asu_bank``, ``asu_ingress``
==========  ==========================================  ====================================
GDS         merged layout with the partitions and       routed layout
            macros
LEF         abstract, signal pins on M4 and M5 at the   abstract, signal pins on M4 and
            outline edges, power pins on M9             M5, power pins on M6
Liberty     timing model at the slow corner (SS,        timing model at the same corners,
            0.63 V, 100 C) and the fast corner          for sign-off of the top
Netlist     routed Verilog, partitions as cells         routed Verilog
SPEF        parasitics at each corner                   parasitics at each corner
SDC         ``func`` and ``shift`` modes                ``func`` and ``shift`` modes
==========  ==========================================  ====================================

For chip integration you need only the ``asu_top`` views. The partitions' views are
delivered for flat timing and for any later ECO.

Outline and pins
----------------

``asu_top`` is an L, a rectangle of 342.144 x 345.60 um less a notch of 171.072 x
172.80 um at its north-east corner. Place the HBM controller in the notch, beside its
PHY. The outline is derived from the partitions' sizes, as the specification's
floorplan section shows.

=====================  ====================================================================
Edge                   Ports
=====================  ====================================================================
south                  ``plane_*``, plane 0 to 7 from west to east, on M5 between x 5.2 and
                       about 159 um
notch, facing south    ``axi_*``, on M5 at y = 172.80 um, from x 187.1 to 340.1 um
west                   ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``clk``,
                       ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``, on M4 from
                       y 155.4 to 169.7 um
=====================  ====================================================================

Request flit bits [127:122] of every plane are not read, and response flit bits
[63:50] are driven with zero.

Clocks and resets
-----------------

==============  ========================================================================
Signal          Requirement
==============  ========================================================================
``clk``         900 MHz in ``func``, 100 MHz in ``shift``. The block is timed with 35 ps
                of setup and 8 ps of hold uncertainty and 5% OCV.
``ring_clk``    250 MHz in ``func``, asynchronous to ``clk``, 100 MHz in ``shift``
``rst_n``       asynchronous, active low, at least 4 ``clk`` cycles long
``ring_rst_n``  asynchronous, active low, at least 4 ``ring_clk`` cycles long
==============  ========================================================================

``rst_n`` is also the reset of the AXI4 interface. Drive the HBM controller's AXI4
port reset from the same net, because a reset of either side alone abandons
transfers in flight that the other side still expects. The block's AXI4 valid and
ready outputs fall with the pin, at most 610 ps after it. Each reset is
synchronized inside the block. ``rst_n`` takes effect three to four edges after the pin changes,
because each partition registers it once more at its pin, and ``ring_rst_n`` two to
three edges after. A reset of one domain alone is allowed at any time, and its effect
is described in the interface guide.

The external delays at the ports, measured from the clock edge, must stay within the
block's budgets.

=============  ==================  ============================================
Ports          Input and output    Reason
               delay
=============  ==================  ============================================
``plane_*``    540 ps              the fabric switch is far away
``axi_*``      390 ps              the HBM controller sits in the notch
``ring_*``     1.6 ns              ``ring_clk`` period of 4 ns
=============  ==================  ============================================

Control ring
------------

Connect the eight instances and the ring master in one daisy chain. The master's
output drives ``ring_in_*`` of the first instance, each instance's ``ring_out_*``
drives ``ring_in_*`` of the next, and the last instance's ``ring_out_*`` returns to
the master. Tie ``ring_node_id`` of each instance to a different value from 0 to 7.
The order on the ring need not follow the numbers. Each instance adds one
``ring_clk`` cycle, so a frame goes round the ring in 8 cycles plus the master's own.
The hop from one instance's ``ring_out_*`` to the next instance's ``ring_in_*`` is
timed with the block's timing views. The wire and the ``ring_clk`` skew between the
two instances must fit the 4 ns period less the clock-to-output of ``ring_out_*`` and
the setup time of ``ring_in_*`` that those views give.

A ring reset of one instance never drops frames for the others, because the
pass-through register has no reset. You can therefore reset one instance's ring
domain without stopping the ring.

Plane link bring-up
-------------------

Connect plane ``p`` of the fabric to bit ``p`` of the ``plane_*`` vectors, and keep
the plane order from west to east along the south edge. After ``rst_n`` is released,
each link comes up as follows.

1. ``plane_link_up[p]`` is low while the core is in reset. The fabric sends nothing on
   the plane and clears its credit count for the link.
2. ``plane_link_up[p]`` rises within 6 cycles after the reset ends.
3. The ingress returns eight request credits, one pulse per cycle. The fabric may send
   one request flit for each credit it holds. One flit per cycle on a plane needs the
   fabric to turn a credit into a flit within 2 cycles.
4. The transmitter starts with no response credits. The fabric grants them with
   ``plane_rsp_credit[p]`` pulses, one response flit for each.

A response always returns on the plane that carried its request. The fabric may hold
back response credits on a plane, and the other planes then continue at full rate,
also when several planes hold back credits on different banks. A bank stops only
when two or more planes that hold back credits fill its pool, and then until the
fabric grants them credits again. The fabric must not make the return of response credits wait for
the block to accept further requests.

Power
-----

The power pins are ``VDD`` and ``VSS`` on M9, which with M8 carries only power. The
static IR-drop limit of 3% per rail is shared as 1% inside each partition and 2% in
the top's grid, measured from the block's M9 pins. The chip grid's own drop to those
pins comes on top and must be budgeted by chip integration.

Sign-off gives the block 89.75 mW on the testbench's workload run at 900 MHz,
142.5 mA at 0.63 V (run R35, release 3.1 at commit 5257314, typical corner). That figure is counted as the limits count it, and can be taken
apart from the power check's table of instances (``make power-breakdown``):

==============================  ==============  ====================  ==================  =========
Level                           Standard cells  SRAMs, Liberty power  Added estimates     Total
==============================  ==============  ====================  ==================  =========
``asu_bank`` (each of four)     4.64 mW         6.90 mW               6.40 mW             17.94 mW
``asu_ingress``                 14.96 mW        none                  none                14.96 mW
``asu_top``'s own cells         3.03 mW         none                  none                3.03 mW
whole block                     36.55 mW        27.60 mW              25.60 mW            89.75 mW
==============================  ==============  ====================  ==================  =========

Each SRAM's Liberty view carries internal and leakage power, which sign-off counts at
the workload's activity: about 1.09 mW for each of a bank's four 128 x 64 data macros,
whose read and write clocks are gated and open in about a fifth of the cycles, and
2.55 mW for its 64 x 28 tag macro, whose clock runs free. The limits then add a
full-load estimate for each SRAM on top of that, 1.5 mW for a data macro and 0.4 mW
for the tag macro, so each SRAM is counted twice. The top counts each partition as
the power of the partition's own sign-off run, 17.94 mW for each bank. Without the
added estimates, the block's figure is 64.15 mW. The ECO revision's bank draws 17.96
mW (4.66 mW of standard cells and the same SRAM figures) and the ECO block 89.83 mW,
counted the same way (R35). Sign-off's figures hold no decap; the decap's leakage is
estimated in the section "Spare cells and decap".

Feed the M9 pins from bumps placed as the specification's power section gives: each
rail's array has a 41.472 x 35.688 um pitch, the VDD array with a bump over the middle
of bank1 and bank0, the VSS array offset by half a pitch both ways, 55 VDD and 43 VSS
bumps of 16 um. With those bumps and the partitions' power the top's grid drops 0.70%
on VDD and 0.99% on VSS (run R35), within its 2% share. A bank's own grid drops
0.82% on VDD and 0.85% on VSS, the ingress's 0.27% and 0.31%, each within its 1%
share.
These drops, and the partitions' own, are computed from the power as signed off, which
counts each SRAM twice, so they are an upper bound for the workload's activity.

Spare cells and decap
---------------------

Every level holds spare cells for a late change in metal alone, and decap in the
free sites of its rows. The specification's section "Spare cells and decap" gives the
plan and its reasons; the figures are those of the spare-cell report (``make
check-spares LEVEL=...``) on the layouts of release 3.1 (run R35, commit 5257314).

===============  ======  ========  =========  ==============  ============  ===========
Level            Spares  Clusters  Tie cells  Farthest cell   Decap cells   Decap share
                                              from a cluster                of free area
===============  ======  ========  =========  ==============  ============  ===========
``asu_bank``     816     30        102        22.9 um         14,571        92.2%
``asu_ingress``  1,168   68        144        32.2 um         46,923        88.6%
``asu_top``      1,680   100       208        71.6 um         78,697        98.6%
===============  ======  ========  =========  ==============  ============  ===========

Spare inputs are tied low through tie cells of their cluster and spare outputs are
unloaded, so a change that takes a spare rewires its pins alone. Spare flops are scan
flops on ungated leaves of the clock tree and in the scan chains. The chain lengths
below count them.

Sign-off's power figures hold no decap, because the library's timing views have
none. Their leakage, estimated from the kit's transistor netlists and models at the
typical corner, is 0.19 uW a bank and 0.50 uW for the ingress (``make
decap-leakage``), a low estimate since the models give only gate tunnelling for a decap,
and negligible beside the block's power.

Scan
----

The block has 22 scan chains, listed in the interface guide. In ``shift`` mode, hold
``scan_en`` high and run both clocks at 100 MHz. ``scan_en`` is also the test enable
of every clock gate, so all gates are open during shift. Each scan cell inverts, so a
chain's output is its input inverted once for every flop that it passes. Every
``scan_out`` bit is gated with ``scan_en`` and reads 0 in functional mode.

=================  =====  ===============  ====================
Chains             Count  Flops per chain  Load time at 100 MHz
=================  =====  ===============  ====================
banks              16     1,565 to 1,566   15.7 us
ingress            4      4,093 to 4,094   40.9 us
top, ``clk``       1      2,008            20.1 us
top, ``ring_clk``  1      135              1.4 us
=================  =====  ===============  ====================

The chains count the spare flops. The ECO revision's two new registers take spare
flops that are already in the bank's chains, so its chains are the base's. The chains
are not balanced, so a full load takes the ingress chains' 40.9 us. The top-level chains of
the two clock domains are separate, so a pattern needs both clocks.
