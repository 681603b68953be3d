R15 The top's IR drop on the second outline
===========================================

The first outline's top dropped 2.006% on VDD against its 2% share (R12), with bumps
on a 43.2 um array of each rail. On the second outline the bump arrays are derived
from the partitions' middles, where sign-off draws their current: a pitch of a
quarter of the distance between the two columns' middles in x (41.472 um) and half of
that between bank1's and bank0's middles in y (35.688 um), with a VDD bump over the
middle of bank1 and bank0 and the VSS array offset by half a pitch both ways. Pads
that would not lie wholly inside the L are left out: 55 VDD and 43 VSS bumps remain,
fed at 495 and 387 points.

A run of power and IR alone on the routed top of R13 (run ``asu_top-ir3``) read::

    PASS  power        4 of 4 items passed, 141 s
    drop/VDD  1.3356 % (at most 2), 9.35 mV at u_bank1 (248.103, 45.477)
    drop/VSS  1.8801 % (at most 2), 13.2 mV at u_bank0 (248.103, 116.469)
    figures: power_mw=153.84

Both rails are within the top's share. VSS is now the weaker, as the review's F3
predicted: its columns lie 20.7 um off the lines where the partitions draw current,
and the south-east quarter holds two banks. The drops of the partitions add to these
and are judged by the own IR check across the levels after the whole runs.
