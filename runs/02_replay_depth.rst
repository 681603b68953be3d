R02 Choice of the replay depth
==============================

The replay depth moves the bank's size most. Trial synthesis at three depths:

=======  ======  ======
Depth    Cells   Flops
=======  ======  ======
4        11,762  4,253
8        13,389  4,825
16       16,567  6,061
=======  ======  ======

Depth 16 brings the bank nearest its estimate of 22,000 cells, so ``REPLAY_DEPTH`` is
16. The bank stays below the estimate at 16,732 cells in the project's synthesis
(commit ce0726a), 76% of it. Hit throughput does not depend on the depth; the replay
runs pass at 4, 8 and 16 (``tb/run_depths.sh``).
