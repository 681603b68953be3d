R27 Power baseline: release 2.1's sign-off power by group and by unit
======================================================================

The layouts of the bank, the ingress and the top were rebuilt from the flow at
commit 503a456, which builds the same layouts as release 2.1 (commit d60d0eb):
``make -j2 asu_bank-backend asu_ingress-backend`` in 2 minutes 53 seconds and
``make asu_top-gds`` in 1 minute 14 seconds. Sign-off's power check then ran alone
on each level, ``signoff run signoff/LEVEL.toml -j 4 --only power --out
build/signoff/LEVEL-full``, and passed at each (190 s for the bank, 787 s for the
ingress and 88 s for the top, each SIGNOFF PARTIAL since nothing else ran). The
totals are release 2.1's::

    asu_bank-base     figures: power_mw=34.491
    asu_ingress-base  figures: power_mw=15.17
    asu_top-base      figures: power_mw=156.19

``make power-breakdown POWER_CONFIGS="asu_bank asu_ingress asu_top"`` took each run
apart and wrote ``power_breakdown.txt`` and ``.csv`` beside it. The clock network is
traced from the clock ports through the netlist, across buffers, inverters and clock
gates as their Liberty functions give them. At every level it holds the same
instances as sign-off's own clock group, and the cell and instance name patterns
(``clkbuf*``, ``ICG*``, ``SDF*``) agree with it. The groups add up to sign-off's total
and, term by term, to its own figures, as in the bank's lines::

    clock_power_mw          1.384 = clock tree + clock gates + their leakage 1.349 + 0.033 + 0.003   equal
    sequential_power_mw     2.676 = registers' internal + outputs + leakage  2.479 + 0.174 + 0.023   equal
    combinational_power_mw  1.364 = combinational logic + its leakage        1.335 + 0.030           equal
    macro_power_mw         29.066 = macros' Liberty + added + partitions     22.666 + 6.400 + 0.000  equal

The activity is that of the whole workload run, 4,153 cycles at 1.111 ns: reset, 913
cycles that warm 64 lines, about 2,800 cycles of hits from every plane to every bank,
then the drain and the read-back. Every share of cycles below is of that run. After
the warm-up the workload has no misses, so the fill, eviction and replay paths are
idle. The macros' figures rest on the kit's typical SRAM views and on the added
full-load estimates, so they are estimates.

By group
--------

Power in mW. The top's column holds its own cells, with each partition at the power
that its configuration names.

=================================================  ==============  ===========  ===========
Group                                              asu_bank        asu_ingress  asu_top
=================================================  ==============  ===========  ===========
SRAM macros, Liberty power (their clock pins)      22.67 (21.79)
SRAM macros, added estimates                       6.40
Partitions (4 x 34.49 + 15.17)                                                  153.13
Clock tree buffers and inverters                   1.35            3.47         0.84
Clock gates                                        0.03            0.09         0.01
Registers, internal                                **2.48**        5.27         0.30
Registers' outputs, switching                      0.17            0.54         0.01
Combinational logic (in buffers and inverters)     1.33 (0.80)     **5.61**     **1.86**
                                                                   (3.97)       (1.85)
Leakage of the standard cells                      0.06            0.19         0.04
Standard cells                                     5.42            15.17        3.06
Total, equal to sign-off's                         34.49           15.17        156.19
=================================================  ==============  ===========  ===========

The largest standard-cell group of each level is in bold: register internal power in
the bank (46% of its cells' 5.42 mW), combinational logic in the ingress (37%) and at
the top (61% of its own 3.06 mW).

By unit
-------

Cells without a hierarchical name (the synthesized logic, the repair and port
buffers and the clock tree) are shared among the units whose registers, clock gates,
macros or partitions they reach, by pins: 2.72 mW in the bank, 9.21 in the ingress
and 2.73 at the top.

Bank, in mW (macros: the SRAMs' Liberty power and the added estimates):

============================  ======  ======  =====  =======  ======  =====  =====
Unit                          Total   Macros  Clock  Reg int  Reg sw  Logic  Leak
============================  ======  ======  =====  =======  ======  =====  =====
u_data_array                  26.756  26.114  0.135                   0.506
u_tag_array                   3.316   2.952   0.129  0.217            0.017  0.001
u_pipeline                    1.860           0.443  0.798    0.119   0.493  0.008
u_pipeline.u_fp_add           0.194           0.020  0.061    0.011   0.101  0.002
u_replay_queue                0.952           0.211  0.628            0.100  0.013
u_replay_queue.g_entry[*]     0.367           0.033  0.240            0.086  0.008
u_input_queue                 0.742           0.198  0.422    0.038   0.079  0.004
u_issue                       0.423           0.126  0.160    0.013   0.110  0.014
u_fill_buffer                 0.208           0.074  0.106    0.003   0.023  0.002
u_evict_buffer                0.107           0.010  0.091            0.001  0.006
u_miss_unit                   0.047           0.016  0.023            0.005  0.003
spares, reset flop, no unit   0.079           0.041  0.035                   0.003
============================  ======  ======  =====  =======  ======  =====  =====

Ingress, in mW (each row sums the copies of an array):

===============================  =====  =====  =======  ======  =====  =====
Unit                             Total  Clock  Reg int  Reg sw  Logic  Leak
===============================  =====  =====  =======  ======  =====  =====
g_receiver[*].u_receiver (8)     4.568  1.416  1.968    0.186   0.958  0.041
  of which u_buffer              2.829  0.922  1.296    0.122   0.453  0.035
g_pool[*].u_pool (4)             4.091  1.115  1.874    0.188   0.885  0.028
g_allocator[*].u_allocator (4)   3.787  0.509  0.955    0.078   2.161  0.084
g_transmitter[*].u_transmitter   2.488  0.363  0.396    0.085   1.608  0.036
(8)
spares, reset flop, no unit      0.237  0.153  0.081            0.000  0.002
===============================  =====  =====  =======  ======  =====  =====

Top, in mW (partitions at their configured power, with the top's cells that lead to
them):

============================  =======  =========  =====  =======  ======  =====  =====
Unit                          Total    Partition  Clock  Reg int  Reg sw  Logic  Leak
============================  =======  =========  =====  =======  ======  =====  =====
u_bank0 to u_bank3            138.951  137.960    0.040                   0.944  0.006
u_ingress                     16.032   15.170     0.013                   0.844  0.004
u_axi_unit                    0.484               0.276  0.148    0.006   0.033  0.020
u_ring_node                   0.083               0.020  0.025    0.002   0.035  0.001
u_registers                   0.080               0.067  0.009                   0.003
reset synchronizers           0.011               0.008  0.003
spares, reset flop, no unit   0.552               0.430  0.119                   0.003
============================  =======  =========  =====  =======  ======  =====  =====

Bank: register internal power
-----------------------------

The bank's 2.48 mW of register internal power has three likely causes, each read
from the workload's activity (``power_breakdown.txt`` lists the registers by unit and
group, and each clock gate's share of cycles).

- Registers on the free-running clock that hold their value. 672 registers are
  clocked on every edge and change in fewer than 1% of cycles, and draw 0.76 mW, 31%
  of the group. They are the replay queue's own state (342 flops and 0.39 mW, of which
  the 16 x 16 age matrix ``older_q`` is 256 flops and 0.29 mW), the tag array's
  ``valid_q``, ``dirty_q`` and ``pending_q`` (192 flops, 0.22 mW, no output toggle in
  the run) and the 30 spare flops with the reset register (0.035 mW). None of them
  sits behind a clock gate.
- The 125-bit request is registered five times. ``u_input_queue.in_data_q`` loads on
  every edge (0.171 mW). The input queue's entry at the write pointer,
  ``g_entry[3]``, loads in 73.8% of cycles (0.138 mW) while the other seven entries
  load in 0.0 to 0.2%, so the queue held a request in almost no cycle and nearly every
  copy that entry 3 takes is never read. ``is_data_q``, ``m_data_q`` and ``rd_data_q``
  load in 76.1% of cycles (0.141 mW each). Together 625 flops draw 0.73 mW, and their
  outputs change 0.23 times a bit a cycle.
- Stopped registers still draw power from their data inputs. 4,270 registers whose
  clocks pulse in fewer than 1% of cycles draw 0.44 mW, because their D inputs follow
  shared write buses that change 0.20 times a cycle on average: the replay queue's 16
  entries (2,000 flops, 0.24 mW, 0.23 input toggles a cycle), the idle input-queue
  entries and the eviction rows (0.08 mW).

The pipeline's stage registers (0.80 mW) sit behind clock gates that pass 74 to 76%
of edges, as the workload keeps one atomic a cycle in each bank, and the FP adder's
gates pass 13.2%. Outside the standard cells, the SRAMs' clock pins draw 21.79 mW,
63% of the bank. ``rclk`` and ``wclk`` run on every edge, while the data macros'
read enable is high 75.3% of the time and their write enables 19.0 to 19.8%. The
kit's model charges 1.345 pJ a clock edge whatever the enables, so this figure is an
estimate of the model more than of a real macro.

Ingress: combinational logic
----------------------------

Of the ingress's 5.61 mW of combinational logic, 3.97 mW is in 20,856 buffers and
inverters, and 4.05 mW is switching of the nets that the cells drive. By unit, the
request allocators' logic draws 2.16 mW (1.39 in about 5,500 buffers) and the
transmitters' 1.61 mW (1.05 in about 5,300 buffers). The receivers' 0.96 mW is almost
all buffers (0.86), and so is most of the pools' 0.89 mW (0.68).

The likely cause is the crossbars' wire. Each plane's 122-bit head flit runs to all
four allocators, whose selects AND it with the grant, so a head that changes charges
the wire and repeaters to every allocator while at most one of them takes it. On the
response side each pool presents a 50-bit head for every plane, and 32 such heads run
from the four pools to the eight transmitters, each of which selects one of four. The
receivers' flit gates pass 37.1% of edges, the allocators' output registers load in
74.2% of cycles and the transmitters' in 37.1%. Of the buffers, the timing repair's
7,011 cells draw 1.71 mW, the port buffers 2,144 cells and 0.91 mW, and the hold
buffers 5,522 cells and 0.21 mW. Register internal power comes close (5.27 mW), and
the pools' registers with stopped clocks alone draw 0.55 mW of it.

Top: combinational logic
------------------------

The top's own 1.86 mW of combinational logic is 1.85 mW of buffers and inverters
(15,520 cells); its 4,121 synthesized cells draw 0.013 mW. Traced from their drivers
to their loads, the buffers on the request buses from the ingress to the banks draw
0.85 mW (2,319 cells) and those on the response buses back 0.54 mW (1,014 cells),
75% of the group. The plane links add 0.31 mW and are short, since every plane pin
lies under the ingress (x 14.7 to 150.9 um). The logic that leads to each bank draws
0.12 mW for bank 2, just north of the ingress, 0.19 and 0.26 mW for banks 0 and 1
east of it, and 0.37 mW for bank 3, which lies beyond bank 2. The likely cause is the
bank buses' length in the floorplan, buffered by the timing repair (5,155 cells,
1.02 mW), the slew repair (2,924 cells, 0.42 mW) and the length repair (211 cells,
0.06 mW).

The top's clock tree (0.84 mW) is long for its size: 3 to 12 buffers from a clock
port to a clock pin, 10.9 on average, against 5.7 in the bank and 7.1 in the
ingress. Ahead of the clock gates it drives 295 clock pins, and 107 of them are the
top's 106 spare flops, placed in spare clusters across the L, and its reset register.
53 of the 146 tree cells ahead of the gates serve nothing else (0.20 mW), and by their
pins these 107 flops take 0.43 mW of the tree and draw 0.12 mW themselves. The spare
flops sit on ungated leaves by design, so that an ECO can use them without touching
the clock tree. Across the levels they draw about 1.1 mW on this workload (4 x 0.08
in the banks, 0.24 in the ingress and 0.55 at the top).

Not run
-------

The ECO revision was not rebuilt, and its breakdown did not run. Only sign-off's
power check ran, so this run signs nothing off. The rebuilt DEFs were not compared
with release 2.1's. The causes above come from the activity and the names, and no
change has tested them yet. Glitch power is not counted, since the activity comes from
a simulation without cell delays.

``make check-bad`` passed, the new bad input among its 16 checks: the bank's
instances table cut after 90% of its rows, on which the breakdown exits 1::

    FAIL: 4915 instances of the netlist have no row in the power table, such as u_input_queue.g_entry[1].data_q[117]$_DFF_P_
    FAIL: the groups add up to 29.498 mW, not to sign-off's 34.491 mW
