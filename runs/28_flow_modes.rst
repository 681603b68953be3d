R28 Each mode timed from its own constraints, and the margin at a clock gate's enable
====================================================================================

The bank's timing repair keeps 350 ps of extra setup slack at the 150 registers behind
the deferred-eviction change, by a larger setup uncertainty on their clock pins. One
of them is the issue stage's clock gate, ``u_issue.u_is_gate.u_icg``. OpenSTA carries
the uncertainty of a clock pin to every clock pin behind it, so the margin also
reached the five registers that the gate clocks and the list leaves out
(``u_issue.is_victim_dirty_q`` and ``u_issue.is_entry_q[3:0]``). The repairs saw them
350 ps later than they are and would not add hold delay at their inputs, which is how
a layout whose scan chain started there missed hold on its scan input by 46 ps. Any
register, gate or SRAM clock pin put behind a listed gate would take the margin too.
Commit c37471e gives the output (GCLK) of each listed clock gate the plain 35 ps setup
uncertainty again, so that the margin holds at the gate's ENA check alone.

The flow's reports timed functional mode with ``scan_en`` free, as its repairs need it
to mend the ``scan_en`` paths, so the ECO bank's report read -1.9 ps on a path to
``scan_out[0]`` that only shift mode times (R25). Commit 0076cf0 keeps the repairs on
those constraints and has every report read the functional SDC as it stands and then
the shift SDC, then the repairs' constraints again. Each report now gives setup and
hold of both modes at both corners. Read in turn in one session, each mode gives the
same slacks as a session that reads it alone, on the bank's and the top's layouts, and
the same ``write_sdc`` output except for the shift mode's driving cell, which stays on
``scan_en`` where functional mode holds it constant. The reports now read the
constraints after the parasitics, so the port budgets count from the mean clock
arrival with wires, as sign-off's do, and the repairs that follow a report use them
too. Read before the parasitics, as they were, they had given R26's bank 0.8 ps less
setup slack (4.3 against 5.1 ps) and R26's top 2.5 ps more hold slack (10.4 against
7.9 ps), both on input ports.

The bank, the ingress and the top were built from synthesis to GDS and views from
release 2.1's RTL and flow (commit 503a456) with the flow changes of commits c37471e
and 0076cf0 alone, and sign-off's ``slack`` group was run on each level (``signoff run
... -j 4 --only slack``). A second checkout of the same files rebuilt the DEFs of all
three levels byte for byte. The columns before are R26's layouts, rebuilt at commit
503a456 in a scratch checkout, whose sign-off slacks equal R26's to the last digit.
No whole sign-off was run.

The margin at the clock gate
----------------------------

From the repair stage's report of R28 (``8_repair_before_eco_gates.txt``), and from
the same report on R26's routed bank with the margin as it was set before::

    before: clock gate u_issue.u_is_gate.u_icg: setup uncertainty 385.0 ps at ENA; 5 unlisted
            clock pins behind it at 385.0 / 8.0 ps setup / hold; 125 listed clock pins behind
            it at 385.0 / 8.0 ps setup / hold
    after:  clock gate u_issue.u_is_gate.u_icg: setup uncertainty 385.0 ps at ENA; 5 unlisted
            clock pins behind it at 35.0 / 8.0 ps setup / hold; 125 listed clock pins behind
            it at 385.0 / 8.0 ps setup / hold

The hold uncertainty was 8 ps before as well, since the margin sets setup alone. On
the routed layouts, the repairs' constraints gave the five unlisted registers 158 to
282 ps of setup slack before, against 508 to 632 ps in functional mode, and give them
510 to 642 ps now, the same in both. Their hold slack at the fast corner is 16.5 to
36.3 ps in both layouts. No scan chain starts behind the gate in either, so the
46 ps hold miss is not reproduced here.

Flow against sign-off
---------------------

Slack in ps. The flow's figure is its final report, on its own extraction. Sign-off's
setup figure is the lower of its ``setup`` and ``output_setup`` items; slow is SS and
fast is FF.

====================================  ===============  ================  =========  =============
asu_bank                              Flow, before     Sign-off, before  Flow, R28  Sign-off, R28
====================================  ===============  ================  =========  =============
func setup, slow                      +5.1 (old +4.3)  +7.5              -0.5       +1.0
func setup, fast                      +118.3           +118.0            +118.0     +118.0
func hold, slow                       +26.4            +26.4             +25.9      +25.5
func hold, fast                       +9.6 (old +9.6)  +9.4              +9.4       +9.3
shift setup, slow                     +2685.6          +2742.3           +2699.7    +2753.3
shift setup, fast                     +3268.6          +3296.5           +3279.7    +3306.4
shift hold, slow                      +26.4            +26.4             +25.9      +25.5
shift hold, fast                      +9.6             +9.4              +9.4       +9.3
planned-change registers, func setup  +355.6                             +343.0
====================================  ===============  ================  =========  =============

=================  ===============  ================  =========  =============
asu_ingress        Flow, before     Sign-off, before  Flow, R28  Sign-off, R28
=================  ===============  ================  =========  =============
func setup, slow   +7.5 (old +8.8)  +10.5             +2.7       +5.6
func setup, fast   +104.8           +103.2            +100.0     +98.0
func hold, slow    +12.9            +14.9             +17.3      +14.1
func hold, fast    +6.6 (old +6.8)  +5.2              +7.5       +4.4
shift setup, slow  +2777.6          +2841.2           +2727.2    +2793.2
shift setup, fast  +3266.8          +3300.1           +3229.5    +3264.1
shift hold, slow   +12.9            +14.9             +17.3      +14.1
shift hold, fast   +6.6             +5.2              +7.5       +4.4
=================  ===============  ================  =========  =============

=================  =================  ================  =========  =============
asu_top            Flow, before       Sign-off, before  Flow, R28  Sign-off, R28
=================  =================  ================  =========  =============
func setup, slow   +86.2 (old +88.6)  +82.8             +67.2      +119.4
func setup, fast   +291.4             +295.1            +279.5     +310.8
func hold, slow    +26.6              +26.4             +24.9      +25.8
func hold, fast    +7.9 (old +10.4)   +8.1              +4.0       +7.2
shift setup, slow  +771.8             +773.1            +772.6     +773.5
shift setup, fast  +875.9             +876.1            +875.7     +875.5
shift hold, slow   +26.6              +26.4             +24.9      +25.8
shift hold, fast   +7.9               +8.1              +4.0       +7.2
=================  =================  ================  =========  =============

The old figures are the final summaries of commit 503a456, which timed functional
mode with ``scan_en`` free and gave one setup and one hold figure over both corners.
The R28 bank's final report reads::

    func setup WNS -0.5 ps slow, 118.0 ps fast, TNS -0.5 ps
    func hold WNS 25.9 ps slow, 9.4 ps fast, TNS 0.0 ps
    shift setup WNS 2699.7 ps slow, 3279.7 ps fast, TNS 0.0 ps
    shift hold WNS 25.9 ps slow, 9.4 ps fast, TNS 0.0 ps
    planned-change registers: worst func setup slack 343.0 ps at u_issue.u_is_gate.u_icg/ENA, margin asked 350 ps

A report now costs 2.0 s on the bank, 5.1 s on the ingress and 1.2 s on the top, six
times in each partition's flow. The bank's flow from synthesis to its final layout
took 59 s, against 49 s before.

What failed or was not checked
------------------------------

- The gate's enable keeps 343.0 ps of the 350 ps margin (R26: 357.6 ps). The repair
  ends every run with that ENA check as its one endpoint under the margin, 20 to 41 ps
  short at the repair stage, and the final extraction gives it 8 to 13 ps more than
  the global routes. Two further builds, with the gate's fix alone and with the
  reports' change alone, left the planned-change registers 344.4 and 346.8 ps at
  worst, so the margin at that enable falls a few ps either side of 350 ps with any
  change to the flow. This is not mended.
- The bank's functional setup at sign-off fell from +7.5 to +1.0 ps and the ingress's
  from +10.5 to +5.6 ps, both on input ports. Both pass. The run does not separate the
  share of the repairs' new port budgets from that of the layout's other changes.
- The flow and sign-off still differ. The router times the reference clock of an
  output delay at its early arrival, 195 ps on the bank's path from ``scan_en`` to
  ``scan_out[3]`` where sign-off takes 234 ps, so the flow reads output paths 50 to
  66 ps low. That sets the shift setup figures, and the top's functional setup, whose
  worst flow path in R28 is ``plane_rsp_flit[477]`` (+67.2 ps against sign-off's
  +123.4 ps). Hold on input ports reads 3.1 ps high in the ingress, where the flow
  extracts the data path 2.5 ps longer, and 3.2 ps low at the top. This is not
  mended.
- The ECO bank was built on R28's base (``make asu_bank_eco-final``). Its mapping and
  final report run with the changed procedures, but it misses setup. Sign-off's slack
  group reads -2.0 ps at SS on ``u_input_queue.read_ptr_q[0]`` to
  ``u_input_queue.count_q[3]``, one endpoint, and the flow's final report reads
  -21.8 ps at ``u_issue.is_data_q[48]`` and -19.7 ps at ``count_q[3]``, so on the
  rewired nets the flow's extraction reads 18 ps or more below sign-off's. In the flow's
  extraction ``is_data_q[48]`` has 370.6 ps of setup slack before the change (R26:
  390.4 ps) and the change takes 392 ps of it, so the change needs more than the
  350 ps that the base holds there. The ECO revision cannot be released on a base from
  this flow until that is mended.
- The placement reports time functional mode alone. Before the clock tree stage
  builds the tree of ``scan_en``, its shift paths read 1 to 21 ns late.
- The timing views (``views.tcl``, ``abstract.tcl``) read the functional SDC
  themselves, without the flow's procedures, and are unchanged.
