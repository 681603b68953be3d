R24 Release 2.0: one clean make signoff of both revisions, the ECO top open
==========================================================================

``make signoff`` ran on a fresh clone of commit 62ad6be with an empty build folder,
from 23:11 to 02:45 (214 minutes: layouts of both revisions about 15, sign-off of the
bank 14, the ingress 77, the top 43, the ECO bank 13 and the ECO top 45, then the own
checks, the own checks on their bad inputs, the power breakdown, the mask comparison
and the decap leakage estimate, 6). It built the bank, the ingress and the top from
their RTL to GDS with spare cells and decap, checked the rebuilt top's bumps against
the committed lists, built the ECO bank as a change in metal alone on the rebuilt base
bank's spares and the ECO top's GDS from it, and checked that the ECO revision's
generated configurations equal the committed ones.

The bank, the ingress, the top and the ECO bank were signed off with ``--release``,
which also compares every main figure with runs/signoff.csv, and each gave SIGNOFF PASS.
The ECO top, which has a row in signoff/pending, was run without the release bars and
gave SIGNOFF OPEN: every check passed but ``slack``, whose only miss is the one that the
pending row names, the minimum period that the ECO bank's timing view gives ``clk``,
4.7 ps over the period. ``make signoff`` then ended with ``signoff: failed: checks``,
since the own checks fail on the ECO revision's flat timing (-4.6 ps), the second
pending row. Every other own check of both revisions passed, and every own check failed
on its bad input in ``make check-bad``.

Every figure of the five reports equals that of R23's runs, which were made one a
configuration at commit b1f8070 from layouts built in one checkout: the flow and the
ECO scripts did not change between b1f8070 and 62ad6be, and the layouts rebuilt from
an empty folder came out the same.

Release 2.0 is therefore made with one configuration open, ``asu_top-eco``, and one own
check failing, both listed with their figures and cause in signoff/pending at commit
62ad6be. The cause is the ECO's timing in the flow's extraction: the paths from
``u_input_queue.read_ptr_q[1]`` through the change to ``u_issue.is_data_q[49]``,
``is_data_q[61]`` and the issue stage's clock gate enable, 4.6, 1.8 and 1.4 ps over the
period, where sign-off's own extraction of the ECO bank passes them. Commit 0352654,
after this release, changed the ECO's mapping to mend them; R25 records its sign-off.

Timing, IR drop, DRC, LVS, frozen and levels
--------------------------------------------

Lines of each report.json, shortened; a line marked FAIL is the pending miss.

::

    asu_bank-base: PASS
    slack    setup/func/SS    0.007453 ns (at least 0), fill_data[17] to u_fill_buffer.in_data_q[17]$_DFF_P_/D
    slack    hold/func/FF     0.009432 ns (at least 0), u_miss_unit.fill_req_line_q[11]$_DFF_P_/QN to u_miss_unit.fill_req_line_q[13]$_DFF_P_/SI
    slack    setup/shift/SS   4.8228 ns (at least 0), scan_en to u_issue.is_data_q[77]$_DFF_P_/SE
    slack    hold/shift/FF    0.009432 ns (at least 0), u_miss_unit.fill_req_line_q[11]$_DFF_P_/QN to u_miss_unit.fill_req_line_q[13]$_DFF_P_/SI
    ir       drop/VDD         0.81986 % (at most 1), 5.74 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    ir       drop/VSS         0.85671 % (at most 1), 6 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc      deck             ran 258 rules
    lvs      ports            0 of 400 ports lack their label on their pin
    lvs      shorts           0 shorts
    lvs      opens            0 of 21604 nets open
    goals    die_area_um2/min 9151.3 (at least 9000)
    goals    die_area_um2/max 9151.3 (at most 9300)
    mutants  all              96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    mutants  control          95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    asu_bank-eco: PASS
    slack    setup/func/SS    0.00638 ns (at least 0), fill_data[17] to u_fill_buffer.in_data_q[17]$_DFF_P_/D
    slack    hold/func/FF     0.009432 ns (at least 0), u_miss_unit.fill_req_line_q[11]$_DFF_P_/QN to u_miss_unit.fill_req_line_q[13]$_DFF_P_/SI
    slack    setup/shift/SS   4.8199 ns (at least 0), scan_en to u_issue.is_data_q[77]$_DFF_P_/SE
    slack    hold/shift/FF    0.009432 ns (at least 0), u_miss_unit.fill_req_line_q[11]$_DFF_P_/QN to u_miss_unit.fill_req_line_q[13]$_DFF_P_/SI
    ir       drop/VDD         0.81986 % (at most 1), 5.74 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    ir       drop/VSS         0.85671 % (at most 1), 6 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc      deck             ran 258 rules
    lvs      ports            0 of 400 ports lack their label on their pin
    lvs      shorts           0 shorts
    lvs      opens            0 of 21734 nets open
    frozen   base_layers      0 changes
    frozen   placement        0 changes
    frozen   pins             0 changes
    frozen   pin_order        0 changes
    frozen   outline          0 changes
    frozen   clock_tree       0 changes
    goals    die_area_um2/min 9151.3 (at least 9000)
    goals    die_area_um2/max 9151.3 (at most 9300)
    goals    eco_cells_added  0 (at most 0)
    goals    eco_cells_moved  0 (at most 0)
    goals    eco_cells_removed 0 (at most 0)
    goals    eco_cells_resized 0 (at most 0)
    mutants  all              96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants  control          95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    asu_ingress-base: PASS
    slack    setup/func/SS    0.010489 ns (at least 0), bank_rsp_data[161] to g_pool[3].u_pool.data_q[2]$_DFF_P_/D
    slack    hold/func/FF     0.005176 ns (at least 0), plane_req_flit[783] to g_receiver[6].u_receiver.flit_q[51]$_DFF_P_/D
    slack    setup/shift/SS   5.3453 ns (at least 0), scan_en to g_receiver[2].u_receiver.u_buffer.g_entry[1].entry_data_q[111]$_DFF_P_/SE
    slack    hold/shift/FF    0.005176 ns (at least 0), plane_req_flit[783] to g_receiver[6].u_receiver.flit_q[51]$_DFF_P_/D
    ir       drop/VDD         0.24557 % (at most 1), 1.72 mV at clkbuf_0__015641_ (101.034, 122.31)
    ir       drop/VSS         0.28043 % (at most 1), 1.96 mV at g_pool[2].u_pool.data_q[25]$_DFF_P_ (78.759, 150.66)
    drc      deck             ran 258 rules
    lvs      ports            0 of 2157 ports lack their label on their pin
    lvs      shorts           0 shorts
    lvs      opens            0 of 80842 nets open
    goals    die_area_um2/min 23336 (at least 23000)
    goals    die_area_um2/max 23336 (at most 23700)
    mutants  all              100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants  control          100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    asu_top-base: PASS
    slack    setup/func/SS    0.082845 ns (at least 0), plane_req_valid[6] to u_ingress/plane_req_valid[6]
    slack    hold/func/FF     0.008064 ns (at least 0), ring_in_flit[26] to u_ring_node.data_q[26]$_DFF_P_/D
    slack    setup/shift/SS   0.77314 ns (at least 0), ring_rst_n to u_ring_reset_sync.u_sync.meta_q$_DFF_P_/D
    slack    hold/shift/FF    0.008064 ns (at least 0), ring_in_flit[26] to u_ring_node.data_q[26]$_DFF_P_/D
    ir       drop/VDD         1.3476 % (at most 2), 9.43 mV at u_bank1 (248.103, 45.477)
    ir       drop/VSS         1.8967 % (at most 2), 13.3 mV at u_bank0 (248.103, 116.469)
    drc      deck             ran 258 rules
    lvs      ports            0 of 2402 ports lack their label on their pin
    lvs      shorts           0 shorts
    lvs      opens            0 of 23633 nets open
    goals    die_area_um2     1.1824e+05 (at most 1.25e+05)
    mutants  all              96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants  control          95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   asu_bank         build/signoff/asu_bank-full/report.json says PASS
    levels   asu_ingress      build/signoff/asu_ingress-full/report.json says PASS
    asu_top-eco: OPEN
    slack    setup/func/SS    0.082845 ns (at least 0), plane_req_valid[6] to u_ingress/plane_req_valid[6]
    slack    min_period/func/SS -0.004693 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss, by 0.01877 ns in all  [FAIL]
    slack    hold/func/FF     0.008064 ns (at least 0), ring_in_flit[26] to u_ring_node.data_q[26]$_DFF_P_/D
    slack    setup/shift/SS   0.77314 ns (at least 0), ring_rst_n to u_ring_reset_sync.u_sync.meta_q$_DFF_P_/D
    slack    hold/shift/FF    0.008064 ns (at least 0), ring_in_flit[26] to u_ring_node.data_q[26]$_DFF_P_/D
    ir       drop/VDD         1.3483 % (at most 2), 9.44 mV at u_bank1 (248.103, 45.477)
    ir       drop/VSS         1.8979 % (at most 2), 13.3 mV at u_bank0 (248.103, 116.469)
    drc      deck             ran 258 rules
    lvs      ports            0 of 2402 ports lack their label on their pin
    lvs      shorts           0 shorts
    lvs      opens            0 of 23633 nets open
    goals    die_area_um2     1.1824e+05 (at most 1.25e+05)
    mutants  all              96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants  control          95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   asu_bank         build/signoff/asu_bank_eco-full/report.json says PASS
    levels   asu_ingress      build/signoff/asu_ingress-full/report.json says PASS

Power, taken apart
------------------

The same as R23's, from ``make power-breakdown`` in the run:

::

    asu_bank-base   standard cells 5.42, 4 x fakeregfile_128x64 Liberty 20.11 + added 6.00,
                    fakeram7_64x28 Liberty 2.55 + added 0.40; total 34.49 mW
    asu_bank-eco    standard cells 5.44, 4 x fakeregfile_128x64 Liberty 20.12 + added 6.00,
                    fakeram7_64x28 Liberty 2.55 + added 0.40; total 34.51 mW
    asu_ingress     standard cells 15.17; total 15.17 mW
    asu_top-base    standard cells 3.06, 4 x asu_bank added 34.49, asu_ingress added 15.17; total 156.19 mW
    asu_top-eco     standard cells 3.06, 4 x asu_bank added 34.51, asu_ingress added 15.17; total 156.27 mW

Own checks, masks and spares
----------------------------

::

    scan asu_bank: 4 of 4 chains pass, 6255 scan cells (the spare flops in)
    scan asu_ingress: 4 of 4 chains pass, 15708 scan cells
    scan asu_top: 22 of 22 chains pass, 42873 scan cells
    scan asu_bank (ECO): 4 of 4 chains pass, 6255 scan cells, the base's chains
    xreset: the top's RTL and the bank's, the ingress's and the top's netlists, 0 unknown samples
    vt: SLVT 6.8 % of 21819 cells (bank), 6.1 % of 80518 (ingress), 2.2 % of 22127 (top), limit 25 %
    flat timing (base): func setup SS +34.4 ps, hold FF +6.8 ps; shift setup +771.8 ps, hold +6.8 ps
    flat timing (ECO bank in all four banks): FAIL, func setup SS -4.6 ps (12 endpoints, TNS -31.2 ps),
                    hold FF +6.8 ps; shift +771.8 / +6.8 ps
    clock tree (base and ECO): pass, level means within 40 ps at both corners
    ir under the top: bank VDD 0.820 + 1.348 = 2.167 %, VSS 0.857 + 1.897 = 2.753 %, limit 3 %
    utilization: bank 57.4 %, ingress 58.8 % routed; every channel within 12 um
    spares: bank, ingress and top PASS, every spare input tied and every spare output free;
            ECO bank PASS, 132 of 788 spares in use
    masks (ECO bank against the base bank): M2 to M6 and V1 to V5 changed; every front-end
            layer, V0 and M1 unchanged; cells added 0, removed 0, moved 0
    check-bad: every own check failed on its bad input, as it must (scan twice, xreset, vt,
            the ECO scan, the ECO clock tree, spares twice, decap leakage, flat timing,
            clock tree, utilization, IR, top floorplan twice)
