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

Not checked or open
-------------------

- The workload's egress of release 1.1 misses its goal by 0.37 points, so
  release 1.1 is not signed off. The workload run with seeds 1 to 6 in the
  four-state simulator (poppy, ``+seed=N``) gives:

  ====== ============= =============
  Seed   Release 1.0   Release 1.1
  ====== ============= =============
  1      99.10%        98.63%
  2      99.22%        99.19%
  3      99.15%        99.16%
  4      98.99%        99.13%
  5      98.77%        99.22%
  6      99.02%        98.84%
  mean   99.04%        99.03%
  ====== ============= =============

  The figure follows the random traffic's alignment, which the clear's 129
  cycles shift, and release 1.0 misses the goal at seeds 4 and 5 too. The
  bench's figure rests on one seed.

- The direct equivalence job of the routed netlist against the patched RTL
  is undecided; the proof goes through the synthesized netlist.
- The global router's report in the ECO's folder counts only the ECO's own
  incremental route (14 gcell edges); release 1.0's 3,969 edges stand.
- No bench run applies a core reset during a context reclaim.
