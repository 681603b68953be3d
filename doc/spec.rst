Banyoles-ASU specification
==========================

Banyoles-ASU executes 32-bit atomic operations next to one HBM stack. The GPU
carries eight instances, one per stack. Requests arrive out of order on eight
credit-based fabric planes, are hashed by line address to one of four banks, and
execute in the bank against a small direct-mapped cache of hot lines. A miss waits
in the bank's replay queue while the line is filled over a 256-bit AXI4 port. Every
atomic returns the old value of its word, and every word sees one serial order.

With every request hitting and spread evenly over the banks, the block completes
four atomics per cycle at 900 MHz, and about 3,800 to 3,900 per 1,000 cycles with
banks drawn at random. One word sustains one integer atomic per cycle, or one
floating-point atomic every three cycles. The ports, flit formats, registers and the
outcome of every conflict seen from outside are given in the interface guide,
"Banyoles-ASU interface". This guide tells you how the block is built and why its
sizes are what they are.

Levels and data flow
--------------------

The block is built in ASAP7 as a two-level hierarchy. The top level ``asu_top``
holds one ingress partition ``u_ingress``, four copies of the bank partition
(``u_bank0`` to ``u_bank3``) and its own logic.

========  ===========================  ===================================================
Level     Unit                         Function
========  ===========================  ===================================================
ingress   plane receiver (x8)          input register at the pins, bank hash, 8-entry
                                       request buffer shared by four bank queues, credit
                                       return
ingress   request allocator (x4)       least-recently-served matrix arbiter per bank,
                                       bank credit and 8x4 crossbar in one stage
ingress   response pool (x4)           23 entries per bank, one list per plane, cap of
                                       10 per plane enforced at request allocation,
                                       bypass for a plane whose list is empty
ingress   plane transmitter (x8)       response arbiter with the fabric credit, 4x8
                                       crossbar, output register at the pins
bank      input queue                  8 entries, one credit each to the ingress
bank      issue                        one slot per cycle for fill, woken replay,
                                       eviction or new request, with the stalls below
bank      tag array                    64 x 28 tag macro, valid and dirty flops
bank      data array                   four 128 x 64 data macros, row and word select
bank      forwarding network           same-word bypass into RD and the ALU input
bank      integer ALU                  one stage
bank      FP adder                     FP32 and BF16x2 add in three stages
bank      replay queue                 ``REPLAY_DEPTH`` missed atomics (16)
bank      miss unit                    victim choice, eviction and fill operations,
                                       fill-pending bit per index, one-line eviction
                                       and fill buffers, 64-bit transfers
top       AXI unit                     arbitration of four banks, beat conversion,
                                       read-after-write hold
top       ring node and registers      ring protocol on ``ring_clk``, handshake into
                                       the core domain, registers
top       reset synchronizers          one per clock domain
========  ===========================  ===================================================

A request flit is captured at the pins, written into its plane's request buffer in
the queue of its bank, and granted by that bank's arbiter when the bank has an input
queue credit. The bank executes it and sends a 53-bit response word back to the
ingress. If the plane's list in that bank's pool is empty, the plane's arbiter can
take the response straight from the response input register. Otherwise it joins the
list and waits its turn. The plane's transmitter sends it when the fabric has granted
a response credit. A miss leaves the pipeline for the replay queue. The miss unit
evicts the victim line, the AXI unit reads the new line, and the line enters the
pipeline as two fill operations that wake the waiting atomics.

Addresses and lines
-------------------

Byte addresses are 40 bits, atomics are 32-bit aligned and a line is 64 bytes.

================  ============  =============================================================
Field             Bits          Use
================  ============  =============================================================
line address      [39:6]        the XOR of its 17 two-bit slices, [7:6] to [39:38], is the bank
tag               [39:12]       28 bits, exactly the width of the tag macro
index             [11:6]        one of 64 lines in the bank
row               [11:5]        one of 128 rows, two per line
macro             [4:3]         one of four data macros, each 64 bits of the 256-bit row
word              [2]           one of two 32-bit words of the macro entry
================  ============  =============================================================

A line is two rows of 256 bits, and each row spans the four data macros. Valid and
dirty bits are flops, one each per index.

Bank pipeline
-------------

Every operation passes through one issue slot per cycle. An operation uses the
single port of the tag macro only in its own issue cycle, and every operation writes
the data macros at the same stage, so no port is asked for twice in a cycle. The
table gives the edge, counted from the issue edge, at which each stage's work is
captured.

=====  =====  ======================================================================
Stage  Edge   Work in the cycle that ends at this edge
=====  =====  ======================================================================
IS     0      issue choice, then the issue register drives the tag port and the row
              read address
macro  1      tag and data macros capture the address
RD     2      data out 218 ps after edge 1, tag compare, valid and dirty lookup, word
              select, forwarding from EX1, EX2, EX3 and the write-hold register
EX1    3      integer result and FP alignment, with bypasses from EX1 and EX3 into
              the ALU input, and the final old value into the response register
EX2    4      FP add
EX3    5      FP normalize and round, while integer results ride along
WB     6      write from the EX3 register into the macros, and the written word into
              the write-hold register, which keeps it for one more cycle
=====  =====  ======================================================================

Data macro access
~~~~~~~~~~~~~~~~~

Data macro ``c`` holds column ``c`` of each 256-bit row, bits ``[64c+63:64c]``, and an
atomic's word lies in column ``addr[2:1]``. Each data macro's read clock and write
clock pass a clock gate of their own, so a macro is clocked only in a cycle in which it
reads or writes. Every gate's enable comes straight from a register, which is loaded
one stage ahead of the macro's edge. The tag macro is read by every atomic and stays
on the tree without a gate.

=================  ======  =========================================  ======================================  ==========
Macro              Clock   Opened by                                  Enable register, loaded at              Gated edge
=================  ======  =========================================  ======================================  ==========
data macro ``c``   rclk    an atomic whose word is in column ``c``,   ``u_issue.is_read_columns_q[c]``, at    1 (macro)
                           and either eviction op                     edge 0 (IS)
data macro ``c``   wclk    an atomic that hit with its word in        ``u_pipeline.ex3_write_columns_q[c]``,  6 (WB)
                           column ``c``, and either fill op           at edge 5 (EX3)
tag macro          clk     every edge, no gate                        none                                    none
=================  ======  =========================================  ======================================  ==========

An errored replay reads no column, and a fill op reads none. Each macro writes
exactly where it wrote before the gates were added, and its read and write enables
are its gates' enables.

A data macro whose read clock is stopped keeps the row that it last read on its
output, so in the RD stage the row bus carries, for each column that the op did not
read, that column's last read row. Nothing uses it: the word select takes only the
atomic's own column, an errored replay takes no word, and an eviction op, the only
user of the whole row, reads all four columns.

Forwarding and bypasses
~~~~~~~~~~~~~~~~~~~~~~~

An atomic B issued ``k`` cycles after an atomic A to the same word finds A's result
as follows.

===  ====================================================================
k    Source of A's result
===  ====================================================================
1    ALU bypass from EX1 (integer A only)
2    forwarding into RD from EX1
3    forwarding into RD from EX2 (integer A), ALU bypass from EX3 (FP A)
4    forwarding into RD from EX3
5    forwarding into RD from the write-hold register, because B's read is
     captured on the edge that writes A
6+   the data macro
===  ====================================================================

The EX1 bypass gives the one-cycle integer loop and the EX3 bypass the three-cycle
FP loop. The issue stage holds an atomic that would follow an FP atomic to the same
word by one or two cycles. This FP same-word hold sets the rate of one FP atomic every
three cycles on one word. Pipelining cannot shorten either loop, so both are placed
beside the data macros' read outputs.

Forwarding compares the word address, not the 64-bit macro entry. The data macro has
a 64-bit write mask and an atomic writes only its own 32-bit word. Two atomics to the
two words of one macro entry are therefore independent, and neither forwards into
the other. The compared key is address bits [11:2], without the tag. Two lines of one
index never share the pipeline, because an eviction waits for the index to drain and
new requests to that index are held, so no tag compare is needed.

Issue rules
~~~~~~~~~~~

The issue stage serves, in this order: fill operations, woken replays, eviction
operations and new requests. The two operations of one eviction issue in consecutive
slots and are never split.

- A new request issues only if the free replay entries number at least the new
  atomics in IS, the macro stage and RD plus the one being issued. Every new atomic
  that could still miss then has an entry waiting for it. A replayed entry keeps its
  slot until it hits, so a replay needs no new entry.
- A new request issues only with a response credit. The bank holds one count of 20
  against its response pool, not one per plane. A missing atomic gives its credit back
  when it enters the replay queue. A woken replay takes a credit before it issues and
  waits in place without one.
- Once the miss unit has chosen an eviction for an index, new requests to that index
  are held until both eviction operations have issued. Woken replays may go first.
  The input queue is served in order, so the held request also holds the requests
  behind it. Without this hold, a hot line that is hit every few cycles keeps the
  index busy and the conflicting miss waits forever.
- The FP same-word hold applies to new requests and woken replays alike.

A miss at RD writes nothing and moves the atomic to the replay queue, which it enters
at the EX1 edge. The miss count ``stat_miss`` pulses once per atomic that enters the
queue. An unknown opcode executes as an atomic that writes nothing and returns status
2, and it misses and replays like any other.

Miss unit
~~~~~~~~~

The miss unit takes the oldest replay entry that is not woken and whose index has no
fill pending, and sets that index's fill-pending bit. It then issues the eviction as
two operations, once no operation to that index is between IS and the write-hold
register. If the victim is dirty, the eviction also waits for the eviction buffer to
be free.

================  ==========================================================================
Operation         Effect
================  ==========================================================================
eviction 1        reads the victim's tag and row 0, and at RD compares the tag with the
                  requested line
eviction 2        writes the requested line's tag and reads row 1, and at RD clears valid
                  and dirty, unless eviction 1 found the line present
fill 1            writes row 0 from the fill buffer at WB
fill 2            writes row 1 at WB, and from its write-hold stage sets valid, clears the
                  fill-pending bit and wakes the line's replay entries
================  ==========================================================================

If eviction 1 finds the requested line already present and valid, the miss unit
cancels the eviction. Eviction 2 then rewrites the same tag, which changes nothing,
and leaves valid and dirty as they are. No fill is requested, the fill-pending bit is
cleared and the line's entries are woken. The check keeps a present line from being
written back and read again when one of its entries was left waiting, whatever the
reason.

The victim's two rows go to the eviction buffer only if it was dirty. The bank raises
``evict_req`` and sends the line as eight transfers after the AXI unit's grant. The
fill request for the new line follows eviction 2. The bank holds a fill request whose
line is still in its own eviction buffer until all eight transfers of that eviction
have gone, so a line that is evicted and missed again is never read before its
write-back has reached the AXI unit.

Fill data arrives as eight 64-bit transfers into the fill buffer. When the buffer is
complete, the two fill operations issue, and the buffer's line credit returns with
``fill_credit`` after fill 2 has written. Valid is set from the write-hold stage of
fill 2, one cycle after its write, so an atomic that sees valid also reads the new
row. Woken replays issue ahead of any new eviction, so every fill serves the entries
that waited for it, and the bank always makes progress.

An atomic that misses at RD and has not yet entered the replay queue when its line is
woken enters the queue already woken. Without this rule an atomic issued up to two
cycles before the wake misses it and waits for a fill that never comes.

If any of the eight transfers carried ``fill_error``, fill 2 sets neither valid nor
dirty and wakes the entries with an error. Each of them issues with a response
credit, returns status 1 with old value 0, writes nothing and frees its entry. The
tag stays written, so the next atomic to the line misses and requests it again.

Deferred eviction, ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision changes only the bank's issue stage. Under hot-spot traffic the base
revision evicts a line while requests to it still wait in the bank's input queue. The
index hold keeps those requests back until the eviction has issued, so they miss, and
the line is read again shortly after its write-back. In the ECO revision the first
eviction operation gives way for up to three cycles to a request at the head of the
input queue that targets the victim, and that request issues past the index hold and
hits.

A request at the head of the input queue counts as targeting the victim when its
index is the chosen eviction's, its tag differs from that of the requested line, and
the victim is valid and dirty. The victim's tag is held only in the tag macro, which
eviction 1 reads, so the request's tag is compared with the requested line's instead.
A request to a third line of the index therefore counts too. It misses and waits in
the replay queue, as it would have done after the eviction. A clean victim is never
held. The check reuses the victim's dirty state that the miss unit reads for the
eviction buffer, and a line that a known atomic has executed on since its fill is
dirty.

=============================  ==========================================================
Atomics to the victim          Effect on the eviction
=============================  ==========================================================
head of the input queue        compared as above, and can start the hold
further back in the queue      none until they reach the head, because the queue is
                               served in order
IS to write-hold               none from the ECO, because the eviction already waits for
                               every operation to its index in these stages
replay queue                   none from the ECO. An entry of a present line is woken
                               and issues ahead of the eviction, or is in flight
=============================  ==========================================================

In a cycle of the hold, eviction 1 does not issue, and the request at the head may
issue although its index is held. It still needs a response credit, its replay
reservation and the FP same-word slot, so a held cycle can also leave the slot empty.
The hold follows three rules:

- It can start in any cycle from the choice of the eviction until eviction 1 issues,
  whether or not the index has drained yet, and the victim's dirty bit is read in
  that cycle. A cycle in which no request at the head targets the victim neither
  starts nor spends it.
- It is not applied while the replay queue is full, because no new request can
  issue then.
- It lasts three cycles in a row at most.
- Once a run of held cycles ends, the hold is spent until the next eviction.

A two-bit counter in the issue stage, cleared whenever the miss unit is not waiting to
issue an eviction, counts the held cycles and marks the hold as spent. Every request
let in restarts the drain of the index, so eviction 1 issues at most 10 cycles later
than in the base revision: 3 of hold and 7 for the drain of the request let in last.
Without woken replays of the index, that is within 17 cycles of the choice, against 7
in the base revision. The index hold then applies as in the base revision.

A request let in can share the pipeline with operations to another line of the same
index, which the base revision never allows. Forwarding stays correct, because only
an operation that hits is marked as writing, and only writing operations forward, so
two forwarding operations of one index are always of the line that is present.

The change adds two flops and about 110 gates to the bank. A synthesis of each
revision with the same script gives 16,769 cells for the base and 16,878 for the ECO,
and 6,225 and 6,227 flops.

Eviction order
^^^^^^^^^^^^^^

The rules of the AXI4 port stay as they are. A write-back of a line precedes any
later read of that line, and other reads and writes are issued independently. The
ECO changes when an eviction's transactions come and which lines are read again. Up
to three atomics to the victim execute after the eviction was chosen, so the victim's
write-back carries their updates. The eviction, and with it the write-back and the
read of the missed line that follows eviction 2, can come up to 10 cycles later than
in the base revision. Under hot-spot traffic fewer lines are read again soon after
their write-back. This order needs the approval of the HBM controller's owner, so the
base revision is delivered without the ECO.

The testbench's ``hotspot`` run sends from every plane to four lines of one index in
bank 2 for 4,000 cycles, then spreads the same lines over four indices. Its
throughput is counted over the phase's measuring window and the per-atomic figures
over every atomic answered, drain included, rounded down. Both
revisions pass every testbench run, with the same five figures of the interface
guide.

======================================================  ======  ======
Figure                                                  Base    ECO
======================================================  ======  ======
``hit_ops_per_kcycle``                                  4,000   4,000
``same_address_int_ops_per_kcycle``                     1,000   1,000
``same_address_fp_ops_per_kcycle``                      333     333
``hit_latency_int_cycles``                              12      12
``hit_latency_fp_cycles``                               12      12
atomics in the hot-spot phase                           433     478
read and write bursts in the hot-spot phase             68, 67  67, 66
``hotspot_ops_per_kcycle``                              88      100
``hotspot_fills_per_katomic``                           157     140
``hotspot_writebacks_per_katomic``                      154     138
``hotspot_refills_waiting``                             64      63
``hotspot_refills_waiting_per_katomic``                 147     131
``hotspot_spread_ops_per_kcycle``                       993     994
======================================================  ======  ======

The hot spot completes 10% more atomics with the same number of fills. Nearly every
read is still a refill with an atomic waiting, because a request to the victim that is
not at the head of the input queue, or that arrives after the hold is spent, still
misses.

Model of the ECO
^^^^^^^^^^^^^^^^

The pipeline model holds the ECO's rule exactly as above, and ``make model`` runs it
as ``pipeline_eco``. The model has two lines on index 0, so it has no third line of an
index.

==============================  ===========  ================================================
Run                             States       Result
==============================  ===========  ================================================
``pipeline_eco``                783,706      no error in 30 s: every hit reads the newest
                                             value of its word, the replay queue never
                                             overflows, no entry misses its wake, a chosen
                                             eviction issues within 17 cycles, and the
                                             replay queue and the input can always empty
``pipeline_eco_no_release``     454,594      "eviction waits too long", as expected: without
                                             its release the hold lets a hot line keep the
                                             eviction back
==============================  ===========  ================================================

A hold that could start again after letting go allowed a hot line to restart the drain
once per held cycle, and the model found a chosen eviction still waiting after 24
cycles. That is why the hold is spent once it lets go. The message model needs no
change. Its miss unit chooses and evicts in one step, and hits to the victim may
come in any order before that step, which includes the order of the ECO.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the rules above at the smallest size at which requests
collide. ``model/messages.m`` covers the bank, the replay queue, the miss unit and the
AXI unit as messages, with four atomics, three lines on two indices, a replay queue of
two, two fill request credits and two outstanding writes. It checks that no index has
two fills, that no line has two copies, that memory and cache hold the latest value
and that every atomic retires. ``model/pipeline.m`` covers the bank pipeline cycle by
cycle with the stalls and bypasses of this section, the single write-hold register
included. It checks that every hit reads the newest value of its word, that the
replay queue never overflows, that no entry misses its wake, that a chosen eviction
issues within 7 cycles (17 with the ECO) and that the replay queue drains.

``make model`` runs three design configurations (``messages``, ``pipeline`` and
``pipeline_eco``), which pass, and eleven runs that each remove one rule of this
section and fail with the expected error. Each of those failures is a case file that
the testbench replays. What the models leave out and the rules that they forced are
listed in "Protocol models", sections "What the models leave out" and
"Decisions the models forced".

Ingress
-------

Plane receivers
~~~~~~~~~~~~~~~

Each plane has an input register at the pins, the bank hash and an 8-entry request
buffer. The buffer's entries are shared by four first-in first-out queues, one per
bank, and the head of every queue is visible to its bank's allocator, so one plane
can be granted by several banks in one cycle. Each freed entry returns one credit
pulse to the fabric. Entries freed together are counted and returned one pulse per
cycle. While ``plane_link_up`` is low, flits are ignored and the eight credits are
held back. The queues' order of arrival is kept in 28 bits per plane, which are
clocked only when an entry is written.

The ingress's plane ports carry only the flit bits that are used, 122 of each request
flit and 50 of each response flit. The top leaves request bits [127:122] unread and
drives response bits [63:50] with zero at its own ports.

Request allocation
~~~~~~~~~~~~~~~~~~

Each bank has one least-recently-served matrix arbiter over the eight planes. A
plane's request to a bank is masked before arbitration when the ingress holds no
input queue credit for that bank, or when the plane already has 10 requests
outstanding at that bank. The winner takes the bank credit and passes the 8x4
crossbar in the same stage, into the output register at the ingress edge. This
follows the prioritized router of "Prioritized On-Chip Router VIX", sections 3.1 and
3.2, in which a request without a free virtual channel is masked before switch
arbitration and only the winner takes a channel, so allocation and crossbar
traversal share one stage.

Response pools and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a pool of 23 response entries holding one list per plane. The bank's
single credit count cannot tell planes apart, so the cap of 10 per plane and bank is
enforced at request allocation. The ingress counts each plane's requests per bank
from the grant until the response leaves the pool, and the allocator masks a plane
whose count has reached 10. A plane's list therefore never holds more than 10
entries. Each plane transmitter has a least-recently-served arbiter over the four
banks' lists for that plane. It sends a response only with a fabric credit. Entries
freed in one cycle return their bank credits one pulse per cycle. An entry's valid bit
and place in its list are clocked only while the entry is written or holds a
response, and its response only when it is written.

A response from a bank is registered at the pool's input as it arrives, and its plane
is decoded behind that register, so that the bank's inputs meet no logic in the
ingress. A response that arrives while its plane's list in that pool is empty is
offered to the plane's arbiter straight from the response input register. If the arbiter takes
it, the response reaches the plane output register on the next edge and its pool
entry stays free. The entry is written in any case, because the grant comes too late
for the entry's clock gate, and it is kept only when the arbiter does not take the
response in that cycle. A list is never passed while it holds entries, so the
responses of one bank and plane leave in the order in which they arrived.

The cap keeps the other planes at full rate while one plane per bank withholds its
fabric credits, however many banks have such a plane. Only when two planes withhold
credits and each has 10 responses waiting in one bank's pool does that bank stop
issuing until the fabric grants credits again, and the shared request buffers then
stop the other planes too.

Top
---

The AXI unit takes up to two fill requests from each bank, arbitrates the four banks
onto the read address channel, and returns each request's credit when its read is
issued. It turns each 256-bit read beat into four 64-bit transfers, on consecutive
cycles, to the bank named by ``axi_rid``. Read data of different IDs may interleave
beat by beat and each beat still reaches the right bank, because lines are gathered
in the banks' own fill buffers. The unit takes a bank's line credit before the first
transfer of a line and holds ``rready`` low while it cannot take the beat.

Evictions are granted one bank at a time into the unit's one-line write buffer, which
sends the line as a two-beat burst. The unit holds the read of a line while a write
of that line is in its write buffer or waits for its write response. Together with the
bank's own fill hold, this keeps every write-back ahead of any later read of the
same line. Error responses are counted in ``READ_ERRORS`` and ``WRITE_ERRORS``.

The ring node registers ``ring_in_*`` into a pass-through register that has no reset,
takes off requests for its own ``ring_node_id``, and passes them to the registers in
the core domain through a four-phase request and acknowledge handshake. Only the two
handshake signals are synchronized, and the request fields stay stable while the
request is high. A four-phase handshake leaves both sides consistent when either side
alone is reset. For that, the core's acknowledge register has no core reset and falls
only once the synchronized request has dropped, so a core reset in mid-handshake
neither cuts the acknowledge short nor lets the core start the same access again. The registers count misses from each bank's ``stat_miss`` and the AXI
unit's error responses.

One reset synchronizer per clock domain releases a synchronous reset. The core reset
reaches each partition from a register at the top, and each partition registers it
once at its pin, so all partitions leave reset on the same edge. Every flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.
The AXI4 port alone also takes the ``rst_n`` pin itself. The pin gates the port's
valid and ready outputs and the ready and valid inputs, so the port falls idle with
the pin, as AXI4 requires, and takes no handshake until the synchronized reset has
cleared the AXI unit three to four edges later.

Derived sizes
-------------

Request buffer, 8 per plane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry freed by a grant at edge 2 returns its credit at the pins from edge 4,
because the plane receiver registers the grants before it counts them. The fabric
captures the credit at edge 5 and drives a flit ``t`` cycles later. That flit is
captured at edge ``6 + t`` and written into the buffer at ``7 + t``. With its own
cycle in the buffer, an entry comes round every ``6 + t`` cycles. Eight entries keep
a plane at one flit per cycle while the fabric turns a credit into a flit in 2 cycles
or less, and give 8 flits in 9 cycles at ``t = 3`` and 8 in 10 at ``t = 4``. The
block's four atomics per cycle, spread over eight planes, need half a flit per plane
per cycle, which eight entries give at any turn-around up to 10 cycles. Each bank
queue's head is granted on its own, so a flit waits only behind flits to its own
bank. A bank that stops can still fill the whole buffer of a plane.

Bank input queue, 8 per bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress spends a bank credit at edge 2. The request leaves the bank's input queue
into IS at edge 4, and the bank's credit register pulses on that edge. The ingress
captures the pulse at edge 5, adds it to its count at edge 6, and can grant with it
into the output register at edge 7. A credit is out of use for 5 cycles, so 5
credits keep a bank at one request per cycle. The other 3 let the ingress keep
granting through a stall of up to three cycles at the issue stage, while it serves
fill operations or an eviction or applies the FP same-word hold.

Response pool, 23 per bank, and cap, 10 per plane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank spends a response credit at IS (edge 4 of the latency table below). For a
response that passes the pool, the credit comes back as follows.

=====  ================================================================
Edge   Step
=====  ================================================================
4      IS takes the credit
7      response register at the bank edge
8      response input register in the ingress
9      plane output register, and the pool entry is free
10     the freed entry is counted
11     credit pulse at the ingress edge
12     bank captures the credit
13     first issue that can spend it
=====  ================================================================

A bank therefore needs 9 credits to issue every cycle while its responses pass the
pool. Two waits lengthen that loop. A plane's transmitter takes one response per cycle
from the four banks, least recently served first, so a response whose plane also has
responses of the other three banks ready waits up to three cycles in the pool. The
entries that the planes free in one cycle return their bank credits one pulse per
cycle, so a credit also waits behind the others freed with it. While the bank issues
every cycle, the credits held up in this way come back only in cycles in which it
does not issue, such as those of fill operations, evictions and FP holds. The loop is
therefore given 13 credits: 9 for a response that passes, 3 for the arbiter's wait
and 1 for a credit that waits behind another freed with it. In the arrangements of
the testbench's capped-plane scenario, a probe on the pools of a copy of the RTL found
at most 12 of a capped bank's loop credits out at once (run R33). A pool of 24 would
also cover a second credit's wait, but with the pools' state clocked only when it can
change, which the ingress's power goal needs, it takes the ingress past its ceiling
of 66,000 cells (R33).

A plane counts a request from its grant at edge 2 until its response leaves at edge 9.
The count falls on the edge at which the response leaves, one edge after the allocator
has decided the next grant, so 8 outstanding requests keep one plane at one request
per cycle to one bank, and 9 when each response waits one cycle in the pool. The cap
of 10 leaves 1 to 2 for the issue stage's short holds. A copy of the RTL with a cap of
7 took 73 cycles for 64 hits on one plane and bank, against 64 cycles at the cap of
10. The pool is the cap plus the loop, 10 + 13 = 23, so a plane held at its cap still
leaves the bank its full loop, and each bank holds 23 response credits. The
testbench's ``credits`` run holds two planes at their cap on two different banks and
checks that the other six planes keep their full rate.

Fill request credits, 2 per bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill request sent at edge ``n`` is captured by the AXI unit at ``n + 1``. The read
address is driven from ``n + 2`` and, with ``arready`` high, accepted at ``n + 3``,
which returns the credit. The bank captures it at ``n + 4`` and can send again at
``n + 5``. One credit would hold a bank to one fill request per 5 cycles. The miss unit takes
one replay entry at a time and passes its two eviction operations and a check before
it takes the next, so it sends at most one fill request every four cycles. Two
credits keep the credits from slowing it. The bank's one-line fill buffer, busy for about 18
cycles per line from the first transfer to ``fill_credit``, limits the fill rate long
before the request credits do.

Replay queue, 16 per bank
~~~~~~~~~~~~~~~~~~~~~~~~~

``REPLAY_DEPTH`` moves the bank's size more than any other parameter, and hit
throughput does not depend on it. Depths of 4 to 16 are accepted, and the depth is
the one that brings the bank nearest its estimate of 22,000 cells. The bank's first
synthesis was tried at three depths.

=====================  ======  ======  ======
``REPLAY_DEPTH``       4       8       16
=====================  ======  ======  ======
bank cells             11,762  13,389  16,567
=====================  ======  ======  ======

The depth is 16. Even at 16 the bank stays below its estimate, with 16,732 cells in
the synthesis of this revision, 76% of the 22,000 planned. No logic was added to
reach the estimate, and no function was left out to save area. The testbench's
``replay_full``, ``misses``, ``random`` and ``cases`` runs pass at depths 4, 8 and 16.

Latency of a hit
~~~~~~~~~~~~~~~~

Latency is counted at the pins as the interface guide defines it. Every boundary
between partitions is registered on both sides and gets one full cycle of top-level
wire. Edge ``n`` ends cycle ``n``, and a register loaded on edge ``n`` drives the pins
in cycle ``n + 1``. The request flit is at the pins in cycle 0.

=====  ===============================================================================
Edge   Register
=====  ===============================================================================
0      plane input register in the ingress (the flit had 540 ps of external wire)
1      request buffer, after the bank hash
2      ingress output register, after allocation, bank credit and crossbar
3      bank input register, after one cycle of top-level wire
4      IS (the empty input queue is passed through)
5      macros capture the address
6      RD
7      EX1 and the response register at the bank edge
8      response input register in the ingress, after one cycle of top-level wire
9      plane output register, after the plane's arbiter and the fabric credit, with
       the pool passed because the plane's list is empty
=====  ===============================================================================

A lone hit is therefore at the pins in cycle 10. A response that finds its plane's
list occupied, or no fabric credit, waits in the pool and leaves later. The testbench's
``latency`` run measures the cases below, each with the planes otherwise idle.

=========================================================  =======  ========  =====
Case                                                       Derived  Measured  Limit
=========================================================  =======  ========  =====
lone hit, integer                                          10       10        12
lone hit, FP                                               10       10        14
integer atomic two cycles behind an FP atomic, same word   11       11        12
integer atomic one cycle behind an FP atomic, same word    12       12        12
FP atomic two cycles behind an FP atomic, same word        11       11        14
FP atomic one cycle behind an FP atomic, same word         12       12        14
third of three FP atomics to one word, one per cycle       14       14        14
=========================================================  =======  ========  =====

The run reports ``hit_latency_int_cycles`` 12 and ``hit_latency_fp_cycles`` 12, the
worst of its lone hits and pairs, and 10 cycles for a lone hit of each of the 16
opcodes. It shows the three FP atomics apart from these figures.

The limits hold for a plane with no other response ready. A response from another
bank that the plane's arbiter serves first delays a hit by one cycle: with an FADD on
plane 0, an exchange to the same word on plane 1 a cycle later and a hit on plane 1 to
another bank two cycles after that, the exchange answers in 13 cycles
(``hit_latency_int_contended_cycles``, reported and not judged).

The old value is final at EX1 for every opcode, so FP and integer hits answer alike
unless the FP same-word hold delays them. Each held atomic also delays the requests
behind it in its bank's input queue. An atomic of any kind queued behind two held FP
atomics to one word answers in 14, and a longer burst to one word queues further.

Throughput
~~~~~~~~~~

The testbench measures the rates of the interface guide. Its ``workload`` run, with
hits from every plane spread over the four banks, completes 4,000 atomics per 1,000
cycles. Its ``same_address`` run completes 1,000 integer atomics, or 333 FP atomics,
per 1,000 cycles on one word.

Clocks, resets and test
-----------------------

============  ========  ====================================================
Clock         Rate      Reaches
============  ========  ====================================================
``clk``       900 MHz   every partition and the top's core-domain logic
``ring_clk``  250 MHz   the ring node only, asynchronous to ``clk``
shift mode    100 MHz   both clocks, with ``scan_en`` high
============  ========  ====================================================

``clk`` feeds one tree at the top that reaches each partition's clock pin, and each
partition builds its own tree below the pin. The ring handshake's synchronizers are
the only clock-domain crossings.

A core reset alone invalidates every line, so updates held in dirty lines are lost.
Atomics in flight are dropped without a response. The plane links go down through
``plane_link_up`` and come back with fresh credits, every AXI4 valid and ready output
is low, and the HBM controller's AXI4 port is reset with the same ``rst_n``. The
registers return to their reset values. A ring request taken off for this node waits
in the ring node and is carried out when the core leaves reset.

A ring reset alone clears the ring node's own state. The pass-through register has
no reset, so frames for other instances keep passing. The core keeps running with its
registers. If the core had already carried out a write for the request that the
reset cut off, the write stays done. The ring side then waits for the core's
acknowledge to drop before it takes off another request, and passes on requests for
this node until then.

Scan replaces every flop at every level. The chains are those of the interface guide
(four per bank, four in the ingress, and at the top one per clock domain). Each chain
inverts, because the library's scan flops have only an inverted output. Every scan
output passes an AND gate with ``scan_en``, so it is 0 in functional mode. Clock gates
are instantiated through the clock gate wrapper on every register group with an
enable, and their test enable is ``scan_en``, so every gate is open during shift.

The data macros' clock gates (see Data macro access) have ``scan_en`` as their test
enable too, so in shift mode both clocks of every data macro run at the shift clock.
Their read and write enables come from the column enable registers, which are in the
scan chains, so during shift the macros read and write rows chosen by the shifted
data. A macro's contents are therefore undefined after a scan load. No scan test
relies on them, and the functional reset does not clear them.

==========  ======  ===============  =====================
Level       Chains  Flops per chain  Load time at 100 MHz
==========  ======  ===============  =====================
bank        4       1,565 to 1,566   15.7 us
ingress     4       4,093 to 4,094   40.9 us
top, clk    1       2,008            20.1 us
top, ring   1       135              1.4 us
==========  ======  ===============  =====================

The ring-domain chain is clocked by ``ring_clk`` in shift mode and timed on it.

The chains are first stitched by location after global placement, so that their
ends lie near the scan pins, and stitched again after the clock tree is built, with
each domain's flops grouped by the leaf of the tree that clocks them. A chain then
changes leaf only between groups, and the shift paths between flops of one leaf need
no hold cells. A partition moves its scan pins along their edge to the new chain
ends; the top keeps its own. The chains hold the spare flops too. The ECO revision's
two new registers take spare flops that are already in the bank's chains, so its
chains are the base's.

Floorplan
---------

Synthesis
~~~~~~~~~

The outlines are derived from the synthesized netlists at the slow corner. The bank's
first synthesis had a replay depth of 8.

===============  ========  ===============  ======  ======  ===========  =======  ====
Level            Estimate  First synthesis  Cells   Flops   Area um2     Macros   SLVT
                 cells     cells / flops                    with macros  um2
===============  ========  ===============  ======  ======  ===========  =======  ====
``asu_bank``     22,000    13,267 / 4,822   16,732  6,225   4,133.0      1,175.9  3.9%
``asu_ingress``  22,000    60,308 / 15,604  60,787  15,637  10,362.8     none     2.4%
top own logic    9,000     6,292 / 2,039    6,339   2,039   993.8        none     0.1%
===============  ========  ===============  ======  ======  ===========  =======  ====

The bank is below its estimate, as the replay queue section explains. The ingress is
2.8 times its estimate in cells and 2.4 times its estimate of 6,500 flops. The buffer
sizes of the interface set its flops. The request buffers hold 8 planes x 8 entries x
122 bits (7,808 flops) and the response pools, of 20 entries when the outlines were
derived, 4 banks x 20 entries x 50 bits (4,000 flops), which with the pin and boundary
registers make up most of the 15,637. The pools now hold 23 entries (4,600 flops). Its
logic is mostly the read crossbars of those buffers, because every request buffer is
read at four queue heads at once, one per bank, and every pool at eight list heads at
once, one per plane. The bank's storage accounts for its flops in the same way: the
input queue (8 x 125), the replay queue (16 x 129) and the fill and eviction buffers
(2 x 512) hold 4,088 of the 6,225.

After placement, the clock tree, hold repair and routing the levels hold the cells
below (taps and fill left out; the router's final report of each level, commit
0948ab1). Delay cells are those that hold repair added.

===============  ========  =========  =======  ===========  ========================================
Level            Estimate  Synthesis  Routed   Delay cells  Added mostly by
===============  ========  =========  =======  ===========  ========================================
``asu_bank``     22,000    16,769     20,779   2,064        clock tree, hold repair at the macros
``asu_ingress``  22,000    60,787     79,968   6,017        hold repair, repeaters of the crossbars
top own logic    9,000     6,339      18,681   2,370        repeaters of the buses across the L
whole block      119,000              181,765
===============  ========  =========  =======  ===========  ========================================

The planned size of the ingress is therefore 61,000 cells after synthesis and about
80,000 placed, not 22,000. Its buffers, which the credit loops of the interface size,
hold 15,637 flops, and reading every request buffer at four queue heads and every
pool at eight list heads is most of its logic. Nothing was added or removed to move
a count. The top's own logic is twice its estimate because the bank buses cross up
to 300 um of the L to the ingress and the AXI unit and take repeaters.

Partition outlines
~~~~~~~~~~~~~~~~~~

A partition's core area was set as the area of its cells and macros divided by its
starting utilization ``U``, with each flop counted at the area of the scan flop that
replaces it (0.3645 um2 against 0.2916 um2 for the x1 flop) and each macro at its
footprint. Both outlines are now held at the ones that this gave earlier netlists, so
that the top and the partitions' pins stay as they are. The table gives the netlists of
release 3.1 in those held cores, as the floorplan counts them.

===============  ==========  ===========  =======  ====  ========  ================  ========
Level            Scan flops  Other cells  Macros   U     Core um2  Core              Actual U
                 um2         um2          um2
===============  ==========  ===========  =======  ====  ========  ================  ========
``asu_bank``     2,271.9     1,162.2      1,211.4  0.52  8,922     153.0 x 58.3 um   0.521
``asu_ingress``  5,941.7     6,206.4      none     0.50  23,007    153.0 x 150.4 um  0.528
===============  ==========  ===========  =======  ====  ========  ================  ========

Synthesis counts a macro at its Liberty area (1,175.9 um2 for a bank's five), the
outline at its footprint in the LEF (1,211.4 um2). The other cells average 0.109 um2 in the bank and 0.129 um2 in the ingress, well above
the 0.08 um2 of the first estimate, while the scan flop is close to its estimate of
0.36 um2.

The bank has its request and response ports on one long edge, facing the ingress, and
its fill and eviction ports on the other, facing the AXI unit. Its core is therefore
about 2.6 times as wide as it is high (height over width 0.38). The ingress takes the
bank's width, so that the two form the west column of the top, and its height
came from its area. Widths are rounded to whole sites (0.054 um) and heights to whole rows
(0.27 um). Each outline adds a 0.54 um margin on every side, so the bank is
154.062 x 59.40 um and the ingress 154.062 x 151.47 um.

The bank's core is held at 152.982 x 58.32 um since release 3.0. The data macros'
clock gates and column enable registers, with the other power changes, added enough
cells that the same utilization would have widened it by one site, and the ingress
and the top with it. Held, it is filled to 52.1% at the floorplan.

The ingress's core is held at 152.982 x 150.39 um since release 3.1, the outline that
50% gave its 20-entry response pools. The 23-entry pools raise its synthesized area from
10,363 to 10,960 um2, and at 50% its die would be 24,667 um2, over its die-area goal
of 23,700 um2. Held, it is filled to 52.8% at the floorplan, 2.8 points over
the starting utilization. The utilization checks therefore hold a held outline to at
least its starting utilization less two points, and report the figure.

The bank's four data macros stand in two pairs, each pair facing the row logic
between them. The outer two are at the west and east core edges and the inner two
back to back at the centre line, all at mid-height. The tag macro is under the inner
pair with its pins towards the issue and read stages. Every macro has a 2 um halo
free of cells.

Top outline
~~~~~~~~~~~

The top is an L of ``2a`` by ``2b`` with its north-east quarter notched for the HBM
controller. The ingress must sit on the plane pins, and the bank buses decide the
rest. Each bank has a request and response bus of 364 wires to the ingress on its
south edge and a fill and eviction bus of about 205 wires to the AXI unit on its
north edge, and the AXI unit must sit on the notch's south-facing edge, where the
AXI4 pins are. The partitions are therefore placed in two columns:

* The west column holds the ingress at the south edge, bank2 straight above it with
  its request pins facing the ingress's north edge, and bank3, mirrored, above bank2.
  Bank2's and bank3's fill and eviction ports face each other across the channel
  between them, and their buses come down the column's east channel to the AXI
  unit.
* The south-east quarter holds bank1 over a routing margin and bank0 above it, both
  fed from the ingress's east edge. The AXI unit fills the band between bank0 and the
  notch edge, so bank0's fill and eviction bus enters it straight from below.

The width of the west column is the widest partition outline with a 5 um margin on
the west and a 12 um channel on the east, as the buses of bank2 and bank3 run down
that channel.

``a = 154.062 + 5 + 12 = 171.062 um``, rounded up to 0.432 um (sites and M5 tracks),
gives 171.072 um.

The south-east quarter sets ``b``. It holds a 5 um margin, bank1's 12 um routing
margin, bank1, a 12 um channel, bank0 and a 24 um band for the AXI unit. The band
takes the AXI unit's cells at the top's placement density of 0.55 and the four fill
and eviction buses, about 820 wires, that turn into it.

``b = 5 + 12 + 59.40 + 12 + 59.40 + 24 = 171.80 um``, rounded up to 2.16 um (eight
rows of 0.27 um and 45 M4 tracks), gives 172.80 um.

The west column needs ``5 + 151.47 + 12 + 59.40 + 12 + 59.40 + 5 = 304.27 um``, less
than ``2b``, so 46.3 um above bank3 stay free. The die is 342.144 x 345.60 um, a
bounding box of 118,245 um2, with a notch of 171.072 x 172.80 um, one quarter of it.

::

            x=0                    159.2   171.1                           342.1
   y=345.6  +------------------------------+
            |   free, 46 um                |
   y=299.3  |  +----------------------+    |
            |  | bank3 (MX)           |    |   notch: HBM controller
   y=239.9  |  +----------------------+    |
            |   fills of bank2, bank3 |    |
   y=227.9  |  +----------------------+    |
            |  | bank2                |    |
   y=172.8  |  |                      |    +------------------------------------+ AXI4 pins
   y=168.5  |  +----------------------+          AXI unit band                   |
            |ring, clock entry             +------------------------------+     |
   y=156.5  |  +----------------------+    | bank0                        |     |
            |  | ingress              |    +------------------------------+ 88.4|
            |  |                      |    +------------------------------+ 76.4|
            |  |                      |    | bank1                        |     |
            |  |                      |    +------------------------------+ 17.0|
            |  |                      |      routing margin                     |
   y=5.0    |  +----------------------+                                         |
   y=0      +-------------------------------------------------------------------+
                plane pins 0 to 7, west to east

===========  ==================  ==================  ===========  ==============================
Partition    x (um)              y (um)              Orientation  Ports
===========  ==================  ==================  ===========  ==============================
u_ingress    5.184 to 159.246    5.040 to 156.510    R0           planes south, banks 2 and 3
                                                                  north, banks 1 and 0 east
u_bank2      5.184 to 159.246    168.480 to 227.880  R0           requests south, fills north
u_bank3      5.184 to 159.246    239.856 to 299.256  MX           fills south, requests north
u_bank1      171.072 to 325.134  17.040 to 76.440    R0           requests south, fills north
u_bank0      171.072 to 325.134  88.416 to 147.816   R0           requests south, fills north
===========  ==================  ==================  ===========  ==============================

The channels between partitions measure 11.8 to 12.0 um. The AXI unit's band over
bank0 is 25.0 um high, and bank1 stands over a 17 um routing margin. The ring node
and registers are placed at the west end of the channel between the ingress and
bank2, next to the ring pins, so the ring handshake stays local and only the miss and
error pulses run east. Cells, taps and partitions fill 69.9% of the L.

Pins
~~~~

===========  ==========================================================================
Edge         Ports
===========  ==========================================================================
south        ``plane_*``, 1,576 pins on M5 under the ingress (x 5.2 to 159.2 um), plane
             0 to 7 from west to east, each straight under the ingress pin of its net.
             The 20 unused bits of each plane (request bits [127:122] and response bits
             [63:50]) take free tracks between their plane's first and last pins.
notch        ``axi_*``, 674 pins on M5 on the notch's south-facing edge (y 172.80 um,
             x 173.1 to 340.1 um)
west         ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``clk``,
             ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``, 150 pins on M4 at a
             0.096 um pitch, centred on the channel between the ingress and bank2
             (y 162.5 um). They span 14.3 um, a little more than the channel, and
             the 5 um margin west of the partitions takes the outer ones to it.
===========  ==========================================================================

The partitions' pins are on M4 and M5. The ingress gives each plane one eighth of
its south edge, about 19.3 um or 400 M5 tracks, for its 177 pins. Its north edge
carries the bus of bank2 over its western half and that of bank3 over its eastern
half, with the clock, reset and scan pins at its west end. Its east edge carries
bank1's bus over its lowest 40% and bank0's from 45% to 85% of its height. A bank
has its request, response, clock, reset and scan pins along its south edge and its
fill, eviction and miss pins along its north edge, each over the middle 90% of the
edge.

Channels and wires
~~~~~~~~~~~~~~~~~~

A 12 um channel has about 748 horizontal tracks: 311 on M2 (seven tracks in each
0.27 um row), 250 on M4 (0.048 um pitch) and 187 on M6 (0.064 um pitch), and about
770 vertical ones on M3, M5 and M7. Each bank's fill and eviction bus has 64 fill
data wires, 64 eviction data wires, two line addresses of 34 and 9 control wires,
about 205 in all.

================================  =========  =============================================
Place                             Wires      Route
================================  =========  =============================================
channel bank2 to bank3            410        east along the channel, 55% of its tracks
east channel of the west column   410        south to the AXI unit's band, 53% of the
                                             vertical tracks
ingress to bank2                  364        north across the 12 um channel, fanning
                                             out from 77 um of ingress pins to the
                                             bank's 139 um
ingress to bank3                  364        north on M7 across bank2 and bank3
margin under bank1                364        east from the ingress's east edge, 49%
channel bank1 to bank0            364        east from the ingress's east edge, with
                                             bank1's fill bus going up through it
bank1 to the AXI unit             205        north on M7 across bank0
AXI unit's band                   820 + 674  four fill buses in, AXI4 pins above
================================  =========  =============================================

A bus that has to cross a partition does so on M7, which the partitions leave to
the top. A partition's 154 um width gives about 2,400 M7 tracks, of which the power
grid's straps take about a tenth, so the 364 wires of bank3's bus and the 205 of
bank1's use a sixth of what crosses bank2 and bank0. The repeaters of these buses sit
in the channels.

The corner where bank2's and bank3's buses turn from the column's east channel into
the AXI unit's band is the tightest place. Counted on M4 and M6 alone, since M2 and
M3 serve the pins of the cells placed there, the 410 wires take 94% of the channel
between bank2 and bank3, and on M5 and M7 alone nearly all of the east channel. The
AXI4 pins therefore start 16 um east of the notch's inner corner, and soft placement
blockages keep the top's logic out of the east channel and of the band's first 16 um,
so that those tracks serve the buses. The buses' own repeaters still stand there.

At the top's first placement (run R13) the global route had no overflow, and its
tightest spot was at 116% of what detailed routing can fill, at x 172 um, y 167 um,
in that corner. With the pins moved and the blockages, the tightest spot is 108%, at
x 113 um, y 229 um in the channel between bank2 and bank3, and no gcell of the corner
is above 100%.

Placement results
~~~~~~~~~~~~~~~~~

Each level has been placed at the slow corner with ideal clocks. The placement
timing target is a worst setup slack of -56 ps or better, 5% of the 1.111 ns period,
at detailed placement with ideal clocks: a level within it goes on to the clock tree
with its RTL unchanged, since the tree's useful skew and timing repair win that back,
and a level beyond it has its RTL or floorplan changed first.

===============  ==============================================  =======
Level            Run                                             WNS
===============  ==============================================  =======
``asu_bank``     placement                                       +76 ps
``asu_ingress``  placement, with the pool bypass                 +12 ps
``asu_top``      placement, scan chain 21 timed on ``ring_clk``  +182 ps
===============  ==============================================  =======

The floorplan check holds the bank and the ingress to their utilization, halos, macro
orientation, pin sides, chains and routing layers, and passes for both.

Clocking
~~~~~~~~

``clk`` enters on the west edge at the channel between the ingress and bank2. The
top's tree runs along that channel and the others between partitions to each
partition's clock pin and to the top's own flops. The ingress and bank2 have their
clock pins on that channel. Bank3, mirrored, has its clock pin on its north edge,
which its branch reaches up the column's east channel, and bank1 has its pin on its
south edge, reached along the routing margin under it. The tree builder adds the
insertion delay that each partition's timing view gives to its clock pin, so that
the leaf clocks of different partitions agree within about 40 ps. ``ring_clk`` has a
small tree local to the ring node.

Within a partition, the tree keeps the port registers within 30 ps of the mean
arrival, and every port is constrained from that mean. An input's minimum delay of 0
makes the partition repair hold inside itself up to data that changes at its own
mean clock edge. A boundary path therefore has the launching flop's clock-to-output
(about 40 ps at the fast corner) and the top's wire to cover the difference between
the two partitions' mean leaf clocks, the port registers' 30 ps and the 8 ps of hold
uncertainty. That does not hold for every pair in the worst case: with 40 ps between
the partitions' means and both port registers 30 ps off in the wrong directions, a
path is 67 ps short. The top's hold repair mends such paths with delay cells in the
channels, and flat timing across the hierarchy at the fast corner checks every
boundary path with the real arrivals.

In the ingress most flops sit behind the request buffers' and response lists' clock
gates, whose branches arrive later than the ungated registers, so the mean follows
them, and the pools' input registers, which are ungated, are clocked before it. Their
inputs come from the banks with 850 ps of each cycle outside and a minimum delay of 0.
They need delay cells for hold at the fast corner, which also slow them at the slow
corner, and OCV counts on the whole latency, since an input's reference shares no
clock path with the register. The window is a few ps wide on each side, and the
ingress closes it by a repair on its routed layout: on extracted wires, in rounds
that the router reroutes and undoes where they cost, with decap and fill taken out
first and laid again after it.

The data macros need about 58 ps of hold at their inputs at the fast corner, and a
flop gives about 40 ps. With 8 ps of hold uncertainty, each input path is about 26 ps
short, before OCV. A bank has 612 macro inputs (144 per data macro and 36 on the tag
macro). The bank's tree therefore clocks the macros ahead of the flops that drive
them. The tag macro's clock pin gets a leaf buffer of its own, balanced with the
flops, which then takes a larger size. Each data macro clock pin is driven by its own
clock gate, an ICGx5 through the macro clock gate wrapper, which drives the pin's
25 fF with about 85 ps of slew and 74 ps of delay at the slow corner (the macros allow
227 ps of slew). The tree builder treats the gate as a sink beside the flops and puts
a buffer between the gate and its one pin, which the flow takes out. The flow then
moves the leaf buffer's or the gate's clock input up the tree, one level at a time,
until the macro pin leads the flops' mean arrival by at least 40 ps at the slow
corner. The paths from the issue and EX3 registers into the macros lose that lead in
setup time, and the read paths out of the macros gain it. Delay cells at the macro
inputs repair what hold slack remains. The hold slack at the fast corner of the
bank's routed run decides.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared as 1% inside a partition and 2%
at the top. The two drops add, because a partition's cells hang off its power pins,
which hang off the top grid. The partition's analysis assumes an ideal supply at its
pins, and the top's analysis treats each partition as a current sink at those pins.
At 0.63 V this is 6.3 mV in a partition and 12.6 mV at the top. The top takes the
larger share because its grid carries every partition's current across the L.

Sign-off's power check gives each level's power on the testbench's ``workload``
run at 900 MHz, with the activity of that run and the typical corner. Each SRAM's
Liberty view carries internal and leakage power, which the check counts at that
activity. The limits then add a full-load estimate for each SRAM, 1.5 mW for a data
macro and 0.4 mW for the tag macro (``power.macro_mw``), on top of its Liberty power,
so each SRAM is counted twice. At the top, each partition is counted as the power of
its own sign-off run. The figures below are taken from the power check's table of
instances in run R35, release 3.1's release run at commit 5257314 (``make
power-breakdown`` prints them, by group and by unit), with release 2.1's (run R26),
before the data macros' clocks were gated, beside them:

=========================================  =========  ============  ===========
Part                                       Power      Current at    Release 2.1
                                                      0.63 V
=========================================  =========  ============  ===========
one bank: standard cells                   4.64 mW    7.4 mA        5.42 mW
one bank: four data macros, Liberty power  4.35 mW    6.9 mA        20.11 mW
one bank: tag macro, Liberty power         2.55 mW    4.0 mA        2.55 mW
one bank: added estimates (4 x 1.5 + 0.4)  6.40 mW    10.2 mA       6.40 mW
one bank, as signed off                    17.94 mW   28.5 mA       34.49 mW
ingress: standard cells                    14.96 mW   23.7 mA       15.17 mW
top's own standard cells                   3.03 mW    4.8 mA        3.06 mW
whole block, as signed off                 89.75 mW   142.5 mA      156.19 mW
=========================================  =========  ============  ===========

Of the whole block's 89.75 mW, 36.55 mW is standard cells, 27.60 mW the SRAMs' Liberty
power and 25.60 mW the added estimates. The data macros' Liberty power is almost all
on their clock pins, which their gates now open only for a read or a write (see Data
macro access). Every IR drop in this specification
and in the sign-off reports is computed from the figure as signed off, so it is an
upper bound for the workload run's activity: the SRAMs' current is counted once by
their Liberty power and again by the estimates. Sign-off's activity comes from a run
without cell delays, so glitch power is left out. A bank draws 2.0 W/mm2 over its
outline and the ingress 0.6 W/mm2, so the banks set the grid.

The partitions' grids use M1 and M2 rails with M5 and M6 straps at a 5.4 um pitch,
which reach the macros' M4 power pins, and have their supply pins on the M6 straps.
The top's grid has the same rails and straps for its own cells, M7 straps at a
10.368 um pitch across the whole L that join the partitions' M6 pins, and a mesh of
M8 and M9 straps, 1.92 um wide at a 6.48 um pitch, with the supply pins on M9.
Sign-off draws a partition's current at the middle of each of its M6 supply pins, and
the middles of both partition columns lie on the same vertical lines (x 82.215 and
248.103 um), 16 M7 pitches apart. A pair of M7 straps is centred on each, so the
nearest M6-to-M7 via is within 0.6 um of every middle (run R12 found up to 4 um and
a third of the drop in the thin M6 pins at a 10.8 um pitch).

The bumps are placed from the same middles. Each rail has a bump array with a
pitch of a quarter of the distance between the two columns' middles in x (41.472 um)
and half the distance between bank1's and bank0's middles in y (35.688 um). The VDD
array has a bump straight over the middle of bank1 and of bank0 and 1.6 um from the
ingress's, and the VSS array is offset by half a pitch both ways, 27.4 um from its
nearest VDD bumps. Each bump is a 16 um pad on the M9 strap of its net nearest to its
place in the array, fed at nine points along the strap. Every partition then has
about six bumps of each rail within its outline, about 4 mA for each.

Layers and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M6 in the partitions and M1 to M7 at the top. M8 and M9 carry only
power. SLVT cells may make up at most 25% of the cells at each level, and LVT is
unrestricted. The integer and FP loops beside the macros are the expected SLVT users.
The synthesis table above gives the SLVT share of each level.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

Every level's base layout holds spare cells, so that a late functional change can be
made in metal alone, and fills the free sites of its rows with decap. Spares are
placed in clusters after global placement, at the middle of the placed cells of each
20 um by 20 um tile that holds enough of them (the grid clusters), and at the centres
of the registers of each level's control logic (the control clusters), found by a few
rounds of k-means from the placement. Each cluster is a block of rows about 4 um wide,
and detailed placement makes its places legal. Every spare input is tied to a
``TIELOx1`` of its cluster, at most 24 inputs a tie cell, and every spare output is
left unloaded, so a metal change frees a spare by rewiring its pins alone. Spare
gates, tie cells and tie nets are kept from repair. Spare flops are scan flops
(``SDFHx1``) on the clock net from before the tree is built, so the tree is built and
balanced with them on ungated leaves, and the stitching puts them into the chains with
the other flops. A spare flop's only load is then the next scan input of its chain,
and a change that takes one touches no clock net and adds no chain flop.

A grid cluster holds 16 cells: two ``INVx2``, one ``BUFx4``, one ``HB1xp67`` delay
cell for hold, two ``NAND2x1`` and two ``NOR2x1``, one each of ``AOI21x1``,
``OAI21x1``, ``AO21x1``, ``OA21x2``, ``XOR2x2``, ``AND2x2`` and ``OR2x2``, and one
``SDFHx1``, all LVT. Any small patch can be built from these: NAND, NOR and inverters
alone make any logic, the AND-OR forms and XOR keep a patch shallow, and the buffers
and delay cells repair load and hold. The drives are those that the flow uses for most
of its logic.

``asu_bank``
    A grid cluster on each tile with at least 50 cells and seven control clusters: four
    at the control registers of the issue stage and input queue, and one each at the
    replay queue, the miss unit and the eviction buffer, where a change of the issue
    rules, the replay order or the eviction path lands. A control cluster holds 64
    cells: the grid's functions at higher counts (five ``XOR2x2``, five ``AO21x1``, five
    ``OA21x2``), the wider gates of the AND and OR families (``AND3`` to ``AND5``,
    ``OR3`` to ``OR5``, ``AO32``, ``OA211``), ``OAI21`` and ``AOI21`` in LVT and SLVT,
    three buffers, two delay cells and a scan flop, and 24 SLVT gates of the functions
    on the issue stage's slowest paths. The pool was sized with the deferred-eviction
    change known: synthesized again for delay onto these masters, its 122 gates map
    onto the control clusters near the issue stage with every function to spare, its
    two registers onto spare flops, and its repair onto spare buffers. The bank holds
    816 spares in 30 clusters and 102 tie cells, 3.6% of its cells, and every cell lies
    within 22.9 um of a cluster's centre (mean 8.2 um, 95th percentile 14.8 um).
``asu_ingress``
    A grid cluster on each tile with at least 50 cells and four control clusters at the
    allocators' registers, whose arbiters and credit counts are the likeliest place for
    a change. A control cluster holds 36 cells: the grid's functions, ``AOI22``,
    ``OAI22``, ``XNOR2`` and three-input AND and OR beside them, and six SLVT gates. The
    ingress holds 1,168 spares in 68 clusters and 144 tie cells, 1.3% of its cells, less
    than the bank's share because its logic is wide and regular, and every cell lies
    within 32.2 um of a cluster's centre (mean 11.8 um, 95th percentile 21.9 um).
``asu_top``
    A grid cluster on each tile with at least 10 of the top's own cells, which puts
    clusters in the channels between partitions too, and four control clusters, three
    at the AXI unit's registers and one at the ring node's and register file's, whose
    spare flops take ``ring_clk``. The top holds 1,680 spares in 100 clusters and 208
    tie cells, and every cell lies within 71.6 um of a cluster's centre (mean 6.6 um,
    95th percentile 12.3 um); the farthest are load buffers in the long channels.

The counts and distances above are those of the spare-cell report in run R35 (release
3.1, commit 5257314).

``make checks`` runs the spare-cell report on every level (``make check-spares
LEVEL=asu_bank``). It counts the spares by function and by cluster, measures the
distance from every cell to its nearest cluster, and judges only what sign-off does
not: each spare input reaches a tie cell and no logic net, and each spare output
drives nothing but, for a flop, the next scan input of its chain.

Decap fills every gap of the rows ahead of detailed routing, with the widest ``DECAP``
cells that fit first and of the flavour of the cells beside them, and fill cells take
the gaps of fewer than four sites. Decap takes 92% of the free area in the bank, 89% in
the ingress and 99% at the top (R35). The library's timing views hold no decap cell, so
sign-off's power cannot include them. An estimate of their leakage, from a simulation
of each decap's transistor netlist in the kit with the kit's models at the typical
corner, is 0.19 uW a bank and 0.50 uW for the ingress (``make decap-leakage``, R35). It
counts gate tunnelling alone, which is all that the models give for a transistor with
no drain-source voltage, and the same method reads 0.6 to 0.8 times the Liberty
leakage of reference cells, so it is a low estimate, and negligible beside the levels'
power either way.

The base bank is built with setup margin at the registers that the deferred-eviction
change lengthens: those behind the issue stage's victim, tag-write and fill-issue
logic (the issue stage's data, credit and column read enable registers, the input
queue's pointers and count, and the state of the miss unit and eviction buffer, 153
registers in all). The change puts its address compare and deferral logic, six gates
deep after its synthesis for delay, and the detours of its wires to the spare
clusters on those paths, so they need far more than one gate's 50 ps and a detour's
25 ps: the first mapping of the change onto spares missed by 111 ps with 75 ps of
margin. Timing repair keeps 420 ps of setup slack there, by a larger setup
uncertainty on those registers' clock pins while it runs. Release 2.1 kept 350 ps,
and on the first layouts with the data macros' gates the change's mapping took 389 to
416 ps of the base's slack. The issue register's payload gate opens whenever an op
waits, not when one goes, so its enable does not depend on the change at all: fed by
the issue choice, the gate's enable check, clocked about 185 ps ahead of the
registers that launch into it, was the change's worst endpoint. Where a clock gate is
in the list, the margin holds at the gate's enable check alone: the gate's output
takes the clock's own uncertainty again, because the timer would otherwise pass the
margin on to every register that the gate clocks and keep hold repair away from their
inputs. The registers were chosen with the change known.
