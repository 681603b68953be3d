R23 Spare cells and decap in the base, and the ECO in metal alone
==================================================================

Every level's base layout now holds spare cells and decap, and the deferred-eviction
ECO is a change of connections alone on the base bank's spares. The layouts were
built in one checkout from the flow of commit e62e29d (the flow and ECO scripts are
unchanged since), and each of the five configurations was signed off in a run of its
own, with ``--record``, at commit b1f8070: the bank, the ingress and the ECO bank on
their own, and the two tops after them, since their ``levels`` check reads the
partitions' reports. The ingress's first run timed out in the timer's audit of its
shift mode, past the usual hour on the loaded machine, and its configuration now gives
every tool twice the time; its second run passed. These are not release runs: they used no clean checkout and no
release bars, and ``make signoff`` was not run whole.

The spares
----------

Spare gates and scan flops are created after global placement in clusters, on a
20 um grid of the placed cells and at the registers of the control logic, with their
inputs on tie cells of the cluster and their outputs free, and decap fills every free
gap of the rows before detailed routing. The spare-cell report on the routed layouts:

::

    spares asu_bank:    788 spares in 30 clusters, with 95 tie cells; farthest cell 22.581 um
                        (mean 8.209, 95th percentile 14.931); decap 14771 cells, 2900.7 um2,
                        92.1% of the free area
    spares asu_ingress: 1152 spares in 67 clusters, with 142 tie cells; farthest 24.795 um
                        (mean 9.431, 95th percentile 16.350); decap 48836 cells, 90.3%
    spares asu_top:     1696 spares in 101 clusters, with 210 tie cells; farthest 84.684 um
                        (mean 6.602, 95th percentile 12.061); decap 78182 cells, 98.6%
    spares asu_bank_eco: PASS, 132 of 788 spares in use

The top's first layout put grid clusters only on tiles with 50 of its own cells, and
left cells in the long channels 166.9 um from a cluster (95th percentile 103 um). With
10 cells a tile, clusters stand in the channels too, and the farthest cell is a load
buffer 84.7 um away.

The first top layout with spares stopped in the clock-tree stage: the restitching of
the chains by leaf looped for ever when the last two flops of a chain were both first
stages of synchronizers, since it swapped the last two flops until the last one was
not. It now moves the last flop that is not such a stage to the end.

The bank's margin and the ECO's attempts
----------------------------------------

The ECO's first mapping, of the change list's 118 gates onto the spares as they
stood, with the base bank's repair keeping 75 ps of setup margin at the 150 registers
behind the change, missed setup by 111 ps on placement estimates: the change puts its
address compare and deferral logic up to ten gates deep onto paths that already carry
the input queue's read and the issue stage's selects. Each attempt that followed:

=====  ==========================================================  ===================
Step   Change                                                      Worst setup through
                                                                   the spares
=====  ==========================================================  ===================
1      margin 75 ps, the change's gates as derived, LVT spares       -111 ps, estimate
       first, routed on M2 and M3
2      margin 250 ps, SLVT spares of the slow paths' functions       -174 ps, extracted
3      margin 350 ps, a path's spares gathered into one cluster      -105 ps, extracted
4      the change's gates synthesized again for delay onto the       -36 ps, extracted
       spares' masters (six gates deep)
5      the rewired nets routed on M2 to M6                           -4.6 ps, extracted
=====  ==========================================================  ===================

A margin of 400 ps left the base bank's worst path 0.5 ps short, so 350 ps stands.
Three more steps were tried and taken back: more SLVT spares in the control clusters
(the base's placement moved and the ECO read -72 ps), aiming the patch's synthesis
80 ps ahead of its required times (-15 ps), and six loads a spare buffer in place of
eight (-12 ps). The flow's extraction reads -4.6 ps at ``u_issue.is_data_q[49]``,
-1.8 ps at ``is_data_q[61]`` and -1.4 ps at the issue stage's clock gate enable, all
on paths from ``u_input_queue.read_ptr_q[1]``. Sign-off's own extraction of the same
layout gives the ECO bank +6.4 ps of setup slack, its worst path a port path outside
the change.

Timing, IR drop, DRC, LVS and frozen
------------------------------------

Lines of each report.json, shortened.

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
    asu_top-eco: FAIL
    slack    min_period/func/SS -0.004693 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss, by 0.01877 ns in all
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

Power, taken apart
------------------

::

    asu_bank-base   standard cells 5.42, 4 x fakeregfile_128x64 Liberty 20.11 + added 6.00,
                    fakeram7_64x28 Liberty 2.55 + added 0.40; total 34.49 mW
    asu_bank-eco    standard cells 5.44, 4 x fakeregfile_128x64 Liberty 20.12 + added 6.00,
                    fakeram7_64x28 Liberty 2.55 + added 0.40; total 34.51 mW
    asu_ingress     standard cells 15.17; total 15.17 mW
    asu_top-base    standard cells 3.06, 4 x asu_bank added 34.49, asu_ingress added 15.17; total 156.19 mW
    asu_top-eco     standard cells 3.06, 4 x asu_bank added 34.51, asu_ingress added 15.17; total 156.27 mW

Own checks
----------

::

    scan asu_bank: 4 of 4 chains pass, 6255 scan cells (the spare flops in)
    scan asu_ingress: 4 of 4 chains pass, 15708 scan cells
    scan asu_top: 22 of 22 chains pass, 42873 scan cells
    scan asu_bank (ECO): 4 of 4 chains pass, 6255 scan cells, the base's chains
    xreset: the top's RTL and the bank's, the ingress's and the top's netlists, 0 unknown samples
    vt: SLVT 6.8 % (bank), 6.1 % (ingress), 2.2 % (top), limit 25 %
    flat timing (base): func setup SS +34.4 ps, hold FF +6.8 ps; shift setup +771.8 ps, hold +6.8 ps
    flat timing (ECO bank in all four banks): FAIL, func setup SS -4.6 ps (12 endpoints, TNS -31.2 ps),
                    hold FF +6.8 ps; shift +771.8 / +6.8 ps
    clock tree (base): level means 28.6 ps apart slow, 17.3 ps fast, limit 40 ps
    clock tree (ECO): level means 27.6 ps apart slow, 16.7 ps fast
    ir asu_bank under asu_top: VDD 0.820 + 1.348 = 2.167 %, VSS 0.857 + 1.897 = 2.753 %, limit 3 %
    ir asu_ingress under asu_top: VDD 0.246 + 1.348 = 1.593 %, VSS 0.280 + 1.897 = 2.177 %
    utilization: pass, both partitions at their starting utilization and every channel within 12 um
                    (routed: bank 57.4 %, ingress 58.8 %)
    check_top_floorplan: asu_top passed
    pass: the power grid is unchanged (ECO bank)
    spares asu_bank, asu_ingress, asu_top: PASS, every spare input tied and every spare output free
    spares asu_bank_eco: PASS, 132 of 788 spares in use

The ECO top fails on ``slack``: its timing views of the ECO bank, written by the flow
from its own extraction, give the bank's clock pin a minimum period of 1.1157 ns, 4.7
ps over the period, from the same paths. Every other check of the ECO top passed,
``levels`` among them. Its first run also failed ``levels``, since it had started
before the ingress's run had ended, and so did the base top's first run; both were
run again once the ingress's report stood.

The ECO revision's flat timing fails. With the flow's parasitics of the ECO bank in
all four banks it reads the three paths above in every bank, -4.6 ps at worst, while
sign-off's extraction of the ECO bank alone passes them. The miss stays listed.

The bank's spare clusters are drawn in red over its routed layout in
``doc/images/asu_bank_spares.png``.

Masks of the ECO
----------------

``make asu_bank_eco-masks`` compared the base and ECO GDS layer by layer:

::

    Placements     Base      ECO   Added  Removed  Moved
    cells         49148    49148       0        0      0
    vias         249727   252102    3117      742      -
    Changed layers: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (drawing)
    Unchanged: well, fin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, M1,
               SDT, SLVT, LVT, the pin and label layers, BOUNDARY, DIEAREA

The ECO remakes ten masks, M2 to M6 and V1 to V5. Every rewired cell pin takes a new
V1 via, whose M1 enclosure lies within the pin, so M1 keeps its shapes, but the
``[frozen]`` check counts each V1 via on M1 too, so M1 is not held there. The router
routes a rewired net again whole unless it keeps its wires: of the 135 routed nets
that only gained pins it kept the old wires of 76, and about half of the nets that
the change reads run on M4 to M6. A route kept to M2 and M3 (step 4) still changed
those layers, and missed setup by 31 ps more.

Not run
-------

``make signoff`` was not run whole, nor with ``--release``. The own checks were run
one by one on these layouts, and ``make check-bad`` ran once on them: each of its 15 bad inputs failed its check as
it must, among them the two new ones of the spare-cell report (a spare input on a
live net, and a logic load on a spare output) and the decap estimate without model
cards.
