R07 Bank routed and signed off but for its mutants
==================================================

The bank was taken from placement through the clock tree, timing repair, global and
detailed routing, antenna repair and fill, and its GDS merged from the cell and macro
views (commit e200d77 for the RTL, the back end as committed in bebdcbe). A whole
sign-off run (``signoff run signoff/asu_bank.toml``) gave::

    FAIL  mutants      83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for asu_bank-base
    SIGNOFF FAIL asu_bank-base (not signed off): 26 passed; failed: mutants, record

Every layout, timing and deck check passed:

=============================  ===========  ================================
Figure                         Value        Limit
=============================  ===========  ================================
Setup slack, func, SS          +19.1 ps     0
Hold slack, func, FF           +3.8 ps      0
Clock skew                     62.7 ps      --
Port skew                      39 ps        55.5 ps
Clock slew, TT                 36.8 ps      60 ps
IR drop                        0.86 %       1 %
Utilization, routed            58.9 %       --
Router violations, DRC         0, 0         0
Lines, branches covered        99.4, 97.2   90, 90
Power, workload                34.2 mW      --
=============================  ===========  ================================

The first whole run also failed ``electrical/port_buffers`` on ``scan_out[3:0]``,
which went straight from the new scan-enable gates to the pins (the buffering step
took them for constants while ``scan_en`` is held at 0), and ``hold/shift`` by 2 to
5 ps on three ``scan_en`` endpoints. The back end now buffers every port and repairs
``scan_en`` hold with the enable left free; the run above is after that fix.

Of 5,700 hold cells, most sit on scan-shift paths between neighbouring flops on
different clock branches; ordering the chains by clock leaf would save most of
them. The macros' clock pins take a leaf buffer one level up, which clocks them
about 60 ps before the registers' mean at the slow corner and meets their hold. The
SRAM timing is an estimate, because the macros have a typical view only.

The surviving mutants lie in the tag array's valid and dirty flags, the replay
queue's error flag and a clock-gate enable. The testbench gained tests for an
errored fill followed by a refill, for write-backs of clean lines and for errors on
one of several waiting lines; with them the bank's draw is caught at 93.3%
(run ``tb2-bank-mutants``).
