Integration notes
=================

Banyoles-ASU is delivered as one hard macro, ``asu_top``, placed eight times on the
GPU, once beside each HBM controller. The ports, protocols and registers are in the
interface guide, "Banyoles-ASU interface", and the design in "Banyoles-ASU
specification". These notes cover what chip integration must provide and what it
receives.

Hand-off views
--------------

The Makefile builds every view below for both revisions, the base revision and the
one with the deferred-eviction ECO. The ECO changes only the bank partition, so the
ECO revision differs from the base in the bank's views and in every top-level view
that contains the bank.

==========  ==========================================  ====================================
View        ``asu_top``                                 ``asu_bank``, ``asu_ingress``
==========  ==========================================  ====================================
GDS         merged layout with the partitions and       routed layout
            macros
LEF         abstract, pins on the outline edges,        abstract, signal pins up to M6
            power pins on M9
Liberty     timing model at the slow corner (SS,        timing model at the same corners,
            0.63 V, 100 C) and the fast corner          for sign-off of the top
Netlist     routed Verilog, partitions as cells         routed Verilog
SPEF        parasitics at each corner                   parasitics at each corner
SDC         ``func`` and ``shift`` modes                ``func`` and ``shift`` modes
==========  ==========================================  ====================================

For chip integration you need only the ``asu_top`` views. The partitions' views are
delivered for flat timing and for any later ECO.

Clocks and resets
-----------------

==============  ========================================================================
Signal          Requirement
==============  ========================================================================
``clk``         900 MHz in ``func``, 100 MHz in ``shift``. The block was timed with 35 ps
                of setup and 8 ps of hold uncertainty and 5% OCV.
``ring_clk``    250 MHz in ``func``, asynchronous to ``clk``, 100 MHz in ``shift``
``rst_n``       asynchronous, active low, at least 4 ``clk`` cycles long
``ring_rst_n``  asynchronous, active low, at least 4 ``ring_clk`` cycles long
==============  ========================================================================

``rst_n`` is also the reset of the AXI4 interface. Drive the HBM controller's AXI4
port reset from the same net, because a reset of either side alone abandons
transfers in flight that the other side still expects. Each reset is synchronized
inside the block, so it takes effect two to three edges after the pin changes. A
reset of one domain alone is allowed at any time, and its effect is described in the
interface guide.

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
The wire from one instance's ``ring_out_*`` to the next instance's ``ring_in_*``,
with the ``ring_clk`` skew between them, must fit the 1.6 ns budget.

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
2. ``plane_link_up[p]`` rises within 4 cycles after the reset ends.
3. The ingress returns eight request credits, one pulse per cycle. The fabric may send
   one request flit for each credit it holds.
4. The transmitter starts with no response credits. The fabric grants them with
   ``plane_rsp_credit[p]`` pulses, one response flit for each.

A response always returns on the plane that carried its request. The fabric may hold
back response credits on a plane, and the other planes then continue at full rate.
If two or more planes hold back credits at once, a bank can stop until the fabric
grants them again. The fabric must not make the return of response credits wait for
the block to accept further requests.

Power
-----

The power pins are ``VDD`` and ``VSS`` on M9, which with M8 carries only power. The
static IR-drop limit of 3% per rail is shared as 1% inside each partition and 2% in
the top's grid, measured from the block's M9 pins. The chip grid's own drop to those
pins comes on top and must be budgeted by chip integration.

The macros' power is estimated at 1.5 mW per 128 x 64 data macro and 0.4 mW per 64 x
28 tag macro, 25.6 mW for the block's 20 macros at full load. These are estimates,
because the macro models carry no power. The cell power comes from the testbench's
workload run, which has not been run yet.

Scan
----

The block has 22 scan chains, listed in the interface guide. In ``shift`` mode, hold
``scan_en`` high and run both clocks at 100 MHz. ``scan_en`` is also the test enable
of every clock gate, so all gates are open during shift. Each scan cell inverts, so a
chain's output is its input inverted once for every flop that it passes. The chains
are not balanced. The longest are the ingress's four, at about 3,900 flops each by
the present storage count, which take 39 us to load. The top-level chains of the two
clock domains are separate, so a pattern needs both clocks.
