R34 Release 3.1: the ingress held in its outline and closed at its input budgets
================================================================================

R33 left two sign-off failures of the ingress with 23-entry response pools: its die
area (24,708 um2 against the goal of 23,700), and the 800 ps budgets on its bank,
reset and scan inputs, below the specification's 850 ps, that had closed the pools'
input timing. This run holds the outline, closes those inputs at 850 ps outside and
0 ps held, lays out the top and the ECO revision again on the new ingress, and
records every configuration's figures for the release run, each in a whole sign-off
run of its own with ``--record``.

Outline
-------

The floorplan derived the ingress's core from its synthesized area at the starting
utilization of 50%. The 23-entry pools raise that area from 10,363 to 10,960 um2, which
gave a 24,708 um2 die. The ingress's core is now held at 152.982 x 150.39 um, the one
that 50% gave the 20-entry pools (die 154.062 x 151.47 um, 23,336 um2), as the bank's
has been since release 3.0. Its cells fill it to 52.8% at the floorplan, 2.8 points
over the starting utilization, so both utilization checks, which held each partition
to its starting utilization within two points, now hold a held outline to at least
its starting utilization less two points and report the figure. A floorplan with a
tenth of the ingress's cells left out fails them (``check-bad-utilization``).

Bank inputs at 850 ps
---------------------

With 850 ps outside, counted from the registers' mean clock arrival, and a minimum
delay of 0, the ingress laid out in the held outline read -6.7 ps of setup (TNS
-132 ps) in the flow's final report, all at the pools' input registers
(``data_q``, ``arrival_q``). The paths and the tree show why:

- Most of the ingress's 16,300 flops sit behind the request buffers' and response
  lists' clock gates. Their branches arrive about 60 ps after the ungated registers at
  the slow corner, so the mean follows them, and the pools' input registers, which
  are ungated, are clocked 20 to 35 ps before the mean (within the 55.6 ps that
  sign-off's ``clocks`` check allows).
- An input's reference pin shares no clock path with the capturing register, so OCV
  counts on the whole latency, about 38 ps at the slow corner and 23 ps at the fast.
- The input registers need 35 to 40 ps of data delay at the fast corner for hold. The
  delay cells that give it take about twice that at the slow corner.

Setup at those registers therefore had about 144 ps for the port buffer, the wire
and the delay cells, and the ``arrival_q`` registers also took the decode of the
response's plane. The flow's global-route repair reached the target in its own
estimate but was taken back when timed in full, and hold repair then padded those
paths again.

Three changes closed them, each tried on the routed layout first:

===========================================  ==============  ==============  ================
Layout                                       Flow setup      Flow hold       Sign-off slack
                                             (slow)          (fast)          group
===========================================  ==============  ==============  ================
held outline, as routed                      -6.7 ps         +4.5 ps         not run
repair on the routed layout, on extracted    +4.0 ps         +5.9 ps         +3.7 / +7.5 ps,
wires (margins 12 / 10 ps, 5 rounds)                                         but electrical
                                                                             failed
port buffers kept through the repairs        +0.2 ps         +7.0 ps         -0.27 / +5.7 ps
plane decoded behind the input registers     +3.3 ps         +9.4 ps         +3.7 / +5.9 ps
===========================================  ==============  ==============  ================

- The repair on the routed layout runs in the final stage for a level that asks for
  it (``routed_repair`` in ``flow/asu_ingress.cfg.tcl``): decap and fill are taken
  out, the router repairs on extracted wires in rounds that it reroutes and undoes
  where they cost, and decap and fill are laid again. The router's check of the
  result read no violation. A copy with margins of 5 and 8 ps read +2.7 / +5.1 ps.
- Sign-off's ``electrical`` check then failed ``port_buffers``: setup repair at the
  tree stage had taken out the buffer behind ``bank_rsp_valid[0]``, and the AND gates
  behind it met the port. The ingress now keeps every port's buffer from the clock
  tree on (``hold_port_buffers``). The kept input buffers stand at their pins, and
  the routed repair ended 8.5 ps short of its margin: the sign-off slack group read
  -0.27 ps from ``bank_rsp_data[105]`` to ``g_pool[1].u_pool.arrival_q[6]``, through
  the plane decode. More repair rounds with ``-all_gains`` read +0.9 ps in the flow,
  and a margin of 18 ps read -0.2 ps; letting the tree delay registers for late inputs
  changed nothing, since the skew bound of 30 ps binds. Neither was kept.
- The response pool now registers the response as it comes and decodes its plane
  from the registers (``rtl/ingress/asu_response_pool.sv``). The eight arrival flops
  of each pool go, so the bank inputs meet no logic in the ingress, and the decode
  moves into the cycle that the registers start, which had room. Every bench run
  passes on it (12 runs, 0 failed).

Records
-------

Each configuration was signed off whole with ``--record``, one at a time, on the
layouts that this commit's flow builds. The figures went to runs/signoff.csv. The
ECO bank's DEF equals, by SHA-256, the one that a rebuild after this run's script
changes gave (d831c5ec...).

===============  ==================  ============  ===========  ==========  ===========
Configuration    Verdict             Setup slack   Hold slack   Power       IR drop
===============  ==================  ============  ===========  ==========  ===========
``asu_bank``     PASS                +18.4 ps      +9.1 ps      17.94 mW    0.85%
``asu_bank-eco`` PASS                +16.4 ps      +9.2 ps      17.96 mW    0.85%
``asu_ingress``  FAIL on its two     +3.7 ps       +5.9 ps      14.96 mW    0.31%
                 stale pending rows
===============  ==================  ============  ===========  ==========  ===========

The ingress's run failed ``sdc`` and ``goals`` only because signoff/pending still held
the two rows of R33, under which nothing failed any more ("remove the row"); both
checks' own items passed, with a die of 23,336 um2 and the inputs at 850 ps and 0 ps.
The rows are removed. Its control mutants are 95%: the state clock gate of bank 1's
pool entry 1 with its enable stuck at 1 survives, and tb/README.rst gives the reason
that the ports cannot show it. Its lines and branches are covered 100%.

The top's run gave SIGNOFF FAIL on two checks:

::

    FAIL  levels   asu_bank: build/signoff/asu_bank-full/report.json says PASS, but changed
                   since: rtl/ingress/asu_response_pool.sv
                   asu_ingress: build/signoff/asu_ingress-full/report.json says FAIL
    FAIL  goals    top_cells_power_mw: 3.1469 (at most 3.06)
    figures: setup_slack_ns=0.105338 hold_slack_ns=0.009073 power_mw=89.867
             ir_drop_pct=0.988 die_area_um2=118245 cell_area_um2=2447.6 synth_cells=6347

``levels`` fails on the order of the runs alone: the bank's run came before the pool's
decode moved (its design files include that module), and the ingress's run failed only
on its stale rows; a release run signs off every level afresh. The goal on the top's
own cells is a real miss: they draw 3.15 mW on the workload, against 3.06 mW (release
2.1's) and 3.00 mW in release 3.0. ``make power-breakdown`` on this run gives 1.90 mW
of combinational logic, 1.89 of it buffers and inverters, nearly all the repeaters of
the buses between the partitions, 0.89 mW of clock tree and 0.31 mW of registers,
against R27's 1.78, 0.85 and 0.30 mW. The top's layout has about the same cells as
release 3.0's (21,136, of them 2,434 delay cells; cell area 2,437 um2 against 2,434).
Why the repeaters draw more than in release 3.0 was not found.

The top keeps far more setup slack than its margin (+105 ps against 10 ps), and most of
its repeaters lie on paths that have it. The top's global-route stage now gives that
slack to power after its setup and hold repairs (``repair_timing -recover_power 100``
with the setup margin held), and repairs hold again, since smaller cells move some
ends under the hold margin. The repair took out 748 buffers, sized 1,799 cells down,
and hold repair then added 469 delay cells. The rebuilt top has 20,786 cells (2,355 um2,
SLVT share 0.2%; it had 21,136, 2,437 um2 and 2.4%), its bumps equal the committed
lists, and sign-off's ``power``, ``goals`` and ``slack`` checks alone on it
(``--only``) gave:

::

    PASS  slack   36 of 36 items passed
    PASS  power   4 of 4 items passed
    figures: power_mw=89.746 setup_slack_ns=0.099846 hold_slack_ns=0.00936
             top_cells_power_mw=3.0256

The goal check itself was left open in that partial run, since it needs figures of the
checks that did not run. The pending row is removed. The rebuilt top (commit 497e0f7)
was then signed off whole with ``--record``: every check passed but ``levels``, which
failed as before on the order of the runs, with setup +99.8 ps, hold +9.4 ps, 89.75 mW
in all and 3.03 mW in the top's own cells (goal met), cell area 2,365 um2.

The top and the ECO top were laid out on the new ingress (the top's flow: +102.7 ps
setup, +8.9 ps hold; flat timing own check: func +63.6 / +8.0 ps, shift +157.9 /
+8.0 ps), and the top's bumps equal those of ``signoff/asu_top.toml``. The top's
partitions draw the recorded figures: ``macro_mw.asu_bank`` 17.94, the ECO bank 17.96
(``ECO_BANK_MW``), ``macro_mw.asu_ingress`` 14.96.

The ECO top's record run was started and stopped before its end, since the top had
to change for its power; runs/signoff.csv keeps release 3.0's ECO top figures, and the
ECO revision's IR check across levels (``asu_top_eco-check-ir``) cannot run without
that report. Every other own check passed on these layouts (``make checks``: 24 runs,
the ECO top's IR check the one failure), among them flat timing of both revisions,
the clock-tree check, scan shift through every chain of every level (ingress chains of
4,093 to 4,094 flops, the top's clk chain of 2,008), the four-state reset checks, the
SLVT shares and the spare reports.

What was not done
-----------------

No release run of 3.1 was made. The ECO top is not recorded on the rebuilt top, and
``levels`` of the top can pass only once the bank and the ingress have been signed off
on this commit's RTL, as a release run does.
