R11 The ingress signs off
=========================

With the testbench's runs that fill every response pool and hold a plane at its cap
(commit 0a0e334), a whole sign-off run of the ingress with ``--record`` on a clean
checkout of commit c5c3e30, over the routed database and GDS of record R08, gave::

    PASS  mutants      2 of 2 items passed (93% of the draw, 90% of the control draw)
    SIGNOFF PASS asu_ingress-base: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its layout figures are those of R08. Both partitions now have a PASS of their own on
the GDS that the top holds, which the top's ``levels`` check asks for.
