R05 Hit latency one cycle over the limit
========================================

The testbench counts latency at the pins, from the cycle in which a request is valid
to the cycle in which its response is valid. On the RTL of commit 1d38f92 its
``latency`` run failed::

    ERROR cycle 354: lone ADD hit in bank 0 answered in 11 cycles, specified 10
    FIGURE hit_latency_int_cycles 13
    ERROR cycle 4358: integer hit latency 13, limit 12

The plan's latency table has registers at edges 0 to 10, which is eleven register
stages from pin to pin, so a lone hit is at the pins 11 cycles after its request, and
an integer atomic held two cycles behind an FP atomic 13. The bank's stages are fixed
by its same-address loops, and every partition boundary stays registered on both
sides, so the cycle came out of the ingress.

Fix (commit e200d77): a response whose plane list in its bank's pool is empty passes
the pool in the cycle it arrives, from the response input register into the plane
output register. It still counts against the plane's cap and returns its bank credit
once. The request side was left alone because its buffer-to-allocator path was
already the ingress's tightest.

=====================================  ======  =====
Figure                                 Before  After
=====================================  ======  =====
Lone hit, cycles                       11      10
``hit_latency_int_cycles``             13      12
``hit_latency_fp_cycles``              13      12
``hit_ops_per_kcycle``                 4000    4000
Ingress synthesis cells                60,686  60,787
Ingress placed WNS, ps (R06)           +33     +12
=====================================  ======  =====

After the fix every run of the testbench passes. The new worst ingress path (+12 ps)
is on the request side, from a bank's request output register to its pin, and does
not touch the changed logic.
