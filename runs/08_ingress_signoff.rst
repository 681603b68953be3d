R08 Ingress routed and signed off but for its control mutants
=============================================================

The ingress with the pool bypass (commit e200d77) was taken through the same back end
as the bank. Its whole sign-off run gave::

    FAIL  mutants      control 65 % (at least 70), 13 of 20 caught
    ERROR record       runs/signoff.csv has no row for asu_ingress-base
    SIGNOFF FAIL asu_ingress-base (not signed off): 25 passed; failed: mutants, record

=============================  ===========  ================================
Figure                         Value        Limit
=============================  ===========  ================================
Setup slack, func, SS          +15.4 ps     0
Hold slack, func, FF           +8.5 ps      0
Clock skew                     31.6 ps      --
Port skew                      20.5 ps      55.5 ps
Clock slew, TT                 33.3 ps      60 ps
IR drop                        0.24 %       1 %
Utilization, routed            59.1 %       --
Router violations, DRC         0, 0         0
Lines, branches covered        100, 100     90, 90
Power, workload                14.6 mW      --
=============================  ===========  ================================

The run took 55 minutes, 45 of them in the clocks check. The clock tree took 3,350
buffers and hold repair about 10,900 cells, most on scan-shift paths.

The control mutants that survive sit in the response lists' choice of a free entry
and in the per-plane cap counter. Both only act when the pools hold waiting
responses and a plane reaches its cap, which the bench's runs reach only on one
plane; a run that starves every plane of fabric credits and counts a plane's
returned request credits against its cap would see them.
