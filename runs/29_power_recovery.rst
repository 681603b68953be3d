R29 Power recovery: gated SRAM clocks and the registers that clocked for nothing
===============================================================================

Release 2.1's bank drew 34.49 mW on the workload, 22.67 mW of it the SRAMs' Liberty
power, almost all of it on their clock pins (R27). Every data macro's read and write
clocks toggled in every cycle, and one read enable read all four columns for every
atomic. The bank now clocks each data macro's read port only for an atomic whose word
lies in its column and for the eviction ops, and its write port only for an atomic
that writes its column and for the fill ops (specification, Data macro access). The
enables are registers loaded at issue and at EX3 that drive ICGx5 gates directly.
The gate count, the wrapper and the macro clock tap follow review rows G1 to G4.

The standard-cell changes came from R27's register activity. In the bank, 672
registers on the free clock changed in under 1% of cycles. The tag array's valid,
dirty and pending bits (192 flops) now clock only when a bit can change, and the
replay queue's age order (256 flops) only when an entry is allocated. In the
ingress, the request buffers' age order (224 flops) was gated the same way, and then
taken back (see below). At the top no change was made, for the reasons given under
the top's figures.

The layouts are this commit's: synthesis to GDS and views of the bank, the ECO bank,
the ingress and the top, with sign-off's ``power`` check run on each level alone
(``signoff run ... --only power``). The ingress's DEF is byte for byte R28's, whose
power check ran in R28's scratch checkout. These are not release runs.

By group
--------

Power in mW on the workload run. Before is R27 (release 2.1's layouts).

=================================================  ==============  ==============  ===========  ===========  ======  =====
Group                                              asu_bank R27    asu_bank R29    ingress R27  ingress R29  top R27 top R29
=================================================  ==============  ==============  ===========  ===========  ======  =====
SRAM macros, Liberty power (their clock pins)      22.67 (21.79)   6.90 (6.17)
SRAM macros, added estimates                       6.40            6.40
Partitions                                                                                                   153.13  86.75
Clock tree buffers and inverters                   1.35            1.01            3.47         3.45         0.84    0.85
Clock gates                                        0.03            0.06            0.09         0.09         0.01    0.01
Registers, internal                                2.48            1.93            5.27         5.28         0.30    0.30
Registers' outputs, switching                      0.17            0.20            0.54         0.53         0.01    0.01
Combinational logic                                1.33            1.35            5.61         5.62         1.86    1.78
Leakage of the standard cells                      0.06            0.06            0.19         0.18         0.04    0.04
Standard cells                                     5.42            4.60            15.17        15.15        3.06    3.00
Total                                              34.49           17.90           15.17        15.15        156.19  89.75
=================================================  ==============  ==============  ===========  ===========  ======  =====

The ECO bank draws 17.92 mW on its own layout. The block's goals are met on these
layouts: 89.75 mW for the block (110), 17.90 mW for a bank (22.0), 6.90 mW of SRAM
Liberty power in a bank (10.0), 15.15 mW for the ingress and 3.00 mW for the top's own
cells (15.17 and 3.06).

In the bank the data macros' clock pins fell from 19.37 to 3.75 mW and the tag
macro's stayed at 2.42 mW, since every atomic reads it. The gated registers and the
tree buffers that served them took the bank's register internal power from 2.48 to
1.93 mW and its clock tree from 1.35 to 1.01 mW. The replay queue fell from 0.95 to
0.55 mW and the tag array's cells from 0.36 to 0.05 mW.

Macro clocks, gate enables and hold cells
-----------------------------------------

From ``make asu_bank-macro-report`` on the routed bank of this commit and on R27's
rebuild of release 2.1's bank. Arrivals are the late ones at the slow corner and the
early ones at the fast corner, and the lead is over the registers' mean arrival.

=====================================  ==========================  ==========================
                                       Release 2.1 (R27)           R29
=====================================  ==========================  ==========================
Registers' mean arrival, slow / fast   234.1 / 115.1 ps            237.0 / 116.9 ps
Data macro clock pins, lead slow       49.1 to 57.1 ps             41.8 to 87.0 ps
Data macro clock pins, lead fast       16.3 to 22.7 ps             21.3 to 38.7 ps
Data macro clock pins, slew slow       25.7 to 28.3 ps             64.2 to 65.0 ps
Tag macro clock pin, lead slow / fast  61.5 / 24.9 ps              56.8 / 18.5 ps
Hold cells ahead of the 612 inputs     90                          187
Gate enable checks, setup slow         (no gates)                  629.8 to 791.9 ps
Gate enable checks, hold fast          (no gates)                  95.4 to 166.5 ps
Paths out of the macros, setup slow    +305.3 ps                   +280.1 ps
Paths out of the macros, hold fast     +141.4 ps                   +125.0 ps
=====================================  ==========================  ==========================

The data macros' pins are driven by their gates' own outputs (ICGx5), where release
2.1 had a BUFx12f leaf buffer on each, so their slew rose from about 27 to 65 ps,
well inside the macros' 227 ps. Column 3's gates took their clock from one level
higher than the others and lead by 87 ps. The hold cells at the macros' inputs
doubled, from 90 to 187: 126 are on the write data of data macros 1 and 2, 53 on the
tag macro's write data and 8 on enables and addresses. Why hold repair put them on
those two macros' write data and not on the others' was not traced. The release run
records the final figures.

The deferred-eviction change's margin
-------------------------------------

The change's registers now include the four column read enable registers, since the
change's hold reaches them through the issue choice. On the first two layouts of the
gated bank, with the 350 ps margin of release 2.1, the ECO bank missed setup in the
flow's extraction by 11.9 ps (``u_input_queue.count_q[3]``) and by 65.6 ps
(``u_issue.is_data_q[27]``): the change's mapping took 389 and at least 416 ps of the
base's slack on those paths. With a 420 ps margin the third layout left the issue
register's payload gate short. That gate's enable was the late issue choice, and the
gate is clocked about 185 ps before the registers that launch into it, so its enable
check reached only 351.6 ps of the 420 and the ECO bank missed by 1.8 ps there. The
gate now opens whenever an op waits, so its enable does not depend on the change, and
the payload is not used while the issue register is empty. The spare control
clusters gained OAI21 and AOI21 cells, which the change's mapping had fetched from
grid clusters. On this commit's layouts the base bank gives the change's registers
453.3 ps at worst and the ECO bank leaves them +55.4 ps, in the flow's extraction.

The ingress's age order
-----------------------

The request buffers' age order clocked in every cycle and changed in about one cycle
of eleven (R27), for 0.26 mW. Gated on the buffer's write, it gave a layout whose
pools' input registers the tree clocked up to 58 ps ahead of the registers' mean, and
the flow read -11.3 ps of setup and -8.6 ps of hold on input ports there (sign-off
read -6.1 and -17.9 ps on an earlier layout with the same change). The same flow
without the change gives R28's layout, which sign-off passes (+5.6 / +4.4 ps), so the
change was taken back. It would have saved about 0.24 mW. The ingress's largest
group, combinational logic (5.62 mW, 3.97 of it buffers and inverters), is set by the
crossbars' wire, which this release does not change.

The top's own cells
-------------------

No change was made at the top, for these reasons, from R27's breakdown. Of the top's
3.00 mW, 1.78 mW is combinational logic, 1.77 of it the repeaters of the buses between
the partitions (request buses 0.85 mW and response buses 0.54 mW in R27), whose
length the fixed floorplan sets and whose switching follows the registered data that
they carry. The clock tree draws 0.85 mW: a port-to-pin path of 10.3 buffers, which
brings the top's registers to the partitions' insertion delay, and 53 tree cells that
serve only the 107 spare flops of the spare-cell plan on the free clock (0.20 mW, and
0.12 mW in the flops). The plan, and its spare flops on ungated clock leaves, stays as
release 2.1 had it. The top's registers draw 0.30 mW, and its clock gates are open
12% of cycles at most.

What was not checked
--------------------

These figures come from sign-off's power check alone, on layouts that the release run
rebuilds. Glitch power is not counted, and the SRAM figures rest on the kit's typical
views and the added full-load estimates.
