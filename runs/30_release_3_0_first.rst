R30 First release run of 3.0: the bank fails its record check
==============================================================

``make signoff`` ran on a fresh clone of commit 77f0b06 with an empty build folder,
from 17:55. It built every level of both revisions in about 12 minutes, and their DEFs
have the same SHA-256 sums as R29's layouts (bank, ingress, top and ECO bank). The
first sign-off, the bank's with the release bars, passed every check but ``record``::

    FAIL  record       24 of 26 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): sram_liberty_power_mw
            fail power_mw: 17.902, recorded as 34.491 (within 0.69)
    SIGNOFF FAIL asu_bank-base (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures that the power recovery moves had been renewed with ``--record`` in the
working copy, but runs/signoff.csv was not part of commit 77f0b06, and the new goal
figures (``sram_liberty_power_mw``, ``top_cells_power_mw``) had never been recorded.
Every other configuration would have failed the same way, so the run was stopped
during the ingress's sign-off. Commit ea59673 records the goal figures with runs of the
``power`` and ``goals`` checks alone and commits the file, and R31 is the release run
again from a clean clone of that commit.

The bank's other lines, from its report.json (they are R29's layout's sign-off)::

    slack    setup/func/SS        0.006319 ns (at least 0), req_data[24] to u_input_queue.in_data_q[24]$_DFF_P_/D
    slack    output_setup/func/SS 0.10452 ns (at least 0), u_evict_buffer.line_q[14]$_DFF_P_/QN to evict_line[14]
    slack    min_period/func/SS   0.954 ns (at least 0), u_data_array.g_column[0].u_macro.u_macro/rclk
    slack    hold/func/FF         0.008186 ns (at least 0), u_pipeline.u_fp_add.u_upper.add_shift_q[2]$_DFF_P_/QN to u_pipeline.rd_fp_operand_q[18]$_DFF_P_/SI
    slack    setup/shift/SS       6.1369 ns (at least 0), scan_en to u_replay_queue.g_entry[15].u_gate.u_icg/SE
    slack    hold/shift/FF        0.008186 ns (at least 0), u_pipeline.u_fp_add.u_upper.add_shift_q[2]$_DFF_P_/QN to u_pipeline.rd_fp_operand_q[18]$_DFF_P_/SI
    ir       drop/VDD             0.81586 % (at most 1), 5.71 mV at u_tag_array.u_macro.u_macro (77.029, 7.968)
    ir       drop/VSS             0.85357 % (at most 1), 5.98 mV at u_tag_array.u_macro.u_macro (77.029, 7.584)
    drc      deck                 ran 258 rules
    lvs      opens                0 of 22100 nets open
    goals    power_mw             17.902 (at most 22)
    goals    sram_liberty_power_mw 6.8995 (at most 10)
    mutants  all                  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    mutants  control              95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Note that the bank's IR drop hardly moved (0.82 % against 0.82 % in R26) although its
power halved: the drop peaks at the tag macro, whose Liberty power and added estimate
are as before.
