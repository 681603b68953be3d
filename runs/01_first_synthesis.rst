R01 First synthesis of each level
=================================

Each level was synthesized at the slow corner with LVT cells and SLVT offered,
registers kept by name, as soon as its first complete RTL existed. The bank had a
replay depth of 8.

===========  ======  ======  ========  =========  ======================
Level        Cells   Flops   Area um2  Estimate   Ratio to the estimate
===========  ======  ======  ========  =========  ======================
asu_bank     13,267  4,822   3,461     22,000     0.60
asu_ingress  60,308  15,604  10,277    22,000     2.74
asu_top      6,292   2,039   970       9,000      0.70
===========  ======  ======  ========  =========  ======================

The ingress is far above its estimate. Its flops follow from the buffer sizes that the
credit loops need (8 entries of 122 bits per plane, 20 entries of 50 bits per bank's
response pool), 15,600 against the plan's 6,500, and most of its logic is the read
side of those buffers: each plane buffer gives up to four heads a cycle and each pool
up to eight. Nothing was added or removed to move the count. The locked size bar of
1.5 times 44,000 cells still holds (66,000).

The bank is below its estimate, which the replay depth was then set to approach
(record R02).
