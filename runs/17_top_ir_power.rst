R17 The top's IR drop with the partitions' new power
====================================================

The top's whole run in R16 drew each partition's power at its pins with the figures
of the earlier whole runs, 34.19 mW for a bank and 14.56 mW for the ingress. The
partitions of R16 draw 34.57 and 15.02 mW. With those figures in the top's
configuration, a run of power and IR alone on the same top layout (run
``asu_top-ir5``, commit 18f6bd1) read::

    drop/VDD 1.3504 % (at most 2), 9.45 mV at u_bank1 (248.103, 45.477)
    drop/VSS 1.901 % (at most 2), 13.3 mV at u_bank0 (248.103, 116.469)
    figures: power_mw=155.82

=========  =====================  =====================
Rail       R16 (earlier figures)  R17 (R16's partitions)
=========  =====================  =====================
VDD        1.336%                 1.350%
VSS        1.880%                 1.901%
=========  =====================  =====================

Both rails stay within the top's 2% share, and the bank under the top drops
0.856 + 1.901 = 2.76% on VSS against the 3% limit. VSS has 0.1 points of margin left
in the top's share; the next place to gain it is the VSS array, whose columns lie
20.7 um off the lines where the partitions draw their current (review finding F3).
