Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and recomputed its
budgets, and reported faults R1 to R15, each with a failing case. A second review,
of the rules that the specification and the models added, found six more cases, S1
to S6. The plan and the specification were changed for every finding.

Each row names what covers it: a run of the testbench, a case file in
``tests/cases``, a property of one of the two models in ``model/``, or a run of the
flow. None of them has been run yet, so no row is closed.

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
     - ``model/pipeline.m``, one serial order per word. Run ``same_address``, FP
       atomics back to back on one word.
   * - R2
     - One replay entry is free and nothing is in flight. A issues, and B issues a
       cycle later because it counts one atomic in flight against one free entry.
       Both miss, A takes the entry and B has nowhere to go.
     - serious
     - A new request issues only if the free entries number at least the new atomics
       in IS, the macro stage and RD plus itself.
     - ``model/pipeline.m`` at a replay depth of 2, no miss without an entry. Run
       ``replay_full`` at ``REPLAY_DEPTH`` 4.
   * - R3
     - An eviction in one slot needs two row reads from a one-read-port macro, and a
       read and a write of the one-port tag macro.
     - serious
     - The eviction is two operations in consecutive slots. The first reads the tag
       and row 0, the second writes the new tag, clears valid and dirty and reads
       row 1.
     - ``model/pipeline.m``, one serial order per word. Run ``misses``, with
       evictions of dirty lines.
   * - R4
     - An atomic issued five cycles after the second fill operation has its read
       captured on the edge that writes row 1, so it gets the old row. Valid was
       already set, so it hits and returns the victim's word.
     - serious
     - Valid is set, and the line's entries woken, from the write-hold stage of the
       second fill operation.
     - ``model/pipeline.m``, one serial order per word. Run ``misses``, with hits
       sent to a line as its fill lands.
   * - R5
     - Line N's fill is outstanding at index i when a miss to line V at the same
       index gets its own eviction and fill. N's data returns first and is installed
       under V's tag.
     - serious
     - A fill-pending bit per index. The miss unit skips entries whose index has a
       fill pending.
     - ``model/messages.m``, "one fill per index", with the switch
       ``FILL_PENDING_PER_INDEX`` to show the failure. Run ``misses`` with two lines
       on one index.
   * - R6
     - Flits that arrive while the core is in reset are dropped and their credits
       never come back. The response credit count restarts full while the fabric
       still holds responses, and a half-sent AXI4 burst is finished by the next
       burst's beats.
     - serious
     - ``plane_link_up`` per plane, low in reset, after which the ingress returns its
       credits and the transmitter starts with none. ``rst_n`` also resets the HBM
       controller's AXI4 port. Dirty lines are lost, as the specification states.
     - Run ``core_reset``, a reset in mid-traffic and an access in the first cycle
       after it ends.
   * - R7
     - A ring frame for instance 5 passes instance 2 while instance 2's ring domain
       is in reset, and is lost.
     - serious
     - The ring's pass-through register has no reset. Only the node's own logic is
       reset.
     - Run ``ring``, a ring reset in mid-traffic with frames for another node, and
       an access in the first cycle after it ends.
   * - R8
     - Two misses from one plane hold that plane's only response credit in bank 0.
       The plane's next request blocks bank 0's input queue, and the shared request
       buffers then stop every plane. Sprayed hits also stall 55% of issues, because
       a credit is out for six slots.
     - serious
     - One response credit count per bank against a shared pool of 20, with a list
       and a cap per plane. A miss returns its credit when it enters the replay
       queue, and a woken replay takes one before it issues.
     - Run ``workload``, four hits per cycle. Run ``credits``, one plane withholding
       response credits.
   * - R9
     - A fill with DECERR either installs invented data as valid or refetches
       forever and fills the replay queue. A write with SLVERR releases the
       read-after-write hold, and the next fill reads a stale copy.
     - serious
     - An errored fill sets neither valid nor dirty, and its atomics return status
       1 and write nothing. Write errors are counted in ``WRITE_ERRORS``.
     - Run ``axi``, with error responses on fills and on write-backs.
   * - R10
     - With the deferred-eviction ECO, a hot line X keeps being targeted while the
       oldest replay entry waits to evict it. Later misses get no fills, the replay
       queue fills, and nothing releases the hold.
     - serious
     - The ECO's hold is released when the replay queue is full, and after at most
       three cycles in a row.
     - ``model/pipeline.m`` with the ECO's hold, every atomic retires. The ECO's
       hot-spot testbench run comes with the ECO.
   * - R11
     - Two banks' 256-bit fill and eviction buses are about 1,180 wires, and a 12 um
       channel mouth has 748 horizontal tracks on M2, M4 and M6.
     - serious
     - 64-bit transfers between each bank and the AXI unit, line buffers on both
       sides, and a corner channel that opens its full height to the south-east.
     - Global-route congestion of the top at the first full pass.
   * - R12
     - At 0.36 um2 per scan flop, the ingress's 6,500 flops alone need more than the
       2,200 um2 planned for all its cells, and the bank is at 59%, not 52%.
     - serious
     - Outlines sized from the flop count (ingress 140 x 52 um, bank 140 x 53 um),
       and derived again after the first synthesis.
     - Floorplan check of utilization at each level.
   * - R13
     - An exchange one cycle behind an FP add to the same word waits two cycles at
       issue and answers in 13 cycles, against a limit of 12.
     - serious
     - Allocation, bank credit and crossbar in one stage, so a lone hit takes 10
       cycles and this case 12.
     - Run ``latency``, with this pattern among its cases.
   * - R14
     - Three response entries per bank and plane would take 6,144 flops in the
       ingress.
     - serious
     - The shared pool of R8.
     - Trial synthesis cell count of the ingress.
   * - R15
     - Each macro input needs about 58 ps of hold at the fast corner and a flop
       gives about 40, so about 1,200 hold buffers would land at the macros'
       crowded pin edges.
     - minor
     - The macros' clock pins take an earlier tap, or the buffers are budgeted in
       the bank's floorplan.
     - Hold slack at the fast corner of the bank's first routed run.
   * - S1
     - An atomic issued a cycle or two before the second fill operation's
       write-hold stage misses at RD, but enters the replay queue after the wake.
       Its line is now valid, so the miss unit never chooses it and no later fill
       wakes it. It waits forever and keeps its entry.
     - serious
     - A miss that has not yet entered the replay queue when its line is woken
       enters it already woken.
     - ``model/pipeline.m``, every atomic retires. Case file
       ``tests/cases/wake_at_valid.case``.
   * - S2
     - Bank 0's beat 0, bank 2's beat 0 and bank 0's beat 1 arrive in that order,
       which AXI4 allows for different IDs. A shared buffer that gathers a whole line
       before passing it on mixes bank 2's beat into bank 0's line.
     - serious
     - The AXI unit turns each 256-bit beat into four 64-bit transfers to the bank
       named by RID. Lines are gathered in the banks' own fill buffers.
     - Run ``axi``, with read data of different IDs interleaved beat by beat. Case
       file ``tests/cases/interleaved_reads.case``.
   * - S3
     - Dirty line X is evicted and waits in the bank's eviction buffer for a grant.
       An atomic to X misses again and evicts a clean line, and X's fill request
       reaches the AXI unit, which has no write of X in its buffer. The read
       returns the stale X from memory.
     - serious
     - The bank holds a fill request whose line is still in its own eviction buffer
       until the eight transfers have gone. The AXI unit holds a read of a line
       while a write of it is in its buffer or waits for its response.
     - ``model/messages.m``, "memory and cache hold the latest value", with the
       switches ``BANK_FILL_HOLD`` and ``AXI_READ_HOLD`` to show the failure. Case
       file ``tests/cases/fill_after_eviction.case``.
   * - S4
     - Line X is hit every few cycles. A miss to line Y at the same index needs a
       window of about seven cycles with no operation to that index in the
       pipeline, and the hits to X never leave one. Y waits forever and the replay
       queue fills.
     - serious
     - Once the miss unit has chosen an eviction for an index, new requests to that
       index are held until both eviction operations have issued. Woken replays may
       go first.
     - ``model/pipeline.m``, every atomic retires, with a source that sends to X
       every cycle. Case file ``tests/cases/hot_line.case``.
   * - S5
     - Atomics to word 0 and word 1 of one 64-bit macro entry issue a cycle apart. A
       write of the whole entry lets the second write back the word that it read
       before the first one's write, and that update is lost. Forwarding that
       matches on the entry gives the second the first one's result as its old
       value.
     - serious
     - The data macro has a 64-bit write mask and each atomic writes only its own
       32-bit word. Forwarding matches on the word.
     - Run ``same_address``, with atomics to both words of one entry. Case file
       ``tests/cases/adjacent_words.case``.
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
       run at full rate.

Every case file also runs in the testbench's ``cases`` run.
