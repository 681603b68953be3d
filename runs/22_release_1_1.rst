R22 Release 1.1: one clean make signoff of both revisions, nothing pending
==========================================================================

``make signoff`` ran on a fresh clone of commit fb38d99 with an empty build folder,
from 13:13 to 16:33 (200 minutes: layouts of both revisions 14, sign-off of the bank
14, the ingress 72, the top 39, the ECO bank 14 and the ECO top 42, then the own
checks, the own checks on their bad inputs and the power breakdown, 5). It built the
bank, the ingress and the top from their RTL to GDS, checked the rebuilt top's bumps
against the committed lists, built the ECO revision's bank as a scripted change of
the rebuilt base bank and the ECO top's GDS from it, checked that the ECO revision's
generated configurations equal the committed ones, and then ran sign-off of all five
configurations with ``--release``, which also compares every figure with
runs/signoff.csv. signoff/pending was empty.

Since R20 the ECO top's configuration has no ``[frozen]`` table. The ECO changes only
the bank master, and the ECO top's layout is the base top's DEF, which its
configuration now reads from the base top's build (R20 read a byte-for-byte copy), so
a frozen check at the top would compare a layout with itself. The frozen check stands
in the ECO bank's configuration. The ECO top's sign-off covers the base top's layout
with the ECO bank's timing views and GDS in each bank's place: timing in both modes
at both corners, IR drop with the ECO bank's power (34.59 mW a bank), DRC and LVS of
the GDS merged with the ECO bank's, and ``levels``, which reads the ECO bank's and the
ingress's reports of this run.

::

    SIGNOFF PASS asu_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asu_ingress-base: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asu_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS asu_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS asu_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: every check passed
    signoff: every level and check passed

Every report says ``"release": true``, and every ``record`` check passed (26, 26, 27,
27 and 27 figures). Every figure equals the one in runs/signoff.csv to the digits
recorded there, but the base top's power, 155.82 mW against the 153.84 mW that R16
measured with the partitions' earlier figures, which lies within the record's 2%, as
in R20. The timing, IR-drop, cell, area and wire figures below are R20's. The DEFs of the bank, the
ingress, the top and the ECO bank equal, byte for byte, those of a second rebuild of
the same commit in another checkout on the same day (SHA-256 below); R20's build
folder is gone, so they were not compared with R20's DEFs themselves.

::

    2bc0eeb2afbea0c78876a88628695fbae8233adfc7f97a719d9db857b2d7f288  asu_bank/final.def
    08e20d6129b39f47b5fb90b35edb5b6ad6710ee9037013e79c0ece1032b670b5  asu_ingress/final.def
    5cc39c3b7e6f00fa212d1435aba96e93f93ef91238a46f9600ff9c63abed81c7  asu_top/final.def
    63d5c2f1bd24c6f7a039fb28b2b4ddb1418bb6edb6001ceb826b5b1b852f0576  asu_bank_eco/final.def

Timing, IR drop, DRC and LVS
----------------------------

Lines of each report.json, shortened.

::

    asu_bank (base)
    setup/func/SS   0.004176 ns, evict_grant to u_evict_buffer.grant_q$_SDFF_PP0_/D
    hold/func/FF    0.008114 ns, u_input_queue.in_data_q[75]$_DFF_P_/QN to u_input_queue.g_entry[6].data_q[93]$_DFF_P_/SI
    setup/shift/SS  6.2088 ns, scan_en to u_replay_queue.g_entry[10].u_gate.u_icg/SE
    drop/VDD        0.81957 % (at most 1), 5.74 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    drop/VSS        0.85643 % (at most 1), 6 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc             deck ran 258 rules; gds/wires 0 missing; gds/cells 0 differ
    lvs             0 shorts, 0 of 21323 nets open, 0 of 400 ports unlabelled
    mutants         all 96.667 % (29 of 30), control 95 % (19 of 20)

    asu_bank (ECO)
    setup/func/SS   0.00526 ns, evict_grant to u_evict_buffer.grant_q$_SDFF_PP0_/D
    hold/func/FF    0.008092 ns, u_input_queue.in_data_q[75]$_DFF_P_/QN to u_input_queue.g_entry[6].data_q[93]$_DFF_P_/SI
    setup/shift/SS  6.2089 ns, scan_en to u_replay_queue.g_entry[10].u_gate.u_icg/SE
    drop/VDD        0.81957 % (at most 1), 5.74 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    drop/VSS        0.85643 % (at most 1), 6 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc             deck ran 258 rules; gds/wires 0 missing; gds/cells 0 differ
    lvs             0 shorts, 0 of 21501 nets open, 0 of 400 ports unlabelled
    frozen          outline, pins, pin_order, placement, clock_tree: 0 changes
    goals           eco_cells_added_or_moved 180 (at most 400)
    mutants         all 96.667 % (29 of 30), control 95 % (19 of 20)

    asu_ingress
    setup/func/SS   0.008268 ns, bank_rsp_data[6] to g_pool[0].u_pool.data_q[6]$_DFF_P_/D
    hold/func/FF    0.007624 ns, bank_rsp_data[51] to g_pool[0].u_pool.arrival_q[4]$_DFF_P_/D
    setup/shift/SS  5.464 ns, scan_en to g_receiver[2].u_receiver.u_buffer.g_entry[1].entry_data_q[111]$_DFF_P_/SE
    drop/VDD        0.24571 % (at most 1), 1.72 mV at clkbuf_leaf_75_clk (78.273, 150.93)
    drop/VSS        0.29286 % (at most 1), 2.05 mV at clkbuf_leaf_75_clk (78.273, 150.66)
    drc             deck ran 258 rules; gds/wires 0 missing; gds/cells 0 differ
    lvs             0 shorts, 0 of 81374 nets open, 0 of 2157 ports unlabelled
    mutants         all 100 % (30 of 30), control 100 % (20 of 20)

    asu_top (base)
    setup/func/SS   0.092385 ns, plane_req_valid[6] to u_ingress/plane_req_valid[6]
    hold/func/FF    0.010092 ns, u_axi_unit.u_read_path.slot1_q[52]$_DFF_P_/QN to u_axi_unit.u_read_path.slot2_q[39]$_DFF_P_/SI
    setup/shift/SS  0.79825 ns, ring_node_id[1] to u_registers.node_id_q[1]$_DFF_P_/D
    drop/VDD        1.3504 % (at most 2), 9.45 mV at u_bank1 (248.103, 45.477)
    drop/VSS        1.901 % (at most 2), 13.3 mV at u_bank0 (248.103, 116.469)
    drc             deck ran 258 rules; gds/wires 0 missing; gds/cells 0 differ
    lvs             0 shorts, 0 of 21821 nets open, 0 of 2402 ports unlabelled
    levels          asu_bank (build/signoff/asu_bank-full), asu_ingress: report.json says PASS
    goals           five testbench figures met; die_area_um2 1.1824e+05 (at most 1.25e+05)
    mutants         all 96.667 % (29 of 30), control 95 % (19 of 20)

    asu_top (ECO)
    setup/func/SS   0.092385 ns, the same path as the base top
    hold/func/FF    0.010092 ns, the same path as the base top
    setup/shift/SS  0.79825 ns, the same path as the base top
    drop/VDD        1.3511 % (at most 2), 9.46 mV at u_bank1 (248.103, 45.477)
    drop/VSS        1.902 % (at most 2), 13.3 mV at u_bank0 (248.103, 116.469)
    drc             deck ran 258 rules; gds/wires 0 missing; gds/cells 0 differ
    lvs             0 shorts, 0 of 21821 nets open, 0 of 2402 ports unlabelled
    levels          asu_bank (build/signoff/asu_bank_eco-full), asu_ingress: report.json says PASS
    goals           five testbench figures met; die_area_um2 1.1824e+05 (at most 1.25e+05)
    mutants         all 96.667 % (29 of 30), control 95 % (19 of 20)

The mutant figures are those of R21's partial runs, now in a whole run; the surviving
mutants are the four listed in tb/README.rst.

Power, taken apart
------------------

``make power-breakdown``, the last step of the run, from each power check's table of
instances (typical corner, the ``workload`` run's activity):

::

    asu_bank-base   standard cells 5.50, 4 x fakeregfile_128x64 Liberty 20.11 + added 6.00,
                    fakeram7_64x28 Liberty 2.55 + added 0.40; total 34.57 mW
    asu_bank-eco    standard cells 5.53, the same SRAM figures; total 34.59 mW
    asu_ingress     standard cells 15.02; total 15.02 mW
    asu_top-base    standard cells 2.52, 4 x asu_bank added 34.57, asu_ingress added 15.02; total 155.82 mW
    asu_top-eco     standard cells 2.52, 4 x asu_bank added 34.59, asu_ingress added 15.02; total 155.90 mW

The partitions' timing views carry no power, so the top counts each partition only as
the power that its configuration names, the partition's own sign-off figure. Each SRAM
is thus counted by its Liberty power and again by the added estimate, and every IR
drop above is computed from that total: an upper bound for this activity.

Own checks
----------

::

    scan asu_bank: 4 of 4 chains pass, 6225 scan cells
    scan asu_ingress: 4 of 4 chains pass, 15637 scan cells
    scan asu_top: 22 of 22 chains pass, 42576 scan cells
    scan asu_bank (ECO): 4 of 4 chains pass, 6227 scan cells, chain 1 with 1,558
    vt: SLVT 1.2 % (bank), 5.9 % (ingress), 3.0 % (top), limit 25 %
    flat timing (base): func setup SS +33.6 ps, hold FF +4.9 ps; shift setup +795.9 ps, hold +4.9 ps
    flat timing (ECO bank in all four banks): func setup SS +33.6 ps, hold FF +4.7 ps; shift +795.9 / +4.7 ps
    clock tree (base and ECO): level means 20.7 ps apart slow, 7.8 ps fast, limit 40 ps
    ir asu_bank under asu_top: VDD 0.820 + 1.350 = 2.170 %, VSS 0.856 + 1.901 = 2.757 %, limit 3 %
    ir asu_ingress under asu_top: VDD 0.246 + 1.350 = 1.596 %, VSS 0.293 + 1.901 = 2.194 %
    utilization: pass, both partitions at their starting utilization and every channel within 12 um
    check_top_floorplan: asu_top passed
    pass: the power grid is unchanged (ECO bank)
    checks: every check passed

``make check-bad`` ran in the same run: each of its 13 bad inputs failed its check
as it must, among them the new one, six buffers ahead of bank 2's clock pin with the
ECO bank in every bank (level means 114.5 ps apart at the slow corner).

After the run
-------------

The IR-drop check across levels read only the base revision's reports in this run.
Commit 8fe1b34 gave it the ECO revision; run on this run's reports and build without
rebuilding, ``make asu_top_eco-check-ir`` passed:

::

    ir asu_bank under asu_top: VDD 0.820 + 1.351 = 2.171 %, limit 3 %, pass
    ir asu_bank under asu_top: VSS 0.856 + 1.902 = 2.758 %, limit 3 %, pass
    ir asu_ingress under asu_top: VDD 0.246 + 1.351 = 1.597 %, limit 3 %, pass
    ir asu_ingress under asu_top: VSS 0.293 + 1.902 = 2.195 %, limit 3 %, pass

and ``make check-ir`` and ``make check-bad-ir`` at that commit gave the base figures
above and the miss on the bad input again.
