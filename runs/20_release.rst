R20 Release 1.0: one clean make signoff of both revisions
==========================================================

``make signoff`` ran on a fresh clone of commit caccc4b with an empty build folder,
from 03:48 to 06:32 (164 minutes). It built the bank, the ingress and the top from
their RTL to GDS, checked the rebuilt top's bumps against the committed lists, built
the ECO revision's bank as a scripted change of the rebuilt base bank and the ECO top
from it, checked that the ECO revision's generated configurations equal the committed
ones, and then ran sign-off of each configuration and the own checks. The four
configurations with no pending row ran with ``--release``, which also compares every
figure with runs/signoff.csv. The ECO top has a pending row and cannot be released, so
it ran without.

Every rebuilt level's DEF equals, byte for byte, the one of the runs before it (R16
for the base levels, R18 for the ECO bank), so every recorded figure was met again,
all but the top's power exactly. Two earlier starts
of this run were stopped and are not counted: sign-off refused ``--record`` together
with ``--release``, and the base levels' record lacked the contended-latency figure
that the testbench has reported since R16, which a ``--only bench --record`` run of
each base level added (commit caccc4b).

::

    SIGNOFF PASS asu_bank-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asu_ingress-base: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asu_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS asu_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN asu_top-eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
    checks: every check passed
    signoff: every level and check passed

The first four reports say ``"release": true``. The ECO top's one open item:

::

    OPEN  frozen       0 of 1 items passed, 31 s
            error run: frozen.start is the final layout itself [open: tool: ...]

Timing, IR drop, DRC and LVS
----------------------------

::

    asu_bank (base)
    setup/func/SS   0.004176 ns, evict_grant to u_evict_buffer.grant_q$_SDFF_PP0_/D
    hold/func/FF    0.008114 ns, u_input_queue.in_data_q[75]$_DFF_P_/QN to u_input_queue.g_entry[6].data_q[93]$_DFF_P_/SI
    setup/shift/SS  6.2088 ns, scan_en to u_replay_queue.g_entry[10].u_gate.u_icg/SE
    drop/VDD        0.81957 % (at most 1), 5.74 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    drop/VSS        0.85643 % (at most 1), 6 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc deck        ran 258 rules; lvs 0 shorts, 0 of 21323 nets open

    asu_bank (ECO)
    setup/func/SS   0.00526 ns, evict_grant to u_evict_buffer.grant_q$_SDFF_PP0_/D
    hold/func/FF    0.008092 ns, u_input_queue.in_data_q[75]$_DFF_P_/QN to u_input_queue.g_entry[6].data_q[93]$_DFF_P_/SI
    setup/shift/SS  6.2089 ns, scan_en to u_replay_queue.g_entry[10].u_gate.u_icg/SE
    drop/VDD        0.81957 % (at most 1), 5.74 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    drop/VSS        0.85643 % (at most 1), 6 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc deck        ran 258 rules; lvs 0 shorts, 0 of 21501 nets open
    frozen          outline, pins, pin_order, placement, clock_tree: 0 changes (2 excepted)
    goals           eco_cells_added_or_moved 180 (at most 400); cells_added 180, cells_moved 0

    asu_ingress
    setup/func/SS   0.008268 ns, bank_rsp_data[6] to g_pool[0].u_pool.data_q[6]$_DFF_P_/D
    hold/func/FF    0.007624 ns, bank_rsp_data[51] to g_pool[0].u_pool.arrival_q[4]$_DFF_P_/D
    setup/shift/SS  5.464 ns, scan_en to g_receiver[2].u_receiver.u_buffer.g_entry[1].entry_data_q[111]$_DFF_P_/SE
    drop/VDD        0.24571 % (at most 1), 1.72 mV at clkbuf_leaf_75_clk (78.273, 150.93)
    drop/VSS        0.29286 % (at most 1), 2.05 mV at clkbuf_leaf_75_clk (78.273, 150.66)
    drc deck        ran 258 rules; lvs 0 shorts, 0 of 81374 nets open

    asu_top (base)
    setup/func/SS   0.092385 ns, plane_req_valid[6] to u_ingress/plane_req_valid[6]
    hold/func/FF    0.010092 ns, u_axi_unit.u_read_path.slot1_q[52]$_DFF_P_/QN to u_axi_unit.u_read_path.slot2_q[39]$_DFF_P_/SI
    setup/shift/SS  0.79825 ns, ring_node_id[1] to u_registers.node_id_q[1]$_DFF_P_/D
    drop/VDD        1.3504 % (at most 2), 9.45 mV at u_bank1 (248.103, 45.477)
    drop/VSS        1.901 % (at most 2), 13.3 mV at u_bank0 (248.103, 116.469)
    drc deck        ran 258 rules; lvs 0 shorts, 0 of 21821 nets open
    levels          asu_bank, asu_ingress: report.json says PASS
    goals           die_area_um2 1.1824e+05 (at most 1.25e+05)

    asu_top (ECO)
    setup/func/SS   0.092385 ns, the same path as the base top
    hold/func/FF    0.010092 ns, the same path as the base top
    drop/VDD        1.3511 % (at most 2), 9.46 mV at u_bank1 (248.103, 45.477)
    drop/VSS        1.902 % (at most 2), 13.3 mV at u_bank0 (248.103, 116.469)
    drc deck        ran 258 rules; lvs 0 shorts, 0 of 21821 nets open
    levels          asu_bank_eco, asu_ingress: report.json says PASS

The base top now draws 155.8 mW (34.57 mW a bank and 15.02 mW for the ingress, as the
partitions' own runs give), against 153.8 mW in the record, which R16 measured with
the partitions' earlier figures. The difference lies within the record's 2%.

Own checks
----------

::

    flat timing: func   slow    setup    33.6       0.0  0
    flat timing: func   fast    hold      4.9       0.0  0
    flat timing: shift  slow    setup   795.9       0.0  0
    flat timing: shift  fast    hold      4.9       0.0  0
    clock tree slow: mean leaf clocks of the levels spread over 20.7 ps, from u_bank2 to top, limit 40 ps
    clock tree fast: mean leaf clocks of the levels spread over 7.8 ps, from u_bank2 to u_bank1, limit 40 ps
    ir asu_bank under asu_top: VDD 0.820 + 1.350 = 2.170 %, limit 3 %, pass
    ir asu_bank under asu_top: VSS 0.856 + 1.901 = 2.757 %, limit 3 %, pass
    utilization: pass, both partitions at their starting utilization and every channel within 12 um
    scan asu_bank: 4 of 4 chains pass, 6227 scan cells        (the ECO bank, new in this run)
    pass: the power grid is unchanged                          (the ECO bank)
    frozen: the ECO top's layout is the base top's, byte for byte

The ECO bank's scan check takes its chain lengths from the base bank's stitch record
plus the two flops that the ECO stage reports on chain 1; it is seen to fail on a
netlist with the first new flop's scan input open and on a record that puts the flops
on chain 0.

What was not run
----------------

The flat timing and clock-tree checks time the base revision only. The ECO top was
not timed flat, since its bank differs from the base bank only in 180 cells of the
ECO, which the ECO bank's own sign-off times. ``make check-bad`` was not part of this
run.
