Parrotlet-RBM design review
===========================

The plan of Parrotlet-RBM was reviewed twice, first the architecture
plan and then the specification that refines it. Each finding
below has the case that fails, its severity, the fix that the specification
now carries or the reason for none, and the run that covers it. The
protocol models were then run against the specification, and what they
found is in the last table.

Runs are named as you start them. Bench runs take a plusarg such as
``+test=workload``. Directed cases whose name begins with ``model_`` are
described in the project's test cases. Model runs are the configurations of
``make model`` (see Protocol models below). Flow runs are recorded in the
run table.

Architecture plan
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 4-beat in-order segment at an idle block writes and reads the same
       single-port bank in cycles 6 to 8, so either latency reaches 14
       cycles or ingress falls to half rate.
     - serious
     - The write spine runs on to the drain, which takes cut-through beats
       from it. Macros are read only for beats written two or more cycles
       earlier (specification, Drain).
     - ``latency_cycles`` in ``+test=cutthrough`` (in-order segments of 1, 2,
       4, 5 and 23 beats) and in every run that starts idle;
       ``egress_pct`` in ``+test=workload``.
   * - DR-2
     - Following a link costs three cycles a page, so an island of three
       one-beat pages drains three beats in seven cycles and egress falls
       to about 98.7%.
     - serious
     - In-order pages reach the drain in grant order. The link walker sits
       beside the link macros, runs ahead through a page FIFO and takes at
       most two cycles a hop.
     - ``+test=cutthrough`` checks idle cycles per page against the
       specification; ``egress_pct``; model run ``pipeline_streaming``.
   * - DR-3
     - A segment that meets two islands extends the lowest slot and leaves
       the other, so the connection hangs or stores bytes twice.
     - serious
     - Hits are resolved by role. One decision trims both ends, merges both
       neighbours and discards covered islands (interface, Handling a
       segment).
     - Model run ``messages_one_context``; ``+test=islands`` (hole between
       two islands, overlap of two islands, segment covering an island).
   * - DR-4
     - A 5-beat segment gets its second page after its successor has read
       the island, and one page drops out of the chain.
     - serious
     - Head and last page are taken at decide, so the island entry is
       complete at the write-back. Middle pages are taken while streaming.
     - Model run ``pipeline_streaming``; ``+test=backtoback`` (320- and
       9000-byte segments each followed at once by the next); bench page
       conservation assertion.
   * - DR-5
     - With host DMA stalled and the pool nearly full, an in-order 9000-byte
       segment advances ``exp`` and then finds no page at beat 32.
     - serious
     - All pages of a segment are reserved at decide. ``FLOOR`` keeps
       islands off the last pages. In-order data waits and is never dropped.
     - ``+test=pressure`` (host DMA stalled until the pool is full, then
       released); bench page conservation assertion; model runs
       ``messages_one_context`` and ``pipeline_streaming``.
   * - DR-6
     - A pressure free of island 2 of context 9 races a segment of context 9
       that writes island 2 back as valid. A reopen had no free path.
     - serious
     - Every discard is part of a tracker decision and passes through the
       bypass. One walker returns discarded chains.
     - ``+test=pressure`` (same-context traffic under pressure, reopen of a
       context with islands); model runs ``pipeline_discard`` and
       ``messages_one_context``.
   * - DR-7
     - After a core reset alone, a stale island of context 9 names pages
       that are granted again. After power-up the first segment drives X.
     - serious
     - A 128-bit context-valid register in flops is cleared by reset and set
       by ``open``.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=reset_crossing`` and ``+test=random_start`` (random start state, a segment in the first cycle
       after each reset); the four-state reset simulation; model run
       ``messages_one_slot`` (segment for a context never opened).
   * - DR-8
     - A compare fed straight from a table output has 438 ps for the bypass
       mux, the wire, a 32-bit compare and the trim subtract.
     - serious
     - Table outputs are registered. Compare is in cycle 3, decide in 4 and
       write-back in 5 (specification, Pipeline).
     - Placed timing at SS in the first full pass; model run
       ``pipeline_bypass`` for the longer bypass.
   * - DR-9
     - An early macro clock of 60 ps at SS is 35 ps at FF and leaves 2 ps of
       hold at the macro inputs.
     - serious
     - At least 45 ps of advance at FF, bounded at both corners, spread
       within 20 ps, and table writes from a write-back register.
     - Sign-off hold at FF on macro inputs; the clock report of the macro
       advance at SS and FF.
   * - DR-10
     - Straps every 25 to 30 um leave most channel rails without a strap of
       their net, so their cells have no supply.
     - serious
     - One VDD and one VSS M9 strap over every channel, and channels wide
       enough for the via stacks.
     - Sign-off grid and IR checks on the routed layout.
   * - DR-11
     - Steering is checked at the grant but the write lands later, and a
       long host DMA stall strands up to 40% of the pool at 5 banks.
     - serious
     - The drain fixes its schedule ahead. The allocator prefers banks clear
       during the write and falls back to the fewest clashes.
     - ``egress_pct`` in ``+test=workload``; ``BLOCKED_READS``;
       ``+test=stall``. See also M-4.
   * - DR-12
     - An APB write raised 1 ns before ``rst_n`` falls is answered with
       ``apb_pslverr`` and then performed after the core reset.
     - moderate
     - Both halves of the crossing are reset by either reset, an APB-side
       core-up flag aborts, and the minimum reset lengths cover both clocks.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=reset_crossing`` and ``+test=random_start``, with a reset in each cycle of an APB transfer.
   * - DR-13
     - ``seg_tready`` stays high until the edge after ``rst_n`` falls, so a
       beat is accepted and lost.
     - moderate
     - Handshake outputs are forced low by the domain's reset. The
       specification now synchronizes assertion as well (SR-5).
     - Bench assertion that no handshake completes while either reset is
       asserted; ``+test=core_reset``, ``+test=apb_reset``, ``+test=reset_crossing`` and ``+test=random_start``.
   * - DR-14
     - With ``sts_ready`` low, a report every cycle overflows the status
       queue and a lost drop leaves the sender trusting its SACKs.
     - moderate
     - Expected-sequence reports are coalesced per context, and
       ``seg_tready`` is held on the drop queue's free entries.
     - ``+test=stall``; model runs ``messages_one_context`` and
       ``messages_one_drop_entry``.
   * - DR-15
     - An island entry with a 32-bit start needs 67 bits against a 64-bit
       table.
     - moderate
     - The start is an offset from ``exp`` below 2^20, and a segment beyond
       it is dropped with reason 0. The 17-bit length holds one byte less
       than 512 full pages, which a ``FLOOR`` of 1 or more keeps islands
       from reaching.
     - ``+test=contexts`` (a segment at the bound and one beyond it); model
       run ``messages_one_context``.
   * - DR-16
     - 30,000 um2 for 84,000 cells is the size of a scan flop per cell.
     - minor
     - The estimate is corrected to about 14,400 um2 placed, and the link
       macros move into the spine.
     - First synthesis and placement, with cells and area in the run
       table.

Specification
-------------

Each case is marked held when the plan before the specification had the
fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Held
     - Fix
     - Covered by
   * - SR-1
     - Context 5 is opened for connection Y while X's pages wait in the
       drain, and X's queued data and reports cannot be told from Y's.
     - held
     - A 4-bit tag is given with each ``open``, kept in the context and
       returned in ``dma_tuser`` and ``sts_data`` (interface, Segment
       sideband). A drop of an island discarded by ``open`` must carry the
       old tag, which the interface specification does not yet say.
     - Model runs ``messages_one_context`` and ``messages_untagged``;
       directed case ``model_reopen_tag``; ``+test=contexts``.
   * - SR-2
     - ``FLOOR`` is raised after islands of one context took the pool, and
       an in-order segment of another context waits for good with the
       drain empty.
     - held
     - When an in-order segment has waited for pages while no delivery and
       no discard is in progress, the tracker discards and reports the
       islands of one context at a time, with drop entries of its own
       (specification, Reclaim for a waiting segment). The islands that the
       waiting segment reaches or covers go last (M-8).
     - Model runs ``messages_two_contexts``, ``messages_no_rescue`` and
       ``messages_no_rescue_entry``; directed cases ``model_floor_raise``
       and ``model_rescue_drop_entry``.
   * - SR-3
     - A segment of the same context two to four cycles later reads the
       table before the write-back, and a bypass of the write-back register
       and one cycle is too short once table outputs are registered.
     - held
     - Compare in cycle 3, decide in 4, write in 5, with a bypass of the
       write-back register and the two write-backs before it. The latency
       is 8 cycles after the drain was shortened (specification, Pipeline).
     - Model runs ``pipeline_bypass`` and ``pipeline_bypass_two_deep``;
       directed case ``model_bypass_depth``; ``latency_cycles``.
   * - SR-4
     - A segment under pressure drops itself and an island, and an open
       discards up to four islands, but one drop entry was held per
       segment.
     - held
     - ``seg_tready`` is held low while the drop queue has fewer than five
       free entries for each segment in the pipeline (interface, Status
       stream).
     - Model runs ``messages_one_context`` and ``messages_one_drop_entry``;
       directed case ``model_drop_entries``; ``+test=stall``.
   * - SR-5
     - The handshake outputs fell asynchronously when a reset was asserted,
       so the partner could see a transfer half made near its clock edge.
     - held
     - Both reset synchronizers synchronize assertion as well as release,
       and the handshake outputs are low from the edge at which the
       synchronized reset rises (interface, Resets).
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=reset_crossing`` and ``+test=random_start`` with a reset in each cycle of a transfer; bench
       handshake assertion; the four-state reset simulation. Not modelled.

Protocol models
---------------

The message model checks the handling of segments, deliveries, drops and
page ownership at the level of messages between units. The pipeline model
checks the tracker cycle by cycle with its tables, bypass, in-flight
register, page offers, drain and discard walker. Both check that every byte
delivered is the byte sent for its sequence number, that each context's
deliveries are in order with no gap and no byte twice, that every page has
exactly one owner and none leaks, and that the block cannot stop with work
left. They run at the smallest sizes at which the cases below occur, and
each model's header lists its sizes, what it leaves out and the choices it
had to make. Neither covers resets, the APB side, sequence wrap or
malformed segments. The message model's reclaim discards one island of any
context at a time, where the specification takes every island of the
lowest-numbered context, so the order of reports is checked more loosely
than the specification states it.

You run them with ``make model``, which needs the Debian package rumur and
takes about ten minutes, a third of it compiling. It runs the configurations
below and fails if a run that must pass finds an error or misses one of its
scenarios, or if a run of a known fault no longer finds it. The figures are
from one run on the build machine with four threads.

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Run
     - Configuration
     - States
     - Check (s)
   * - ``messages_one_context``
     - one context, two slots, reopen, ``FLOOR`` raised, rescue
     - 1,360,455
     - 75
   * - ``messages_two_contexts``
     - two contexts opened once, ``FLOOR`` raised, rescue
     - 477,935
     - 30
   * - ``messages_one_slot``
     - one context, one slot, never opened at the start
     - 116,587
     - 6
   * - ``pipeline_streaming``
     - one context, segments of up to three beats, two banks of three
     - 1,593,387
     - 82
   * - ``pipeline_bypass``
     - two contexts, one-beat segments
     - 355,985
     - 17
   * - ``pipeline_discard``
     - one context, two-page chains discarded
     - 2,376,571
     - 81

Eleven more runs must fail. Ten set a constant back to an earlier plan or to
another reading of the specification, and each must find the fault named
in the tables above. ``pipeline_job_queue_below_room`` gives the drain a
one-entry job queue, which no decide can ever pass, so that the deadlock
check is seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The decide stage holds for job room with a segment of another
       context. A segment of the first context waits in compare with table
       data read before that context's write-back. If the bypass history
       ages every cycle, the write-back leaves it during the hold and the
       segment decides on the old entry.
     - serious
     - The bypass history moves only when a result enters the write-back
       register.
     - Model runs ``pipeline_bypass`` and
       ``pipeline_bypass_ages_on_bubbles``; directed case
       ``model_bypass_hold``.
   * - M-2
     - Two decides in consecutive cycles both see two free job entries,
       because the jobs of the first are pushed at its write stage in the
       cycle of the second decide, and the queue overflows. Discard room
       has the same fault.
     - serious
     - ``job_room`` and ``discard_room`` count the entries that the write
       stage pushes in the same cycle. Decide holds while fewer than four
       job entries or eight discard entries are free, and an in-order
       decide holds on the expected-sequence queue while it has no free
       entry, or one while the write stage queues a report (the last found
       by reading, not modelled).
     - Model runs ``pipeline_bypass`` and
       ``pipeline_room_without_write_stage``; directed cases
       ``model_room_write_stage`` and ``model_room_discard_write_stage``.
       The second case passes on the RTL frozen at ``d17d4bf``, whose room
       flags already counted the write stage's push, and fails on copies of
       it with either count taken out (pages lost, status words missing),
       so it stands as a regression case.
   * - M-3
     - A segment joins an island at its end with its first beat right after
       the island's last beat. Its decide falls in the cycle in which that
       last beat is written, so a relink held in the in-flight register from
       that decide is stored after the page's own link and is lost.
     - serious
     - Decide at the write stage whether to hold the relink. The page's own
       link is then always written first, and in the streaming run the
       relink is never held.
     - Model runs ``pipeline_streaming`` and
       ``pipeline_relink_held_at_decide``; directed case
       ``model_relink_last_beat``.
   * - M-4
     - The two page offers come from different banks, so an out-of-order
       segment of two or more pages, which takes its head and last page at
       decide, waits while every free page is in one bank. With islands
       holding the other banks and the drain empty, the block stops.
     - serious
     - When only one bank has free pages, offer 1 is the next free page of
       that bank, so each bank keeps its two lowest free indices. The RTL
       had only the two lows until release 1.2 (AL-3).
     - Model runs ``pipeline_streaming`` and
       ``pipeline_offers_in_two_banks``; directed case
       ``model_offers_one_bank``; the tracker's assertion ``offers_come``
       that a decide allowed by the page rule waits at most three cycles
       in a row for its offers; ``+test=pressure``.
   * - M-5
     - The table macros hold their read data only until the next read. A
       lookup that reads again while the pipeline holds replaces the table
       stage's data with another context's entry.
     - serious
     - The lookup reads the tables only in the cycle the segment leaves
       lookup. The model was written with this choice.
     - Model run ``pipeline_bypass``; directed case
       ``model_hold_table_read``.
   * - M-6
     - With the rescue of SR-2, the ``seg_tready`` reservation can hold
       every free drop entry, so the rescue can never report and the stuck
       segment waits for good.
     - moderate
     - The rescue's reports use entries outside the reservation. The
       specification's reclaim waits for five such entries and refuses
       first beats meanwhile, which covers this.
     - Model runs ``messages_one_context`` and
       ``messages_no_rescue_entry``; directed case
       ``model_rescue_drop_entry``.
   * - M-7
     - A segment whose ``seg_tlast`` disagrees with ``len`` is to be dropped
       with reason 0, but it was decided at its first beat, ``exp`` has
       moved and cut-through may have sent its first beats. Found while
       writing the models, not by a run.
     - serious
     - A mismatch found while the header is still before decide (beat 0,
       or beat 1 or 2 of back-to-back beats) drops the segment with reason
       0. Later, a short segment is padded with zero bytes up to ``len``
       and a long one is cut at ``len``, with no drop report. Both count in
       ``ERRORS`` (interface, Segment sideband).
     - Directed case ``late_malformed``. It passes on the RTL frozen at
       ``d17d4bf``, which already behaved so, and fails on copies of it that
       pad with payload bytes or drop nothing early.
   * - M-8
     - Islands of one context hold the pool after ``FLOOR`` was raised, and
       an in-order segment of that context covers one of them and reaches
       the other. The reclaim keeps both, finds nothing else to discard, and
       the segment waits for good.
     - serious
     - Let the reclaim take the waiting segment's own islands once no other
       context has any, covered islands first and the reached island last,
       reported with reason 2. The held operands are updated as for the
       other islands, and the bytes trimmed against a discarded island are
       in its drop report.
     - Model runs ``messages_one_context`` and
       ``messages_rescue_keeps_own``; directed case
       ``model_reclaim_own_islands`` in ``+test=pressure``, which fails on
       the RTL frozen at ``d17d4bf`` (the in-order segment at seq 0x40,
       len 9152, still waits after 4,000 cycles with 5 of 143 beats taken)
       and passes with the fix.

Floorplan change: bank placement regions
----------------------------------------

Placement regions that hold each bank's cells to its own channels, its half
of the spine and the link channel were reviewed against the requirements and
the plan alone, by a reviewer with no part in the change, before the run
that rested on them. The run (``place-r8``) confirmed the first finding, and
the regions were taken back. The other findings stand for the next attempt.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 50

   * - ID
     - Finding
     - Severity
     - Action and outcome
   * - FP-1
     - The detailed placer may treat every region as a fence, which would
       shut the channels and the spine under the rows to clock, repair and
       hold buffers and to the bus repeaters.
     - serious
     - Confirmed: placement treated the regions as fences, ending at
       -1,297 ps and 10,145 congested gcell edges. Regions taken back; a
       later attempt covers the channels alone.
   * - FP-2
     - The link channel is in all five regions, and a shared site goes to
       one group only, so the link-side registers of four banks land far
       from their macros.
     - serious
     - Give the link-side cells one group of their own in a later attempt.
   * - FP-3
     - The budget counted two supply lines over a channel where the power
       grid section said eight.
     - moderate
     - The script builds two lines over a channel; the power grid section
       now says so.
   * - FP-4
     - The spine budget leaves out the clock, about 300 unit-bus nets, the
       rail via stacks and M2's use for pin access; its real capacity may be
       1,200 to 1,500 tracks against about 1,300 nets.
     - serious
     - Open: measure the spine's use per layer at global route before the
       next floorplan change.
   * - FP-5
     - Only the M6 shorts, about a third of the markers, have a cause.
     - moderate
     - Open: classify the markers by layer and area before and after.
   * - FP-6 to FP-10
     - Channel mouth load with chain gates in the channels, longer paths
       from the spine into the banks, leaf buffers kept out of the
       channels, one reset copy over a long span, and region edges off the
       row and site grid.
     - moderate and minor
     - Open for the next attempt; none applies to the layout as built.

Floorplan change: tables out of the spine, payload register regions
-------------------------------------------------------------------

Moving the five table macros from the west end of the spine to the north-west
corner of the west band, and holding each pair's payload registers to regions
during global placement, were reviewed against the requirements and the plan
alone, by a reviewer with no part in the change, before the runs that rest on
it were taken into the flow. The first run (``route-13``) held both register
kinds to the channels. Its write bus still crossed the payload rows, as FP-11
predicted, so the write registers moved to the channel mouths in
``route-14``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 50

   * - ID
     - Finding
     - Severity
     - Action and outcome
   * - FP-11
     - Channel regions do not stop the write bus crossing the rows: the same
       bit of two banks sits at the same pin height in both channels, and
       the shortest tree and its repair buffer join them across the macros
       on M6.
     - serious
     - Confirmed on ``route-13``: 2,073 write bus nets carried 87 mm of M6
       over the payload macros. The write registers now go to a region at
       the channel's mouth in the spine (``route-14``).
   * - FP-12
     - The read chain is flattened by synthesis, so the read registers may
       still feed one OR tree at the drain and 2,560 nets run along the
       spine.
     - serious
     - Measured at placement of ``route-13``: 773 to 1,064 nets cross the
       spine at x = 120 to 230 um, of them about 500 read chain nets east
       of bank 4, about one bus. Synthesis is unchanged (the RTL is frozen).
   * - FP-13
     - The tables are 50 um north of the spine, so the tracker's paths to
       them lengthen and the west band fills.
     - moderate
     - The flow's setup at SS after the repair stage went from -50.5 ps
       (``route-10``) to +18.6 ps (``route-13``) and +11.4 ps
       (``route-14``).
   * - FP-14
     - The macros' address, enable and clock pins are at the far end of each
       channel, and their nets join a bank's two channels across the
       macros or along the die margin.
     - moderate
     - Margin overflow fell from 171 gcell edges (``route-10``) to 69
       (``route-13``) and 0 (``route-14``); no per-channel buffers were
       added.
   * - FP-15
     - Scan stitching by location may link flops of neighbouring channels
       across the macros.
     - moderate
     - ``route-13``: 149 scan nets with M6 over the macros, 3.4 mm. From
       commit 8435686 each chain is stitched again after the tree, leaf by
       leaf, which keeps links inside a leaf's area; hold buffers on scan
       links fell from 7,158 (``route-14``) to 775 (``route-17``). Links
       across the macros were not counted again.
   * - FP-16
     - Read registers beside the macro outputs see the macros' early clock
       at FF, which may need hold cells in the channels.
     - moderate
     - Hold at FF after the repair stage +7.3 ps (``route-13``) and +7.0 ps
       (``route-14``); the tree step inserted 7,008 hold buffers on
       ``route-13``.
   * - FP-17
     - Registers were given to a pair by bit number, which would pass even
       with the lanes in another order; the region width was not checked;
       the context table was taken as the last in a sorted list.
     - moderate
     - Each register now goes to the region of the payload macro that its
       own net reaches, directly or through one cell, and the placement
       stops if it reaches none or another bank's. The channel must be
       exactly 9.072 um less two halos, and the floorplan stops if the last
       table is not the context table.
   * - FP-18
     - The channel budget assumed empty channels.
     - minor
     - The plan now counts the read registers, scan links and leaf buffers
       in the channel.
   * - FP-19
     - The power grid section does not mention the table row.
     - minor
     - Each table channel gets a column of two lines, as the channels do;
       the floorplan stops on any rail that no line crosses.
   * - FP-20
     - The reason given for the context table's own channel did not hold,
       since all five reads are registered.
     - minor
     - The reason now given is that it is the odd one of five.
   * - FP-21
     - The tables' clock pins are 50 to 85 um from the spine trunk and the
       macros must stay within the clock plan's advance and spread.
     - minor
     - Clock report on ``route-13``: PASS at SS and FF in both modes, macro
       advance 95.1 to 108.9 ps at SS, spread 13.8 ps.


Four-state cleanliness
----------------------

A chip's gate-level simulation starts with every flop and memory word
unknown. The four-state check (``make fourstate``, see the project's checks)
runs the twelve bench runs so on release 1.0 and fails ten of them
(``fourstate-1.0`` in the run table). Each case below was traced to the
memory word that was read before any write since the reset. The fixes are the
first ECO, release 1.1, whose RTL passes all twelve runs, and they stand in
release 1.2's RTL. Registers without a
reset value that take an unknown word while their valid flag is low are data
registers (interface specification, Resets, Defined values after reset) and
are counted but not judged.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FS-1
     - ``+test=islands``: a segment of context 124, never opened, reaches the
       decide stage at cycle 2376. The tracker computes its kept length and
       front trim from the context's table words, which were never written,
       and the intake's link-write forecast reads the kept length of the
       dropped segment, so ``busy_if_moved`` and ``pending_if_moved`` become
       unknown at cycle 2377. At cycle 3552 the tracker's advance is unknown,
       its check ``~(take1 & ~take0)`` and the allocator's, banks' and
       status checks fire, and ``seg_tready`` and ``sts_valid`` are unknown
       from cycle 3555. The same registers go unknown in seven more runs. In
       silicon the table holds power-up data, and a random kept length of a
       dropped segment can hold ``seg_tready`` low for a cycle.
     - serious
     - The table words of every context are written with zeros after each
       core reset, with the units held in reset (plan, Resets). A first fix
       that took no bit of an unopened context from the tables met setup
       at -124.5 ps on ``s1_from_table`` and was replaced.
     - ``make fourstate``, ``+test=islands``; the tracker's check that the
       clear runs only in reset.
   * - FS-2
     - ``+test=workload`` (1,178,175 ps), ``core_reset``, ``apb_reset`` and
       ``random_start``: the bank's check ``read_upper_zero`` fires. The
       drain's chained link read asks for the link of the next page before
       the intake has written it, here a page never written since power-up.
       The written flag taken a cycle later discards the value, so no
       register takes it. The check fires with a two-state random start too.
     - moderate
     - The link words of every bank are written with zeros after each core
       reset, in the same clear.
     - ``make fourstate``; the bank's check ``link_clear_alone``.
   * - FS-3
     - ``+test=random_start``: 15,053 failures of the allocator's, banks'
       and drain's checks before the first reset, since they wait only for
       the synchronized reset to be known. The state before the first reset
       is undefined (interface specification, Resets, Defined values after
       reset).
     - minor
     - These checks start at the first reset, as the front's do. No logic
       changes.
     - ``make fourstate``, ``+test=random_start``.
   * - FS-4
     - ``+test=random_start`` after its reset: ``seg_tready`` unknown at
       cycle 6007 and ``dma_tvalid`` at 6025, from the same cause as FS-1.
     - serious
     - As FS-1.
     - ``make fourstate``, ``+test=random_start``.
   * - FS-5
     - About 26 registers without a reset value still take an unknown value
       while their valid flag is low in release 1.1: the link queue head
       (``ram_link_addr``, ``ram_link_wdata``, ``done_index``) from queue
       slots not yet written, the status skid word, the drain's page window
       and free page, and the tracker's stage-3 fields and write-back
       records. The fields of the drain's link reads in flight and its
       island beat count are of the same kind.
     - minor
     - None. Giving each a reset value or a qualified load would touch
       timing-critical paths across the drain and the banks. The check counts
       them and the interface specification states the rule.
     - ``make fourstate`` (counted, not judged).

The first patch, which cleared the link memories and took no bit of an
unopened context from the tables, was reviewed before its layout by a
reviewer with no part in it, who worked the cases through the patched RTL in
both simulators. The table clear that replaced the second part (FS-1) was
reviewed again, in rows EC-5 onwards.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - ID
     - Finding
     - Severity
     - Action and outcome
   * - EC-1
     - The first text of Defined values after reset claimed that every
       register outside the payload path is known from its first load on,
       which about 200 registers of the first patch did not meet.
     - moderate
     - The table clear removed most of them. The text now states the rule
       for control registers, which have a reset value, and for data
       registers beside a valid flag, and FS-5 lists what remains.
   * - EC-2
     - The check's trace of reset nets stopped at the new OR of the core
       reset and the clear, so it judged fewer registers on the ECO.
     - moderate
     - The trace now follows the OR: 288 registers with a reset value on
       release 1.1 against 285 on 1.0.
   * - EC-3
     - Three texts still said that the core logic leaves reset one cycle
       after ``core_rst``.
     - minor
     - Corrected in the interface specification, the plan and the RTL
       comment.
   * - EC-4
     - The README listed the four-state weaknesses that the ECO removes.
     - minor
     - The README lists them under release 1.0 only.
   * - --
     - Worked on the first patch without a finding: all 64 link words of
       every bank are zero when the units leave reset, also after a reset in
       the middle of a clear and in ``test_mode``; the clear never meets a
       real access; an APB access to a core register during the clear ends
       with ``apb_pslverr``; the gated table select is current whenever the
       table is chosen.
     -
     -
   * - EC-5
     - A one-cycle ``core_rst`` left the units out of reset for one cycle
       between the end of ``core_rst`` and the start of the clear, so the
       clear met the units' own writes and a beat could be taken and lost.
       Such a pulse is shorter than the interface's minimum reset.
     - minor
     - The units' hold now also takes the register copy of ``core_rst``
       that starts the clear, which covers that cycle with no added
       latency.
   * - EC-6
     - The text on defined values still claimed every register outside the
       payload path, which the tracker's lookup registers and about 26 data
       registers do not meet.
     - moderate
     - Rewritten as in EC-1.
   * - EC-7
     - No bench run applies a core reset during a context reclaim; only
       injected resets reached that case, where no write met the clear.
     - minor
     - ``+test=core_reset`` applies a minimum core reset at ten points of
       a reclaim (4 to 200 cycles after the waiting segment's first beat,
       six before the reclaim's drop report and four after it) and checks
       the restart: every page free, counters clear, the island's context
       closed, a new segment at the idle latency, then a whole reclaim. A
       copy of the RTL without the reset of the tracker's reclaim flag
       passes the old bench and hangs this case.
   * - --
     - Worked on the table clear without a finding: all 640 table words and
       320 link words are zero before any unit acts, after power-up, after a
       reset in the middle of a clear, for resets near the clear's end, and
       in ``test_mode``; the tracker's own writes end at the edge at which
       the clear starts; a read of the last word while it is written is
       taken by no register; ``seg_tready`` first rises 131 cycles after the
       release; a clear cut short at word 125 fails the ``core_reset`` run.
     -
     -

Egress of the workload
----------------------

Release 1.1 missed the workload's egress goal at the bench's seed (98.63%
against 99%). The egress study (``make egress``, runs ``egress-a`` to
``egress-e``) runs the workload with 96 seeds and counts the drain's lost
slots by cause. Runs ``egress-f`` to ``egress-i`` ran it on the candidate
patch of EG-4 and EG-5. Release 1.2 takes the candidate's last form into
the RTL and a new layout, where the study gives the same figures as
``egress-i`` (run ``egress-j``: mean 99.50%, no seed of 96 under 99%,
99.31% at the bench's seed).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - EG-1
     - The goal holds at the bench's seed in release 1.0 (99.10%) but not
       with margin: 23 of 96 seeds give less than 99% (mean 99.12%), and
       release 1.1 26 of 96 (mean 99.06%). Each lost slot is a payload read
       that met a write in its bank, or an empty job queue, and the ingress
       never lets the drain make it up.
     - major
     - Open. The goal stays missed for release 1.1 in ``signoff/pending``.
       The candidate of EG-4 and EG-5 gives a mean of 99.50%, no seed of 96
       under 99% (lowest 99.09%) and 99.31% at the bench's seed in its last
       form (``egress-i``), but its ECO stage has not closed (EG-6).
     - ``make egress``, ``make egress-hold``
   * - EG-2
     - More than half of the in-order reads that meet a write meet an
       island's tail page (60.8 of 109.2 a run in release 1.0). The tracker
       takes that page at decide, 5 to 63 cycles before the segment writes
       it, so its bank is chosen with no knowledge of the drain's reads at
       that time. The plan's statement that each page's bank is chosen in
       the cycle before its first write holds only for pages taken while a
       segment streams and for a segment's first page. Those reads cost
       about 0.36 points of the mean (60.8 slots of a window of about
       16,900 cycles). Counting every such slot as a beat, an upper bound
       for any fix of the tail page, release 1.1 would reach 99.44% on
       average, 99.14% at the bench's seed and under 99% at 2 of 96 seeds.
     - major
     - Open: take the tail page when it is first written and complete the
       island entry then, or steer the tail page by a longer plan of the
       drain's reads. Both change the tracker or the drain. The candidate's
       write holding (EG-4) halves these reads (63.1 to 33.7 a run,
       ``egress-f``): what remains are tail pages that the spine writes over
       several beats while the drain reads their bank.
     - ``make egress``, the probe's count by how the page was taken
   * - EG-3
     - Shorter or no near terms and a longer busy window moved the mean by
       less than the seeds' spread. This review first put the rest of the
       blocked reads down to the steering's fallback when every bank with a
       free page is busy or near; the probe's later count says otherwise: of
       the reads blocked by a page taken from offer 0 less than five cycles
       before, 7.6 a run (release 1.1) met a bank that the drain's hint had
       marked when the offer was ranked, and 44.5 a bank that it had not.
       The hint misses them because the drain learns its next in-order page
       only once that page's first beat is written (the page log) or by a
       link read about a page ahead, so the page two beats on is often
       unknown when the offer is ranked.
     - moderate
     - Open for release 1.1. With the candidate's write holding most of
       these reads no longer wait (44.5 to 5.8 a run, ``egress-f``), since
       they met the last beat that the spine wrote into the bank.
     - runs ``egress-b``, ``egress-c`` to ``egress-f``
   * - EG-4
     - A payload read that meets a write waits, while the write could wait
       instead: in the plan each bank's write register writes its beat in
       the next cycle whatever the drain reads. Most reads that waited met
       the last beat that the spine wrote into that bank (a page's fourth
       beat, the end of a segment), after which the bank is free for
       cycles.
     - major
     - Fixed in release 1.2: the bank's write register holds its
       beat while the drain reads the bank and writes it in the first cycle
       without a read, or at once when the spine loads the bank's next
       beat. The drain keeps a copy of that rule (the spine beat of the last
       cycle and the beat held over a read, at most one bank at a time) and
       reads neither a bank that must write in that cycle (it holds a beat
       and the spine may bring another: the segment's next beat in the same
       page, its tail page, or the allocator's first offer, from the new
       ``next_same_*`` and ``next_tail_*`` of the front) nor the held beat's
       address. The banks assert ``read_never_refused`` and
       ``read_not_held_beat``. In-order blocked reads fall from 115.2 to
       44.1 a run and island reads from 28.7 to 15.7 (``egress-g``); the
       mean goes from 99.06% to 99.49%. The candidate's last form keeps the
       rule but forms it from registers: the drain reads a bank that holds a
       write or is loaded now only if the spine cannot load it in the next
       cycle, which it learns from the intake's registered banks of the
       segment's next beat (``moved_banks``, ``held_banks`` and the step
       flag ``banks_moved``), the spine's bank (``spine_banks``) and offer
       0's bank; a read then always takes the macros.
     - ``make egress-hold``; the sign-off's bench on the candidate
       (``hold-a``: 16 of 16 runs, ``bench_egress_pct`` 99.42; last form
       ``hold-b``: 16 of 16, 99.31)
   * - EG-5
     - The steering hint leaves out the drain's current beat (the plan:
       one to six beats ahead). A drain that waits on a write stays at its
       current beat, so its own bank drops out of the hint for as long as
       it waits, and the allocator goes on offering that bank to the spine
       page after page while other banks have free pages. Seen as long
       waits of island reads: up to 110 blocked island reads in one
       workload run of release 1.1 (seed 12), and 154 and 178 with the
       write holding alone (seeds 17 and 44, ``egress-g``), the two seeds
       under 99% there.
     - major
     - Fixed in release 1.2, with EG-4: the hint marks the bank of the current beat as
       well (``AHEAD_FROM`` 0). With both, at most 23 blocked island reads
       in a run, a mean of 99.50% and 1 of 96 seeds under 99% (98.93% at
       seed 78, ``egress-f``). Alone on release 1.1 it moves the mean by
       nothing (99.06%, ``egress-h``). The last form marks the bank of the
       page at hand in a register of its own (``drain_here``), which the
       allocator ORs with ``drain_busy``: at most 23 blocked island reads,
       none of 96 seeds under 99% (``egress-i``).
     - ``make egress-hold``
   * - EG-6
     - The candidate's ECO stage does not close. The read rule sits on the
       drain's issue path (the read's clash feeds ``consume`` and every
       register behind it), so the import takes 2,012 cells from the
       patched netlist, removes 1,723 and adds 1,103 isolation buffers; the
       stage's placement puts each new cell at the mean of its loads (or of
       its loads and drivers), without timing. Setup at SS was -856 ps
       after the edits and -334 ps after repair at ``u_drain.out_seq``
       (``eco-hold-a``), and -957 and -312 ps with loads and drivers
       (``eco-hold-b``); both were stopped in detailed routing. Synthesis
       of the patched copy estimates -138 ps on the same endpoint, against
       release 1.1's worst estimate of -213 ps elsewhere, so the logic's
       depth alone does not explain the loss.
       The rule was then recast from registers (EG-4's last form), and the
       stage was given cut points (a cut moves every load of the database
       nets that compute a kept net of release 1.0's function, such as the
       old clash, to the new net, so that the logic behind it stays), a
       timing-driven global placement of the new cells with every frozen
       cell locked, clock leaves chosen after that placement, and two repair
       rounds aiming at 12 ps. That reached setup +1.4 ps at SS and hold
       +21.1 and +7.1 ps (``eco-hold-c``), but a comparison of every
       register's next-state function between the patched netlist and the
       ECO's netlist found 28 that differ (the read token ``d_tok[0]``, the
       page FIFO's pointer and the blocked-read event), whose release 1.0
       logic read the clash by another route than the cut nets; the
       equivalence job ended inconclusive on ``d_tok[0]``. Taking those
       registers' cones anew cost setup (-21.1 ps) and left six cells
       beside new ones that break the placement padding (``eco-hold-f``);
       a cut at the issue signal instead (-4.2 ps, padding miss,
       ``eco-hold-d``) moved loads that release 1.0 shared with other
       logic, so that 114 registers differed (``eco-hold-e``).
     - major
     - Not closed as an ECO. The cuts need a next-state comparison in the
       stage itself, with every differing register taken anew, and the new
       cells a legalization that keeps the padding of the frozen cells
       beside them; setup is then within about 20 ps. The tools of these
       runs were on a work branch that did not land. Release 1.2 takes the
       change through a new layout instead.
     - runs ``eco-hold-a`` to ``eco-hold-f``
   * - EG-7
     - Sign-off mutant 4 on the candidate (``hold-a``) survives: bit 2 of
       ``seg_index`` inverted in ``seg_index != 8'd0`` of
       ``next_tail_valid``, which drops the tail-page term for a segment of
       two pages. No bench run has the drain read a bank that holds a write
       in the cycle in which the spine starts a tail page there, which is
       what the assertion ``read_never_refused`` would then catch.
     - moderate
     - Open: a bench case that drives that collision (an out-of-order
       segment of two pages whose tail page shares the bank that the drain
       reads at the segment's fifth beat), before the candidate is taken.
       The last form's mutant samples (``hold-b``, and release 1.2's) have
       no survivor in the new logic, which does not show that the case is
       covered.
     - --

Allocator offers and the page rule
----------------------------------

Release 1.1 breaks two rules of the interface specification (Pages and
pressure) at the pool's last pages and under host back-pressure. Each case
has a directed bench case in ``+test=pressure`` that fails on the RTL before
the fix and passes after it (runs ``lastpage-a`` to ``lastpage-c``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AL-1
     - A bank whose only free page has index 0 never offers it. The
       allocator compares each low's index with the page that the bank
       offers next without the low's found bit or the offer's valid bit,
       and an absent second low has index 0, so the page is ruled out as
       "on offer" in every cycle in which the bank ranks first or second.
       An in-order segment then waits at its second page for good (a hang),
       or, with one page free, islands are reclaimed for nothing after 8
       cycles.
     - critical
     - A low is ruled out as on offer only when the bank offers a page
       (``next_ok``) and the low is present.
     - ``+test=last_page`` and ``+test=last_page_floor``, each sweeping the
       64 pages of bank 0 as a last free page
   * - AL-2
     - An out-of-order segment of two or more pages is dropped with reason
       1 whenever offer 1 is missing, whatever the free pages: the decide
       stage counted a missing offer as pressure. Offer 1 is missing while
       every free page lies in one bank, and for single cycles when two
       banks have pages.
     - serious
     - The page rule alone decides. A segment that proceeds waits at
       decide for offer 0, and for offer 1 if it has two or more pages.
     - ``+test=floor_room`` and ``+test=floor_backpressure``; the tracker's
       assertion ``offers_come``
   * - AL-3
     - With AL-2 fixed, a segment waits at decide for as long as offer 1
       stays missing, so M-4's lasting wait returns. The RTL had no second
       offer from one bank, and a lone bank that already offers a page
       each cycle rules its two lowest pages out in turn, so it never has
       both to offer.
     - serious
     - Offer 1 is the second low of the one bank that has a page to offer
       (``alt_sel``). While decide waits for two pages (``pair_wait``, a
       register of the tracker), a lone bank with a low on offer offers
       nothing for a cycle and both lows in the next.
     - ``+test=floor_room`` (all free pages in one bank, and one bank left
       alone after a take); ``offers_come``; the intake's ``offer_comes``
   * - SC-1
     - Release 1.1's ECO adds 52 registers (the clear's index, its copies
       beside the macros and its reset hold) as plain flops, off the scan
       chains, and the placement check's flop test reads only the placed
       design of release 1.0.
     - moderate
     - Release 1.2 is a new layout, in which the clear's registers are
       scan flops on the chains. ``make check-scan`` applies the placement
       check's chain rules to the final database, in CI and among the own
       checks.
     - ``make check-scan``, seen to fail on a copy of the final DEF with one
       plain flop
