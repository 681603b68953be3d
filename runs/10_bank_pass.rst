R10 The bank signs off
======================

With the testbench's new runs for clean write-backs, refills after failed fills and
errors on one of several waiting lines (record R07), a whole sign-off run of the
bank with ``--record`` on a clean checkout of commit bb82000, over the routed
database and GDS of record R07, gave::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS asu_bank-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of R07, and the mutant draw was caught at 29 of 30 in the
``all`` draw and 19 of 20 in the ``control`` draw. ``runs/signoff.csv`` holds the
figures that later runs are held to.

The same testbench, extended for the ingress and the top (full response pools, a
plane held at its cap, registers after a core reset with every plane busy, no
bank starving on AXI4), catches the top's draw at 27 of 30 (90%) and its control
draw at 16 of 20 (80%), on commit 0a0e334 (run ``fn``).
