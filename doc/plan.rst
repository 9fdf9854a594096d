Parrotlet-RBM specification
===========================

Parrotlet-RBM is the out-of-order receive buffer manager of a 400 GbE TCP
offload NIC. It takes payload beats of reassembly contexts from the connection
engine, holds out-of-order bytes in a paged SRAM pool, and sends each
context's bytes to host DMA in sequence order. The block is hardened once on
ASAP7 at 1.45 GHz and placed twice on the chip. What is visible at its ports
is in the interface specification (Parrotlet-RBM interface); this page covers
the inside.

The RTL is frozen at commit 77ec487, after the reclaim of the waiting
segment's own islands (model finding M-8), the room flags formed a cycle
ahead (M-2) and the stated outcome of a late malformed segment. The first
freeze, at d17d4bf, followed the first full pass through routing. A later
change needs a reason from a report, a review or a failing test, which its
commit names.

Sizes
-----

================ ======= =====================================================
Name             Value   Meaning
================ ======= =====================================================
NUM_BANKS        5       payload banks, 5 to 8
PAGES_PER_BANK   64      256-byte pages in a bank
PAGES            320     NUM_BANKS x 64, page number = bank x 64 + index
BEAT             64      bytes in a beat, four beats in a page
CONTEXTS         128     reassembly contexts
ISLANDS          4       island slots in a context
WINDOW           2^20    largest island offset from ``exp``
MAX_LEN          9216    bytes in a segment, 36 pages
================ ======= =====================================================

A page number is 9 bits: bank in bits 8:6 and index in 5:0. Page number 511
is a valid page at 8 banks, and pages 320 to 511 do not exist at 5.

Units
-----

================= =============================================================
Module            Job
================= =============================================================
rbm               top level, unit wiring, reset synchronizers
rbm_front         groups the ingress, intake, tracker and status
rbm_ingress       skid buffer on ``seg_*``, first-beat sideband register
rbm_intake        byte range, front trim and beat realignment
rbm_tracker       context and island tables, compare, decide, write-back,
                  bypass, in-flight segment, link writes, drain and discard jobs
rbm_allocator     free maps, reservation, page offers, discard chain walker
rbm_bank          four payload macros, one link macro, write and read registers
rbm_drain         job queue, link walker, payload reads, stitch, ``dma_*``
rbm_status        drop queue, coalesced expected-sequence reports, ``sts_*``
rbm_apb           APB slave, registers, counters, crossing to ``clk``
rbm_clock_gate    ICG wrapper, test enable on ``scan_en``
rbm_sync          two-flop synchronizer
rbm_reset_sync    reset synchronizer with test bypass
rbm_payload_ram   wrapper of one ``fakeram_256x128``
rbm_link_ram      wrapper of one ``fakeram7_64x28``
rbm_table_ram     wrapper of one ``fakeregfile_128x64``
================= =============================================================

Memories
--------

========== ==================== ===== =========================================
Table      Macro                Count Organisation
========== ==================== ===== =========================================
payload    fakeram_256x128      20    4 per bank, one address, beat = 4 x 128
link       fakeram7_64x28       5     1 per bank, one entry per page
island     fakeregfile_128x64   4     table k holds slot k of every context
context    fakeregfile_128x64   1     ``exp``, tag, island valid bits
========== ==================== ===== =========================================

The block holds 30 macros at 5 banks (45 at 8). The bank count was set at
5 after trial synthesis, as the setting nearest the planned cell count.

Every macro is clocked by ``clk``. A payload macro address is
``page_index x 4 + beat``. The payload and link macros are single-port and
read and write at the rising edge; a read returns data after that edge. The
register files have one read and one write port; a read and a write of one
address at one edge return the old data.

Context entry (64 bits): ``exp`` in 31:0, tag in 35:32, island valid bits in
39:36, zero above.

Island entry (64 bits): offset of the first byte from ``exp`` in 19:0, length
in bytes in 36:20, head page in 45:37, tail page in 54:46, bytes in the tail
page minus one in 62:55, zero in 63. The valid bit is in the context entry.

Link entry (28 bits): next page in 8:0, next valid in 9, bytes in the page
minus one in 17:10, zero above. The bytes of a page always start at byte 0 of
the page.

A 128-bit context-valid register in flops is cleared by reset and set by an
``open``. Table contents of a context with the bit clear are never used.

The table and link macros are cleared after every core
reset (see Resets). A context that is not open then reads as zeros, and a
link read returns a word written since the reset even when the drain reads a
page's link before the intake has written it.

Pipeline
--------

Cycle 0 is the handshake of a segment's first beat on ``seg_*``. Every beat
moves one stage a cycle. Only the first beat of a segment does table work.

===== ========= ===============================================================
Cycle Stage     Work
===== ========= ===============================================================
0     ingress   beat and sideband registered
1     lookup    byte range and trims against the window; tables read at ctx
2     table     table outputs registered in the tracker
3     compare   bypass applied; segment compared with ``exp`` and each island
4     decide    action, trims and pages chosen; pages reserved; head and last
                page taken from the allocator's offers; result registered
5     write     tables written; link of the joined island's tail written; jobs
                pushed; beat and page address at the head of the write spine
6     capture   bank write register and the drain's capture register both
                take the beat off the spine
7     select    drain selects the spine capture or a bank's read register
8     output    rotate and merge into the ``dma_*`` register, handshake in
                cycle 8
===== ========= ===============================================================

The latency of a segment that starts at ``exp`` is therefore 8 cycles, four
under the limit of 12. A front-trimmed segment can take longer (interface
specification, Cut-through latency).

A segment is read at cycle 1 and its result written at cycle 5. A later
segment of the same context reads the table at cycle 1 of its own, before or
at that write, so its compare stage takes the context from a bypass. The
bypass holds the write-back register and the two write-backs before it, each
with its context number, and the newest match wins over the table output. A
segment of the same context right behind a one-beat segment waits one cycle
in the ingress skid buffer, so that the bypass always has the earlier result
in time. The port still takes it at once, and ``seg_tready`` falls only when
the skid register behind it is full, so such segments then enter one every
two cycles.

When the decide stage cannot proceed (pages, job room, discard room or drop
queue room), it holds, and the stages before it hold with it. No table write
happens while it holds, so held operands stay current. Stages after decide
keep moving.

Pages of a segment
------------------

A segment of n pages uses pages P1 to Pn, and takes P1 at decide from the
allocator's first offer. An in-order segment takes P2 to Pn while its beats
stream, one page as beats 4, 8 and so on leave the decide stage. The bank of
each page is therefore chosen in the cycle before the page's first write, when
the allocator's steering can still keep it away from the banks that the drain
is about to read.

An out-of-order segment of two or more pages also takes Pn at decide, from the
second offer, because its island entry needs the tail page. Only P2 to Pn-1
of such a segment stream. The island entry written at cycle 5 is therefore
complete, and a following segment of the same context reads it through the
bypass. A streaming grant never meets a decide grant, because every beat of a
segment leaves the decide stage before the next segment's first beat enters
it.

A page's link entry is written once the page after it is known. P(k) gets
``{P(k+1), valid, 255}`` with the first beat of P(k+1), or with its own last
beat when P(k+1) was taken at decide. Pn gets ``{0, not valid, bytes-1}`` with
its last beat. When a later segment S joins an island at its end, the island's
tail page T is relinked to ``{head of S, valid, bytes in T - 1}``. If T is the
last page of the segment still streaming, the relink is held in the in-flight
register and written with T's own link entry at its last beat. When S fills
the hole between two islands, or between ``exp`` and an island, S's last page
links to the head of the island after it.

The allocator keeps a link-written bit per page, cleared when the page
is taken and set when its link entry is written. Walkers never read a page's
payload or follow its link before its bit is set, and wait at a link whose
next valid bit is clear while bytes remain.

Allocator
---------

Each bank has a 64-bit free map and its two lowest free indices,
precomputed. Two offers are registered each cycle, so a grant is a
selection. Offer 0 is a page of the best bank, and offer 1 a page of the
second. When no other bank has a page to offer, offer 1 is the second free
page of the one bank that has pages. Banks are ranked by these rules, in
order: a bank with a free page; not in the drain's busy set; the most free
pages. The counters are
``free`` (pages in the free maps) and ``reserved`` (pages reserved but not yet
taken).

======================= =======================================================
Check at decide         Rule
======================= =======================================================
in-order segment        proceeds when ``free - reserved >= n``, else holds
out-of-order segment    proceeds when ``free - reserved - n >= FLOOR``, else
                        drops under pressure
======================= =======================================================

The decision follows these rules alone. A segment that proceeds then waits at
decide, a cycle at a time, until the offers that it takes are valid: offer 0,
and offer 1 too for an out-of-order segment of two or more pages. A page on
offer is left out of the next cycle's offers, so a bank whose two lowest free
pages are both ruled out offers nothing for a cycle. The tracker asserts that
no such wait lasts more than three cycles in a row.

Pages return to the free maps from the drain, one a cycle after it has read a
page's last beat, and from the discard walker, one a cycle. Discard jobs
(head page, bytes) queue in the allocator, 16 deep. A decision that may
discard holds while fewer than eight entries are free, because the write
stage can push the four chains of the decision before it in the same cycle.
The write stage then pushes a decision's chains in the next cycle without
waiting.

The takes only load registers. A taken page leaves its free map, and its
link-written bit clears, one cycle later, and in that cycle the offers rule
out the page taken in the cycle before, so that no page is offered twice.

Reclaim for a waiting segment
-----------------------------

The decide stage can hold an in-order segment for pages that nothing will
return. The drain holds no job (``drain_idle``), the walker is idle
(``walker_idle``), and no discard or drain job waits in the front. This
happens when islands took the pool before ``FLOOR`` was raised. After eight
such cycles the tracker discards the islands of one context and lets the
walker return their pages.

A 128-bit has-islands register in flops is cleared by reset and written at
every table write, with whether the context keeps an island. A reclaim takes
these steps, one cycle each except where it waits:

1. A priority encoder finds the lowest context with islands, sixteen contexts
   a group in the first cycle and across the groups in the second. For the
   waiting segment's own context, only the islands that it neither reaches nor
   covers count. When no context qualifies, the waiting segment's own context
   is taken, with the islands that the segment covers if it covers any, else
   with the island that it reaches.
2. The context's five table words are read on the read port, which is idle
   while the decide stage holds. The step waits until the drop queue has five
   free entries that no segment in the pipeline holds. First beats are
   refused from step 1 on, so that no new segment claims those entries.
3. The chains are loaded into the discard registers and the report fields
   into the island drop registers.
4. The context word is written back with the reclaimed valid bits clear, on
   the idle write port. The same bits are cleared in every copy of the
   context's state in the pipeline: the held lookup words, the table and
   compare registers and both write-back records. A covered or reached island
   also loses its role in the held decision, so that the segment neither
   discards it again nor links to it nor sends it as a second job. A reached
   island's end is set back to its start in the decide register, so that
   ``exp`` moves to the island's first byte. The bytes that were trimmed from
   the segment against that island stay trimmed, and are part of the island's
   drop report. The report sequence numbers
   are added on the island adders, the chains are pushed to the walker and one
   drop with reason 2 is queued for each island.
5. The decide stage holds until the walker has returned every page, so that
   the waiting segment and the segments behind it see the whole pool.

If the segment still does not fit, the next reclaim starts eight cycles later.
The covered islands therefore go in one reclaim and the reached island in a
later one, after every other island of the block. Once no island is left,
every page is free by the time the drain and the walker are idle, so the
segment always fits in the end.

Drain
-----

The drain holds a job queue of 32 entries, pushed at most two a cycle by the
write stage. A job is an in-order segment or an island. It has the context,
tag, sequence number of its first byte, length in bytes and head page. The
decide stage holds while fewer than four entries are free.

The link walker sits at the spine centre beside the link macros and follows a
job's pages through a page FIFO, at most two cycles a hop. Payload beats are
read from a bank three cycles before they are needed: address register, macro
read, bank read register, then the bank select. A bank's write register holds
its beat while the drain reads that bank and writes it in the first cycle
without a read. The drain therefore reads no bank that holds a beat or is
loaded now when the spine may load it again in the next cycle, nor the held
beat itself. It learns this from registers: the intake's banks of the
segment's next beat (``moved_banks`` and ``held_banks``, picked by
``banks_moved``), the spine's bank (``spine_banks``) and the bank of offer 0.
Such a read waits one cycle and is counted in ``BLOCKED_READS``.

Beats of an in-order segment are tagged on the spine with their job and beat
index. While the drain is at that job and beat, it takes the beat from the
spine, or from a two-entry capture of the last two spine beats, and reads no
macro. It reads the macros only for beats written at least two cycles
earlier.

An island job of one-beat pages sends one beat every two cycles, since the
walker takes two cycles a hop. Pages of four beats leave with no idle cycle.

Stitching packs each page's bytes behind the bytes already held, so every beat
but the last of a job carries 64 bytes.

Status
------

Expected-sequence reports wait in a coalescing queue of 16 entries, each
holding a context, its tag and its newest ``exp``. A report for a context that
already has an entry replaces that entry's ``exp`` and tag in place. A report
for a context with no entry takes a free entry. An in-order decision holds
while the queue has no free entry, or only one while the write stage queues
a report in the same cycle. Both room flags are registered in the status
unit, and the report in the write stage picks one. The hold happens only when
``sts_ready`` has been low while 16 contexts advanced. Drop reports go through
a 32-entry queue and are never coalesced. The status unit sends a waiting
drop first, then the oldest expected-sequence entry.

Resets
------

``rst_n`` and ``presetn`` each pass through an ``rbm_reset_sync`` of two flops
in their own domain, which synchronizes both assertion and release. Its
registered output gates the domain's handshake outputs. In the ``pclk``
domain it also resets the logic synchronously. In the ``clk`` domain it is
registered again once for each unit (each bank, the allocator, the drain, the
core half of the registers unit, and the ingress, intake, tracker and status
in the front), and each unit resets synchronously on its own copy. No reset
net then drives more than one unit or spans the die. The core logic enters
reset one cycle after ``core_rst``, while the handshake outputs are already
low from ``core_rst`` itself. Every flop that drives a handshake
output resets to zero, so the outputs stay low in that cycle too. The APB
crossing's flops in each domain are reset by either reset, synchronized into
that domain. In ``test_mode`` the synchronizers pass the reset pins straight
through.

The minimum lengths in the interface specification follow from this: 64
``clk`` cycles clear the pipeline and drain stages, the two synchronizer
stages and the unit reset registers, and 4 ``pclk`` cycles let the APB side
see the core reset.

The units leave reset 129 cycles after ``core_rst`` is released. A register copy of
``core_rst`` starts a 7-bit clear index at zero, and once ``core_rst`` is
released the index steps through the 128 words of the five table macros,
which the tracker writes with zeros, while every bank writes zeros to the
link word that the index's low six bits name, so each link word twice. The
unit reset registers take ``core_rst`` or the clear, so every unit is held in
reset while the clear runs and its own table and link writes stay idle (the
tracker's and the bank's assertions check this). The clear drives the macro
write pins through a gate in front of each, since the units' own write
controls are reset to idle by then. The handshake
outputs stay gated by ``core_rst`` alone, because the units drive them low
while they are in reset.

Clocks and modes
----------------

========= ======= ============ ========== =====================================
Clock     Port    func         shift      Note
========= ======= ============ ========== =====================================
core      clk     689.6 ps     5 ns
APB       pclk    10 ns        5 ns       asynchronous to ``clk`` in func
========= ======= ============ ========== =====================================

Uncertainty is 20 ps for setup and 8 ps for hold. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and
10% on the macros, whose views are typical only. The cells are LVT and SLVT,
and SLVT cells are at most 35% of the cells, to hold leakage down.

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 200 MHz. Every flop
but the reset synchronizers' is a scan flop. Each of the 16 chains holds one
clock domain: chains 0 to 14 hold ``clk`` flops and chain 15 the ``pclk``
flops. The chains are stitched by location after a first placement, so the
RTL ties ``scan_out`` low and leaves ``scan_in`` unread. Once the clock tree
is built, each chain is stitched again with the same flops and ends, so that
the flops of one leaf clock net follow each other, in the order in which the
chain first reached each leaf. A link between two leaves sees their skew at
FF and needs hold buffers: in the location order nearly every link crossed
leaves, and run ``route-14`` carried 7,158 hold buffers on scan links.

Clock tree
----------

The core clock enters at the south centre on M7 and climbs to the spine,
where the tree builder's H-tree feeds the west band, the banks and the east
band. Every clock net above the leaf buffers routes on M6 and M7 only. Leaf
buffers drive at most 64 clock pins at a slew of about 32 ps. The tree is
built of SLVT buffers (BUFx4 to BUFx12f, BUFx16f at the root) and balanced to
25 ps of skew, with the 47 clock gates as sinks of their own branches. An
LVT tree reached 461 ps at SS once the tables had moved to the north-west
corner (run ``route-14``), over the 450 ps below.

The tree builder gives its upper nets double spacing. Where such a wire
crosses a column of M9 lines in the spine, the rails' via stacks leave it
about one legal M6 track in each row, and the router took two of these nets
down to M5 to M3 to pass (run ``route-17``: 28 lower-layer shapes, one
detour in the column at 192.4 um). The routing stage therefore routes the
clock nets above the leaf buffers at the plain width and spacing. The trunk
wires lose the extra spacing from their neighbours; the clock report and
the sign-off's clock check judge the tree with the coupling that this
leaves.

The macros are clocked early. Each macro clock pin is given a latency 105 ps
shorter than the registers', which the tree builder turns into skew, so that
the macros' 50 ps input hold is met without delay cells and their read paths
get the time back. Signals into a macro must then come from a register in
the macro's own bank or unit, with little logic between. The pclk tree is a
small tree in the south.

============================== ============== ==============
Clock figure                   SS             FF
============================== ============== ==============
clk insertion at the registers at most 450 ps
clk skew at the registers      at most 60 ps  at most 40 ps
macro advance                  70 to 160 ps   45 to 90 ps
spread of the macro advance    at most 20 ps  at most 20 ps
pclk insertion                 at most 400 ps
pclk skew at the registers     at most 60 ps  at most 60 ps
============================== ============== ==============

The advance is the mean arrival at the registers of ``clk`` less the
arrival at a macro clock pin. ``scripts/clock_report.tcl`` measures every
figure on the routed layout at both corners and in both modes, and fails
where one is out of its range.

Floorplan
---------

The core is a rectangle at 1.6:1, fixed at RTL freeze for 66% utilization.
The first full pass routed 19,305 um2 of cells and taps beside 29,933 um2 of
macros, so the core is (19,305 + 29,933) / 0.66 = 74,600 um2, or
345.4 x 215.7 um. With a 1.08 um margin the die is 347.6 x 217.9 um
(75,740 um2). ``flow/settings.tcl`` holds the figure. After repair, the clock
tree and hold buffers, cells, taps and macros may fill at most 70% of the
core.

Data flows west to east. The west band holds the ingress, the tracker, the
five table macros in a row in its north-west corner and the allocator. The payload
banks sit in a north row and a south row with the spine between them; with an
odd bank count the north row has one bank more. Each bank is two facing pairs
of payload macros, mirrored so that each pair's pins face one channel of
9.07 um, and back-to-back pairs abut. The spine carries the 512-bit write bus
west to east and the 512-bit read chain east to the drain. The five link
macros stand in a column at the south core edge, one channel east of the
shorter south row, with their pins facing it, so that the spine is left whole.
The west band takes 72% of the width beside the north row, and the east band,
with the space east of the south row, holds the drain and the host DMA
registers. Every macro has a 1.08 um halo, and macros are flush with the core
edge, so no short rows lose their taps.

The first routed passes placed the link macros in the spine at the channel
mouths and left 30,000 to 44,000 router markers, mostly M6 shorts at the mouths
where the channels' wires turn into the spine. Moving the link macros out of
the spine cut the placer's congested gcell edges from 3,438 to 37 and the
share of the die over its routing capacity from 7% to 2.6%.

Channel and spine budget
~~~~~~~~~~~~~~~~~~~~~~~~

Each channel serves the facing pins of two payload macros, 267 signal pins
each, so 534 nets must leave it through its mouth into the spine. The
vertical tracks in a 9.072 um channel are 252 on M3 (36 nm pitch), 189 on M5
(48 nm) and 141 on M7 (64 nm), of which one in four is reserved, so 547 in
all. The channel's two M9 supply lines put a via stack on every rail, and
each stack takes about five M3, four M5 and three M7 tracks, so about 24
tracks are lost. The leaf clock nets take a few more, which leaves about 515
tracks for 534 nets (the clock pin and the shared address and enables make
the true count a little lower). About 20 nets of each channel must therefore rise over
an adjoining macro, where M5 and M7 are free above its M4 obstruction. Over
one payload macro there are 348 M5 and 196 unreserved M7 tracks, less about
28 for the four M9 supply lines that stack down to the macro's 110 supply
stripes, so the tracks over the macros hold the spill with room to spare.

Over a payload row the only free horizontal layer is M6, whose 1,312 tracks
per row height are broken every 0.768 um by the pads of the macro supply
stacks. Nets that run east and west across a row therefore have little room
and short against those pads. In the first full pass 10,996 router markers
remained, 3,859 of them M6 shorts over the payload macros beside the
channels, and about a fifth of bank 0's registers in the north row had
been placed in the channels of bank 1. Their nets crossed the row on M6 to
reach their own macros.

The spine between the rows is 47.7 um high, with 1,325 M2, 993 M4 and 745
M6 tracks. With the routing stage's layer adjustments about 2,150 of them
remain, for the 512-bit write bus, the 512-bit read chain and the nets that
leave the mouths, so the spine has room only if no bank's traffic runs past
another bank.

The budget puts the fault where the router found it, at the M6 crossings of
the rows, so bank cells must stay within their own columns. Placement
regions that held each bank's cells to its channels, its half of the spine
and the link channel were tried (run ``place-r8``). The placer treated them
as fences for every other cell, which lost the spine to the buses and the
front, and placement ended at -1,297 ps with 10,145 congested gcell edges,
so they were taken back.

The nets through the worst gcells of route-10 (its last global route, 10,777
gcell edges over capacity: 4,279 horizontal in the spine, 5,509 horizontal
over the payload rows, 171 along the die's north and south margins) showed
three causes, each at odds with the budget above:

- The read registers of every bank stood near the drain: bank 0's 512 at a
  mean x of 187 um for macros at 66 to 151 um, bank 4's at 257 um for macros
  at 151 to 236 um. The read chain is one level of OR per bank, which
  synthesis flattens, so the placer pulls the registers to the drain and
  2,560 nets from the macros' read pins ran along the spine.
- Write registers of two banks sat at the same height in their channels,
  next to their macro pins, and the repair buffer that fed both stood in one
  of them, so that the write bus bit crossed the macros between them on M6.
- The table macros stood at the west end of the spine, 33.6 of its 47.7 um
  high, and left two slots of 7 um for all that runs from the west band
  east, where the mouths of the westmost channels also open.

Two changes follow. The tables move to the north-west corner of the west
band, flush with the north and west core edges, so that the spine is whole
from the west band to the drain: four island tables in facing pairs, then
the context table, the odd one, with its pins facing west into a channel of
its own and its back to the north row. The three channels share what the row
leaves (6.97 um each, with two M9 lines over each), so no short rows lie
between the macros. And during global placement a pair's registers are held
by regions: its 256 read register bits to the channel between the pair's
macros (6.9 by 84 um, 34% filled), and its 256 write register bits to the
spine at the channel's mouth (17 by 10 um, 61% filled). Each register goes to
the region of the macro that its own net reaches. A write register in the
channel would sit at its pin's height, and so would the same bit of the next
bank, and the shortest tree of the write bus bit then crosses the macros
between them. At the mouth the bus stays in the spine and only each
register's own net runs down the channel. The regions are removed after the
placement that follows scan stitching, before any repair, so that buffers,
the tree and hold cells may use that room and no cell is fenced out of the
spine. Each channel then carries its 534 pin nets to its mouth, with the
read registers, their scan links and leaf clock buffers in its rows, as the
budget assumes.

The budget above left out the grid, and the grid is what the spine's
overflow now follows. Each rail that crosses a column of M9 lines carries a
via stack, whose M4 and M6 pads take about two M4 and one or two M6 tracks,
so a gcell row of 0.57 um (two rails) keeps about 16 of its 24 horizontal
tracks after the layer adjustments where it crosses a column. The routed
wires that cross x = 200 um in the spine of route-17 are 628 on M2, 596 on
M4 and 562 on M6, 1,786 in all, about 21 a gcell row, so each of the ten
columns across the spine between the rows is about five tracks short in
every gcell row: 3,810 of the 4,120 horizontal gcell edges over capacity in
route-17's last global route lie on a column. Every rail needs a stack in
every column, since the drop allows no longer rail (see the power grid
below), so fewer stacked lines in a column only narrow the wall: with one or
two stacked lines of each net in each column the first global route had 11%
and 17% fewer edges over capacity. The spine passes a column without
overflow at these adjustments only with at most about 16 wires a gcell row,
some 1,400 across it, against the 1,786 that the write bus, the read chain
and the intake's datapath need now; or with no column across it, which the
drop rules out. Either is a change of the architecture's spine, which this
plan does not make, so the overflow stays open.

======================== ========= ============================================
Pins                     Edge      Placement
======================== ========= ============================================
``seg_*``, ``sts_*``     west      M4, centred on the spine
``dma_*``                east      M4, centred on the spine
``clk``, ``pclk``        south     M7, at the centre, off the reserved tracks
``rst_n``, ``presetn``   south     M5, near the centre
APB, scan, ``test_mode`` south     M5, west half
======================== ========= ============================================

Planned and final size
----------------------

The block was first estimated at about 84,000 placed cells at eight banks,
with about 18,000 flops and about 5,600 cells in each bank. Five banks bring
that estimate to about 67,200 cells. The counts below replace it as the
block's planned size. The unit counts are of the synthesized netlist of the
RTL frozen at commit 77ec487. The routed counts are of run ``route-18`` (the
CI run of commit f715599 on that RTL) and hold for that run only; run
``route-14`` had 132,375 routed cells, 9,682 of them hold buffers, before the
scan chains were ordered by clock leaf.

You can repeat the count with ``scripts/size_by_unit.py --netlist
build/rbm/synth/rbm.v --routed build/rbm/flow/6_final.v --routed-def
build/rbm/flow/6_final.def``, which takes pin directions from the kit's
LEF views under ``FLOW_HOME``. Flops, clock gates and macros keep their
hierarchy in the netlist, so they are counted exactly by the unit in their
instance names. Combinational cells lose it in synthesis and are attributed
instead. Each one goes to the unit that holds most of the flops, clock gates
and macros that its output reaches through combinational logic. A cell whose
largest count is shared by two or more units, or that reaches only output
ports, goes to the shared row. The top row holds the reset synchronizers and
the unit reset registers of ``rbm`` and ``rbm_front``. The script fails when
the rows do not add up to the netlist's cells and flops.

=========================== ======= ======= =======
Unit                        Flops   Cells   Share
=========================== ======= ======= =======
``u_front.u_ingress``       1,188   3,155   3.4%
``u_front.u_intake``        2,846   11,344  12.2%
``u_front.u_tracker``       3,779   21,332  22.9%
``u_front.u_status``        2,890   10,232  11.0%
``u_allocator``             1,380   9,543   10.3%
``g_bank[0]``               1,187   2,104   2.3%
``g_bank[1]``               1,187   2,135   2.3%
``g_bank[2]``               1,187   2,148   2.3%
``g_bank[3]``               1,187   2,089   2.2%
``g_bank[4]``               1,187   2,170   2.3%
``u_drain``                 6,355   23,297  25.0%
``u_apb``                   361     1,687   1.8%
top                         16      26      0.0%
shared                      0       1,807   1.9%
total                       24,750  93,069  100%
=========================== ======= ======= =======

The cells include the five table macros in the tracker and five macros in
each bank. Of the 47 clock gates, 37 are in the drain and two in each bank.
Of the shared cells, 1,163 reach several units equally. Most are the write
spine's inverters, which reach each bank's write register and the drain's
capture register once (526), and the inverters that feed both the ingress
main data register and the intake's first stage (515). The other 644 reach
only ports, and all but one drive an output port. Of these, 624 are the
inverters behind the drain's ``dma_tdata``, ``dma_tkeep`` and ``dma_tuser``
registers and 16 are the ``scan_out`` buffers.

The routed netlist leaves out the taps and fillers, so they are counted from
the routed DEF. A routed cell is classified by its master first (macros,
flops, clock gates, tie cells, taps and fillers) and then by its name. A
cell whose name appears in the synthesized netlist counts as synthesized
logic. No routed cell was left unclassified.

============================== ==================================== ========
Kind                           Names or masters                     Cells
============================== ==================================== ========
synthesized logic              as in the synthesized netlist        65,562
logic rebuilt by repair        ``remap*``                           2,737
tie cells                      ``TIEHI*``, ``TIELO*``               409
flops                          ``SDFH*``, ``DFFHQN*``               24,750
clock gates                    ``ICG*``                             47
clock buffers                  ``clkbuf_*``                         1,558
hold buffers                   ``hold*``                            2,135
repair buffers                 ``rebuffer*``, ``load_slew*``        14,882
port buffers                   ``port_buffer*``,                    1,340
                               ``scan_out_buffer_*``
taps                           ``TAPCELL*``                         12,158
total, macros aside                                                 125,578
macros                         ``fakeram*``, ``fakeregfile*``       30
fillers, not counted           ``FILLER*``                          819,463
============================== ==================================== ========

The 24,740 scan flops and the 10 flops of the reset synchronizers are the
24,750 flops of synthesis, all under their synthesized names. Macros aside,
the routed block holds 125,578 cells, 49% over the estimate at eight banks and 87% over
the 67,200 at five. Without the taps it holds 113,420, which is 35% and 69%
over.

The estimate was low outside the banks. The five banks hold 10,646 cells
(about 2,130 each against 5,600) and 5,935 flops, while the other units,
with the top and shared rows, hold 82,423 cells against the 39,200 that the estimate left them. The flops
exceed the 18,000 estimate at eight banks by 6,750 at five. The drain holds
6,355 of them (its 32-entry job queue and five 512-bit beat registers) and
the four front units 10,703. The layout adds a net 32,539 cells to the
93,039 standard cells of synthesis, 29,175 of them taps, hold buffers and
repair buffers.

Power grid
----------

The standard-cell rails are on M1 and M2. The straps are vertical M9 lines,
0.144 um wide on a 0.256 um pitch, each centred between two reserved M7
tracks, so that its via stack never lands on one. They are grouped in
columns of lines alternating VDD and VSS: two lines over every channel and
the link channel, ten on each abutting payload pair, eight on a row end and
eight for each band column, at most 20 um apart. The south-east area east of
the link macros counts as a band, since its rails could otherwise be fed
from one end only. Via stacks join the rails from M2 and the macros' M4
supply pins to M9 wherever they cross. M8 carries no strap, because it runs parallel to
the rails and would block the other net's stacks. The M9 lines are the
block's supply pins.

The column pitch follows from the workload's current. The sign-off feeds each
net over its M9 lines, the block's supply pins, so a rail's drop is made of
the rail between two columns and the via stack at each end. A rail of M1 and
M2, each 18 nm wide and joined by V1 all along, has about 28 ohm/um (70 and
46 ohm/um from the platform's layer figures), and a stack from M2 to M9 about
60 ohm (two V2 and two V3 cuts at 17.2 ohm, one cut each of V4 to V7 at 11.8
and 8.2 ohm, two V8 cuts at 6.3 ohm). A rail loaded with j per um and fed
from both ends by single stacks P apart drops about r j P^2 / 8 + R j P. In
route-14's sign-off the workload drew 484.8 mA on each net, 76.1 mA of it
through the stacks in the spine, and the worst spine drop, 12.0 mV on VSS at
(206.9, 127.4) um, lay on a rail between the nine-line column at 192.4 um
and the channel's two lines at 214.7 um, 20 um apart, where the channel's
VSS stack carried 70 uA. That gives j of about 3.4 uA/um near the write
registers, and the model 8.8 mV there, three quarters of what the sign-off
read. Scaled to the sign-off, 14 mV (2% of 0.7 V) is reached at a pitch of
about 22 um, so columns at most 20 um apart leave about 2 mV of the limit,
and the channels' own pitch of 42.5 um would drop about 6%. Columns of eight
or ten lines put four or five stacks on each rail and cut the stack's part
to a fifth; the channel columns, two lines wide, have one. The line width
(0.144 um, two V8 cuts across) follows from the reserved M7 tracks: a line
and its stacks fit between two of them. The drop figures hold for lines fed
along their length, as the sign-off feeds them; a chip that feeds them only
at bumps adds the drop along M9 (see the integration notes).

Manufacturability rules
-----------------------

``flow/rules.tcl`` applies the three rules from the kit's LEF and track file
at build time, and ``scripts/check_placement.tcl`` checks them on the placed
design.

================================ ==============================================
Rule                             Definition
================================ ==============================================
clock nets above the leaf        A leaf net reaches a clock pin of a register,
buffers on M6 and M7 only        latch, clock gate or macro, and a leaf buffer
                                 drives a leaf net. Every other clock net
                                 routes on M6 and M7. A wire or via on M1 to
                                 M5 within 1.0 um of a pin of its net is pin
                                 access.
padding                          Every core cell with five or more non-supply
                                 pins (clock pins count), every scan flop and
                                 every clock gate gets one site (0.054 um) on
                                 each side.
reserved M7 tracks               Tracks 0, 4, 8 and so on of the kit's M7 grid
                                 (x = 0.016 + 0.256 k um) carry an M7
                                 obstruction of the wire width over the whole
                                 die.
================================ ==============================================

Unit interfaces
---------------

Signals between units are named as in ``rbm``. All are in the ``clk``
domain, and every unit resets synchronously on its own registered copy of
``core_rst``. "Registered" means driven straight from a flop.

Page offers (allocator to front). ``offer0_page`` and ``offer1_page`` are
registered, valid when ``offer0_valid`` and ``offer1_valid`` are set, and are
two different pages. They lie in one bank only when no other bank has a page
to offer. ``avail`` is the registered ``free - reserved``. In a
cycle the front may raise ``take0`` (and ``take1`` only with ``take0``) to
take the offers, and ``rsv_add`` to reserve pages. Each take uses up one
reserved page, so a decide that reserves n pages and takes two in the same
cycle raises ``rsv_add`` to n with both takes. A streaming take raises
``take0`` alone. The allocator presents new offers in the next cycle.

Discards (front to allocator). Each bit of ``discard_push`` queues a chain
(head page, bytes) for the discard walker. ``discard_room`` is registered
and set while at least eight entries are free after the cycle's pushes and
pop. The front makes a decision that may discard only while it is set, and
pushes that decision's chains in the next cycle.

Write spine (front to banks and drain). ``spine_*`` is registered and valid
for one cycle a beat. ``spine_page`` and ``spine_beat`` give the address; the
bank whose number is ``spine_page[8:6]`` registers the beat and writes it in
the next cycle. ``spine_job_valid`` marks a beat of an in-order job, with its
job id and beat index in the job, which the drain may take for cut-through.

Link writes (front to banks). ``lw0_*`` and ``lw1_*`` each carry one link
entry. The bank of the page queues it, up to four deep, and writes it ahead
of any link read. When it is written the bank pulses ``lw_done`` with the page,
and the allocator sets the page's bit in ``link_written``. The front writes a
page's link no earlier than the spine cycle of the page's last beat.

Drain jobs (front to drain). ``job_push0`` and ``job_push1`` push up to two
jobs in a cycle, job 0 first, only while ``job_room`` is set (four entries
free, which covers the front's one-entry push stage). The first job pushed gets id ``job_next_id`` and the second the next id
modulo 32. An in-order job's beats then appear on the spine with that id.

Payload reads (drain to banks). ``prd_valid``, ``prd_page`` and ``prd_beat``
are registered in the drain. The addressed bank presents them to its macros
in the same cycle and returns the beat two cycles later in its read register
with ``prd_rvalid``. A beat in the bank's write register waits for the first
cycle without a read. The drain never reads a bank that must write in that
cycle, nor the beat that it holds, and the banks assert both.
The banks share one 512-bit read chain to the drain. A bank ORs its read
register onto the chain only while ``prd_rvalid`` is set, and the chain visits
the banks in their order along the spine (north and south bank of each column
from west to east), so that a single bus crosses the spine.

Link reads (drain and discard walker to banks). ``dlr_*`` (drain) and
``flr_*`` (walker) request a page's link entry. The bank of the page grants in
the same cycle when it has no link write to do, the drain before the walker,
and returns the entry two cycles after the grant on its ``lr_rdata`` with
``dlr_rvalid`` or ``flr_rvalid``. The bank registers the link macro's inputs,
since the macro is clocked ahead of the registers, and ``lr_rdata`` comes
straight from the macro output, which holds the entry through the return
cycle. A link write therefore reaches the macro one cycle after its queue
entry is chosen, in the cycle in which ``lw_done`` pulses, and a read granted
in any later cycle reaches the macro after it.

Page returns (drain to allocator). ``drain_free_valid`` returns one page a
cycle after the drain has read the page's last beat. ``drain_busy`` marks the
banks that the drain will read one to six beats after its current beat:
the in-order pages of its window, the island pages in its page FIFO, the
next job's first two pages, the head page of the job after it and the
replay buffer's pages. ``drain_here`` marks the bank of the beat at hand, and
the allocator ranks on both.

Idle flags. ``drain_idle`` is set when the drain holds no job, and
``walker_idle`` when the discard queue and walker are empty.

Events. Each ``ev_*`` is a one-cycle pulse, counted by the registers unit.
