R25 The ECO timed on the base's extraction: both ECO configurations pass
========================================================================

Commit 0352654 changed how the ECO's mapping times setup. It had repaired the paths
through the spares on placement estimates of every net, which read 21 ps better than
the extraction of the routed change on its worst path, so release 2.0 (R24) left the
ECO top open on the ECO bank's minimum period, 4.7 ps over the period. The mapping now
times every net that the change leaves as it is on the routed base's own extraction
(``eco/held_spef.py`` copies those nets out of the base's SPEF after each estimate),
and estimates only the rewired nets, at 1.15 times the wire values of M2 to M6: the
routed change's rewired nets had extracted with 1.14 times the wire capacitance that
the placement estimate gave them (median 1.15, over 264 nets). Its figure then reads
6 ps better than the extraction. The base, the spare plan and the base's margin are
unchanged.

The ECO bank and the ECO top were built from commit 0352654 in a scratch checkout,
from base layouts of the same flow as release 2.0 (rebuilt from an empty folder in a
second checkout, the ECO bank's DEF came out byte for byte the same), and each was
signed off in a run of its own with ``--record``, the ECO bank first. These are not
release runs: ``make signoff`` was not run whole on them. The ECO top's ``levels``
check read the ECO bank's report of this run and the ingress's of R23, whose GDS and
RTL are those of this layout. Both gave SIGNOFF PASS, and signoff/pending is empty.

The ECO build
-------------

From the patched RTL to the views, 8 minutes 13 seconds on a loaded machine: synthesis
5 s, the netlist comparison 6 minutes 44 seconds, the patch's synthesis and mapping
onto spares 14 s, the mapping's repairs, the route of the rewired nets, the splice and
the final reports 35 s, GDS and views 35 s.

::

    cells added 0, removed 0, resized 0, moved 0; nets rewired 309 (R24: 312)
    spares used 132 of 788: XOR2 28, AO21 28, OA21 22, BUF 8 (for new loads), OAI21 6,
        INV 6, AND4 6, OR4 5, NOR2 5, AND3 5, NAND2 3, AO32 3, SDFH 2 (the new
        registers), OR2 2, AOI21 1, AND5 1, AND2 1; no spare delay cell for hold
    repair through the spares: one path gathered into a cluster, 12 moves to faster
        SLVT spares, 11.7 ps at its end on the mixed timing
    flow extraction: the change's registers +5.7 ps at u_issue.is_data_q[49]; hold +9.6 ps;
        the flow's whole report -1.9 ps on u_input_queue.in_data_q[31] to scan_out[0],
        a path that the flow times with scan_en free and sign-off only in shift mode
    slow view: minimum period 1105.46 ps (R24: 1115.69 ps), 5.5 ps under the period
    masks (make asu_bank_eco-masks): M2 to M6 and V1 to V5 changed; every front-end
        layer, V0 and M1 unchanged; vias 3,070 added and 717 removed

Timing, IR drop, DRC, LVS, frozen and levels
--------------------------------------------

Lines of each report.json, shortened.

::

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
    slack    min_period/func/SS 0.005536 ns (at least 0), u_bank0/clk   (asu_top-eco; R24: -0.004693)

Power: the ECO bank draws 34.5094 mW (R24: 34.5088), so the ECO top's configuration
keeps 34.51 mW a bank and its total stays 156.27 mW.

Own checks of the ECO revision
------------------------------

::

    flat timing (ECO bank in all four banks): pass, func setup SS +5.7 ps (R24: -4.6),
                    hold FF +6.8 ps; shift +771.8 / +6.8 ps
    clock tree (ECO): pass, level means 27.4 ps apart slow, 16.7 ps fast
    ir under the top (ECO): bank VSS 0.857 + 1.898 = 2.755 %, limit 3 %
    scan asu_bank (ECO): 4 of 4 chains pass, 6255 scan cells, the base's chains
    spares asu_bank_eco: PASS, 132 of 788 spares in use
    power grid (asu_bank_eco-check-grid): unchanged
