R32 Release 3.0: one clean make signoff, both revisions SIGNOFF PASS
====================================================================

``make signoff`` ran on a fresh clone of commit 8b2d414 with an empty build folder,
from 19:58 to 22:06 (128 minutes: layouts of both revisions 9, sign-off of the bank 8,
the ingress 40, the top 24, the ECO bank 9 and the ECO top 32, then the own checks,
the own checks on their bad inputs, the power breakdown, the macro reports, the mask
comparison and the decap leakage estimate, 6). It built the bank, the ingress and the
top from their RTL to GDS, checked the rebuilt top's bumps against the committed
lists, built the ECO bank as a change in metal alone on the rebuilt base bank's
spares, built the ECO top's GDS from it, and checked that the ECO revision's generated
configurations equal the committed ones. signoff/pending was empty, so all five
configurations ran with ``--release``, which also compares every main figure with
runs/signoff.csv.

All five gave SIGNOFF PASS with the release bars: ``asu_bank``, ``asu_ingress``,
``asu_top``, ``asu_bank-eco`` and ``asu_top-eco``. Every own check of both revisions
passed, the spare-cell report and the ECO revision's flat timing among them, every own
check failed on its bad input in ``make check-bad``, and ``make signoff`` ended with
``signoff: every level and check passed`` (exit 0). Every power goal is met. Nothing
is pending.

The first two release runs of 3.0 failed: R30 on the bank's ``record`` check (the
renewed figures were not committed) and R31 on the ingress's bench, whose design files
did not list the macro clock gate wrapper. Commit 8b2d414 differs from R31's commit
only in that list.

The layouts are those of R29: every power figure equals R29's, and every picture that
``make pictures`` draws from this run's build is the same byte for byte as the one
committed from R29's layouts. For a later comparison, the first 16 hex digits of the
SHA-256 sums of the routed DEFs are 2a09661bba3e87b2 (bank), 9d3e068583dc49e1
(ingress), ae032a9e6a5560ee (top) and 99b8d501895d1c64 (ECO bank).

Timing, IR drop, power, DRC, LVS, frozen, goals and levels
----------------------------------------------------------

Lines of each report.json, printed by ``scripts/signoff_lines.py`` from the run's
sign-off folders (every check not shown passed too; ``n/a`` is a check that does not
apply to that configuration):

::

    asu_bank-base: PASS (release bars)
    slack    setup/func/SS      0.006319 ns (at least 0), req_data[24] to u_input_queue.in_data_q[24]$_DFF_P_/D
    slack    hold/func/FF       0.008186 ns (at least 0), u_pipeline.u_fp_add.u_upper.add_shift_q[2]$_DFF_P_/QN to u_pipeline.rd_fp_operand_q[18]$_DFF_P_/SI
    slack    min_period/func/SS 0.954 ns (at least 0), u_data_array.g_column[0].u_macro.u_macro/rclk
    slack    setup/shift/SS     6.1369 ns (at least 0), scan_en to u_replay_queue.g_entry[15].u_gate.u_icg/SE
    slack    hold/shift/FF      0.008186 ns (at least 0), u_pipeline.u_fp_add.u_upper.add_shift_q[2]$_DFF_P_/QN to u_pipeline.rd_fp_operand_q[18]$_DFF_P_/SI
    ir       drop/VDD           0.81586 % (at most 1), 5.71 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    ir       drop/VSS           0.85357 % (at most 1), 5.98 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc      deck               ran 258 rules
    lvs      ports              0 of 400 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 22100 nets open
    frozen   n/a
    goals    die_area_um2/min   9151.3 (at least 9000)
    goals    die_area_um2/max   9151.3 (at most 9300)
    goals    power_mw           17.902 (at most 22)
    goals    sram_liberty_power_mw 6.8995 (at most 10)
    power    total              17.9 mW on the run test=workload, mode func, corner TT
    mutants  all                96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants  control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   n/a
    asu_bank-eco: PASS (release bars)
    slack    setup/func/SS      0.004034 ns (at least 0), req_data[24] to u_input_queue.in_data_q[24]$_DFF_P_/D
    slack    hold/func/FF       0.007362 ns (at least 0), u_miss_unit.fill_head_q[22]$_DFF_P_/QN to u_pipeline.rd_data_q[25]$_DFF_P_/SI
    slack    min_period/func/SS 0.954 ns (at least 0), u_data_array.g_column[0].u_macro.u_macro/rclk
    slack    setup/shift/SS     6.1321 ns (at least 0), scan_en to u_replay_queue.g_entry[15].u_gate.u_icg/SE
    slack    hold/shift/FF      0.007362 ns (at least 0), u_miss_unit.fill_head_q[22]$_DFF_P_/QN to u_pipeline.rd_data_q[25]$_DFF_P_/SI
    ir       drop/VDD           0.81586 % (at most 1), 5.71 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    ir       drop/VSS           0.85357 % (at most 1), 5.98 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc      deck               ran 258 rules
    lvs      ports              0 of 400 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 22239 nets open
    frozen   base_layers        0 changes
    frozen   placement          0 changes
    frozen   pins               0 changes
    frozen   pin_order          0 changes
    frozen   outline            0 changes
    frozen   clock_tree         0 changes
    goals    die_area_um2/min   9151.3 (at least 9000)
    goals    die_area_um2/max   9151.3 (at most 9300)
    goals    eco_cells_added    0 (at most 0)
    goals    eco_cells_moved    0 (at most 0)
    goals    eco_cells_removed  0 (at most 0)
    goals    eco_cells_resized  0 (at most 0)
    goals    power_mw           17.925 (at most 22)
    goals    sram_liberty_power_mw 6.9001 (at most 10)
    power    total              17.92 mW on the run test=workload,revision=eco, mode func, corner TT
    mutants  all                96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants  control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   n/a
    asu_ingress-base: PASS (release bars)
    slack    setup/func/SS      0.005614 ns (at least 0), rst_n to reset_pin_q$_DFF_P_/D
    slack    hold/func/FF       0.004417 ns (at least 0), plane_req_flit[81] to g_receiver[0].u_receiver.flit_q[81]$_DFF_P_/D
    slack    setup/shift/SS     5.3424 ns (at least 0), scan_en to g_receiver[2].u_receiver.u_buffer.g_entry[1].entry_data_q[111]$_DFF_P_/SE
    slack    hold/shift/FF      0.004417 ns (at least 0), plane_req_flit[81] to g_receiver[0].u_receiver.flit_q[81]$_DFF_P_/D
    ir       drop/VDD           0.24343 % (at most 1), 1.7 mV at output10745 (75.357, 149.85)
    ir       drop/VSS           0.28 % (at most 1), 1.96 mV at _065751_ (78.759, 150.66)
    drc      deck               ran 258 rules
    lvs      ports              0 of 2157 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 81389 nets open
    frozen   n/a
    goals    die_area_um2/min   23336 (at least 23000)
    goals    die_area_um2/max   23336 (at most 23700)
    goals    power_mw           15.152 (at most 15.17)
    power    total              15.15 mW on the run test=workload, mode func, corner TT
    mutants  all                100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants  control            100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    levels   n/a
    asu_top-base: PASS (release bars)
    slack    setup/func/SS      0.11371 ns (at least 0), plane_req_valid[6] to u_ingress/plane_req_valid[6]
    slack    hold/func/FF       0.010133 ns (at least 0), u_axi_unit.u_read_path.slot0_q[0]$_DFF_P_/QN to u_axi_unit.u_read_path.fill_data_q[6]$_DFF_P_/SI
    slack    min_period/func/SS 0.045374 ns (at least 0), u_bank0/clk
    slack    setup/shift/SS     0.78329 ns (at least 0), ring_node_id[1] to u_registers.node_id_q[1]$_DFF_P_/D
    slack    hold/shift/FF      0.010133 ns (at least 0), u_axi_unit.u_read_path.slot0_q[0]$_DFF_P_/QN to u_axi_unit.u_read_path.fill_data_q[6]$_DFF_P_/SI
    ir       drop/VDD           0.7 % (at most 2), 4.9 mV at u_bank1 (248.103, 45.477)
    ir       drop/VSS           0.98643 % (at most 2), 6.9 mV at u_bank0 (248.103, 116.469)
    drc      deck               ran 258 rules
    lvs      ports              0 of 2402 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 22437 nets open
    frozen   n/a
    goals    bench_hit_ops_per_kcycle 4000 (at least 4000)
    goals    bench_same_address_int_ops_per_kcycle 1000 (at least 1000)
    goals    bench_same_address_fp_ops_per_kcycle 333 (at least 333)
    goals    bench_hit_latency_int_cycles 12 (at most 12)
    goals    bench_hit_latency_fp_cycles 12 (at most 14)
    goals    die_area_um2       1.1824e+05 (at most 1.25e+05)
    goals    power_mw           89.747 (at most 110)
    goals    top_cells_power_mw 2.9969 (at most 3.06)
    power    total              89.75 mW on the run test=workload, mode func, corner TT
    mutants  all                96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants  control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   asu_bank           build/signoff/asu_bank-full/report.json says PASS
    levels   asu_ingress        build/signoff/asu_ingress-full/report.json says PASS
    asu_top-eco: PASS (release bars)
    slack    setup/func/SS      0.11371 ns (at least 0), plane_req_valid[6] to u_ingress/plane_req_valid[6]
    slack    hold/func/FF       0.010133 ns (at least 0), u_axi_unit.u_read_path.slot0_q[0]$_DFF_P_/QN to u_axi_unit.u_read_path.fill_data_q[6]$_DFF_P_/SI
    slack    min_period/func/SS 0.045474 ns (at least 0), u_bank0/clk
    slack    setup/shift/SS     0.78329 ns (at least 0), ring_node_id[1] to u_registers.node_id_q[1]$_DFF_P_/D
    slack    hold/shift/FF      0.010133 ns (at least 0), u_axi_unit.u_read_path.slot0_q[0]$_DFF_P_/QN to u_axi_unit.u_read_path.fill_data_q[6]$_DFF_P_/SI
    ir       drop/VDD           0.70086 % (at most 2), 4.91 mV at u_bank1 (248.103, 45.477)
    ir       drop/VSS           0.98757 % (at most 2), 6.91 mV at u_bank0 (248.103, 116.469)
    drc      deck               ran 258 rules
    lvs      ports              0 of 2402 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 22437 nets open
    frozen   n/a
    goals    bench_hit_ops_per_kcycle 4000 (at least 4000)
    goals    bench_same_address_int_ops_per_kcycle 1000 (at least 1000)
    goals    bench_same_address_fp_ops_per_kcycle 333 (at least 333)
    goals    bench_hit_latency_int_cycles 12 (at most 12)
    goals    bench_hit_latency_fp_cycles 12 (at most 14)
    goals    die_area_um2       1.1824e+05 (at most 1.25e+05)
    goals    power_mw           89.827 (at most 110)
    goals    top_cells_power_mw 2.9969 (at most 3.06)
    power    total              89.83 mW on the run test=workload,revision=eco, mode func, corner TT
    mutants  all                96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants  control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   asu_bank           build/signoff/asu_bank_eco-full/report.json says PASS
    levels   asu_ingress        build/signoff/asu_ingress-full/report.json says PASS

The top's minimum period is that of the bank's view at ``u_bank0/clk``, +45.4 ps
(+45.5 ps with the ECO bank's view); release 2.1's base top had +34.4 ps. The hold
slack in shift mode at the fast corner, which the flow's repair with ``scan_en`` free
is there to keep (review row G3), is +8.2 ps in the bank, +7.4 ps in the ECO bank,
+4.4 ps in the ingress and +10.1 ps at the top.

IR drop against release 2.1 (R26), worst rail of each level, and with the top's drop
added (own check ``check-ir``):

==================  ====================  ====================  ==============================
Level               Release 2.1 (R26)     Release 3.0 (R32)     Under the top, 3.0 (limit 3%)
==================  ====================  ====================  ==============================
asu_bank            0.82 / 0.86 %         0.82 / 0.85 %         1.52 / 1.84 %
asu_ingress         0.25 / 0.28 %         0.24 / 0.28 %         0.94 / 1.27 %
asu_top             1.35 / 1.90 %         0.70 / 0.99 %
ECO bank, ECO top   0.82 / 0.86 %,        0.82 / 0.85 %,        1.52 / 1.84 %
                    1.35 / 1.90 %         0.70 / 0.99 %
==================  ====================  ====================  ==============================

(VDD / VSS.) The top's drop halved with the banks' power. The bank's drop hardly
moved, since it peaks at the tag macro, whose Liberty power and added estimate are as
before.

Power by group and level, before and after
------------------------------------------

From ``make power-breakdown`` in the run. Before is R27 (sign-off's power check on
release 2.1's layouts), in mW on the workload run:

=================================================  ============  ============  ===========  ===========  ======  ======
Group                                              asu_bank 2.1  asu_bank 3.0  ingress 2.1  ingress 3.0  top 2.1 top 3.0
=================================================  ============  ============  ===========  ===========  ======  ======
SRAM macros, Liberty power                         22.67         6.90
SRAM macros, added estimates                       6.40          6.40
Partitions                                                                                               153.13  86.75
Clock tree buffers and inverters                   1.35          1.01          3.47         3.45         0.84    0.85
Clock gates                                        0.03          0.06          0.09         0.09         0.01    0.01
Registers, internal                                2.48          1.93          5.27         5.28         0.30    0.30
Registers' outputs, switching                      0.17          0.20          0.54         0.53         0.01    0.01
Combinational logic                                1.33          1.35          5.61         5.62         1.86    1.78
Leakage of the standard cells                      0.06          0.06          0.19         0.18         0.04    0.04
Standard cells                                     5.42          4.60          15.17        15.15        3.06    3.00
Total                                              34.49         17.90         15.17        15.15        156.19  89.75
=================================================  ============  ============  ===========  ===========  ======  ======

The ECO revision: the ECO bank 17.92 mW (4.62 mW of standard cells, the same SRAM
figures; release 2.1: 34.51), the ECO top 89.83 mW (release 2.1: 156.27).

Against the goals: the block 89.75 mW (at most 110), a bank 17.90 mW (22.0) with 6.90
mW of SRAM Liberty power (10.0), the ingress 15.15 mW (15.17) and the top's own cells
3.00 mW (3.06). The data macros' clock pins draw 3.75 mW of the bank's 4.35 mW of data
macro Liberty power, against 19.37 mW in release 2.1. Each data macro's read gate and
write gate let through 19.3 to 19.8% of the clock's edges on the workload; the tag
macro, ungated (review row G4), draws 2.55 mW as before, 2.42 mW of it on its clock
pin.

Macro clocks, gate enables and hold cells
-----------------------------------------

From ``make asu_bank-macro-report`` and ``make asu_bank_eco-macro-report`` in the
run, with release 2.1's from R27's rebuild of its bank. Arrivals are the late ones at
the slow corner and the early ones at the fast corner; a lead is over the registers'
mean arrival.

=====================================  ====================  ====================  ====================
                                       Release 2.1 (R27)     Base bank 3.0 (R32)   ECO bank 3.0 (R32)
=====================================  ====================  ====================  ====================
Registers' mean arrival, slow / fast   234.1 / 115.1 ps      237.0 / 116.9 ps      237.7 / 117.2 ps
Data macro clock pins, lead slow       49.1 to 57.1 ps       41.8 to 87.0 ps       42.4 to 87.6 ps
Data macro clock pins, lead fast       16.3 to 22.7 ps       21.3 to 38.7 ps       21.6 to 39.0 ps
Data macro clock pins, slew slow       25.7 to 28.3 ps       64.2 to 65.0 ps       64.2 to 65.0 ps
Data macro clock pins driven by        BUFx12f leaf buffer   ICGx5 clock gate      ICGx5 clock gate
Tag macro clock pin, lead slow / fast  61.5 / 24.9 ps        56.8 / 18.5 ps        56.3 / 18.2 ps
Hold cells ahead of the 612 inputs     90                    187                   187
Gate enable checks, setup slow         (no gates)            629.8 to 791.9 ps     627.1 to 790.7 ps
Gate enable checks, hold fast          (no gates)            95.4 to 166.5 ps      95.9 to 167.8 ps
Paths out of the macros, setup slow    +305.3 ps             +280.1 ps             +275.5 ps
Paths out of the macros, hold fast     +141.4 ps             +125.0 ps             +125.0 ps
=====================================  ====================  ====================  ====================

The enables come straight from registers: the read gates' from
``u_issue.is_read_columns_q[0..3]``, the write gates' from
``u_pipeline.ex3_write_columns_q[0..3]``. The macros' slew stays far inside their
227 ps, and every data macro pin still leads the registers, as release 2.1's did;
column 3's gates take their clock one level higher in the tree than the others and
lead by 87 ps. The paths out of the macros, which start the RD stage, keep +280.1 ps
of setup. The hold cells at the macros' inputs doubled, from 90 to 187: 126 on the
write data of data macros 1 and 2, 53 on the tag macro's write data and 8 on enables
and addresses. The macro report of commit 783f3fd, run after the release on this
run's routed bank (its layout unchanged), gives each group of inputs with the distance
from the cells that drive the data to the pins. The write-data cells of macros 1 and 2
lie 3.6 to 14.0 and 2.8 to 14.5 um from their pins and carry 64 and 62 hold cells;
those of macros 0 and 3 lie 44.2 to 60.9 and 33.6 to 55.1 um away and carry none, their
wire giving the macros' hold. Why the placer put the write-data cells of those two
macros so close to their pins was not looked into. The flat clock-tree check finds the data
macros' pins 37.5 to 77.5 ps ahead of their bank's mean at the slow corner and 20.6 to
43.0 ps at the fast corner, inside the whole block.

The bank's cells with the data macros' eight clock gates marked beside each macro's
pins are in doc/images/asu_bank_gates.png (``make pictures``, drawn from this run's
build the same byte for byte as the committed picture).

The ECO revision
----------------

::

    cells added 0, removed 0, resized 0, moved 0; nets rewired 334 (release 2.1: 309)
    spares used 141 of 816: AO21 32, XOR2 27, OA21 26, BUF 8 (for new loads), AND2 7,
        INV 6, AND4 6, NAND2 5, NOR2 5, OA211 4, OR4 4, OAI21 3, AND3 2, SDFH 2 (the
        new registers), AOI21 1, AND5 1, OR2 1, OR3 1; no spare cell for hold
    equivalence: 7167 ends of the changed netlist proved equal to the patched RTL's,
        0 left different or unproved
    flow: the change's registers +55.4 ps at u_issue.is_data_q[75], margin asked 420 ps
        (the base bank gives them 453.3 ps at u_issue.is_data_q[1]); antenna
        violations 0, routing violations 0
    masks: M2 to M6 and V1 to V5 changed; every front-end layer, V0 and M1 unchanged;
        cells 49121 in both, 0 added, 0 removed, 0 moved; vias 252365 in the base,
        254726 in the ECO (3142 added, 781 removed)
    grid: the power grid is unchanged
    hot-spot run: 131 refills of a line with atomics waiting per 1,000 atomics
        (the base's 147)

The column read enable registers are among the change's registers (review row G2),
and the margin is 420 ps where release 2.1 held 350 ps: R29 gives the reasons.

Own checks
----------

::

    scan: bank 4 of 4 chains, 6263 scan cells; ingress 4 of 4, 15708; top 22 of 22,
        42903; ECO bank 4 of 4, 6263, the base's chains
    xreset: the top's RTL and the bank's, the ingress's and the top's netlists, 0 unknown
        samples
    vt: SLVT 8.3 % of 22344 cells (bank), 6.1 % of 81065 (ingress), 3.1 % of 20901 (top),
        limit 25 %
    flat timing (base): func setup SS +45.6 ps, hold FF +8.0 ps; shift setup +783.4 ps,
        hold +8.0 ps
    flat timing (ECO bank in all four banks): func +45.7 / +8.0 ps; shift +783.4 / +8.0 ps
    clock tree (base): level means 17.8 ps apart slow, 8.6 ps fast, limit 40 ps
    clock tree (ECO): 17.2 ps slow, 8.3 ps fast
    ir under the top: see above, every partition with the top within 3 %
    utilization: bank 52.0 % at the floorplan, 58.0 % routed; ingress 50.0 %, 58.9 %;
        every channel within 12 um (11.826 to 11.976 um)
    spares: bank 816 in 30 clusters, 102 tie cells, farthest cell 23.1 um; ingress
        1152 in 67, 142, 24.8 um; top 1680 in 100, 208, 87.0 um; each PASS, every
        spare input tied and every spare output free; ECO bank PASS, 141 of 816 in use
    decap: bank 14323 cells, 92.4 % of the free area; ingress 48785, 90.3 %; top
        78265, 98.6 %; leakage estimate 0.19, 0.56 and 1.55 uW at TT
    top floorplan: passed
    check-bad: every own check failed on its bad input, as it must

What was not checked
--------------------

The power figures rest on the kit's typical SRAM views and the added full-load
estimates, and leave out glitch power. The hold cells' placement was read from the
report alone; no layout with the write-data cells moved was built to confirm it.
