R21 Tests for the surviving mutants, after release 1.0
=======================================================

Sign-off's mutants check draws the same 30 mutants (20 of them in control logic) for
each level on every run. In the release run R20 the top's draw left 3 and 4
survivors, the ingress's 2 and 2 and the bank's 1 and 1. For each survivor the
traffic under which it changes the ports was worked out from the RTL, and four case
files and one testbench task were added (commit 477c505). Each new test was seen to
fail with its mutant planted in a copy of the RTL:

=====================================  ==========================================  ========================
Survivor                               Test                                        Failure with the mutant
=====================================  ==========================================  ========================
Top 3: bank2's fill request sent       ``refill_while_eviction_waits``: the write  Serial-order error on
while the line is still in its         table is kept full, so a dirty line stays   the refilled word
eviction buffer                        in its bank's eviction buffer while the
                                       line misses again
Top 97: the ring node finishes on the  ``reset_during_ring_access`` in the         Unexpected frame in an
acknowledge alone                      ``core_reset`` run: a core reset at 36      empty slot
                                       points of a read of ``ID``
Ingress 8: bit 32 of the line          ``bank_hash_every_bit``: every line         Read of the line issued
address left out of plane 3's bank     address bit from every plane                for the wrong bank
hash
Ingress 14, top 13: the response       ``pool_last_entry``,                        Response with a tag
lists' last entry and the pool's       ``plane_cap_every_bank``                    that is not outstanding
bypass
Ingress 90 and 92, top 94: the cap of  ``plane_cap_every_bank``: each plane in     Response with a tag
10 outstanding requests of a plane     turn holds its credits and sends 60        that is not outstanding,
at a bank                              atomics to one bank                         or on another plane
=====================================  ==========================================  ========================

Four survivors are not observable at the ports under the interface's rules, and are
listed with their reasons in the testbench's guide: the bank's head-register clock
gate enable stuck at 1, ``m_evict_q`` without reset, bank1's ``stat_miss_q`` without
reset and plane 7's receiver loading during reset.

With the new tests, ``signoff run --only bench,coverage,mutants`` of each base level at
commit 477c505, and of the ECO bank at d4c524e (below), gave:

============  ===============  ===============
Level         R20 all/control  R21 all/control
============  ===============  ===============
asu_bank      97 / 95%         97 / 95%
asu_ingress   93 / 90%         100 / 100%
asu_top       90 / 80%         97 / 95%
asu_bank-eco  93 / 90%         97 / 95%
============  ===============  ===============

The bank's own draw has only the two unobservable survivors, which is why its figure
does not move.

The ECO bank's draw (R20: 93 / 90%) also left two survivors in the ECO's own logic:
the hold's replay-full term inverted, which leaves the hold almost never taken, and
the hold's count loaded with 2 instead of 3, which keeps the hold from being spent.
The testbench now knows the revision it checks (``+revision=eco``, which the ECO
revision's design descriptions and ``make eco-bench`` pass), and on the ECO revision
the hot-spot run fails unless the refills of a line with atomics waiting stay below
the base's 147 per 1,000 atomics, and new victim streams allow a dirty victim at most
three more hits than a clean one (commit d4c524e). With the first mutant the hot-spot
run reads 147 and fails; with the second a victim stream gets 16 hits against 4 and
fails. ``signoff run --only bench,coverage,mutants`` of the ECO bank at d4c524e then
gave 97 / 95%, with only the two unobservable survivors that the base bank shares.
The same partial run of both tops at abe26da gave 97 / 95% for each, with the top's
two unobservable survivors, and the bench passed on both. Coverage and every bench figure are unchanged, and the whole testbench
passes on both revisions. These runs are partial: the levels' layouts are those of R20,
since only tests changed.

The fill-fairness check of the ``axi`` run also gained a second form after R20 (commit
b27249b). The first form fails on seeds 3, 7 and 29 of 1 to 40 on the base revision,
because dirty victims wait for the write buffer under throttled write channels and
their banks then have no fill request to be passed over; it stays in the bench as it
was. The second throttles only the read address channel and passes on all 40 seeds of
both revisions with no bank waiting through more than 3 reads of the others. With the
AXI unit's read arbiter fixed to bank 0 in a copy of the RTL it fails, as it must.

Own checks on their bad inputs
------------------------------

``make check-bad`` was run after R20 on R20's layouts. Every check failed on its bad
input but the channel check, which passed the top with bank1 moved 2.16 um east. It
measured only the nearest partition on each side of a partition, so since bank0 and
bank1 were stacked east of the ingress (R13) it measured the ingress's channel to
bank0 and never the one to bank1. It now measures every facing partition that a
nearer one does not cover, finds the ingress-to-bank1 channel at 11.826 um on the
release layout and 13.986 um on the bad input, and fails the latter. The release
layout's channels were therefore all within 12 um in R20 too.

Flat timing of the ECO top
--------------------------

The flat timing check now takes a partition's netlist as well as its parasitics in
place of its own, and ``make asu_top_eco-check-flat-timing`` times the ECO top with the
ECO bank's routed netlist and parasitics in all four bank instances. On R20's
layouts (the same files, byte for byte) it passes in both modes at both corners:

::

    flat timing: func   slow    setup    33.6       0.0  0
    flat timing: func   fast    hold      4.7       0.0  0
    flat timing: shift  slow    setup   795.9       0.0  0
    flat timing: shift  fast    hold      4.7       0.0  0

The base top reads 33.6 ps and 4.9 ps. The target is now among the own checks of
``make checks``, which was run whole at commit 8417209 in R20's checkout and build
folder (no layout was rebuilt) and passed every check, this one included. The clock-tree check across
levels still runs on the base revision only.
