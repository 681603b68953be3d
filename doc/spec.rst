Banyoles-ASU specification
==========================

Banyoles-ASU executes 32-bit atomic operations next to one HBM stack. The GPU
carries eight instances, one per stack. Requests arrive out of order on eight
credit-based fabric planes, are hashed by line address to one of four banks, and
execute in the bank against a small direct-mapped cache of hot lines. A miss waits
in the bank's replay queue while the line is filled over a 256-bit AXI4 port. Every
atomic returns the old value of its word, and every word sees one serial order.

With every request hitting and spread over the banks, the block completes four
atomics per cycle at 900 MHz. One word sustains one integer atomic per cycle, or one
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
ingress   response pool (x4)           20 entries per bank, one list per plane, cap of
                                       10 per plane enforced at request allocation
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
bank      replay queue                 ``REPLAY_DEPTH`` missed atomics (8 planned)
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
ingress, which puts it in the plane's list of the bank's response pool. The plane's
transmitter sends it when the fabric has granted a response credit. A miss leaves the
pipeline for the replay queue. The miss unit evicts the victim line, the AXI unit
reads the new line, and the line enters the pipeline as two fill operations that wake
the waiting atomics.

Addresses and lines
-------------------

Byte addresses are 40 bits, atomics are 32-bit aligned and a line is 64 bytes.

================  ============  =============================================================
Field             Bits          Use
================  ============  =============================================================
line address      [39:6]        XOR-folded to two bits gives the bank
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
the other.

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

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the rules above at the smallest size at which requests
collide. ``model/messages.m`` covers the bank, the replay queue, the miss unit and the
AXI unit as messages, with three atomics, three lines on two indices, a replay queue
of two, two fill request credits and a write queue of two. It checks that no index
has two fills, that no line has two copies, that memory and cache hold the latest
value and that every atomic retires. Switches remove the fill-pending bit, the bank's
fill hold and the AXI unit's read hold one at a time, to reproduce their failing
cases. ``model/pipeline.m`` covers the bank pipeline cycle by cycle with the stalls
and bypasses of this section. ``make model`` runs both. Neither has been run yet.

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
held back.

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

Each bank has a pool of 20 response entries holding one list per plane. The bank's
single credit count cannot tell planes apart, so the cap of 10 per plane and bank is
enforced at request allocation. The ingress counts each plane's requests per bank
from the grant until the response leaves the pool, and the allocator masks a plane
whose count has reached 10. A plane's list therefore never holds more than 10
entries. Each plane transmitter has a least-recently-served arbiter over the four
banks' lists for that plane. It sends a response only with a fabric credit. Entries
freed in one cycle return their bank credits one pulse per cycle.

The cap keeps the other planes at full rate while one plane per bank withholds its
fabric credits. If two planes withhold credits and each has 10 responses waiting in
one bank's pool, that bank stops issuing until the fabric grants credits again, and
the shared request buffers then stop the other planes too.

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
alone is reset. The registers count misses from each bank's ``stat_miss`` and the AXI
unit's error responses.

One reset synchronizer per clock domain releases a synchronous reset. The core reset
reaches each partition from a register at the top, and each partition registers it
once at its pin, so all partitions leave reset on the same edge. Every flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.

Derived sizes
-------------

Request buffer, 8 per plane
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry freed by a grant at edge 2 returns its credit at the pins from edge 3. The
fabric captures it at edge 4 and drives a flit ``t`` cycles later. That flit is
captured at edge ``5 + t`` and written into the buffer at ``6 + t``. An entry is
therefore out of use for ``4 + t`` cycles. Eight entries keep a plane at one flit per
cycle while the fabric turns a credit into a flit in 4 cycles or less. Each bank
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

Response pool, 20 per bank, and cap, 10 per plane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank spends a response credit at IS (edge 4 of the latency table).

=====  ================================================================
Edge   Step
=====  ================================================================
4      IS takes the credit
7      response register at the bank edge
8      response input register in the ingress
9      pool entry, response allocation
10     the response leaves the pool for the plane output register
11     the freed entry is counted
12     credit pulse at the ingress edge
13     bank captures the credit
14     first issue that can spend it
=====  ================================================================

A bank therefore needs 10 credits to issue every cycle. A plane counts a request from
its grant at edge 2 until its response leaves at edge 10, so 8 outstanding requests
keep one plane at one request per cycle to one bank, and the cap of 10 leaves 2 for
the issue stage's short holds. The pool is the cap plus the loop, 10 + 10 = 20, so one
plane held at its cap still leaves the bank a full loop of credits.

Fill request credits, 2 per bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill request sent at edge ``n`` is captured by the AXI unit at ``n + 1``. The read
address is driven from ``n + 2`` and, with ``arready`` high, accepted at ``n + 3``,
which returns the credit. The bank captures it at ``n + 4`` and can send again at
``n + 5``. One credit would hold a bank to one fill request per 5 cycles. Two let it
send two misses back to back. The bank's one-line fill buffer, busy for about 18
cycles per line from the first transfer to ``fill_credit``, limits the fill rate long
before the request credits do.

Latency of a hit
~~~~~~~~~~~~~~~~

Every boundary between partitions is registered on both sides and gets one full cycle
of top-level wire. The edges of a lone hit, counted from the plane input register:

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
9      response allocation and fabric credit
10     plane output register, driving the pins
=====  ===============================================================================

=========================================================  ======  =====
Case                                                       Cycles  Limit
=========================================================  ======  =====
lone hit, integer                                          10      12
lone hit, FP                                               10      14
integer atomic two cycles behind an FP atomic, same word   11      12
integer atomic one cycle behind an FP atomic, same word    12      12
FP atomic two cycles behind an FP atomic, same word        11      14
FP atomic one cycle behind an FP atomic, same word         12      14
third of three FP atomics to one word, one per cycle       14      14
=========================================================  ======  =====

The old value is final at EX1 for every opcode, so FP and integer hits answer alike
unless the FP same-word hold delays them. Each held atomic also delays the requests
behind it in its bank's input queue. The latency limits apply to these cases.
An atomic of any kind queued behind two held FP atomics to one word answers in 14,
and a longer burst to one word queues further.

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
inverts, because the library's scan flops have only an inverted output. Clock gates
are instantiated through the clock gate wrapper on every register group with an
enable, and their test enable is ``scan_en``, so every gate is open during shift. The
longest chains are the ingress's. With the first estimates they hold about 1,600 flops
each, and with the storage inventory below about 3,900, which takes 39 us to load at
100 MHz.

Floorplan
---------

Outlines
~~~~~~~~

A partition's core area is its standard-cell area plus its macro area, divided by
its starting utilization ``U``. With ``F`` scan flops of about 0.36 um2 and ``N - F``
other cells of about 0.08 um2:

``area = (0.36 F + 0.08 (N - F) + macros) / U``

Every partition is 140 um wide, the width of the west column, and its height is the
core area over 140, to the nearest micron. The counts below are first estimates. The
first synthesis replaces ``N`` and ``F``, and the outlines and the L are derived again
from this formula.

===============  ======  ======  =========  ==========  =====  ========  ===================
Level            N       F       Cells um2  Macros um2  U      Core um2  Outline
===============  ======  ======  =========  ==========  =====  ========  ===================
``asu_bank``     22,000  3,200   2,656      1,211       52%    7,437     140 x 53 um (52.1%)
``asu_ingress``  22,000  6,500   3,580      none        50%    7,160     140 x 52 um (49.2%)
top own logic    9,000   1,500   1,140      none
===============  ======  ======  =========  ==========  =====  ========  ===================

The bank's macros are four data macros of 8.36 x 33.6 um (1,124 um2) and one tag
macro of 14.63 x 6 um (88 um2).

The storage that this guide specifies already needs more flops than these estimates.

=======  ==============================================================  ======
Level    Storage                                                         Flops
=======  ==============================================================  ======
ingress  request buffers 8 x 8 x 122 bits, pools 4 x 20 x 50 bits, pin   15,500
         and boundary registers, queue state and counters
bank     input queue 8 x 125, replay queue 8 x 129, fill and eviction     4,300
         buffers 2 x 512, pipeline registers, flags and counters
=======  ==============================================================  ======

With these counts and the same numbers of other cells, the ingress needs about 140 x
98 um and the bank about 140 x 59 um, and ``b`` below grows from 134 to about 186 um.
The first synthesis decides.

Top outline
~~~~~~~~~~~

The top is an L of ``2a`` by ``2b`` with its north-east quarter notched for the HBM
controller. The west column is the partition width plus a 5 um margin on each side,
so ``a = 140 + 2 x 5 = 150 um``. The south half holds the ingress, bank0 and the
corner channel, so ``b = 5 + 52 + 12 + 53 + 12 = 134 um``. The outline is 300 x 268 um
with a 150 x 134 um notch.

::

          x=0           x=150                      x=300
   y=268  +-------------+
          | spare       |
   y=252  +-------------+
          | bank3 (MX)  |       notch: HBM controller
   y=199  +-------------+
          | bank2 (MX)  |
   y=134  +-------------+--------------------------+  AXI4 pins
          | ring   corner channel                  |
   y=122  +-------------+   AXI unit, repeaters    |
          | bank0       |                          |
   y=69   +-------------+--------------------------+  y=70
          | ingress     |   bank1                  |
          |             +--------------------------+  y=17
   y=5    |             |   routing margin         |
   y=0    +-------------+--------------------------+
            plane pins 0 to 7, west to east

The drawing leaves out the 12 um channels between bank2 and bank3 and between the
ingress and bank0, and the 5 um margins.

=========  ==========  ==========  ===========  ================================
Block      x (um)      y (um)      Orientation  Ports
=========  ==========  ==========  ===========  ================================
ingress    5 to 145    5 to 57     R0           planes south, banks north
bank0      5 to 145    69 to 122   R0           requests south, fills north
bank2      5 to 145    134 to 187  MX           fills south, requests north
bank3      5 to 145    199 to 252  MX           fills south, requests north
bank1      155 to 295  17 to 70    R0           requests south, fills north
AXI unit   150 to 300  70 to 134                AXI4 pins north
ring node  0 to 30     122 to 134               ring pins west
=========  ==========  ==========  ===========  ================================

Partition outlines are rectangles. The bank master has its request and response port
on one long edge and its fill and eviction port on the opposite one. Bank2 and bank3
are mirrored so that their fill and eviction ports face south, towards the corner
channel. A bus that has to cross a bank does so vertically on M7, which the
partitions leave to the top. Bank2's and bank3's request buses cross bank0 (and
bank2) this way, and bank3's fill and eviction bus crosses bank2. Bank1's request and
response buses run from the ingress's east edge through the 12 um routing margin
under bank1. The strip north of bank3 is spare and takes the growth that the first
synthesis brings.

The registers sit with the ring node at the west end of the corner channel, while
the AXI unit is in the south-east. The ring handshake then stays local, and only the
six miss and error pulses run along the channel.

Pins
~~~~

===========  ==========================================================================
Edge         Ports
===========  ==========================================================================
south        ``plane_*``, 1,576 pins over the ingress (x 5 to 145), plane 0 to 7 from
             west to east, on M5 and M7
notch        ``axi_*``, 674 pins on the notch's south-facing edge (y 134, x 150 to 300)
west         ``ring_*``, ``ring_clk``, ``ring_rst_n`` and ``ring_node_id`` at the corner
             channel, with ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
             ``scan_out`` beside them
===========  ==========================================================================

Each plane takes about 17.5 um of the south edge for its 197 pins. Every second M5
track and every second M7 track give 1,458 + 1,093 = 2,551 places for 1,576 pins. The
partitions' pins follow the top's.

Channels and wires
~~~~~~~~~~~~~~~~~~

Channels between partitions are 12 um wide. A 12 um channel has about 748 horizontal
tracks: 311 on M2 (seven tracks in each 0.27 um row), 250 on M4 (0.048 um pitch) and
187 on M6 (0.064 um pitch). Each bank's fill and eviction bus has 64 fill data wires,
64 eviction data wires, two line addresses of 34 and 9 control wires, about 205 in
all. The three buses of bank0, bank2 and bank3 would put 615 wires (82%) through the
corner channel's mouth at x = 150 um. Bank0's fill and eviction pins therefore sit at
the east end of its north edge, and its bus leaves through the 5 um margin east of
bank0, which leaves 410 wires (55%) in the mouth. Bank2's and bank3's pins also sit at
the east ends of their south edges. The first global route of the top checks this
corner.

The vertical buses use M7 over the partitions, with 2,187 tracks across 140 um. Over
bank0 they carry bank2's and bank3's request and response buses (2 x 182 wires), and
over bank2 bank3's request and response bus and its fill and eviction bus (387 wires).
Their repeaters sit in the channels.

Clocking
~~~~~~~~

``clk`` enters on the west edge at the corner channel. The top's tree runs along the
corner channel and the channels between partitions to each partition's clock pin,
placed at the middle of the partition's edge that faces the nearest channel, and to
the top's own flops at both ends of the corner channel. Insertion delays are matched
so that the leaf clocks of different partitions agree within about 40 ps. A boundary
path starts at a flop with about 40 ps of clock-to-output at the fast corner and
crosses top-level wire, so 40 ps of skew needs no hold buffers at the boundary.
``ring_clk`` has a small tree local to the ring node.

The data macros need about 58 ps of hold at their inputs at the fast corner, and a
flop gives about 40 ps. With 8 ps of hold uncertainty, each input path is about 26 ps
short, before OCV. A bank has 612 macro inputs (144 per data macro and 36 on the tag
macro). The macros' clock pins therefore take an earlier tap of the bank's tree, about
30 ps ahead of the flops that drive them. This costs 30 ps on the short paths from the
issue and EX3 registers into the macros and gives 30 ps to the read paths out of
them. Where the tap cannot be had, about 1,200 hold buffers, two per input, are
budgeted at the macros' pin edges. The hold slack at the fast corner of the bank's
first routed run decides.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared as 1% inside a partition and 2%
at the top. The two drops add, because a partition's cells hang off its power pins,
which hang off the top grid. The partition's analysis assumes an ideal supply at its
pins, and the top's analysis treats each partition as a current sink at those pins.
At 0.63 V this is 6.3 mV in a partition and 12.6 mV at the top. The top takes the
larger share because its grid carries every partition's current over up to 300 um.

================================  =========  ============
Source                            Power      Current at
                                             0.63 V
================================  =========  ============
data macro 128 x 64 (each)        1.5 mW     2.4 mA
tag macro 64 x 28                 0.4 mW     0.6 mA
macros of one bank                6.4 mW     10.2 mA
macros of four banks              25.6 mW    40.6 mA
================================  =========  ============

These macro figures are estimates, because the macro models carry no power. The cell
power comes from the activity of the testbench's workload run. The partitions' grids
use M1 rails with M5 and M6 stripes, which reach the macros' M4 power pins. The top's
grid is a mesh on M8 and M9 with M7 straps down to the partitions' M6 stripes.

Layers and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M6 in the partitions and M1 to M7 at the top. M8 and M9 carry only
power. SLVT cells may make up at most 25% of the cells at each level, and LVT is
unrestricted. The integer and FP loops beside the macros are the expected SLVT users.
