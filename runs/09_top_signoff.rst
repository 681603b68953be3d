R09 Top routed, and its first whole sign-off run
================================================

The top was taken through its clock tree, repair, routing on M1 to M7, the power grid
up to M9 fed from a bump array, and the GDS merged with the partitions' GDS
(commit bb82000). The partitions entered as their routed views. Its whole sign-off
run gave::

    open  mutants      80 % (at least 85), 24 of 30 caught
    FAIL  structure    182 constant outputs and 50 unread inputs not listed
    FAIL  crossings    20 crossings with no [[crossing]] entry: u_bank0.scan_out[3] ...
    FAIL  constrained  20 endpoints are unconstrained: scan_out[0], scan_out[10] ...
    FAIL  levels       asu_bank, asu_ingress: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for asu_top-base

Every layout, timing and deck check passed: setup +108.5 ps (func, SS), hold +7.9 ps
(FF), clock skew 32.4 ps, port skew 17.6 ps, clock slew 27.5 ps, 0 router
violations, DRC and LVS clean, lines and branches covered 99.7% and 98.3%. Its IR
drop of 0.22% counted no power of the partitions, because their own runs had judged
an earlier stream of their GDS. A run of power and IR alone with each partition's
power given under ``[power]`` (run ``asu_top-ir``) read 3.36% on VDD and 3.13% on
VSS, over the top's 2% share::

    ir_drop_pct = 3.359  (23.5 mV at the middle of u_bank1)

The check draws a partition's current at the middle of each of its M6 supply pins,
3.9 to 6.9 um of 0.288 um strap from the nearest M6-to-M7 via, and those segments
carry about 14 of the 23.5 mV. M7 straps with vias over every partition pin's
middle are the next fix; it has not been made. A denser M8 and M9 mesh (1.92 um at
6.48 um) had already taken the drop from 5.09% to 3.36%.

Causes and fixes:

- ``structure``: the fixed AXI4 fields, the zero bits of the response flit and the
  reserved request flit bits are constants and unread inputs by the specification.
  They are listed under ``[[allow]]`` with that reason; ``--only structure`` then
  passes (run ``lead-top-fix``).
- ``crossings`` and ``constrained``: the partitions' timing views were written with
  ``scan_en`` held at 0, which makes ``scan_out`` a constant, so the views had no
  arc to it and the top saw the 20 partition scan outputs as asynchronous and
  unconstrained. The views are now written with ``scan_en`` free; ``--only
  crossings`` then passes (run ``lead-top-fix``).
- ``levels`` needs each partition's own run to say PASS on the same GDS.
- ``mutants``: the survivors lie in the ingress's response lists and bypass, its
  per-plane cap counter, the status counters' reset, the AXI unit's round-robin
  pointer and the bank's fill-request hold.

The project's own checks on this layout all pass: flat timing setup +49.8 ps and hold
+2.1 ps over both modes and corners, mean leaf clocks of the levels within 18.9 ps,
every scan chain shifts, no control output unknown after reset, SLVT 3.4%, channels
11.8 to 12.0 um. The IR check across levels cannot run on this run's figure, which
counted no partition power.
