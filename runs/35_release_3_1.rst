R35 Release 3.1: one clean make signoff, both revisions SIGNOFF PASS
====================================================================

Release 3.1 mends the three faults at the ports that release 3.0 (commit 8b2d414, R32)
shows: a ring write cut off by a core reset, planes at their cap slowing the others,
and the AXI4 valids after ``rst_n`` falls. R33 gives the faults, the mends and the
bench checks that fail on release 3.0's RTL; R34 the closure of the ingress in its
held outline and of the top's own cells' power.

The ECO top's record
--------------------

runs/signoff.csv held release 3.0's figures for the ECO top, and its ``record`` check
compares a release run with them. Every level of both revisions was built again in a
working tree at commit f94db99 (a change to two documents after e741d84), and the ECO
top was signed off whole with ``--record`` from 20:40 to 21:06 (25 minutes, 8 jobs).
Every check passed but ``levels``, which found no runs of the partitions in that build;
its figures (+99.8 / +9.4 ps, 89.83 mW, its own cells 3.03 mW) went into
runs/signoff.csv at commit 5257314. The rebuilt ECO bank's DEF has the same SHA-256 sum
as R34's (d831c5ec...).

The release run
---------------

``make signoff`` ran on a fresh clone of commit 5257314 with an empty build folder,
from 21:06 to 23:18 (131 minutes: layouts of both revisions 12, sign-off of the bank 10,
the ingress 47, the top 24, the ECO bank 10 and the ECO top 24, then the own checks,
the own checks on their bad inputs, the power breakdown, the macro reports, the mask
comparison and the decap leakage estimate, 5). It built the bank, the ingress and the
top from their RTL to GDS, checked the rebuilt top's bumps against the committed
lists, built the ECO bank as a change in metal alone on the rebuilt base bank's
spares, with release 3.0's rules, built the ECO top's GDS from it, and checked that
the ECO revision's generated configurations equal the committed ones.
signoff/pending was empty, so all five configurations ran with ``--release``.

All five gave SIGNOFF PASS with the release bars: ``asu_bank``, ``asu_ingress``,
``asu_top``, ``asu_bank-eco`` and ``asu_top-eco``, each with its ``record`` check
passing (30, 29, 31, 34 and 31 figures within 2% of runs/signoff.csv). Every own check
of both revisions passed, every own check failed on its bad input in ``make
check-bad``, and ``make signoff`` ended with ``signoff: every level and check
passed`` (exit 0). Every power goal is met. Nothing is pending.

The bench runs that check the three mends pass in every configuration's ``bench``
check: ``bench_ring_write_reset_offsets_broken`` is 0 (of 90 reset offsets),
``bench_capped_planes_lowest_ops_per_kcycle`` 3,998 (bar 3,996) and
``bench_three_capped_planes_ops_per_kcycle`` 4,000, and the ``axi`` run passes.

The first 16 hex digits of the SHA-256 sums of the routed DEFs are 0e91f0459aaf90c3
(bank), 45611b8a7d8b1b5d (ingress), ff33bcd197a9607a (top) and d831c5ec2600f896 (ECO
bank). ``make pictures`` on this run's build draws every committed picture the same
byte for byte but the top's, which was last drawn from R34's first top (before commit
497e0f7) and is now drawn from this run.

Timing, IR drop, power, DRC, LVS, frozen, goals and levels
----------------------------------------------------------

Lines of each report.json, printed by ``scripts/signoff_lines.py`` from the run's
sign-off folders (every check not shown passed too; ``n/a`` is a check that does not
apply to that configuration):

::

    asu_bank-base: PASS (release bars)
    slack    setup/func/SS      0.018416 ns (at least 0), req_data[13] to u_input_queue.in_data_q[13]$_DFF_P_/D
    slack    hold/func/FF       0.009119 ns (at least 0), u_replay_queue.g_entry[12].request_q[117]$_DFF_P_/QN to u_replay_queue.g_entry[1].request_q[120]$_DFF_P_/SI
    slack    min_period/func/SS 0.954 ns (at least 0), u_data_array.g_column[0].u_macro.u_macro/rclk
    slack    setup/shift/SS     4.6442 ns (at least 0), scan_en to u_replay_queue.g_entry[4].u_gate.u_icg/SE
    slack    hold/shift/FF      0.009119 ns (at least 0), u_replay_queue.g_entry[12].request_q[117]$_DFF_P_/QN to u_replay_queue.g_entry[1].request_q[120]$_DFF_P_/SI
    ir       drop/VDD           0.816 % (at most 1), 5.71 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    ir       drop/VSS           0.85371 % (at most 1), 5.98 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc      deck               ran 258 rules
    lvs      ports              0 of 400 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 22212 nets open
    frozen   n/a
    goals    die_area_um2/min   9151.3 (at least 9000)
    goals    die_area_um2/max   9151.3 (at most 9300)
    goals    power_mw           17.938 (at most 22)
    goals    sram_liberty_power_mw 6.8994 (at most 10)
    power    total              17.94 mW on the run test=workload, mode func, corner TT
    mutants  all                96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants  control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   n/a
    asu_bank-eco: PASS (release bars)
    slack    setup/func/SS      0.016364 ns (at least 0), rsp_credit to u_issue.rsp_credit_q$_DFF_P_/D
    slack    hold/func/FF       0.009229 ns (at least 0), u_replay_queue.g_entry[12].request_q[117]$_DFF_P_/QN to u_replay_queue.g_entry[1].request_q[120]$_DFF_P_/SI
    slack    min_period/func/SS 0.954 ns (at least 0), u_data_array.g_column[0].u_macro.u_macro/rclk
    slack    setup/shift/SS     4.6363 ns (at least 0), scan_en to u_replay_queue.g_entry[4].u_gate.u_icg/SE
    slack    hold/shift/FF      0.009229 ns (at least 0), u_replay_queue.g_entry[12].request_q[117]$_DFF_P_/QN to u_replay_queue.g_entry[1].request_q[120]$_DFF_P_/SI
    ir       drop/VDD           0.816 % (at most 1), 5.71 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    ir       drop/VSS           0.85371 % (at most 1), 5.98 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc      deck               ran 258 rules
    lvs      ports              0 of 400 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 22362 nets open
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
    goals    power_mw           17.955 (at most 22)
    goals    sram_liberty_power_mw 6.8996 (at most 10)
    power    total              17.96 mW on the run test=workload,revision=eco, mode func, corner TT
    mutants  all                96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants  control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   n/a
    asu_ingress-base: PASS (release bars)
    slack    setup/func/SS      0.003734 ns (at least 0), bank_rsp_data[43] to g_pool[0].u_pool.data_q[43]$_DFF_P_/D
    slack    hold/func/FF       0.005941 ns (at least 0), bank_rsp_data[129] to g_pool[2].u_pool.data_q[23]$_DFF_P_/D
    slack    setup/shift/SS     5.3935 ns (at least 0), scan_en to g_receiver[6].u_receiver.u_buffer.g_entry[7].u_gate.u_icg/SE
    slack    hold/shift/FF      0.005941 ns (at least 0), bank_rsp_data[129] to g_pool[2].u_pool.data_q[23]$_DFF_P_/D
    ir       drop/VDD           0.27157 % (at most 1), 1.9 mV at clkbuf_leaf_26_clk (106.434, 72.63)
    ir       drop/VSS           0.30614 % (at most 1), 2.14 mV at g_pool[3].u_pool.data_q[38]$_DFF_P_ (84.105, 150.12)
    drc      deck               ran 258 rules
    lvs      ports              0 of 2157 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 86951 nets open
    frozen   n/a
    goals    die_area_um2/min   23336 (at least 23000)
    goals    die_area_um2/max   23336 (at most 23700)
    goals    power_mw           14.962 (at most 15.17)
    power    total              14.96 mW on the run test=workload, mode func, corner TT
    mutants  all                100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants  control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   n/a
    asu_top-base: PASS (release bars)
    slack    setup/func/SS      0.099846 ns (at least 0), plane_req_valid[7] to u_ingress/plane_req_valid[7]
    slack    hold/func/FF       0.00936 ns (at least 0), u_registers.read_data_q[11]$_DFF_P_/QN to u_registers.g_counter[3].u_counter.count_q[17]$_DFFE_PP_/SI
    slack    min_period/func/SS 0.063568 ns (at least 0), u_bank0/clk
    slack    setup/shift/SS     0.46976 ns (at least 0), rst_n to u_axi_unit.u_write_path.g_lane[1].u_low_gate.u_icg/ENA
    slack    hold/shift/FF      0.00936 ns (at least 0), u_registers.read_data_q[11]$_DFF_P_/QN to u_registers.g_counter[3].u_counter.count_q[17]$_DFFE_PP_/SI
    ir       drop/VDD           0.70157 % (at most 2), 4.91 mV at u_bank1 (248.103, 45.477)
    ir       drop/VSS           0.98843 % (at most 2), 6.92 mV at u_bank0 (248.103, 116.469)
    drc      deck               ran 258 rules
    lvs      ports              0 of 2402 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 22558 nets open
    frozen   n/a
    goals    bench_hit_ops_per_kcycle 4000 (at least 4000)
    goals    bench_same_address_int_ops_per_kcycle 1000 (at least 1000)
    goals    bench_same_address_fp_ops_per_kcycle 333 (at least 333)
    goals    bench_hit_latency_int_cycles 12 (at most 12)
    goals    bench_hit_latency_fp_cycles 12 (at most 14)
    goals    die_area_um2       1.1824e+05 (at most 1.25e+05)
    goals    power_mw           89.746 (at most 110)
    goals    top_cells_power_mw 3.0256 (at most 3.06)
    power    total              89.75 mW on the run test=workload, mode func, corner TT
    mutants  all                96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants  control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   asu_bank           build/signoff/asu_bank-full/report.json says PASS
    levels   asu_ingress        build/signoff/asu_ingress-full/report.json says PASS
    asu_top-eco: PASS (release bars)
    slack    setup/func/SS      0.099846 ns (at least 0), plane_req_valid[7] to u_ingress/plane_req_valid[7]
    slack    hold/func/FF       0.00936 ns (at least 0), u_registers.read_data_q[11]$_DFF_P_/QN to u_registers.g_counter[3].u_counter.count_q[17]$_DFFE_PP_/SI
    slack    min_period/func/SS 0.057661 ns (at least 0), u_bank0/clk
    slack    setup/shift/SS     0.46976 ns (at least 0), rst_n to u_axi_unit.u_write_path.g_lane[1].u_low_gate.u_icg/ENA
    slack    hold/shift/FF      0.00936 ns (at least 0), u_registers.read_data_q[11]$_DFF_P_/QN to u_registers.g_counter[3].u_counter.count_q[17]$_DFFE_PP_/SI
    ir       drop/VDD           0.70243 % (at most 2), 4.92 mV at u_bank1 (248.103, 45.477)
    ir       drop/VSS           0.98943 % (at most 2), 6.93 mV at u_bank0 (248.103, 116.469)
    drc      deck               ran 258 rules
    lvs      ports              0 of 2402 ports lack their label on their pin
    lvs      shorts             0 shorts
    lvs      opens              0 of 22558 nets open
    frozen   n/a
    goals    bench_hit_ops_per_kcycle 4000 (at least 4000)
    goals    bench_same_address_int_ops_per_kcycle 1000 (at least 1000)
    goals    bench_same_address_fp_ops_per_kcycle 333 (at least 333)
    goals    bench_hit_latency_int_cycles 12 (at most 12)
    goals    bench_hit_latency_fp_cycles 12 (at most 14)
    goals    die_area_um2       1.1824e+05 (at most 1.25e+05)
    goals    power_mw           89.826 (at most 110)
    goals    top_cells_power_mw 3.0256 (at most 3.06)
    power    total              89.83 mW on the run test=workload,revision=eco, mode func, corner TT
    mutants  all                96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants  control            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   asu_bank           build/signoff/asu_bank_eco-full/report.json says PASS
    levels   asu_ingress        build/signoff/asu_ingress-full/report.json says PASS

The top's minimum period is that of the bank's view at ``u_bank0/clk``, +63.6 ps
(+57.7 ps with the ECO bank's view; release 3.0: +45.4 ps). Shift mode's worst setup
at the top, 0.129 ns in sign-off's figure and 124.9 ps in the flat check, is the
``max_delay`` from ``rst_n`` to ``axi_wvalid``, the path that the AXI4 mend (R33) adds;
the ``setup/shift/SS`` line above is the worst path to a register. In release 3.0 the
worst shift path had +0.78 ns.

IR drop against release 3.0 (R32), worst rail of each level, and with the top's drop
added (own check ``check-ir``):

==================  ====================  ====================  ==============================
Level               Release 3.0 (R32)     Release 3.1 (R35)     Under the top, 3.1 (limit 3%)
==================  ====================  ====================  ==============================
asu_bank            0.82 / 0.85 %         0.82 / 0.85 %         1.52 / 1.84 %
asu_ingress         0.24 / 0.28 %         0.27 / 0.31 %         0.97 / 1.30 %
asu_top             0.70 / 0.99 %         0.70 / 0.99 %
ECO bank, ECO top   0.82 / 0.85 %,        0.82 / 0.85 %,        1.52 / 1.84 %
                    0.70 / 0.99 %         0.70 / 0.99 %
==================  ====================  ====================  ==============================

(VDD / VSS.)

Power by group and level
------------------------

From ``make power-breakdown`` in the run, against R32, in mW on the workload run:

=================================================  ============  ============  ===========  ===========  ======  ======
Group                                              asu_bank 3.0  asu_bank 3.1  ingress 3.0  ingress 3.1  top 3.0 top 3.1
=================================================  ============  ============  ===========  ===========  ======  ======
SRAM macros, Liberty power                         6.90          6.90
SRAM macros, added estimates                       6.40          6.40
Partitions                                                                                               86.75   86.72
Clock tree buffers and inverters                   1.01          1.06          3.45         3.63         0.85    0.89
Clock gates                                        0.06          0.06          0.09         0.14         0.01    0.01
Registers, internal                                1.93          1.93          5.28         4.81         0.30    0.30
Registers' outputs, switching                      0.20          0.19          0.53         0.57         0.01    0.01
Combinational logic                                1.35          1.33          5.62         5.61         1.78    1.78
Leakage of the standard cells                      0.06          0.07          0.18         0.20         0.04    0.03
Standard cells                                     4.60          4.64          15.15        14.96        3.00    3.03
Total                                              17.90         17.94         15.15        14.96        89.75   89.75
=================================================  ============  ============  ===========  ===========  ======  ======

The ECO revision: the ECO bank 17.96 mW (4.66 mW of standard cells, the same SRAM
figures; release 3.0: 17.92), the ECO top 89.83 mW (release 3.0: 89.83).

Against the goals: the block 89.75 mW (at most 110), a bank 17.94 mW (22.0) with 6.90
mW of SRAM Liberty power (10.0), the ingress 14.96 mW (15.17) and the top's own cells
3.03 mW (3.06). The ingress holds pools of 23 entries where release 3.0 held 20 and
draws less, since its request buffers' age order and its response lists' state are
clocked only when they can change (R33).

Macro clocks, gate enables and hold cells
-----------------------------------------

From ``make asu_bank-macro-report`` and ``make asu_bank_eco-macro-report`` in the
run. A lead is over the registers' mean arrival.

=====================================  ====================  ====================  ====================
                                       Base bank 3.0 (R32)   Base bank 3.1 (R35)   ECO bank 3.1 (R35)
=====================================  ====================  ====================  ====================
Registers' mean arrival, slow / fast   237.0 / 116.9 ps      242.6 / 118.0 ps      243.3 / 118.3 ps
Data macro clock pins, lead slow       41.8 to 87.0 ps       57.4 to 93.9 ps       57.8 to 94.6 ps
Data macro clock pins, lead fast       21.3 to 38.7 ps       22.7 to 45.8 ps       22.9 to 46.1 ps
Data macro clock pins, slew slow       64.2 to 65.0 ps       63.7 to 65.8 ps       63.7 to 65.8 ps
Tag macro clock pin, lead slow / fast  56.8 / 18.5 ps        51.4 / 23.4 ps        50.6 / 23.1 ps
Hold cells ahead of the 612 inputs     187                   115                   115
Gate enable checks, setup slow         629.8 to 791.9 ps     643.7 to 798.4 ps     641.4 to 798.4 ps
Gate enable checks, hold fast          95.4 to 166.5 ps      98.5 to 161.1 ps      98.5 to 162.0 ps
Paths out of the macros, setup slow    +280.1 ps             +238.6 ps             +227.1 ps
Paths out of the macros, hold fast     +125.0 ps             +110.5 ps             +110.4 ps
=====================================  ====================  ====================  ====================

Of the 115 hold cells, 64 are on the write data of data macro 2, whose driving cells
lie 2.9 to 14.7 um from its pins, 18 on that of data macro 0 (44.0 to 60.7 um away), 28
on the tag macro's write data and 5 on enables and addresses. Data macro 1's write-data
cells lie as close as macro 2's (2.8 to 14.0 um) and need none, so their distance from
the pins alone does not explain the hold cells.

The ECO revision
----------------

::

    cells added 0, removed 0, resized 0, moved 0; nets rewired 336 (release 3.0: 334)
    spares used 152 of 816: AO21 22, XOR2 26, OA21 18, NOR2 15, NAND2 14, INV 9,
        AOI21 8, BUF 8, OR2 7, AND4 6, OAI21 4, AND3 3, AND5 3, OA211 3, OR4 2,
        SDFH 2 (the new registers), AND2 1, OR3 1
    equivalence: 7167 ends of the changed netlist proved equal to the patched RTL's,
        0 left different or unproved
    flow: the change's registers +58.7 ps at u_issue.is_data_q[0], margin asked 420 ps
        (the base bank gives them 442.3 ps); antenna violations 0, routing violations 0
    masks: M2 to M6 and V1 to V5 changed; every front-end layer, V0 and M1 unchanged;
        cells 49850 in both, 0 added, 0 removed, 0 moved; vias 253945 in the base,
        256274 in the ECO (3053 added, 724 removed)
    grid: the power grid is unchanged
    hot-spot run: 131 refills of a line with atomics waiting per 1,000 atomics
        (the base's 147)

Own checks
----------

::

    scan: bank 4 of 4 chains, 6263 scan cells; ingress 4 of 4, 16373; top 22 of 22,
        43568; ECO bank 4 of 4, 6263, the base's chains
    xreset: the top's RTL and the bank's, the ingress's and the top's netlists, 0 unknown
        samples
    vt: SLVT 11.2 % of 22459 cells (bank), 6.1 % of 86642 (ingress), 0.2 % of 21022
        (top), limit 25 %
    flat timing (base): func setup SS +63.6 ps, hold FF +9.0 ps; shift setup +124.9 ps,
        hold +9.0 ps
    flat timing (ECO bank in all four banks): func +58.6 / +9.0 ps; shift +124.9 / +9.0 ps
    clock tree (base): level means 12.4 ps apart slow, 8.1 ps fast, limit 40 ps
    clock tree (ECO): 11.7 ps slow, 8.1 ps fast
    ir under the top: see above, every partition with the top within 3 %
    utilization: bank 52.1 % at the floorplan, 57.9 % routed; ingress 52.8 % in its
        held outline (at least 48 % asked), 62.1 % routed; every channel within 12 um
        (11.826 to 11.976 um)
    spares: bank 816 in 30 clusters, 102 tie cells, farthest cell 22.9 um; ingress
        1168 in 68, 144, 32.2 um; top 1680 in 100, 208, 71.6 um; each PASS, every
        spare input tied and every spare output free; ECO bank PASS, 152 of 816 in use
    decap: bank 14571 cells, 92.2 % of the free area; ingress 46923, 88.6 %; top
        78697, 98.6 %; leakage estimate 0.19, 0.50 and 1.55 uW at TT
    top floorplan: passed
    check-bad: every own check failed on its bad input, as it must

What was not checked
--------------------

The power figures rest on the kit's typical SRAM views and the added full-load
estimates, and leave out glitch power. Why data macro 2's write data needs 64 hold
cells and macro 1's, as close to its pins, none was not looked into.
