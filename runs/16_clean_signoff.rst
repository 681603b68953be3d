R16 One clean make signoff of the base revision
===============================================

``make signoff`` ran on a fresh clone of commit 57b0e48 with an empty build folder,
from 23:32 to 01:36. It built the bank, the ingress and the top from their RTL to GDS,
wrote the bump lists of the rebuilt top and found them equal to the committed ones,
ran sign-off of each level with ``--record``, and then the project's own checks. The
rebuilt partitions' final reports equal those of the separate builds of R14, so the
flow repeats exactly at its pinned thread counts. The whole runs took 11 minutes for
the bank, 63 for the ingress, whose ``clocks`` check ended last, and 33 for the top.

::

    SIGNOFF PASS asu_bank-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS asu_ingress-base: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS asu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: every check passed
    signoff: every level and check passed

Timing, IR drop, DRC and LVS lines of the three reports:

::

    asu_bank
    setup/func/SS   0.004176 ns, evict_grant to u_evict_buffer.grant_q$_SDFF_PP0_/D
    hold/func/FF    0.008114 ns, u_input_queue.in_data_q[75]$_DFF_P_/QN to u_input_queue.g_entry[6].data_q[93]$_DFF_P_/SI
    setup/shift/SS  6.2088 ns, scan_en to u_replay_queue.g_entry[10].u_gate.u_icg/SE
    drop/VDD        0.81957 % (at most 1), 5.74 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    drop/VSS        0.85643 % (at most 1), 6 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc deck        ran 258 rules; lvs shorts 0, opens 0 of 21323 nets

    asu_ingress
    setup/func/SS   0.008268 ns, bank_rsp_data[6] to g_pool[0].u_pool.data_q[6]$_DFF_P_/D
    hold/func/FF    0.007624 ns, bank_rsp_data[51] to g_pool[0].u_pool.arrival_q[4]$_DFF_P_/D
    setup/shift/SS  5.464 ns, scan_en to g_receiver[2].u_receiver.u_buffer.g_entry[1].entry_data_q[111]$_DFF_P_/SE
    drop/VDD        0.24571 % (at most 1), 1.72 mV at clkbuf_leaf_75_clk (78.273, 150.93)
    drop/VSS        0.29286 % (at most 1), 2.05 mV at clkbuf_leaf_75_clk (78.273, 150.66)
    drc deck        ran 258 rules; lvs shorts 0, opens 0 of 81374 nets

    asu_top
    setup/func/SS   0.092385 ns, plane_req_valid[6] to u_ingress/plane_req_valid[6]
    hold/func/FF    0.010092 ns, u_axi_unit.u_read_path.slot1_q[52]$_DFF_P_/QN to u_axi_unit.u_read_path.slot2_q[39]$_DFF_P_/SI
    setup/shift/SS  0.79825 ns, ring_node_id[1] to u_registers.node_id_q[1]$_DFF_P_/D
    drop/VDD        1.3356 % (at most 2), 9.35 mV at u_bank1 (248.103, 45.477)
    drop/VSS        1.8801 % (at most 2), 13.2 mV at u_bank0 (248.103, 116.469)
    drc deck        ran 258 rules; lvs shorts 0, opens 0 of 21821 nets
    levels          asu_bank and asu_ingress: build/signoff/LEVEL-full/report.json says PASS
    goals           die_area_um2 1.1824e+05 (at most 1.25e+05)

The own checks of the same run:

::

    flat timing: func   slow    setup    33.6       0.0  0
    flat timing: func   fast    hold      4.9       0.0  0
    flat timing: shift  slow    setup   795.9       0.0  0
    flat timing: shift  fast    hold      4.9       0.0  0
    clock tree slow: mean leaf clocks of the levels spread over 20.7 ps, limit 40 ps
    ir asu_bank under asu_top: VSS 0.856 + 1.880 = 2.737 %, limit 3 %, pass
    scan asu_top: 22 of 22 chains pass, 42576 scan cells
    vt asu_ingress: SLVT 5.9 % of 79969 cells, limit 25 %, pass

The bank's setup slack is thin, 4.2 ps, on the path from the ``evict_grant`` port to
its register under the port budget of 850 ps outside the partition. The top
drew each partition's power at its pins with the figures of the earlier whole runs
(34.19 mW for the bank and 14.56 mW for the ingress), which this run's partitions
exceed by 1% and 3% (34.57 and 15.02 mW). The top's configuration now carries the
new figures; a run of power and IR alone with them is run R17.
