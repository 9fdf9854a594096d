ECO 1: four-state cleanliness
=============================

Release 1.0 (commit 12bfd5b, layout of ``route-18``) passes every bench run
in two-state simulation. A chip's gate-level simulation starts with every
flop and memory word unknown, and there release 1.0 did not hold. This ECO
finds each case, fixes the design as a functional change on the routed
release 1.0 database, and becomes release 1.1.

The failing case
----------------

``make fourstate-rbm`` runs the twelve bench runs of release 1.0's RTL with
every register and memory word unknown (run ``fourstate-1.0``, working tree
of commit cea14f8, whose RTL is release 1.0's). Ten runs fail::

   run             result  first failing item
   workload        FAIL    assertion rbm_bank.sv:284 g_bank[1].u_bank.read_upper_zero at 1178175 ps
   cutthrough      PASS    -
   islands         FAIL    R1 u_front.u_intake.busy_if_moved at cycle 2377
   backtoback      FAIL    R1 u_front.u_intake.busy_if_moved at cycle 35439
   pressure        FAIL    R1 u_front.u_intake.busy_if_moved at cycle 35149
   stall           FAIL    R1 u_front.u_intake.busy_if_moved at cycle 2586
   contexts        FAIL    R1 u_front.u_intake.busy_if_moved at cycle 273
   apb             FAIL    R1 u_front.u_intake.busy_if_moved at cycle 7109
   core_reset      FAIL    assertion rbm_bank.sv:284 g_bank[4].u_bank.read_upper_zero at 339135 ps
   apb_reset       FAIL    assertion rbm_bank.sv:284 g_bank[3].u_bank.read_upper_zero at 490245 ps
   reset_crossing  PASS    -
   random_start    FAIL    assertion rbm_bank.sv:284 g_bank[2].u_bank.read_upper_zero at 727605 ps

In ``+test=islands`` the unknown reaches ``seg_tready`` and ``sts_valid`` at
cycle 3555 and the bench fails; in ``+test=random_start`` ``seg_tready``
is unknown from cycle 6007. The routed netlist of release 1.0 runs in the
simulator with the kit's cell models (RTL assertions do not exist there):
every run passed its bench with no unknown output, and every run failed on
registers, the same intake registers at cycle 2377 of ``+test=islands``
among them (the check's first version, which also judged data registers).

Causes
------

Each unknown was traced back through the check's record, which lists the
first cycle at which each register goes unknown, and a waveform of the run.
The design review's Four-state cleanliness section has each case.

- A segment of context 124, never opened, reaches the tracker's decide
  stage at cycle 2376 of ``+test=islands``. Its ``exp`` and island fields
  come from table words never written since power-up, so the kept length
  and front trim of the dropped segment are unknown, and the intake's
  link-write forecast (``busy_if_moved``, ``pending_if_moved``) reads the
  kept length without looking at ``hdr_store``. In silicon the words hold
  power-up data, so this is a read of a word that the design never wrote,
  and a random kept length can hold ``seg_tready`` low for a cycle.
- The drain's chained link read asks for the link of the next page before
  the intake has written it, which the written flag taken a cycle later
  discards. On a page never written since power-up the bank's check
  ``read_upper_zero`` sees the unknown macro word. It fires with a
  two-state random start too.
- Before the first reset of ``+test=random_start`` the allocator's, banks'
  and drain's checks fire 15,053 times, since they wait only for the
  synchronized reset to be known. The interface specification leaves that
  state undefined.

The patch
---------

``eco/rbm_eco1.patch`` (six RTL files) is applied by ``make eco-design`` to
a copy in ``build/eco1/design``:

- After each core reset a 7-bit index steps through the 128 words of the
  five table macros, which the tracker writes with zeros, and every bank
  writes zeros to the link word that the index's low six bits name. The
  clear is registered again beside each macro and drives its write pins
  through a gate. The unit reset registers take ``core_rst``, its register
  copy that starts the clear, or the clear, so every unit is held in reset
  for 129 more cycles and its own writes are idle; the tracker's and the
  bank's assertions check this. ``seg_tready`` first rises 131 cycles after
  the synchronizer releases the core reset (2 in release 1.0).
- The allocator's, banks' and drain's checks start at the first reset.

The patched copy passes the sign-off's bench check in two states (16 of
16) and the four-state check in all twelve runs. Its synthesized netlist is
EQUIVALENT to the patched RTL (``make eco-equiv``). Registers without a
reset value that take an unwritten flop-queue entry while their valid flag
is low (about 26) remain, and are counted but not judged.

The ECO stage
-------------

``flow/eco_patch.tcl`` (``make eco-layout``) starts from release 1.0's
repaired database (``build/rbm/flow/6_eco.odb``). ``scripts/eco_cones.py``
copies the fan-in cone of each of the 604 endpoints in
``eco/rbm_eco1.endpoints`` from the patched netlist back to registers,
macro outputs, ports and nets that compute the same function, and removes
the release 1.0 gates left driving nothing. Every read net whose driver has
under 250 ps of setup slack gets a buffer beside its driver, so that the new
loads do not slow the frozen paths. New cells are placed beside their loads
and legalized in free sites with every release 1.0 cell locked; repair may
resize release 1.0's logic cells in place and puts back any cell that it
moved. The final views come from ``flow/final.tcl`` in ``build/eco1/flow``.

Runs, in order (``eco1-a`` to ``eco1-i`` in the run table):

======== ================================================ ===================================
Run      Change                                           Outcome
======== ================================================ ===================================
eco1-a   first patch: the tracker takes no bit of an      setup -124.5 ps at SS on
         unopened context from the tables                 ``s1_from_table``: the open-bit mux
                                                          already ends late
eco1-b   table clear, cells at the mean of their pins     -181.8 ps after repair; four tie
                                                          cells removed outside the sweep
eco1-c   cells beside their loads                         -667.6 ps: one clear register drove
                                                          every macro across the die
eco1-d   the clear registered beside each macro           -49.8 ps on release 1.0's tracker
                                                          paths: new loads on their drivers
eco1-e   buffers on read nets under 250 ps                -1.7 ps on ``s3_highest[3]``
eco1-f   release 1.0's logic cells may be resized         -0.1 ps; repair moved cells
eco1-g   repair to +5 ps, moved cells put back            put-back cells overlapped resized
                                                          neighbours
eco1-h   put back at their own size and orientation       +2.0 ps at SS, hold +7.2 ps at FF,
                                                          0 router markers; sign-off: one
                                                          slew pin at 322.2 ps (limit 320)
eco1-i   repair keeps 10% of each slew limit in hand      +2.6 ps at SS, hold +7.2 ps at FF,
                                                          0 router markers
======== ================================================ ===================================

Figures of ``eco1-i`` (``build/eco1/flow/6_eco.rpt`` and ``6_final.rpt``):

=============================== ================== =====================
Figure                          Release 1.0        ECO 1
=============================== ================== =====================
Setup at SS (flow)              +3.6 ps            +2.6 ps
Hold at FF (flow)               +6.8 ps            +7.2 ps
Setup at FF, hold at SS (flow)  +132.8, +21.4 ps   +132.8, +22.0 ps
Router markers                  0                  0
Cells added                     --                 808 (52 registers,
                                                   162 read-net buffers)
Cells removed                   --                 280
Cells moved                     --                 0
Cells resized in place          --                 24
Nets rerouted                   --                 1,470 (stage)
Fillers taken out               --                 3,017 (1,035 new)
=============================== ================== =====================

The sign-off's frozen check passes on ``eco1-h`` and ``eco1-i``: ports,
pins, pin order, outline and the V7, M8, V8 and M9 layers unchanged, with
the 280 removed cells and 52 added registers listed under ``except``
(``scripts/eco_frozen_except.py`` writes the list from the two DEFs).
The routed netlist of ``eco1-i`` is EQUIVALENT to the patched synthesized
netlist (``make eco-equiv-layout``, 2.4 minutes), which is EQUIVALENT to the
patched RTL; a direct job against the RTL ended undecided after 13 minutes
(``make eco-equiv-layout-rtl``). The four-state check passes all twelve
runs on the routed netlists of ``eco1-f``, ``eco1-h`` and ``eco1-i``; on
``eco1-i`` it ran within ``make own-checks-eco1`` (working tree of commit
d4afc7c), which passed all twelve own checks: GDS merge, conformance at zero
on each rule, clock report (SS insertion 328.7 to 414.5 ps, skew 34.6 ps,
macro advance 98.5 to 113.4 ps, spread 14.8 ps; FF skew 25.2 ps, spread
11.9 ps), outline (64.80% routed), pin edges, Vt mix (16.42% SLVT of
113,948 cells), route check, scan shift, the bad-input tests, the
four-state reset check, the four-state check of the RTL and the netlist,
and its bad inputs.

The first whole sign-off of ``rbm_eco1`` ran on ``eco1-h`` in a clean
checkout of commit cea14f8 (the layout of ``eco1-h``) and was stopped after its
layout checks: lock, size, design, structure, bench, coverage, placement,
frozen, mutants (survivors 7, 25, 94 and 108), rtl, gatesim, equiv, DRC,
crossings, grid, LVS, macros, parasitics, slack (every corner and mode),
corners and IR passed; electrical failed on one slew pin (``eco1_119251/A1``
at 322.2 ps at SS, limit 320 ps), which ``eco1-i`` mends. Mutant 25 got the
bench case that bridges every ordered pair of island slots.

The whole sign-off of ``rbm_eco1`` with ``--record`` ran on ``eco1-i`` in a
clean checkout of commit d4afc7c (13:48 to 15:42 UTC,
``signoff_eco1.txt``): 28 checks passed, among them frozen (the listed
removed cells and added registers), equivalence, rtl, DRC, LVS, routing,
electrical (worst slew 282.3 ps), IR (VDD 1.84%, VSS 1.95%) and slack
(setup +0.9 ps at SS on ``dma_tready`` to the drain's output clock gate,
+88.3 ps at TT, +134.4 ps at FF; hold +7.2 ps at FF), mutants 29 of 30 and
18 of 20, coverage 100% of lines and 99.6% of branches. It failed one goal:
the workload's egress is 98.63% against 99% (release 1.0: 99.10%), which now
stands in ``signoff/pending``. Power at the workload is 339.6 mW (339.8 mW
in release 1.0).

The bench of commit 78fa968 adds core resets at ten points of a context
reclaim to ``+test=core_reset``. The sign-off's function checks (``--only
lock,design,bench,mutants,coverage,gatesim``, without ``--record``) passed
on it at both levels in the working tree of commit c98fff9 (17:51 to 18:03
UTC): bench 16 of 16, coverage, the gate-level bench 24 of 24, mutants 28
of 30 and 18 of 20 at release 1.0 (survivors 7, 27, 94 and 108) and 29 of
30 and 18 of 20 at release 1.1 (survivors 7, 94 and 108), egress 99.10%
and 98.63% as before. Mutants 94 and 108 were traced at both levels with
the bench's monitors on copies of the RTL: they only delay the drain's
knowledge of its next pages, and no check grounded in the specification
sees them (``signoff/pending``).

Egress over many seeds
----------------------

The workload's egress is the one goal that release 1.1 missed (98.63% at
the bench's seed, release 1.0 99.10%). ``make egress``
(``scripts/egress_study.py``) runs the workload of each release with 96
bench seeds (``+seed=1`` to ``96``, the design starting from zeros as in the
sign-off's bench simulator; seed 1 gives the sign-off's figures exactly) and
appends a probe to a copy of the bench that counts, in the measurement
window, every drain issue slot that sends no beat, by cause. For each
blocked in-order read it also records how the written page that blocked it
was taken. ``make check-egress`` sees the study fail on three bad inputs (no
design, a change that matches nothing, a drain that never advances).

Runs ``egress-a`` (release 1.0) and ``egress-b`` (release 1.1), on the
RTL of commit 356814c and its patched copy:

=================================== ============ ============
Figure, 96 seeds                    egress-a     egress-b
=================================== ============ ============
Egress mean (sd)                    99.12 (0.16) 99.06 (0.16)
Lowest, highest                     98.72, 99.45 98.54, 99.34
Seeds under 99%                     23           26
Seed 1 (the bench's)                99.10        98.63
Lost slots a run, in the window     148.3        157.7
... in-order read met a write       109.2        115.2
... island read met a write         27.7         28.7
... no job to send                  11.4         13.8
In-order reads blocked by the page
... an island's tail page           60.8         63.1
... a segment's first page          21.0         22.7
... a page taken while streaming    27.4         29.3
=================================== ============ ============

Every slot that the drain loses is a blocked read or an empty job queue,
apart from 13 (release 1.0) and 20 (release 1.1) slots over the 96 seeds
in which an island's page FIFO was empty. No slot waits for the link
reader, the capture or the replay buffer. The
ingress takes a beat every cycle, so a lost slot is never made up within the
window, and the figure is one minus the blocked share. Both releases lose
the same share within the spread of the seeds (the difference of the means
is 0.06 points, about 2.4 standard errors; the two releases see different
random traffic at the same seed, because the clear's 129 cycles move the
bench's random stream). Release 1.0 also misses the goal at 23 of 96 seeds,
so its pass at the bench's seed does not hold with margin either.

More than half of the in-order reads that meet a write meet an island's
tail page. The tracker takes that page at the decide stage, from the
allocator's second offer, because the island entry needs it (the
specification's Pages of a segment), and the segment writes it 5 to 63
cycles later. The allocator's steering, which reads the drain's plan for
the next few cycles, cannot know where the drain reads by then, so the page
lands in the drain's bank about as often as chance gives (one bank of
five). The rest are pages taken a cycle before their first write. An
earlier form of this record put them down to the steering's fallback; the
probe's later count (``egress-b`` again, on the probe of this record's
commit, every other figure unchanged) says that only 7.6 a run met a bank
that the drain's hint marked when the offer was ranked, and 44.5 a bank
that it did not mark: the drain learns its next in-order page only once the
page's first beat is written, or by a link read about a page ahead, so the
hint often lacks the page that the drain reads five cycles on (design
review, EG-3).

Three changes to the steering, each run on a copy of release 1.1's RTL
(``--change``), moved the mean by less than the seeds' spread:

======== ======================================================= ======= ========
Run      Change                                                  Mean    Under 99
======== ======================================================= ======= ========
egress-c the last cycle's takes alone count as near              99.09   25 of 96
egress-d no bank counts as near                                  99.09   23 of 96
egress-e the drain's busy window one beat longer (``AHEAD_TO``)  99.07   27 of 96
======== ======================================================= ======= ========

Counting every read blocked by a tail page as a beat, which bounds what
any fix of the tail page can gain, gives release 1.1 a mean of 99.44%,
99.14% at the bench's seed and 2 of 96 seeds under 99% (release 1.0:
99.48%, 99.41%, none under). So the goal needs the island's tail page taken
when it is first written,
with the island entry completed then, or a steering that knows the drain's
reads further ahead. Both change the tracker or the drain beyond what the
frozen layout's thin margins take in this ECO, and neither is done. The
bench's own figure is kept as it is: the goal stays missed in
``signoff/pending`` with these figures.

A candidate: write holding in the banks
---------------------------------------

The study's count of lost slots led to a change that is not in release
1.1: most reads that waited met the last beat that the spine wrote into a
bank, so a bank's write register now holds its beat while the drain reads
the bank and writes it in the first cycle without a read (design review,
EG-4), and the drain's steering hint marks the bank of its current beat,
which a waiting drain had left out so that the allocator kept offering that
bank to the spine (EG-5). The candidate is ``eco/rbm_eco1_hold.patch``:
release 1.1's patch with both changes, applied to a copy of release 1.0's
RTL by ``make egress-hold``. Runs ``egress-f`` to ``egress-h`` (96 seeds,
the working tree of this record's commit):

======== ================================== ====== ====== ========= ========= ======== =======
Run      Design                             Mean   Seed 1 Under 99  In-order  Island   No job
                                                                    blocked   blocked
======== ================================== ====== ====== ========= ========= ======== =======
egress-b release 1.1                        99.06  98.63  26 of 96  115.2     28.7     13.8
egress-f candidate (``make egress-hold``)   99.50  99.42  1 of 96   47.2      11.6     24.8
egress-g candidate, hint as in 1.1          99.49  99.40  2 of 96   44.1      15.7     25.0
egress-h release 1.1, hint at the           99.06  98.84  33 of 96  115.4     28.1     14.1
         current beat
======== ================================== ====== ====== ========= ========= ======== =======

Blocked reads are a run's mean in the measurement window. Of the in-order
reads that still wait on the candidate, 33.7 a run meet a tail page that
the spine writes over several beats while the drain reads its bank, and
5.8 a page taken in the last five cycles that the hint did not mark (44.5
on release 1.1). The drain now catches up with its job queue more often, so
more of its slots find no job. The one seed under 99% (seed 78, 98.93%) has
68 blocked in-order reads.

The sign-off's own function checks of the candidate (``hold-a``: ``make
eco-bench`` on commit f167ff9 of a work branch that did not land, whose ECO patch
is the candidate) passed: lock, design, bench 16 of 16 with
``bench_egress_pct`` 99.42, coverage 3 of 3, mutants 2 of 2 items with
survivors 4 and 7 (all draw) and 94 and 108 (control draw). Survivor 4 is
new: it drops the tail-page term of ``next_tail_valid`` for segments of two
pages, and no bench run drives the collision that the assertion
``read_never_refused`` would then catch (design review, EG-7). The
four-state check, the gate-level runs and the equivalence check were not
run on the candidate.

Its ECO stage did not close (EG-6). The read rule sits on the drain's issue
path, so the import takes 2,012 cells (1,723 removed, 1,103 isolation
buffers), and the stage places new cells by the mean of their loads without
timing: setup at SS was -856 ps after the edits and -334 ps after repair at
``u_drain.out_seq`` (``eco-hold-a``), and -957 and -312 ps with cells placed
by loads and drivers (``eco-hold-b``, ``RBM_ECO_PLACE_BY=both`` on that
branch). Both runs were stopped in detailed routing.

The candidate's last form
-------------------------

The rule was then recast for the issue path (design review, EG-4 to EG-6):
the drain forms each read's clash from registers and bank decodes, with the
spine's valid flag and the intake's step flag entering last; the intake
registers the banks of the segment's next beat for both outcomes of a step
(``moved_banks``, ``held_banks``, ``banks_moved``) and the spine's bank
(``spine_banks``); the allocator exports offer 0's bank and ORs the drain's
bank at hand (``drain_here``) into its hint. The bank presents every read
to its macros, and the drain never reads a bank that the spine may load
while it holds a beat. The function is unchanged from the first form within
the study's figures: ``egress-i`` (96 seeds, this record's patch) gives a
mean of 99.50% (sd 0.15), no seed under 99% (lowest 99.09% at seed 78) and
99.31% at the bench's seed, with 49.3 blocked in-order reads, 11.3 blocked
island reads and 23.8 slots without a job a run. The sign-off's function
checks of it (``hold-b``, ``make eco-bench`` on the branch) passed: bench
16 of 16 (``bench_egress_pct`` 99.31), coverage 3 of 3, mutants 2 of 2 items
with survivors 7, 94 and 109.

The ECO stage was given, on that branch, cut points in the
cone import (the database nets that compute a kept net of release 1.0's
function, such as the old clash, give their loads to the new net, and the
logic behind them stays), a timing-driven global placement of the new cells
with every frozen cell locked, clock leaves chosen after that placement
(leaves chosen before it had left new registers 80 ps late), and two repair
rounds aiming at 12 ps. ``eco-hold-c`` reached setup +1.4 ps at SS (hold
+21.1 and +7.1 ps, no router marker), and was still wrong: comparing the
next-state function of every register between the patched netlist and the
ECO's netlist by random simulation (``scripts/eco_next_state.py`` on the
branch) found 28 registers that differ, the read token ``d_tok[0]``, the page
FIFO's pointer and the blocked-read event, whose release 1.0 logic read the
clash by a route other than the cut nets, and the equivalence job ended
inconclusive on ``d_tok[0]``. Taking those registers' cones anew cost setup
(-21.1 ps, ``eco-hold-f``) and left six cells that break the placement
padding beside new cells; a cut at the issue signal instead missed setup by
4.2 ps and the padding too (``eco-hold-d``), and moved loads that release
1.0 shared with other logic (114 registers differed, ``eco-hold-e``). None of these stage changes is in release 1.1, whose ECO
stage rebuilds eco1-i as before.

Not checked or open
-------------------

- The workload's egress of release 1.1 misses its goal at the bench's seed,
  so release 1.1 is not signed off. The next section measures the figure
  over many seeds and finds its cause; the candidate after it meets the
  goal on the RTL over all 96 seeds but has no closed layout: its last ECO
  tries either missed setup by 4 to 42 ps or, at +1.4 ps, were not
  equivalent to the patched RTL.

- The direct equivalence job of the routed netlist against the patched RTL
  is undecided; the proof goes through the synthesized netlist.
- The global router's report in the ECO's folder counts only the ECO's own
  incremental route (14 gcell edges); release 1.0's 3,969 edges stand.
- A core reset during a context reclaim is now a case of
  ``+test=core_reset`` (design review, EC-7); it covers a reclaim of
  another context's one island, not reclaims across several contexts or of
  the waiting segment's own islands.
