Banyoles-ASU interface
======================

Banyoles-ASU executes 32-bit atomic operations for one HBM stack. This guide gives
everything that can be seen at its ports and registers: the signals, the flit
formats, the link and memory protocols, the control registers on the ring, and the
outcome wherever two requests meet on one address or one resource. You can verify
the block from this guide alone. How the block is built inside is in the
specification.

All core-domain ports are sampled and driven on the rising edge of ``clk``. Ring
ports use ``ring_clk``. Every output is driven from a register, and every input is
captured in a register before any logic uses it, with three exceptions: the AXI4
ready inputs (``axi_awready``, ``axi_wready``, ``axi_arready``) act on the valid
registers in the same cycle, as AXI4 requires, the ring node decides whether to take
a frame off the ring in front of its pass-through register, and ``rst_n`` drives the
AXI4 valid and ready outputs low as soon as it falls.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ===========================================================
Port               Dir    Width  Description
=================  =====  =====  ===========================================================
``clk``            in     1      Core clock, 900 MHz (period 1.111 ns)
``rst_n``          in     1      Core reset, active low, asynchronous to ``clk``; also the
                                 reset of the AXI4 interface
``ring_clk``       in     1      Ring clock, 250 MHz, asynchronous to ``clk``
``ring_rst_n``     in     1      Ring reset, active low, asynchronous to ``ring_clk``
``scan_en``        in     1      Scan shift enable; hold low in functional mode
``scan_in``        in     22     Scan chain inputs (see `Scan chains`_)
``scan_out``       out    22     Scan chain outputs
``ring_node_id``   in     3      Static position of this instance on the ring (0 to 7)
=================  =====  =====  ===========================================================

Both resets are taken into their own clock domain by a two-stage synchronizer. The
core reset then passes one more register at each partition's pin, so a core reset
takes effect three to four edges after the pin falls and ends three to four edges
after it rises. The ring reset takes two to three edges. Hold a reset low for at least four cycles of its clock.

Fabric plane links
~~~~~~~~~~~~~~~~~~

Plane ``p`` (0 to 7) uses bit ``p`` of each 1-bit-per-plane vector and the slice
``[W*p+W-1:W*p]`` of each flit vector.

=======================  =====  =====  =====================================================
Port                     Dir    Width  Description
=======================  =====  =====  =====================================================
``plane_req_valid``      in     8      A request flit is present this cycle
``plane_req_flit``       in     1024   Request flits, 128 bits per plane
``plane_req_credit``     out    8      One-cycle pulse: one request buffer entry freed
``plane_rsp_valid``      out    8      A response flit is present this cycle
``plane_rsp_flit``       out    512    Response flits, 64 bits per plane
``plane_rsp_credit``     in     8      One-cycle pulse: the fabric grants one response credit
``plane_link_up``        out    8      The link is ready; low while the core is in reset
=======================  =====  =====  =====================================================

AXI4 master
~~~~~~~~~~~

The port is an AXI4 master with 40-bit addresses, 256-bit data and 2-bit IDs. Only the
signals below exist. The ID is the number of the bank that holds the line, which is
byte address bits [7:6] XOR [9:8] XOR ... XOR [39:38], the XOR of the 17 two-bit
slices of the line address. The HBM controller side takes ``len``, ``size`` and ``burst`` as
fixed: every burst is two beats of 32 bytes, INCR, and covers one 64-byte line.

=====================  =====  =====  ======================================================
Port                   Dir    Width  Description
=====================  =====  =====  ======================================================
``axi_awvalid``        out    1      Write address valid
``axi_awready``        in     1      Write address ready
``axi_awid``           out    2      Bank number of the evicting bank (see below)
``axi_awaddr``         out    40     Line address, bits [5:0] zero
``axi_awlen``          out    8      Always 1 (two beats)
``axi_awsize``         out    3      Always 5 (32 bytes)
``axi_awburst``        out    2      Always 1 (INCR)
``axi_wvalid``         out    1      Write data valid
``axi_wready``         in     1      Write data ready
``axi_wdata``          out    256    Write data, beat 0 holds line bytes 0 to 31
``axi_wstrb``          out    32     Always all ones
``axi_wlast``          out    1      High on beat 1
``axi_bvalid``         in     1      Write response valid
``axi_bready``         out    1      Write response ready
``axi_bid``            in     2      Bank number
``axi_bresp``          in     2      OKAY (0), EXOKAY (1) or an error: SLVERR (2), DECERR (3)
``axi_arvalid``        out    1      Read address valid
``axi_arready``        in     1      Read address ready
``axi_arid``           out    2      Bank number of the filling bank
``axi_araddr``         out    40     Line address, bits [5:0] zero
``axi_arlen``          out    8      Always 1
``axi_arsize``         out    3      Always 5
``axi_arburst``        out    2      Always 1
``axi_rvalid``         in     1      Read data valid
``axi_rready``         out    1      Read data ready
``axi_rid``            in     2      Bank number
``axi_rdata``          in     256    Read data, beat 0 holds line bytes 0 to 31
``axi_rresp``          in     2      As ``axi_bresp``
``axi_rlast``          in     1      High on beat 1
=====================  =====  =====  ======================================================

Control ring
~~~~~~~~~~~~

=====================  =====  =====  ======================================================
Port                   Dir    Width  Description
=====================  =====  =====  ======================================================
``ring_in_valid``      in     1      A ring frame is present (``ring_clk``)
``ring_in_flit``       in     48     Ring frame from the previous node
``ring_out_valid``     out    1      A ring frame is present (``ring_clk``)
``ring_out_flit``      out    48     Ring frame to the next node
=====================  =====  =====  ======================================================

Flit formats
------------

Request flit (128 bits)
~~~~~~~~~~~~~~~~~~~~~~~

=========  =====================================================================
Bits       Field
=========  =====================================================================
[3:0]      Opcode (see `Operations`_)
[41:4]     Word address: byte address bits [39:2]
[73:42]    Operand
[105:74]   Compare value (compare-and-swap only; ignored otherwise)
[121:106]  Requester tag, returned unchanged in the response
[127:122]  Reserved, ignored
=========  =====================================================================

Response flit (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~

=========  =====================================================================
Bits       Field
=========  =====================================================================
[31:0]     Old value of the word, before this operation (0 when status is 1)
[47:32]    Requester tag
[49:48]    Status: 0 OK, 1 fill error, 2 unknown opcode
[63:50]    Zero
=========  =====================================================================

A response returns on the plane that carried its request.

Operations
~~~~~~~~~~

Every operation reads the 32-bit word ``old``, returns it, and writes ``new``.

======  ==========  =================================================================
Code    Name        New value
======  ==========  =================================================================
0       ADD         ``old + operand``, modulo 2^32
1       SMIN        signed minimum of ``old`` and ``operand``
2       SMAX        signed maximum
3       UMIN        unsigned minimum
4       UMAX        unsigned maximum
5       AND         ``old & operand``
6       OR          ``old | operand``
7       XOR         ``old ^ operand``
8       XCHG        ``operand``
9       CAS         ``operand`` if ``old == compare``, else ``old``
10      FADD        FP32 sum of ``old`` and ``operand``
11      BFADD       two BF16 sums: bits [31:16] and [15:0] each added separately
12-15   (unknown)   ``old`` (nothing is written); status 2
======  ==========  =================================================================

Floating-point addition follows IEEE 754 binary32 addition with round to nearest,
ties to even, with these rules:

- Subnormal inputs are used as they are, and subnormal results are produced exactly
  (no flush to zero).
- Any NaN input gives the canonical quiet NaN ``0x7FC00000`` (``0x7FC0`` per BF16 half).
  Infinity plus infinity of the other sign gives the canonical NaN too.
- Overflow gives infinity of the result's sign.
- An exact zero sum of operands of opposite sign is +0. The sum of two zeros of the
  same sign keeps that sign.
- BF16 is the top 16 bits of FP32 (8-bit exponent, 7-bit fraction), with the same rules.
- No exception flags are kept.

Plane link protocol
-------------------

A plane link carries one request flit and one response flit per cycle at most. Both
directions are credit based.

Requests. While ``plane_link_up[p]`` is low the fabric sends nothing on plane ``p``
and clears its credit count for the link. After the core leaves reset,
``plane_link_up[p]`` rises, and the ingress then returns eight request credits, one
pulse per cycle, one for each entry of the plane's request buffer. The fabric may send
one flit for each credit it holds. The ingress returns a credit each time a flit
leaves the plane's buffer. Flits that arrive while ``plane_link_up[p]`` is low are
ignored.

Responses. After ``plane_link_up[p]`` rises the transmitter holds no response credits.
The fabric grants one with each ``plane_rsp_credit[p]`` pulse, and the transmitter
sends one response flit for each credit. The fabric may hold back credits for as long
as it likes, and may have at most 63 credits granted and not yet used. Responses for that plane then wait in the ingress, which stops accepting
more of that plane's requests to a bank once 10 of them are outstanding there, while
the other planes go on at full rate.

Latency is counted at the pins, from the cycle in which ``plane_req_valid[p]`` is high
with the request (cycle 0) to the cycle in which ``plane_rsp_valid[p]`` is high with
its response. With no other traffic, a hit answers in cycle 10. Each floating-point
atomic to a word holds the next atomic to that word until three cycles after its own
issue. For atomics to one word sent one per cycle, an integer atomic one or two cycles
behind a floating-point atomic answers in 12 cycles at most, and the third of three
floating-point atomics in 14, while no response from another bank for the same plane
is ready in the same cycle. Each such response that the plane's arbiter serves first
delays it by one cycle, so with one competing hit the integer atomic answers in 13.
Each further floating-point atomic ahead adds three cycles. Atomics to one word that
several planes send in the same cycle reach the bank one per cycle and wait longer,
so three FADDs sent together on planes 0, 1 and 2 answer in 10, 13 and 16 cycles.

Throughput. With every request hitting and spread evenly over the four banks (each
plane's requests in turn to banks 0 to 3), the block completes four atomics per cycle.
With banks drawn at random it completes about 3,800 to 3,900 per 1,000 cycles,
because a momentary excess at one bank fills the planes' shared request buffers. One
word sustains one integer atomic per cycle, or one floating-point atomic every three
cycles.

AXI4 usage
----------

A miss reads the line with one two-beat burst (ARID is the bank number). A dirty line
that is replaced is written back with one two-beat burst (AWID is the bank number)
before any later read of the same line is issued. Reads and writes are otherwise
issued independently, and read data of different IDs may interleave beat by beat.
Responses of one ID must return in order, as AXI4 requires.

A line becomes dirty when an atomic with a known opcode (0 to 11) executes on it,
whether or not the value changes. A line that only atomics with an unknown opcode
have touched since its fill stays clean, and a clean line is never written back.

- A read whose beats carry SLVERR or DECERR installs nothing. Every atomic that waited
  for that line, whatever its opcode, returns status 1 with old value 0, and writes
  nothing. Register ``READ_ERRORS`` counts such reads.
- A write response of SLVERR or DECERR is counted in ``WRITE_ERRORS``. The data of that
  write is lost.
- The block keeps ``rready`` and ``bready`` low only while it cannot take the beat.

Control ring
------------

The ring is a daisy chain of the eight instances and a ring master, all on
``ring_clk``. Each node registers ``ring_in_*`` and drives ``ring_out_*`` from that
register one cycle later, so a frame passes a node in one ring cycle.

Ring frame (48 bits)
~~~~~~~~~~~~~~~~~~~~

=========  =====================================================================
Bits       Field
=========  =====================================================================
[31:0]     Data: write data in a request, read data in a response
[39:32]    Register address
[40]       Write (1) or read (0)
[41]       Response (1) or request (0)
[44:42]    Node number: the target of a request, the responder of a response
[45]       Error: set in a response to an unknown address
[47:46]    Zero
=========  =====================================================================

A request whose node number equals ``ring_node_id`` is taken off the ring (its slot
leaves empty) and carried out in the core domain. Its response, with the same address,
write bit and node number, the response bit set and the read data, is put on the ring
in the first empty slot after the access completes. While the core is running, the
response is on ``ring_out_*`` within 20 ring cycles of the request's arrival at
``ring_in_*`` if an empty slot passes, and in 8 to 9 ring cycles on an empty ring.
Every other frame is passed on unchanged.

The ring master must wait for the response before it sends another request to the
same node. The node is busy from taking a request off the ring until its response is
on the ring, and after a ring reset until the core has finished the access that the
reset cut off. A request for this node that arrives while the node is busy, or while
the ring domain is in reset, is passed on unchanged, so the master sees its own
request come back.

Registers
~~~~~~~~~

All registers are 32 bits and sit in the core domain. Counters saturate at
``0xFFFFFFFF``, and a write of any value clears them.

=======  ================  ======  ==========================================================
Addr     Name              Access  Description
=======  ================  ======  ==========================================================
0x00     ``ID``            RO      ``0x0A5C0000`` plus ``ring_node_id`` in bits [2:0]
0x01     ``SCRATCH``       RW      Free for software; reset value 0
0x02     ``READ_ERRORS``   RO/C    Fills that ended with an error response
0x03     ``WRITE_ERRORS``  RO/C    Write-backs that ended with an error response
0x04     ``MISSES0``       RO/C    Misses in bank 0 (one per atomic that enters replay, once however often it misses again)
0x05     ``MISSES1``       RO/C    Misses in bank 1
0x06     ``MISSES2``       RO/C    Misses in bank 2
0x07     ``MISSES3``       RO/C    Misses in bank 3
=======  ================  ======  ==========================================================

A write to a read-only register other than a counter, or any access to another
address, returns the error bit and changes nothing. The data of an error response is
0 for an unknown address and the value of ``ID`` for a write to ``ID``.

The response to a write carries the register's value from before the write, so a
write to a counter reads and clears it. An event in the same cycle as the clearing
write is counted, so the counter then reads 1.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

The AXI4 valid and ready outputs (``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``,
``axi_bready`` and ``axi_rready``) fall with ``rst_n``, and no AXI4 transfer takes
place while ``rst_n`` is low. They stay low for at least four ``clk`` edges after it
rises. The plane link outputs ``plane_link_up``, ``plane_req_credit`` and
``plane_rsp_valid`` go on as before until the synchronized reset reaches them, each
``plane_rsp_valid`` and ``plane_req_credit`` pulse in those edges a real response or
credit, and fall at the fourth ``clk`` edge after ``rst_n`` falls, or at the fifth
when the fall comes so close to an edge that the synchronizer takes it one edge later.

From then on, and for the synchronizer's delay after ``rst_n`` rises:

- ``plane_link_up``, ``plane_req_credit`` and ``plane_rsp_valid`` are low, and
  request flits are ignored.
- The HBM controller's port must be reset with the same ``rst_n``, because
  transactions in flight are abandoned.
- Every cache line becomes invalid, so updates held in dirty lines are lost. Atomics
  in flight are lost, and their responses are never sent.
- Registers return to their reset values. A ring request that arrives for this node
  waits until the core is out of reset, and is then carried out. A ring request
  whose access was under way when the reset came is either answered with its result
  from before the reset or carried out again after it, so a ring master should not
  rely on a counter's clearing write across a core reset.

After the reset ends, ``plane_link_up`` rises within 6 cycles and the credits follow as
described above. The first request accepted after that is served normally.

Ring reset alone
~~~~~~~~~~~~~~~~

While ``ring_rst_n`` is low, the node's own ring state is cleared: a request that it
held is forgotten and its response is never sent. The pass-through register has no
reset, so frames for other nodes keep passing, and requests for this node pass on
unchanged. The core keeps running, and its registers keep their values.

A write that the core had already carried out for the forgotten request stays done.
After the reset ends, the node takes off the next request for it as usual, unless the
core is still finishing the access that the reset cut off. Until the core has
finished, requests for this node pass on unchanged, as while the node is busy.

Ordering and shared resources
-----------------------------

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
Two atomics to one word                        Executed one after the other in the order in which
                                               the bank issues them. Each returns the value that
                                               the other left, or the initial value, so every
                                               word has one serial order.
Two atomics to one word from one plane         The order between them is free: the ingress may
                                               send them to the bank in any order
                                               (requests from different planes have no order
                                               either). Their responses reach the plane's port
                                               in the order in which the bank executed them,
                                               which is the word's serial order.
Two atomics to the two words of one 64-bit      Independent. Each writes only its own word.
macro entry, or to different words of a line
Two atomics to different lines of one index    The first to arrive is served. A miss for the
                                               other line evicts it once no operation to that
                                               index is in flight. From the moment the
                                               eviction is chosen, new requests to that index
                                               wait until it has issued, so a line that is hit
                                               continuously cannot hold the miss back.
A hit while the line is being filled           An atomic never sees a partly written line: it
                                               either misses and is replayed after the fill,
                                               or reads the complete new line.
A hit against an eviction of its line          Atomics issued before the eviction complete
                                               first. Later ones miss and are replayed.
A replay against a new request                 Woken replays issue ahead of new requests. The
                                               order between them and new requests to the same
                                               word is free.
Two banks on the AXI4 port                     Fills and write-backs of different banks are
                                               served in any order; reads and writes of one
                                               line keep their order (write-back first).
Two planes on one bank                         Served in any order, each fairly (least
                                               recently served first).
A plane that holds back response credits       Its requests to a bank wait once 10 of them
                                               are outstanding there, and the other planes
                                               go on at full rate. If two or more planes hold
                                               back credits at once, a bank whose pool they
                                               fill stops until the fabric grants credits.
=============================================  ====================================================

Revisions
---------

The block is delivered in two revisions, the base revision and the ECO revision with
deferred evictions. They differ only in the cases below. The ports, formats, rules of
the AXI4 port and the five throughput and latency figures are the same.

=============================================  ====================================  ====================================
Case                                           Base revision                         ECO revision
=============================================  ====================================  ====================================
A new request to a line whose eviction has     Waits until the eviction has issued.  Up to three such requests in a row,
been chosen (the victim), while the victim is  It then misses and is served after    at the head of the bank's input
dirty                                          the line is read again.               queue, issue before the eviction and
                                                                                     hit. The rest behave as in the base
                                                                                     revision.
A new request to a third line of that index    Waits until the eviction has issued,  May issue before the eviction in the
                                               then misses.                          same way, and misses.
A new request to the missed line               Waits until the eviction has issued,  The same.
                                               then misses.
Write-back of the victim                       Carries the updates of the atomics    Also carries those of the requests
                                               issued before the eviction was        let in, and can come up to 10
                                               chosen.                               cycles later.
Read of the missed line                        Follows the eviction.                 Follows the eviction, up to 10
                                                                                     cycles later.
Write-back and later read of one line          Write-back first.                     The same.
Reads of a line soon after its write-back      As the traffic demands.               Fewer when requests to the victim
                                                                                     wait at the bank's input.
=============================================  ====================================  ====================================

At the planes a request let in answers as a hit, later than a lone hit only by the
cycles in which it waited at the index hold (13 cycles when the victim became dirty
after its eviction was chosen), where the base revision answers it after a fill.
Every word still has one serial order, and requests from different planes still have
no order between them.

Scan chains
-----------

In shift mode, ``scan_en`` is high and both clocks run at 100 MHz. Each scan cell
passes its chain input to its output inverted, because the scan cells of the library
have only an inverted output. Chains are not balanced.

=================  ============================================================
``scan_in`` bits   Chain
=================  ============================================================
[15:0]             Bank ``b`` chain ``c`` is bit ``4b + c``
[19:16]            Ingress chains 0 to 3
[20]               Top-level core-domain registers
[21]               Top-level ring-domain registers
=================  ============================================================

Partition ports
---------------

The two partitions are hardened blocks, and chip integration sees their ports in the
top-level netlist. Every partition port is driven from a register or captured in one,
and the top adds no register between two partitions, so each crossing gets one full
cycle of top-level wire. ``rst_n`` of a partition is already synchronous to ``clk``, and each partition
registers it once at its pin before it reaches any other register.
Credits are one-cycle pulses, one credit each.

Bank request and response words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ========================================================================
Bits         Request word (125 bits, ingress to bank)
===========  ========================================================================
[121:0]      Bits [121:0] of the request flit
[124:122]    Plane that carried the request
===========  ========================================================================

===========  ========================================================================
Bits         Response word (53 bits, bank to ingress)
===========  ========================================================================
[49:0]       Bits [49:0] of the response flit
[52:50]      Plane that carried the request
===========  ========================================================================

``asu_ingress``
~~~~~~~~~~~~~~~

The ``plane_*`` ports are those of the top, connected straight to its pins, except
that the flits carry only their used bits: ``plane_req_flit`` is 976 bits, bits
[121:0] of each request flit, and ``plane_rsp_flit`` is 400 bits, bits [49:0] of each
response flit, 122 and 50 bits per plane. The top leaves request bits [127:122]
unread and drives response bits [63:50] to zero. For each bank ``b`` (0 to 3),
slices are taken as for planes.

=======================  =====  =====  =====================================================
Port                     Dir    Width  Description
=======================  =====  =====  =====================================================
``clk``, ``rst_n``       in     1      Core clock and synchronous reset
``scan_en``              in     1      Scan shift enable
``scan_in``              in     4      Scan chain inputs
``scan_out``             out    4      Scan chain outputs
``bank_req_valid``       out    4      Request word present for bank ``b``
``bank_req_data``        out    500    Request words, 125 bits per bank
``bank_req_credit``      in     4      Bank ``b`` freed one input queue entry
``bank_rsp_valid``       in     4      Response word present from bank ``b``
``bank_rsp_data``        in     212    Response words, 53 bits per bank
``bank_rsp_credit``      out    4      One entry of bank ``b``'s response pool freed
=======================  =====  =====  =====================================================

After reset the ingress holds 8 request credits for each bank (the depth of the bank's
input queue) and each bank holds 23 response credits (the size of its response pool).

``asu_bank``
~~~~~~~~~~~~

=======================  =====  =====  =====================================================
Port                     Dir    Width  Description
=======================  =====  =====  =====================================================
``clk``, ``rst_n``       in     1      Core clock and synchronous reset
``scan_en``              in     1      Scan shift enable
``scan_in``              in     4      Scan chain inputs
``scan_out``             out    4      Scan chain outputs
``req_valid``            in     1      Request word present
``req_data``             in     125    Request word
``req_credit``           out    1      One input queue entry freed
``rsp_valid``            out    1      Response word present
``rsp_data``             out    53     Response word
``rsp_credit``           in     1      One response pool entry freed
``fill_req_valid``       out    1      Request a fill of line ``fill_req_line``
``fill_req_line``        out    34     Line address (byte address bits [39:6])
``fill_req_credit``      in     1      The AXI unit took one fill request
``fill_valid``           in     1      One 64-bit fill transfer present
``fill_data``            in     64     Fill transfer
``fill_error``           in     1      The AXI4 beat of this transfer carried an error
``fill_credit``          out    1      The bank's fill buffer is free for one more line
``evict_req``            out    1      A dirty line waits in the eviction buffer
``evict_line``           out    34     Its line address, stable while ``evict_req`` is high
``evict_grant``          in     1      The AXI unit's write buffer is reserved for this bank
``evict_valid``          out    1      One 64-bit eviction transfer present
``evict_data``           out    64     Eviction transfer
``stat_miss``            out    1      One atomic entered the replay queue
=======================  =====  =====  =====================================================

Memory transfers
~~~~~~~~~~~~~~~~

A line moves as eight 64-bit transfers, in order of address: transfer ``k`` holds line
bytes ``8k`` to ``8k+7``, least significant byte first, so transfers 0 to 3 make AXI4
beat 0 and transfers 4 to 7 beat 1.

- Fill requests. The bank holds 2 fill request credits after reset. It sends
  ``fill_req_valid`` for one cycle with the line address for each credit, and the AXI
  unit returns the credit when it issues the read. Fill data of one bank returns in
  the order of its requests.
- Fill data. The AXI unit holds one line credit for each bank after reset. It takes the
  credit before the first transfer of a line for that bank, and the bank returns it
  with ``fill_credit`` when its fill buffer is free again. The AXI unit turns each AXI4
  beat into four transfers to the bank named by ``axi_rid``, on consecutive cycles, so
  beats of different banks may interleave. ``fill_error`` is set on the four transfers
  of a beat that carried an error. The bank installs a line only if none of its eight
  transfers had ``fill_error`` set.
- Evictions. The bank raises ``evict_req`` with ``evict_line`` while a dirty line waits
  in its eviction buffer. The AXI unit answers with a one-cycle ``evict_grant`` when
  its write buffer is free for that bank, and does not grant the same bank again until
  it has received eight transfers. Two cycles after it sees the grant, the bank sends
  the eight transfers on consecutive cycles with ``evict_valid`` high, and lowers
  ``evict_req`` with the first transfer.
- Ordering of one line. The bank holds a fill request for a line that is still in its
  own eviction buffer until all eight transfers of that eviction have gone. The AXI
  unit holds the read of a line while a write of that line is in its write buffer or
  waits for its write response.
