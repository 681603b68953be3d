R12 The top's IR drop and its M7 straps
=======================================

Sign-off draws a partition's current at the middle of each of its M6 supply pins.
With M7 straps at a 10.8 um pitch the nearest M6-to-M7 vias stood 3.1 to 7.8 um from
those middles, on 0.288 um of M6, and a run of power and IR alone with the
partitions' power given (run ``asu_top-ir``) read::

    ir_drop_pct = 3.359   (23.5 mV at u_bank1)

The M7 pitch became 10.368 um with an offset of 8.587 um, so that a VSS and VDD pair
of straps is centred on the middle of the west column (x = 82.215 um) and of bank1
(x = 248.103 um), which lie 16 pitches apart; the nearest via is then 0.51 um from
each middle. The straps take 10.5% of M7's tracks instead of 10.1%. The top was
rebuilt from its floorplan on this grid and routed with no violation, and the same
run of power and IR alone (run ``asu_top-ir2``) read::

    FAIL drop/VDD  2.0064 % (at most 2), 14 mV at u_bank1 (248.103, 45.477)

VSS passes. The drop is still 0.006 points over the top's share. The router's own
report of the new layout shows setup +80.3 ps and hold -0.6 ps; sign-off has not
timed it yet. The figures of the README's table other than IR drop are those of the
earlier grid (R09).
