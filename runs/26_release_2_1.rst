R26 Release 2.1: one clean make signoff, both revisions SIGNOFF PASS
====================================================================

``make signoff`` ran on a fresh clone of commit d60d0eb with an empty build folder,
from 05:07 to 08:09 (182 minutes: layouts of both revisions 15, sign-off of the bank
12, the ingress 59, the top 33, the ECO bank 14 and the ECO top 42, then the own
checks, the own checks on their bad inputs, the power breakdown, the mask comparison
and the decap leakage estimate, 7). It built the bank, the ingress and the top from
their RTL to GDS with spare cells and decap, checked the rebuilt top's bumps against
the committed lists, built the ECO bank as a change in metal alone on the rebuilt base
bank's spares with the ECO mapping of commit 0352654, built the ECO top's GDS from it,
and checked that the ECO revision's generated configurations equal the committed ones.
signoff/pending was empty, so all five configurations ran with ``--release``, which
also compares every main figure with runs/signoff.csv.

All five gave SIGNOFF PASS with the release bars: ``asu_bank``, ``asu_ingress``,
``asu_top``, ``asu_bank-eco`` and ``asu_top-eco``. Every own check of both revisions
passed, the spare-cell report and the ECO revision's flat timing among them, every own
check failed on its bad input in ``make check-bad``, and ``make signoff`` ended with
``signoff: every level and check passed`` (exit 0). Nothing is pending.

Every figure equals those of R24 (release 2.0, commit 62ad6be) for the base revision
and of R25 (commit 0352654, a sign-off run a configuration) for the ECO revision. The
DEFs of the bank, the ingress, the top and the ECO bank have the same SHA-256 sums as
those of R24's build (base levels) and R25's build (the ECO bank), and their GDS files
differ from those builds only in the date fields of the library and structure records
(a byte comparison that walks the GDS records; every other byte is the same).

Release 2.0 (R24) was made with the ECO top open; release 2.1 is the same base with
the ECO mapping that closes it, and one clean run signs off both revisions at every
level.

Timing, IR drop, DRC, LVS, frozen and levels
--------------------------------------------

Lines of each report.json, shortened (every check not shown passed too):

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
    slack    setup/func/SS    0.005902 ns (at least 0), fill_data[17] to u_fill_buffer.in_data_q[17]$_DFF_P_/D
    slack    hold/func/FF     0.009432 ns (at least 0), u_miss_unit.fill_req_line_q[11]$_DFF_P_/QN to u_miss_unit.fill_req_line_q[13]$_DFF_P_/SI
    slack    setup/shift/SS   4.8197 ns (at least 0), scan_en to u_issue.is_data_q[77]$_DFF_P_/SE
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
    asu_top-eco: PASS
    slack    setup/func/SS    0.082845 ns (at least 0), plane_req_valid[6] to u_ingress/plane_req_valid[6]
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

The ECO top's minimum period of the ECO bank's view, from its report: ``min_period/func/SS
0.005536 ns (at least 0), u_bank0/clk`` (R24: -0.004693 ns, the miss that left 2.0's
ECO top open). The base top's is +34.4 ps.

Power, taken apart
------------------

From ``make power-breakdown`` in the run, the same as R24's and R25's:

::

    asu_bank-base   standard cells 5.42, 4 x fakeregfile_128x64 Liberty 20.11 + added 6.00,
                    fakeram7_64x28 Liberty 2.55 + added 0.40; total 34.49 mW
    asu_bank-eco    standard cells 5.44, 4 x fakeregfile_128x64 Liberty 20.12 + added 6.00,
                    fakeram7_64x28 Liberty 2.55 + added 0.40; total 34.51 mW
    asu_ingress     standard cells 15.17; total 15.17 mW
    asu_top-base    standard cells 3.06, 4 x asu_bank added 34.49, asu_ingress added 15.17; total 156.19 mW
    asu_top-eco     standard cells 3.06, 4 x asu_bank added 34.51, asu_ingress added 15.17; total 156.27 mW

The ECO build
-------------

From the patched RTL to the views in 5 minutes 55 seconds, by the times of the build
folder's files (05:16:06 to 05:22:01): synthesis 6 s, the netlist comparison 4 minutes
46 seconds, the patch's synthesis, the mapping onto spares, its repairs, the route of
the rewired nets, the splice and the final reports 38 s, GDS and views 25 s. R25's 8
minutes 13 seconds were on a loaded machine.

::

    cells added 0, removed 0, resized 0, moved 0; nets rewired 309
    spares used 132 of 788: XOR2 28, AO21 28, OA21 22, BUF 8 (for new loads), OAI21 6,
        INV 6, AND4 6, OR4 5, NOR2 5, AND3 5, NAND2 3, AO32 3, SDFH 2 (the new
        registers), OR2 2, AOI21 1, AND5 1, AND2 1; no spare delay cell for hold
    flow: the change's registers +5.7 ps at u_issue.is_data_q[49], margin asked 350 ps;
        antenna violations 0, routing violations 0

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
    flat timing (ECO bank in all four banks): func setup SS +5.7 ps, hold FF +6.8 ps;
                    shift +771.8 / +6.8 ps (R24: -4.6 ps func setup, a miss)
    clock tree (base): level means 28.6 ps apart slow, 17.3 ps fast, limit 40 ps
    clock tree (ECO): level means 27.4 ps apart slow, 16.7 ps fast
    ir under the top (base): bank VDD 0.820 + 1.348 = 2.168 %, VSS 0.857 + 1.897 = 2.754 %, limit 3 %
    ir under the top (ECO): bank VDD 0.820 + 1.348 = 2.168 %, VSS 0.857 + 1.898 = 2.755 %
    utilization: bank 51.8 % at the floorplan, 57.4 % routed; ingress 50.0 %, 58.8 %;
                    every channel within 12 um (11.826 to 11.976 um)
    spares: bank, ingress and top PASS, every spare input tied and every spare output free;
            ECO bank PASS, 132 of 788 spares in use
    grid (ECO bank against the base bank): the power grid is unchanged
    masks (ECO bank against the base bank): M2 to M6 and V1 to V5 changed; every front-end
            layer, V0 and M1 unchanged; cells added 0, removed 0, moved 0;
            vias 249727 in the base, 252080 in the ECO (3070 added, 717 removed)
    decap leakage (estimate): decaps 14556 in the bank, 48836 in the ingress, 77606 at the top
    check-bad: every own check failed on its bad input, as it must (scan twice, xreset, vt,
            the ECO scan, the ECO clock tree, spares twice, decap leakage, flat timing,
            clock tree, utilization, IR, top floorplan twice)
