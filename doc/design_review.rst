Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and recomputed its
budgets, and reported faults R1 to R15, each with a failing case. A second review,
of the rules that the specification and the models added, found six more cases, S1
to S6. The testbench found T1. The second floorplan of the top, which stacks bank0
over bank1, was reviewed in the same way after its first placement and before it was
routed, by a reader with only the requirements and its floorplan section, and gave F1
to F9. A reader with the specification and the pool's RTL worked cases through the
response-pool bypass of T1 and gave B1 to B4, and a reader with only the requirements
and the bank pipeline section reviewed the deferred-eviction ECO's rule and gave E1 to
E9. A review of the plan for spare cells, decap and the deferred-eviction ECO in
metal alone gave P1 to P5, and a review of the plan for gating the SRAMs' clocks
and cutting the clock network's power gave G1 to G4. The plan and the specification were changed for every
finding, except where a row gives the reason for none.

The testbench runs that rows E1 to E9 name on the ECO revision are part of the ECO
top's sign-off (its ``bench`` check, release run R22). That sign-off covers the base
top's layout with the ECO bank's timing views and GDS in each bank's place: timed in
both modes at both corners, IR drop with the ECO bank's power, DRC and LVS of the
merged GDS, and ``levels``.
The ECO's frozen check stands in the ECO bank's sign-off, the level that the ECO
changes; the top's layout is the base top's DEF itself.

Each row names what covers it: runs of the testbench, case files in ``tests/cases``
(replayed by the testbench's ``cases`` run), properties of the two models in
``model/``, and runs of the flow. Every testbench run named here passes on the RTL
with the pool bypass of T1, and the ``cases`` run passes all 30 case files. Every
model property named here holds in ``make model``, and each counterexample run named
here fails with the expected error. A row is closed when all that covers it has
passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An FP add A has its rounded sum only in EX3, five cycles after issue. An FP
       add B to the same word issued three cycles after A takes its ALU input in the
       cycle after that, when only an EX1 bypass existed, so B adds to the stale word.
     - serious
     - ALU bypass from EX3.
     - Runs ``same_address`` and ``latency``. Cases ``r1_fp_behind_fp`` and
       ``model_pipeline_ex3_bypass``. ``pipeline.m``, "atomic read a stale value",
       which ``pipeline_no_ex3_bypass`` breaks.
   * - R2
     - One replay entry is free and nothing is in flight. A issues, and B issues a
       cycle later because it counts one atomic in flight against one free entry.
       Both miss, A takes the entry and B has nowhere to go.
     - serious
     - A new request issues only if the free entries number at least the new atomics
       in IS, the macro stage and RD plus itself.
     - Run ``replay_full``, also at ``REPLAY_DEPTH`` 4 and 8. Cases
       ``r2_replay_reservation`` and ``model_pipeline_replay_reservation``.
       ``pipeline.m``, "replay queue overflow", which ``pipeline_no_reservation``
       breaks.
   * - R3
     - An eviction in one slot needs two row reads from a one-read-port macro, and a
       read and a write of the one-port tag macro.
     - serious
     - The eviction is two operations in consecutive slots. The first reads the tag
       and row 0, the second writes the new tag, clears valid and dirty and reads
       row 1.
     - Run ``misses``, with dirty evictions checked in memory. Case
       ``r3_eviction_two_rows``. ``pipeline.m``, "atomic read a stale value".
   * - R4
     - An atomic issued five cycles after the second fill operation has its read
       captured on the edge that writes row 1, so it gets the old row. Valid was
       already set, so it hits and returns the victim's word.
     - serious
     - Valid is set, and the line's entries woken, from the write-hold stage of the
       second fill operation.
     - Run ``misses``, with hits at every offset around a fill. Case
       ``r4_hit_as_fill_lands``. ``pipeline.m``, "atomic read a stale value", which
       ``pipeline_early_valid`` breaks.
   * - R5
     - Line N's fill is outstanding at index i when a miss to line V at the same
       index gets its own eviction and fill. N's data returns first and is installed
       under V's tag.
     - serious
     - A fill-pending bit per index. The miss unit skips entries whose index has a
       fill pending.
     - Run ``misses``, with two lines on one index. Cases ``r5_two_fills_one_index``
       and ``model_messages_fill_pending``. ``messages.m``, "one fill per index",
       which ``messages_no_fill_pending`` breaks.
   * - R6
     - Flits that arrive while the core is in reset are dropped and their credits
       never come back. The response credit count restarts full while the fabric
       still holds responses, and a half-sent AXI4 burst is finished by the next
       burst's beats.
     - serious
     - ``plane_link_up`` per plane, low in reset, after which the ingress returns its
       credits and the transmitter starts with none. ``rst_n`` also resets the HBM
       controller's AXI4 port. Dirty lines are lost, as the specification states.
     - Run ``core_reset``, a reset in mid-traffic and a request in the first cycle
       the link allows. Case ``r6_core_reset``.
   * - R7
     - A ring frame for instance 5 passes instance 2 while instance 2's ring domain
       is in reset, and is lost.
     - serious
     - The ring's pass-through register has no reset. Only the node's own logic is
       reset.
     - Run ``ring``, a ring reset in mid-traffic with frames for other nodes and an
       access in the first cycle after it ends. Case ``r7_ring_reset``.
   * - R8
     - Two misses from one plane hold that plane's only response credit in bank 0.
       The plane's next request blocks bank 0's input queue, and the shared request
       buffers then stop every plane. Sprayed hits also stall 55% of issues, because
       a credit is out for six slots.
     - serious
     - One response credit count per bank against a shared pool of 20, with a list
       and a cap per plane. A miss returns its credit when it enters the replay
       queue, and a woken replay takes one before it issues.
     - Run ``workload``, 4,000 atomics per 1,000 cycles. Run ``credits``, one plane
       withholding response credits. Case ``r8_withheld_credits``.
   * - R9
     - A fill with DECERR either installs invented data as valid or refetches
       forever and fills the replay queue. A write with SLVERR releases the
       read-after-write hold, and the next fill reads a stale copy.
     - serious
     - An errored fill sets neither valid nor dirty, and its atomics return status
       1 and write nothing. Write errors are counted in ``WRITE_ERRORS``.
     - Run ``axi``, with error responses on fills and write-backs. Case
       ``r9_error_responses``. ``messages.m``, "every atomic retires", with read and
       write errors.
   * - R10
     - With the deferred-eviction ECO, a hot line X keeps being targeted while the
       oldest replay entry waits to evict it. Later misses get no fills, the replay
       queue fills, and nothing releases the hold.
     - serious
     - The ECO's hold is released when the replay queue is full, and after at most
       three cycles in a row.
     - ``pipeline.m`` in the ``pipeline_eco`` run, "eviction waits too long" and
       "replay queue drains", which ``pipeline_eco_no_release`` breaks; the model
       holds the rule of the ECO's patch, and a chosen eviction issues within 17
       cycles. Case ``model_pipeline_eco_release`` passes on both revisions. Run
       ``hotspot`` passes on both revisions, with 131 refills of a line with
       atomics waiting per 1,000 atomics on the ECO revision against 147 on the
       base; on the ECO revision it fails at 147 or more, and its victim streams
       fail if a dirty victim's stream gets more than three hits beyond a clean
       one's.
   * - R11
     - Two banks' 256-bit fill and eviction buses are about 1,180 wires, and a 12 um
       channel mouth has 748 horizontal tracks on M2, M4 and M6.
     - serious
     - 64-bit transfers between each bank and the AXI unit, line buffers on both
       sides, and a corner channel that opens its full height to the south-east.
     - The top's global route has no overflow; its tightest spot is at 104% of what
       detailed routing can fill, where the corner channel opens to the east, and
       detailed routing ends with no violation (run R09).
   * - R12
     - At 0.36 um2 per scan flop, the ingress's 6,500 flops alone need more than the
       2,200 um2 planned for all its cells, and the bank is at 59%, not 52%.
     - serious
     - Outlines derived from the synthesized cell areas, with every flop counted as
       the scan flop that replaces it.
     - Floorplan check, which passes for the bank (0.518) and the ingress (0.500).
   * - R13
     - An exchange one cycle behind an FP add to the same word waits two cycles at
       issue and answers in 13 cycles, against a limit of 12.
     - serious
     - Allocation, bank credit and crossbar in one stage, and the pool bypass of T1,
       so a lone hit takes 10 cycles and this case 12.
     - Run ``latency``, 12 cycles for this case. Case ``r13_exchange_behind_fadd``.
   * - R14
     - Three response entries per bank and plane would take 6,144 flops in the
       ingress.
     - serious
     - The shared pool of R8.
     - Ingress synthesis, 60,787 cells and 15,637 flops, of which the pools hold
       4,000.
   * - R15
     - Each macro input needs about 58 ps of hold at the fast corner and a flop
       gives about 40, so about 1,200 hold buffers would land at the macros'
       crowded pin edges.
     - minor
     - The macros' clock pins take an earlier tap, or the buffers are budgeted in
       the bank's floorplan.
     - Hold slack at the fast corner of the bank's routed run: +3.8 ps, with each
       macro's clock pin on a leaf buffer one level up, about 30 ps before the
       registers at the fast corner (runs R07 and R10).
   * - S1
     - An atomic issued a cycle or two before the second fill operation's
       write-hold stage misses at RD, but enters the replay queue after the wake.
       Its line is now valid, so the miss unit never chooses it and no later fill
       wakes it. It waits forever and keeps its entry.
     - serious
     - A miss that has not yet entered the replay queue when its line is woken
       enters it already woken.
     - Run ``misses``. Cases ``wake_at_valid`` and
       ``model_pipeline_wake_in_flight``. ``pipeline.m``, "replay entry missed its
       wake", which ``pipeline_no_wake_in_flight`` breaks.
   * - S2
     - Bank 0's beat 0, bank 2's beat 0 and bank 0's beat 1 arrive in that order,
       which AXI4 allows for different IDs. A shared buffer that gathers a whole line
       before passing it on mixes bank 2's beat into bank 0's line.
     - serious
     - The AXI unit turns each 256-bit beat into four 64-bit transfers to the bank
       named by RID. Lines are gathered in the banks' own fill buffers.
     - Run ``axi``, with read data of different IDs interleaved beat by beat. Case
       ``interleaved_reads``.
   * - S3
     - Dirty line X is evicted and waits in the bank's eviction buffer for a grant.
       An atomic to X misses again and evicts a clean line, and X's fill request
       reaches the AXI unit, which has no write of X in its buffer. The read
       returns the stale X from memory.
     - serious
     - The bank holds a fill request whose line is still in its own eviction buffer
       until the eight transfers have gone. The AXI unit holds a read of a line
       while a write of it is in its buffer or waits for its response.
     - Cases ``fill_after_eviction``, ``model_messages_bank_fill_hold`` and
       ``model_messages_axi_read_hold``. ``messages.m``, "memory and cache hold the
       latest value" and "fill read a stale line", which ``messages_no_bank_hold``
       and ``messages_no_axi_hold`` break.
   * - S4
     - Line X is hit every few cycles. A miss to line Y at the same index needs a
       window of about seven cycles with no operation to that index in the
       pipeline, and the hits to X never leave one. Y waits forever and the replay
       queue fills.
     - serious
     - Once the miss unit has chosen an eviction for an index, new requests to that
       index are held until both eviction operations have issued. Woken replays may
       go first.
     - Run ``misses``, a hot line with a waiting miss. Cases ``hot_line`` and
       ``model_pipeline_index_hold``. ``pipeline.m``, "eviction waits too long",
       which ``pipeline_no_index_hold`` breaks.
   * - S5
     - Atomics to word 0 and word 1 of one 64-bit macro entry issue a cycle apart. A
       write of the whole entry lets the second write back the word that it read
       before the first one's write, and that update is lost. Forwarding that
       matches on the entry gives the second the first one's result as its old
       value.
     - serious
     - The data macro has a 64-bit write mask and each atomic writes only its own
       32-bit word. Forwarding matches on the word.
     - Run ``same_address``. Cases ``adjacent_words`` and
       ``model_pipeline_write_mask``. ``pipeline.m``, "atomic read a stale value",
       which ``pipeline_no_write_mask`` breaks.
   * - S6
     - The bank holds one credit count of 20 against its pool and cannot tell
       planes apart. If plane 3 withholds fabric credits, its responses fill bank
       0's pool, the bank stops, and every plane's requests to bank 0 stop, as in
       R8.
     - serious
     - The ingress enforces the cap of 10 per plane and bank at request allocation.
       It counts each plane's requests per bank from the grant until the response
       leaves the pool.
     - Run ``credits``, one plane withholding response credits while the others
       run at full rate. Case ``r8_withheld_credits``.
   * - T1
     - Counted at the pins, a lone hit answers in 11 cycles, not 10, because every
       response spends a cycle in the pool before its plane's arbiter sees it. An
       integer atomic one cycle behind an FP atomic to the same word then answers
       in 13, against a limit of 12.
     - serious
     - A response whose plane list in its bank's pool is empty passes the pool in
       the cycle after it arrives, from the response input register straight into
       the plane output register.
     - Run ``latency``, lone hits 10 cycles, ``hit_latency_int_cycles`` 12 and
       ``hit_latency_fp_cycles`` 12.
   * - F1
     - Bank2's and bank3's fill and eviction buses, 410 wires, turn from the west
       column's 11.8 um east channel into the AXI unit's band at the notch's inner
       corner. On M4 and M6 alone they take 94% of the channel between bank2 and
       bank3, and on M5 and M7 nearly all of the east channel, where the first
       AXI4 pins, the top's cells and the clock trunk also land. The first global
       route read 116% there.
     - serious
     - The AXI4 pins start 16 um east of the corner, and soft blockages keep
       global placement out of the east channel and the band's first 16 um.
     - Run R13, global route at placement: tightest spot 109%, in the channel
       between bank2 and bank3, no gcell of the corner over 100%, no overflow.
   * - F2
     - An ingress port register drives a bank2 port register across the 12 um
       channel. With 40 ps between the partitions' mean leaf clocks and each port
       register up to 30 ps off its mean, the path is 67 ps short of hold at the
       fast corner, against the plan's claim that 40 ps of skew needs no hold
       buffers.
     - serious
     - The claim is withdrawn. Partition inputs are constrained with a minimum
       delay of 0 from the partition's mean clock, so hold inside each partition
       holds up to that point, and the top's hold repair mends the boundary paths
       that remain short.
     - Flat timing across the hierarchy at the fast corner (``check-flat-timing``)
       and sign-off's hold at the top.
   * - F3
     - The plan gave each partition about six bumps of 4 mA, 24 mA, where a bank
       draws 54.3 mA. Counted on the stated arrays, bank1 and bank0 have three VDD
       bumps inside their outlines, 18 mA each, and every VSS column lies 20.7 um
       off the lines where sign-off draws the partitions' current.
     - serious
     - The text gives the counts of the built array, and the top's IR drop is
       judged with the bumps of the routed layout before they are taken as final.
     - Sign-off's IR drop of the top with the partitions' power drawn.
   * - F4
     - Four VSS pads of the row at y 171.6 um and five VDD pads of the column at
       x 165.2 um would reach past the notch edge into the HBM controller's area.
     - minor
     - The bump script keeps only pads that lie wholly inside the L, after each is
       moved onto its strap. The text now says so.
     - ``top_bumps.tcl`` output of the routed top.
   * - F5
     - The 150 west pins at a 0.096 um pitch span 14.3 um, more than the 12 um
       channel between the ingress and bank2 that they face.
     - minor
     - None needed: the 5 um margin west of the partitions takes the outer pins'
       wires to the channel. The text says so.
     - Routed top, no router violation.
   * - F6
     - The plan said the tree runs along the channels between partitions, but
       bank3's clock pin faces the free strip above it and bank1's the margin
       under it.
     - minor
     - The clocking text names each branch's route.
     - Top clock tree, ``check-clock-tree``.
   * - F7
     - Bank2's request bus does not go straight up: the ingress's pins for it span
       77 um and the bank's 139 um, so 182 wires run sideways in the channel.
     - minor
     - Text corrected; the channel has the tracks for it.
     - Run R13, global route.
   * - F8
     - Arithmetic: the bank's macros are counted at 1,175.9 um2 in one table and
       1,211.4 um2 in another, 2.16 um is eight rows and not two, and the ingress
       draws 23.2 mA, not 23.1 mA.
     - minor
     - Text corrected; the two macro areas are the Liberty area and the LEF
       footprint, and both are named.
     - None needed.
   * - F9
     - No check holds the top to its floorplan targets: the L and its quarter
       notch, pin sides, channels of at most 12 um, signal layers.
     - minor
     - ``scripts/check_top_floorplan.tcl`` (``make asu_top-check-floorplan``),
       which also found the plane pins out of plane order on the first new top.
     - ``make checks`` and ``make check-bad-top-floorplan``.
   * - B1
     - An integer atomic one cycle behind an FP add to the same word answers in 13
       cycles when a response from another bank for the same plane reaches the
       plane's arbiter in the same cycle and is served first (FADD on plane 0, the
       exchange on plane 1 a cycle later, a hit on plane 1 to another bank two
       cycles after that).
     - minor
     - The interface guide gives the 12- and 14-cycle bounds for a plane with no
       other response ready in the same cycle, and one cycle more for each
       competing response served first.
     - Run ``latency``, figure ``hit_latency_int_contended_cycles`` (13), which is
       reported and not judged, since the specification's limits are for a plane
       with no other response ready.
   * - B2
     - The allocator sees a plane's count fall one edge after it decides the next
       grant, so 7 outstanding requests do not keep a plane at full rate: a copy
       with a cap of 7 took 73 cycles for 64 hits.
     - minor
     - The specification derives 8 (9 with a cycle in the pool); the cap of 10
       leaves 1 to 2 for issue holds. The RTL is unchanged.
     - Run ``credits``, and the reviewer's run of a copy with a cap of 7.
   * - B3
     - Case ``r8_withheld_credits`` never runs plane 3 out of response credits: the
       plane still holds 32 granted credits, so every response passes the pool.
     - minor
     - New cases use up a plane's credits after it stops granting before the
       traffic that must wait.
     - Cases ``bypass_no_credit`` and ``bypass_bank_credits``.
   * - B4
     - The testbench saw neither the order within a pool list nor a bank's response
       credit count: a pool in which each arrival overtakes its list passed every
       run, and one that lost a credit when a bypass and a list send coincide passed
       every case file.
     - minor
     - The testbench checks in every run that a plane's responses to one word reach
       it in the word's serial order, which the interface guide now promises. A
       bank's response credits are not visible at the block's ports, and sign-off's
       design check forbids a bench that reads inside the design, so a lost credit
       shows only as lost throughput.
     - The order check: a copy whose arrivals overtake their list fails ``credits``
       and the five ``bypass_*`` cases. A copy that returns one credit for two fails
       the throughput of ``workload`` and ``credits`` and passes every case file.
   * - E1
     - The ECO's text did not say when the three-cycle hold can start. Read as
       written ("once a cycle of the eviction's wait passes without it, it is
       spent"), the hold is spent before the victim is dirty and does nothing in the
       hot-spot case.
     - serious
     - The text now states the rule that the patch implements: the hold can start
       in any cycle of the wait in which the head targets a dirty victim, a cycle
       without such a request neither starts nor spends it, and the hold is spent
       once a run of held cycles ends.
     - ``pipeline.m`` in the ``pipeline_eco`` run, which holds the patch's rule.
   * - E2
     - A request to a third line of the victim's index counts as targeting the
       victim, is let in, misses, and delays eviction 1 by a drain.
     - minor
     - None: the victim's tag is only in the tag macro, and a register of it would
       take 28 flops. Listed as a weakness of the ECO revision.
     - None.
   * - E3
     - A woken replay entry of the victim that has no response credit does not hold
       the eviction, which then issues, and the entry misses.
     - minor
     - None in this revision; listed as a weakness. Holding eviction 1 while a woken
       entry of its index waits would cost about 60 gates.
     - None.
   * - E4
     - The hold applies when the head request cannot issue for want of a response
       credit, a replay reservation or the FP same-word slot, so up to three slots
       can stay empty.
     - minor
     - None in this revision; listed as a weakness. The conditions exist in the
       issue stage and could qualify the hold.
     - None.
   * - E5
     - The bound of 17 cycles from the choice is false once woken replays of the
       index issue after the choice.
     - minor
     - The bound is stated as at most 10 cycles later than the base revision, and
       17 only without woken replays.
     - ``pipeline.m``, "eviction waits too long" with the limit 7 + 3 + 7.
   * - E6
     - With the ECO two lines of one index can share the pipeline, which the
       forwarding network's key of address bits [11:2] assumed never happens.
     - minor
     - The text states why forwarding stays correct: only operations that hit are
       marked as writing, and only they forward.
     - Runs ``hotspot`` and ``same_address`` on the ECO revision, and the model's
       "atomic read a stale value".
   * - E7
     - The model has no third line of an index, so the branch where the ECO lets a
       third line in is not model-checked.
     - minor
     - None; stated in the specification's model section.
     - Run ``hotspot`` on the ECO revision, whose four lines share an index.
   * - E8
     - Only the head of the input queue is compared, so a request to the victim
       behind one to another index still misses.
     - minor
     - None; listed as a weakness. Comparing the second entry too would cost about
       40 gates.
     - None.
   * - E9
     - The hot-spot figures did not fit the stated 3,000-cycle phase.
     - minor
     - The text gives the 4,000-cycle phase, the measuring window and the rounding.
     - Run ``hotspot``.
   * - P1
     - Spare flops outside the scan chains would leave a flop that the ECO takes
       unscanned, and spare flops in the chains lengthen them, which a scan check that
       counts only the logic's flops would read as a broken chain.
     - serious
     - Spare flops are created before stitching and stitched with the other flops, so
       the chain lengths of the stitch record count them. The spare-cell report follows
       each spare flop's output to exactly one scan input, and the ECO takes spare flops
       that are already in their chains and adds none.
     - The base's ``check-scan`` on every level, and ``check-bad-spares``.
   * - P2
     - ``[frozen]`` ``layers`` counts a via on both metals that it joins, so every
       rewired cell pin, which takes a new V1 via, changes M1 in that check even where
       the M1 mask does not change, and a list with M1 fails.
     - serious
     - M1 is never listed, and a layer is listed only if no via on either side of it
       changes. The GDS comparison names the masks that the ECO remakes.
     - The ECO bank's ``frozen`` check and ``make asu_bank_eco-masks``.
   * - P3
     - A spare-cell report that tested spare inputs for being unconnected would repeat
       sign-off's own check of floating inputs.
     - minor
     - The report judges only what sign-off does not: each spare input on a tie net and
       no logic net, and each spare output without a load but the scan input of a
       flop's chain.
     - ``check-bad-spares``: a spare input on a live net, and a spare with a load.
   * - P4
     - Release 1.1 closed the deferred-eviction change only with 58 buffers and 201
       threshold-voltage swaps of base cells. A pool of one spare of each function and
       a margin of one gate cannot take that change on spares alone.
     - serious
     - Control clusters at the issue stage sized for the change, with SLVT gates of the
       functions on its paths; the change synthesized again for delay onto the spares'
       masters; spare buffers for its new loads; and 350 ps of setup margin in the base
       at the registers behind it.
     - The ECO bank's setup slack in its sign-off run.
   * - P5
     - Sign-off's power cannot include decap, since the library's timing views hold no
       decap cell, so the decap's share of the block's power would go unreported.
     - minor
     - The decap cells' count, area and share of the free area are reported at every
       level, and their leakage is estimated apart, named as an estimate, from the
       kit's transistor netlists and models.
     - The decap figures in the specification and the integration notes, from the
       spare-cell report and ``make decap-leakage``.
   * - G1
     - The clock gate wrapper's ICGx1 cannot drive a data macro's clock pin. Into
       25 fF its output slew is about 220 ps at the typical corner and 400 ps at the
       slow one, where the macros allow 227 ps, and its delay at the slow corner is
       about 198 ps. The tree builder skips a net with one sink and repair leaves
       clock nets alone, so nothing would mend it, and the gate's delay would take
       away the macros' lead over the registers that R15 relies on.
     - serious
     - A macro clock gate wrapper with ICGx5, which drives 27 fF with 85 ps of slew
       and 74 ps of delay at the slow corner. The buffer that the tree builder puts
       behind each gate is taken out, and the gate's clock input moves up the tree
       until its macro pin leads the registers' mean by 40 ps at the slow corner.
     - The macro clock pins' slew and latency and the RD paths' slack in the release
       run, and sign-off's ``electrical`` and ``clocks`` checks. In R32 (release 3.0):
       slew 64 to 65 ps at the slow corner, every data macro pin 41.8 to 87.0 ps ahead
       of the registers' mean, paths out of the macros +280.1 ps, both checks passed.
   * - G2
     - The deferred-eviction ECO's hold, applied after the column enable registers,
       would shut the tag and column reads of an atomic already in the issue register,
       which would then compare a stale tag and take a stale word. Left out of the
       margin list, the enable registers would have no room for the change's logic.
     - serious
     - The hold acts through the issue choice alone: an eviction that it keeps back
       never loads the enable registers. The read enable registers join the list of
       the change's registers, whose margin is 420 ps, since the change's mapping took
       389 to 416 ps of the base's slack on the first layouts of the gated bank.
     - The ECO bank's setup slack in its sign-off run, and the ``hotspot`` run on the
       ECO revision. In R32: +4.0 ps at sign-off, the change's registers +55.4 ps in
       the flow, and 131 refills with atomics waiting per 1,000 atomics (base 147).
   * - G3
     - Timing functional mode in the flow with ``scan_en`` held at 0 would lose the
       hold repair of the ``scan_en`` paths, which sign-off's shift mode failed by 2 to
       5 ps before (R07).
     - serious
     - The repairs time functional mode with ``scan_en`` free, and every report of the
       flow times each mode from its own constraints.
     - Shift-mode hold at the fast corner in the release run. In R32: +8.2 ps in the
       bank, +7.4 ps in the ECO bank, +4.4 ps in the ingress, +10.1 ps at the top.
   * - G4
     - A clock gate on the tag macro saves nothing on the workload, since every atomic
       reads the tag macro and each bank takes one atomic a cycle, and it would put the
       gate's delay ahead of the tag compare.
     - minor
     - The tag macro stays on the tree ungated, with its leaf buffer moved up the tree
       like the data macros' gates.
     - The power breakdown of the release run: the tag macro's Liberty power stays
       at 2.55 mW (R32).
