Parrotlet-RBM interface
=======================

This page specifies what is seen at the ports and registers of ``rbm``. You
can verify the block from it without reading the RTL. Sizes assume the
chosen ``NUM_BANKS`` of 5 (320 pages of 256 bytes). Bit fields are listed
from bit 0 upwards.

Ports
-----

============== ===== ======= =====================================================
Port           Dir   Width   Description
============== ===== ======= =====================================================
clk            in    1       core clock, 1.45 GHz
rst_n          in    1       core reset, active low
pclk           in    1       APB clock, 100 MHz, asynchronous to ``clk``
presetn        in    1       APB reset, active low
seg_tvalid     in    1       ingress beat valid
seg_tready     out   1       ingress beat accepted when high with ``seg_tvalid``
seg_tdata      in    512     payload, byte 0 in bits 7:0
seg_tlast      in    1       last beat of a segment
seg_tuser      in    64      sideband, read on the first beat of a segment only
sts_valid      out   1       status word valid
sts_ready      in    1       status word taken
sts_data       out   64      status word
dma_tvalid     out   1       host DMA beat valid
dma_tready     in    1       host DMA beat taken
dma_tdata      out   512     payload, byte 0 in bits 7:0
dma_tkeep      out   64      valid bytes, always a contiguous run from byte 0
dma_tlast      out   1       last beat of a delivery
dma_tuser      out   48      context, tag and sequence number of byte 0
apb_psel       in    1       APB select
apb_penable    in    1       APB enable
apb_pwrite     in    1       APB write
apb_paddr      in    12      APB byte address
apb_pwdata     in    32      APB write data
apb_prdata     out   32      APB read data
apb_pready     out   1       APB ready
apb_pslverr    out   1       APB error
scan_en        in    1       scan shift enable
scan_in        in    16      scan chain inputs
scan_out       out   16      scan chain outputs
test_mode      in    1       bypasses the reset synchronizers for test
============== ===== ======= =====================================================

Every input goes straight into a flop and every output comes from a flop,
except that ``seg_tready``, ``sts_valid``, ``dma_tvalid`` and ``apb_pready``
are forced low by the reset of their own domain (see Resets).

``clk`` and ``pclk`` may run at any ratio. Only the resets and the APB
request and acknowledge cross between them, each through a two-flop
synchronizer, and the command and the read data are held while they cross.
Outside a reset, ``pclk`` may stop once an APB access has completed and until
the next one starts, because nothing on the APB side must run between
accesses.

Segment sideband
----------------

``seg_tuser`` is sampled with the first beat of a segment, which is the
first accepted beat after reset or after a beat with ``seg_tlast``. It is
ignored on later beats.

======= ====== ==========================================================
Bits    Field  Description
======= ====== ==========================================================
6:0     ctx    reassembly context, 0 to 127
38:7    seq    TCP sequence number of byte 0 of the segment
52:39   len    bytes in the segment, 1 to 9216
53      open   opens the context at ``seq`` before the segment is handled
57:54   tag    connection tag, taken only with ``open``
63:58   --     reserved, must be zero
======= ====== ==========================================================

A segment has exactly ceil(len/64) beats, and ``seg_tlast`` is set on the last
of them. Beat k carries bytes 64k to 64k+63 of the segment. Bytes past ``len``
in the last beat are ignored.

A segment whose ``seg_tlast`` disagrees with ``len`` is malformed. It always
ends at the beat with ``seg_tlast``, and it adds exactly 1 to ``ERRORS``. The
mismatch shows on beat k, which is either the beat that carries ``seg_tlast``
too early, or beat ceil(len/64)-1 when that beat lacks ``seg_tlast``. What
else happens depends on how far the segment's header has gone when beat k is
taken:

- The mismatch is early when k is 0, or when k is 1 or 2 and ``seg_tvalid``
  stayed high from beat 0 to beat k.
- The mismatch is late when k is 3 or more.
- When k is 1 or 2 and ``seg_tvalid`` went low between beat 0 and beat k,
  either outcome can occur.

============== ========================================= =========================================
\               Early mismatch                            Late mismatch
============== ========================================= =========================================
Host DMA       nothing of the segment                    the segment is handled as a well-formed
                                                         segment of ``len`` bytes (see below)
Status         a drop report with reason 0, ``seq`` and  the reports of a well-formed segment,
               ``len`` from the sideband, and no         and none for the mismatch
               expected-sequence report
Context        unchanged, and ``open`` is not acted on   as for a well-formed segment
``ERRORS``     +1                                        +1
============== ========================================= =========================================

In the late case, a short segment is completed with zero bytes, so bytes
64(k+1) to len-1 of the segment are zero wherever they are delivered. The
beat with ``seg_tlast`` still carries 64 bytes. A long segment is cut at
``len``, and its beats after beat ceil(len/64)-1, up to the one with
``seg_tlast``, are discarded without a report. Otherwise the segment is
trimmed, delivered, held in an island, dropped or counted as a duplicate
exactly as its sideband says, with the usual ``dma_tuser`` and reports.

A segment with ``len`` of 0 or above 9216 is also malformed. It ends at
``seg_tlast``, adds 1 to ``ERRORS`` and is handled as an early mismatch (see
the table above), whatever its number of beats.

Handling a segment
------------------

Each context holds an expected sequence number (``exp``), a tag and up to four
islands. An island is a run of bytes held beyond ``exp``. Islands of one
context never overlap and never touch. Sequence numbers compare modulo 2^32 as
offsets from ``exp``.

The block handles each segment in the order of arrival, as follows.

1. With ``open`` set, the context's islands are discarded (each reported as a
   drop with reason 3), ``exp`` becomes ``seq`` and the tag becomes ``tag``.
   The segment is then handled as in-order.
2. A segment for a context that was never opened since reset is dropped with
   reason 0.
3. Bytes before ``exp`` are trimmed. A byte lies before ``exp`` when its
   offset from ``exp``, modulo 2^32, is 2^31 or more. A segment whose end
   (``seq`` + ``len``) lies at or before ``exp`` is a duplicate: it is
   counted in ``DUPLICATES`` and nothing else happens.
4. A segment whose first byte lies 2^20 bytes or more beyond ``exp`` is
   dropped with reason 0.
5. Bytes already held in an island are trimmed from both ends of the segment.
   A segment with no byte left is a duplicate. Every island that lies wholly
   inside the segment is discarded without a report, since the segment
   carries its bytes.
6. An in-order segment (its first kept byte is ``exp``) is delivered, followed
   at once by the island that it reaches, if any. ``exp`` moves past the last
   delivered byte and one expected-sequence report is queued.
7. An out-of-order segment joins the island that ends where it starts, the
   island that starts where it ends, or both, which then merge into one. With
   neither, it opens a new island in a free slot. With no free slot, the
   highest of the four islands and the segment is dropped with reason 2 (an
   island) or 1 (the segment), and the segment takes the slot when it was
   not the one dropped.

Pages and pressure
------------------

The pool holds 320 pages of 256 bytes (``NUM_BANKS`` x 64). A segment takes ceil(kept/256) pages,
where kept is its length after trimming. All of them are reserved when the
segment is handled.

An in-order segment waits, with ``seg_tready`` low, until enough pages are
free. It is never dropped. An out-of-order segment is taken only while the
free pages that would remain are at least ``FLOOR``. Otherwise it is dropped
with reason 1, and the highest island of its context, when that island lies
beyond the segment and is not one that the segment would join, is discarded
and reported with reason 2. A segment dropped under pressure is reported
with ``seq`` and ``len`` from the sideband, and the islands that it covers
stay.

Software must set ``FLOOR`` to at least the pages of the largest segment that
the connection engine sends, before such segments start.

Islands can still hold so much of the pool that an in-order segment would wait
forever, for example when ``FLOOR`` was raised after islands had taken the
pages. When an in-order segment has waited 8 cycles for pages while no
delivery and no discard is in progress, the block discards the islands of the
lowest-numbered context that holds islands, and reports each one as a drop
with reason 2. Once the discarded pages are back, the waiting segment is
handled again, and the rule repeats, one context at a time, until the segment
fits. Segments that arrived after the waiting segment are handled against the
state that the discards leave. The discards of a context wait until the drop
queue has five free entries besides those held for the segments in the
pipeline. The first beat of a new segment is not accepted while the block
discards.

The waiting segment's own context takes part only with the islands that the
segment neither reaches nor covers. The islands that it covers and the
island that it reaches go last, when no other island is left in the block:
first every island that it covers, in one round, and then the island that it
reaches, in a later round. Each is reported with reason 2 and the island's
whole range. The segment still delivers every one of its bytes that lies in
a covered island. When the reached island goes, the segment is delivered up
to the island's first byte, its bytes that overlap the island are not
delivered, and ``exp`` moves to that first byte. A waiting segment with
``open`` reaches and covers none, and its islands that go this way are
reported with reason 2 instead of 3.

Host DMA stream
---------------

Each delivery is a run of bytes of one context, in sequence order, sent as
one burst of beats that ends with ``dma_tlast``. Every beat but the last
carries 64 bytes. The last carries 1 to 64 bytes, from byte 0, as
``dma_tkeep`` shows. A delivered in-order segment and the island that it
reaches are separate deliveries.

======= ====== ==============================================
Bits    Field  Description
======= ====== ==============================================
6:0     ctx    context
10:7    tag    the context's tag when the bytes were received
42:11   seq    sequence number of byte 0 of the beat
47:43   --     zero
======= ====== ==============================================

Deliveries of one context leave in sequence order. Deliveries of different
contexts leave in the order in which they were decided.

Status stream
-------------

======= ====== ===============================================================
Bits    Field  Description
======= ====== ===============================================================
1:0     kind   1 expected sequence, 2 drop
3:2     reason drop reason (kind 2), zero otherwise
10:4    ctx    context
14:11   tag    the context's tag at the time of the event
46:15   seq    kind 1: new ``exp``; kind 2: first byte dropped
63:47   len    kind 2: bytes dropped; kind 1: zero
======= ====== ===============================================================

A drop with reason 3 carries the tag from before the open. A report for a
context that was not opened since the last core reset carries tag 0.

Drop reasons are 0 (context not open, beyond the window, or a malformed
segment), 1 (segment under pressure, or with no island slot), 2 (island
discarded under pressure, for a slot, or for a waiting in-order segment) and 3
(island discarded by ``open``).

Expected-sequence reports are coalesced per context: while a report of a
context waits, a newer ``exp`` of that context replaces it. Drop reports are
never coalesced or lost. ``seg_tready`` is held low while the drop queue has
fewer than five free entries for each segment in the pipeline, and while
16 contexts have expected-sequence reports waiting. The order
between a drop report and an expected-sequence report is free, and so is the
order between contexts. Drop reports of one context leave in the order of
their events. The reports of one segment, or of one reclaim round, come in
any order. ``sts_valid`` and ``sts_data`` hold until ``sts_ready`` takes the
word.

APB registers
-------------

Addresses are byte offsets. Accesses to undefined addresses complete with
``apb_pslverr`` and read zero. Bits that the table does not name read zero,
and writes to them are ignored. Counters wrap at 2^32 and are cleared by a
core reset.

======= ================ ==== =========== ==================================
Offset  Name             Acc  Reset       Description
======= ================ ==== =========== ==================================
0x000   ID               RO   0x52424D01  block identity
0x004   CTRL             RW   0x00000001  bit 0: accept segments
0x008   FLOOR            RW   0x00000024  reserve floor in pages, bits 9:0
0x00C   FREE_PAGES       RO   320         free pages, not counting reserved
0x010   STATUS           RO   --          bit 0: core out of reset
0x020   SEGMENTS         RO   0           segments accepted
0x024   BEATS_OUT        RO   0           beats sent to host DMA
0x028   DROPS            RO   0           drop reports queued
0x02C   DUPLICATES       RO   0           duplicate segments
0x030   ISLANDS          RO   0           islands opened
0x034   BLOCKED_READS    RO   0           payload reads delayed by a write
0x038   ERRORS           RO   0           malformed segments
======= ================ ==== =========== ==================================

``ID`` and ``STATUS`` live in the APB domain and answer without a wait
state. All other registers live in the core domain, and an access to them
crosses to ``clk`` and back. While the core is in reset, such an access
completes without a wait state with ``apb_pslverr`` and reads zero, and a
write is not performed. Otherwise it takes at least 5 ``pclk`` cycles from
the start of its setup phase to completion. It completes within 6 ``pclk``
periods plus 5 ``clk`` periods of that start, or within 5 ``pclk`` periods
plus 4 ``clk`` periods when every synchronizer resolves at its first edge.
An access that follows another core access closely can first wait up to
2 ``pclk`` periods plus 4 ``clk`` periods for that access's handshake to
end. At the rated clocks an access takes 5 ``pclk`` cycles, or 6 when its
setup phase starts at the edge at which the previous core access completed.
A write to a read-only register is ignored without an error.

CTRL bit 0 low holds ``seg_tready`` low after the segment in progress ends.

Resets
------

Both resets are asserted and released through a two-flop synchronizer in
their own domain. From the second rising edge of its clock after the reset pin
changes, the synchronized reset gates the domain's handshake outputs. The APB
logic is reset from that edge. The core logic is reset one ``clk`` edge later,
and the core handshake outputs stay low in that cycle too. No transfer therefore completes while the logic
behind a port is in reset.

``rst_n`` must stay low for at least 64 ``clk`` cycles and 4 ``pclk``
cycles. ``presetn`` must stay low for at least 4 ``pclk`` cycles and
8 ``clk`` cycles. Both clocks must run during a reset.

A core reset alone clears every context, island, page and queue, and the
counters, and returns ``CTRL`` and ``FLOOR`` to their reset values. Data
held in the block is lost without a report. The APB side keeps running, and
the core reset arrives there at the second rising edge of ``pclk`` after the
core logic enters reset, when STATUS bit 0 clears. An APB access to a core
register that is still waiting then completes with ``apb_pslverr``, and a
write in it is either performed before the reset or not at all. An access
that the core answered before then completes without ``apb_pslverr``, and
its write is cleared by the reset.

Once the synchronized core reset is released, the block writes every word of
its table and link memories before the core logic leaves reset. This takes
129 more ``clk`` cycles, so ``seg_tready`` can first rise 131 cycles after
the synchronizer releases the core reset, and STATUS bit 0 is set
correspondingly later.
``sts_valid`` and ``dma_tvalid`` stay low meanwhile, and an APB access to a
core register completes with ``apb_pslverr`` as during the reset.

An APB reset alone ends any access in progress and leaves the core running.
A write whose crossing has started may or may not be performed. The core
keeps its configuration.

In ``test_mode`` the synchronizers are bypassed and the resets act directly.
The tables are still cleared, so ``seg_tready`` first rises 131 ``clk``
cycles after ``rst_n`` rises.

Defined values after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Until the first reset of a domain has acted, every output and register of
that domain is undefined. Once it has acted, the outputs that this page
defines are known whatever the memories held at power-up, and from release
1.1 so is every control register, that is every register with a reset value
(except the data fields of the drain's link reads in flight and its island
beat count, which are read only under their own valid flag):

================================= ===========================================
Output or register                Known
================================= ===========================================
``seg_tready``, ``sts_valid``,    at every ``clk`` edge
``dma_tvalid``
``sts_data``                      while ``sts_valid`` is high
``dma_tkeep``, ``dma_tlast``,     while ``dma_tvalid`` is high
``dma_tuser``
``dma_tdata``                     in the bytes that ``dma_tkeep`` marks,
                                  while ``dma_tvalid`` is high
``apb_pready``, ``apb_pslverr``   at every ``pclk`` edge
``apb_prdata``                    while ``apb_pready`` is high in an access
control registers                 at every edge of their clock
================================= ===========================================

Data registers, which have no reset value and hold payload, descriptors,
addresses or memory words beside a valid flag, may hold an unknown value
while that flag is low. Any use of one under a set flag reaches a control
register or an output above. Every table and link word is written after each
core reset, so no macro word but payload reaches a register unwritten.
Unwritten entries of queues in flops still reach data registers (design
review, FS-5).

Cut-through latency
-------------------

At an idle block with ``dma_tready`` high, an in-order segment has its first
beat on ``dma_*`` 8 cycles after the beat that holds its first kept byte was
accepted, when that byte is byte 0 of its beat. Otherwise the first beat out
is formed with the segment's next beat and leaves 8 cycles after that beat
was accepted, or 9 cycles after its own beat when that is the segment's
last. A segment that starts at ``exp`` therefore leaves after 8 cycles. One
trimmed by 1 to 64 bytes leaves 9 cycles after its first beat when its
second beat follows at once. The limit is 12 cycles from the beat that holds
the first kept byte.
