Runs
====

One row per run that decided something. Slack is setup at SS in the
functional mode with the SDC's derates: for placement runs from the
placement stage's own report (``3_place.rpt``), before the clock tree, and
for routed runs from the final stage's own extraction (``6_final.rpt``),
with the sign-off's figure below the table where the whole sign-off ran.

======== ======== ===== ========= ======== ======== ======= ========== ======= ================================
Run      Commit   Banks Stage     WNS (ps) TNS (ns) Hold    Overflow   DRC     Placed util / cells
======== ======== ===== ========= ======== ======== ======= ========== ======= ================================
trial-8  ed619bd  8     synthesis --       --       --      --         --      103,500 cells
trial-5  ed619bd  5     synthesis --       --       --      --         --      91,945 cells
place-8  f6247df+ 8     placement -41.0    -9.5     not run 2,052 (1)  not run 65.34%, 121,001 cells
place-5a snapshot 5     placement -98.3    -24.3    not run 3,418 (1)  not run 65.11%, 90,552 cells
place-5b ab5418f  5     placement -124.1   -128.1   not run 2,998 (1)  not run 65.18%, 89,831 cells
place-5c 2c99935  5     placement -48.3    -12.8    not run 5,828 (1)  not run 65.15%, 92,326 cells
route-1  2c99935  5     routed    --       --       --      18% (2)    44,005  --
route-2  snapshot 5     routed    --       --       --      19%        40,374  --
route-3  d17d4bf  5     final     -63.2    -0.7     -36.9   8%         35,147  65.7%
route-4  d17d4bf  5     final     -80.7    -1.3     -53.7   7%         30,010  --
route-5  ef924c7  5     final     -35.4    -0.1     -46.2   2.6% (3)   10,996  65.60%, 94,263 cells
route-6  snapshot 5     routed    --       --       --      --         16,861  stopped
route-7  69e88a3+ 5     final     -87.4    -6.5     +0.8    10,269     9,724   63.58% placed
place-r8 20851b0+ 5     placement -1297.4  -1532.7  not run 10,145 (1) not run 64.42%, stopped
route-9  20851b0+ 5     final     -106.8   -25.0    -4.8    10,269     12,295  63.68% placed
route-10 7009b79  5     final     -50.5    -16.3    +6.4    10,777     12,146  63.68% placed
route-11 d2f7ef3+ 5     final     -56.5    -33.2    +5.4    10,514     12,340  63.69% placed
route-12 d2f7ef3+ 5     repair    -140.0   --       +4.0    --         --      63.61%, stopped
route-13 90bb30f+ 5     final     +18.6    0.0      +7.3    4,484      848     63.89% placed
route-14 9c775d7  5     final     +11.4    0.0      +7.0    3,588      0       63.79% placed
route-15 9c775d7+ 5     final     -17.5    -1.1     +7.5    4,494      81      63.86% placed
route-16 9c775d7+ 5     final     +10.7    0.0      +6.2    4,071      0       63.79% placed
route-17 8435686  5     final     +2.9     0.0      +7.5    4,470      0       63.86% placed
probe-17 3ac1367  5     global    --       --       --      4,532 (4)  not run 63.86% placed
route-18 f715599  5     final     +3.6     0.0      +6.8    3,969      0       63.86% placed
eco1-a   snapshot 5     eco final -124.5   -6.7     +6.8    1 (5)      0       route-18, 268 cells added
eco1-b   snapshot 5     eco       -181.8   --       +7.2    --         --      stopped: 4 ties removed
eco1-c   snapshot 5     eco final -667.6   -64.4    +7.2    14 (5)     0       route-18
eco1-d   snapshot 5     eco       -49.8    --       +7.2    --         --      stopped: a frozen cell moved
eco1-e   snapshot 5     eco       -1.7     --       +7.2    --         --      stopped: a frozen cell moved
eco1-f   snapshot 5     eco final -0.1     -0.0     +7.2    14 (5)     0       route-18, 798 cells added
eco1-g   snapshot 5     eco       +3.2     --       +7.2    --         --      stopped: overlaps after put-back
eco1-h   68c2f1d  5     eco final +2.0     0.0      +7.2    14 (5)     0       route-18, 798 added, 0 moved
eco1-i   e870451  5     eco final +2.6     0.0      +7.2    1 (5)      0       route-18, 808 added, 0 moved
rel12-1  df007b3  5     tree      --       --       --      --         --      64.09%, stopped: scan restitch
rel12-2  12c7b05  5     final     -0.4     -0.0     +7.6    4,190      0       64.09% placed
rel12-3  43cea28  5     final     +3.6     0.0      +6.8    4,185      0       63.99% placed
rel12-4  63ad62e  5     final     +2.4     0.0      +6.5    4,904      0       64.18% placed, 94,382 cells
rel12-5  63ad62e+ 5     repair    +2.4     --       +6.5    --         --      rel12-4, three repair rounds
======== ======== ===== ========= ======== ======== ======= ========== ======= ================================

(1) Horizontal gcell edges over capacity in the placer's routability
estimate, mostly by one to three tracks in the spine between the rows.
(2) Share of the die that the global router finds over what detailed
routing can fill, with the routing stage's layer adjustments. From
``route-7`` on, the column counts the gcell edges over capacity after the
routing stage's last global route. (3) From trial
e6, the same placement. Up to ``route-6`` slack is the final stage's own
figure, which timed the routed wires with pin loads only
(``correlation.rst``); from ``route-7`` on it is read from the final SPEF
at each corner, and hold is the worst at FF. (4) Entries in the congestion
report of one global route of route-17's tree database at four threads with
every rail via stack; 3,742 with two stacked lines of each net in each
column of M9 lines and 4,039 with one (``routing.rst``, the grid's columns).
(5) The ECO's own incremental global route only; release 1.0's 3,969 edges
stand under it.

The whole sign-off ran on ``route-5``, and on ``route-3`` until route-5
superseded it during the constraint audit. On ``route-5`` it
found setup at SS -120.7 ps (1,672 endpoints), hold at FF -1.9 ps (one
endpoint) and met hold at SS; ``signoff_route5.txt`` holds an excerpt.

``route-2`` ran on a snapshot of the RTL with the read chain but before the
link macro registers, and ``route-6`` on the tree of commit ef924c7 with
port buffers and repair margins, which were taken back.
``place-8`` ran on the working tree of commit f6247df with the front of
that time; ``place-5a`` ran on an uncommitted snapshot of the tree during
the front's rework. Both are recorded because they decided the bank count
and the next timing work. Records: ``trial_synthesis.rst``,
``placement.rst``, ``routing.rst``.

``route-7`` ran the RTL of commit 69e88a3 with the new repair stage (the
layout tool's own routed repair at the time), port buffers and the final
SPEF read back. ``place-r8`` added placement regions for the banks to the
RTL of commit 20851b0 and was stopped at placement (``correlation.rst``
and the plan's channel and spine budget). ``route-9`` ran the RTL of
20851b0 with the flow of commit 12eadb6. ``route-10`` is the CI run of
commit 7009b79 (RTL of 77ec487, which synthesizes to the same netlist as
20851b0, so its layout up to routing equals ``route-9``'s), whose repair
stage runs plain repair with incremental routing. ``route-11`` and
``route-12`` tried two ways of keeping a buffer at every port on the tree of
commit d2f7ef3: every port buffer marked dont_touch from before the first
placement (``route-11``), and buffers put only on the ports that still met
logic after placement repair (``route-12``, 1,176 ports, stopped after the
first repair round at -140.0 ps). Both were taken back. Records for these
runs: ``correlation.rst`` and ``closure.rst``.

``route-13`` moved the table macros out of the spine to the north-west
corner and held each pair's write and read registers to the pair's channel
during global placement (working tree of commit 90bb30f). Its write bus still
crossed the payload rows, so ``route-14`` holds the write registers at the
channel mouths instead. ``route-14`` was first run in a working tree and then
as the CI run of commit 9c775d7, which gave the same figures at every stage
(placement -12.3 ps and 4,748 congested edges, tree +0.8 ps, 266 markers
after detailed routing, 3,588 gcell edges over capacity); the table shows
the CI run. ``route-15`` is route-14 with every placement port buffer marked
dont_touch, a fourth try at the port buffers, and was taken back. Placement
congestion from ``route-13`` on is counted with the routing stage's layer
adjustments; on route-10's placement that count is 10,477 edges. Record:
``routing.rst``, section on the spine and the rows.

``route-16`` and ``route-17`` build the clock tree of SLVT buffers and stitch
each scan chain again after the tree, leaf by leaf (``route-14``'s LVT tree
reached 461 ps at SS, over the 450 ps budget, and carried 7,158 hold buffers
on scan links). ``route-16`` starts from route-14's placement and
``route-17`` from a placement that keeps every port buffer (dont_touch). A
first try of the SLVT tree alone on route-14's placement left 60 router
markers; a first restitch moved a shared inverter behind a ``dma_tdata``
register with the chain's end and failed the equivalence check, and was
fixed before both runs. Own checks on the two:

=================== ====================== =======================
Check               route-16               route-17
=================== ====================== =======================
Clock report        FAIL: macro advance    PASS (insertion 315.6
                    spread 22.2 ps at SS   to 387.8 ps at SS,
                    (limit 20)             spread 10.6 ps)
Conformance         PASS (clock layers 0)  FAIL (clock layers 28)
Hold buffers        3,113, 704 on scan     1,936, 775 on scan
                    links                  links
Equivalence         EQUIVALENT             EQUIVALENT
Scan shift          PASS                   PASS
Route check         PASS                   PASS
=================== ====================== =======================

``route-17`` became the flow of commit 8435686.

``probe-17`` binned route-17's overflow by the grid's M9 columns and
global-routed its tree database with fewer rail via stacks in each column:
the walls that the stacks make in the spine are the cause of nearly all the
overflow, and thinning them only narrows them, so the overflow stays open
(``routing.rst``, the grid's columns). ``route-18`` routes the clock nets above
the leaf buffers at the plain width and spacing, from route-17's tree
database, since the double spacing had kept two trunk nets from passing a
column on M6. It ran first in a working tree and then as the CI run of
commit f715599.


The layout of ``route-18`` was built again from an empty build folder by the
CI run of commit 98350a4 (later commits changed no input of it), which gave
the same final figures (setup +3.6 ps at SS, hold +6.8 ps at FF, 3,969 gcell
edges over capacity, no router marker). ``make signoff`` on that build ran
every own check and the whole sign-off with ``--record``: SIGNOFF PASS,
28 checks passed, setup at SS +1.7 ps, hold at FF +6.7 ps, IR drop 1.84%
and 1.95% (``signoff_route18.txt``, ``closure.rst``). The release run,
``make release`` in a clean checkout of commit 12bfd5b (which holds that
record), on the same build, gave SIGNOFF PASS with 29 checks passed, its
record check among them, every figure equal to the recorded one
(``signoff_release.txt``): that commit is release 1.0. The hand-off views
were built again on the build of the CI dry run of commit f91f014 (same
DEF) and read back with no miss (``handoff.rst``).

The ``eco1`` runs are the first functional ECO, on route-18's repaired
database, from the patch's first form to the committed stage
(``eco1.rst``). ``eco1-a`` to ``eco1-g`` ran in a working tree on the way
to commit 68c2f1d, and ``eco1-i`` adds the slew margin that the first whole
sign-off of ``eco1-h`` asked for; those marked stopped ended at the stage's own check
that no cell of release 1.0 moved, before the final views. Slack is the
stage's own figure after repair where the stage stopped, and the final
extraction's otherwise. ``fourstate-1.0`` is the four-state check of
release 1.0's RTL, which fails ten of the twelve runs (``eco1.rst``).


``make signoff`` ran as one command in a clean checkout of commit 95332a5
with an empty build folder (16:37 to 20:34 UTC, ``signoff_make.txt``). It
rebuilt route-18 and eco1-i with final DEFs identical byte for byte to the
earlier ones, passed the own checks of both (10 and 12), and gave SIGNOFF
PASS for ``rbm`` and SIGNOFF OPEN for ``rbm_eco1`` (the egress goal, 98.63%),
every recorded figure unchanged. Its recipe read the open verdict as a
pass, which commit d5d8077 mends.

The ``rel12`` runs are release 1.2's new layout of the RTL with release
1.1's clear, the write holding of the egress candidate and the allocator's
fixes (``release12.rst``), on the flow of release 1.0 with the scan
restitch through CKINV repeaters. ``rel12-1`` stopped in the clock tree
stage, where the restitch did not follow a chain through a CKINV;
``rel12-2`` had the bank fix and a four-state miss in the intake still
open; ``rel12-3`` is the RTL of commit 43cea28; ``rel12-4`` adds the
allocator's fix for a lone bank (AL-3) and is release 1.2's layout. Its
synthesis gave 94,382 cells against 93,314 for ``rel12-3`` from a small
change. ``rel12-5`` took ``rel12-4``'s routed database through a third
repair round, which gained nothing (+2.4 ps), so the flow keeps two.

The ``egress`` runs are ``make egress``: the workload of each release with
96 bench seeds and a probe of the drain's lost slots (``eco1.rst``, Egress
over many seeds). They ran on the RTL of commit 356814c, which is release
1.0's frozen RTL and its patched copy, in a working tree.

======== =========================================== ======= ====== ========
Run      Design                                      Mean    SD     Under 99
======== =========================================== ======= ====== ========
egress-a release 1.0                                 99.12%  0.16   23 of 96
egress-b release 1.1                                 99.06%  0.16   26 of 96
egress-c release 1.1, near is the last cycle's takes 99.09%  0.16   25 of 96
egress-d release 1.1, no bank is near                99.09%  0.18   23 of 96
egress-e release 1.1, busy window to 7 beats         99.07%  0.16   27 of 96
egress-f candidate: write holding and the hint's     99.50%  0.16   1 of 96
         current beat (``make egress-hold``)
egress-g candidate without the hint's current beat   99.49%  0.19   2 of 96
egress-h release 1.1 with the hint's current beat    99.06%  0.15   33 of 96
egress-i candidate, last form (``make egress-hold``) 99.50%  0.15   0 of 96
egress-j release 1.2 (``make egress``, 63ad62e)      99.50%  0.15   0 of 96
======== =========================================== ======= ====== ========

``egress-f`` to ``egress-h`` ran on the working tree of commit 98bb605:
``egress-f`` is ``make egress-hold``, which applied the candidate patch
``eco/rbm_eco1_hold.patch`` in its first form (release 1.1's patch with the
write holding of the design review's EG-4 and EG-5) to a copy of release
1.0's RTL; ``egress-g`` and ``egress-h`` add one ``--change`` each
(``AHEAD_FROM`` back to 1 on the candidate, and to 0 on release 1.1).
``egress-i`` is ``make egress-hold`` on the candidate's last form, the
patch of commit 7eaa15a, which release 1.2 takes into its RTL. Its function
checks and the tries of the ECO stage ran on a work branch that did not
land, whose ECO patch is the candidate (``hold-a``, ``eco-hold-a`` and
``eco-hold-b`` on commit f167ff9 with the first form; ``hold-b`` and
``eco-hold-c`` to ``eco-hold-f`` on the last form and the stage's new
tools, commits 3697070 to 704362e):

========== ============================================================ ==========================================
Run        What ran                                                     Result
========== ============================================================ ==========================================
hold-a     sign-off ``--only lock,design,bench,mutants,coverage``       bench 16 of 16, coverage 3 of 3, mutants
           (``make eco-bench``)                                         2 of 2 items (survivors 4, 7, 94, 108),
                                                                        bench_egress_pct 99.42
eco-hold-a ECO stage, cells placed by their loads                       setup SS -856.2 ps after the edits,
                                                                        -333.8 ps after repair; stopped in
                                                                        detailed routing
eco-hold-b ECO stage, cells placed by loads and drivers                 -957.1 ps after the edits, -312.3 ps
           (``RBM_ECO_PLACE_BY=both``)                                  after repair; stopped in detailed routing
hold-b     the same on the last form (``make eco-bench``)               bench 16 of 16, coverage 3 of 3, mutants
                                                                        2 of 2 items (survivors 7, 94, 109),
                                                                        bench_egress_pct 99.31
eco-hold-c last form; cuts at the clash, island read, replay and hint;  setup +1.4 ps SS, hold +21.1 / +7.1 ps;
           timing-driven placement of new cells, leaves by place, two   28 registers' next state differs from the
           repair rounds at 12 ps                                       patched netlist; equivalence inconclusive
eco-hold-d and a cut at the issue, ev_blocked_read and pf_rd taken anew setup -4.2 ps; stopped at the placement
                                                                        check (padding, 5 cells)
eco-hold-e and offer 0's terms kept apart                               setup -41.7 ps; 114 registers' next state
                                                                        differs
eco-hold-f no cut at the issue; d_tok[0], pf_rd and ev_blocked_read     setup -21.1 ps; stopped at the placement
           taken anew                                                   check (padding, 6 cells)
========== ============================================================ ==========================================

The ``lastpage`` runs are the bench cases for the allocator's last pages and
the floor rule (``+test=last_page``, ``+test=last_page_floor``,
``+test=floor_room`` and ``+test=floor_backpressure``, design review AL-1 to
AL-3). The sign-off's bench takes at most twelve runs, so they run after the
pressure cases in ``+test=pressure``, and each also runs alone by its own
name. ``lastpage-a`` ran them on the RTL of commit 1e61737, before the fix,
``lastpage-b`` on commit df007b3, the first fix, and ``lastpage-c`` on
commit 63ad62e, in Verilator and in the simulator
(``tools/fourstate_bench.sh``, from zeros and with every register unknown),
which failed and passed at the same cycles.

The bench cannot see the free maps, so it builds each layout through the
ports. It fills the pool with one-page islands at FLOOR 0, one at a time,
which the allocator takes from the five banks in turn, and then frees
chosen islands with pressure drops, which take no page. That order gives
the bank of each island but not its page, so ``last_page`` and
``last_page_floor`` sweep all 64 pages of bank 0 as a last free page. A
side run with ``scripts/pool_probe.sv`` appended to a copy of the bench
showed every layout on the RTL before and after the fix (page 0 of bank 0
freed in the first try of each sweep, pages 2 and 0 of bank 2 in the two
bank-2 steps of ``floor_room``).

================== ============================================== ====================================== ========= =========
Run                lastpage-a (1e61737, before the fix)           lastpage-c (63ad62e)                   Verilator Simulator
================== ============================================== ====================================== ========= =========
last_page          page 1 of bank 1 and page 0 of bank 0 free:    pass, 64 tries, latency 8 cycles       0.9 s     1.0 s
                   the first segment stops after 4 of its 8
                   beats, nothing moves for 3,000 cycles
                   (cycle 9,444)
last_page_floor    page 0 of bank 0 the only free page: three     pass, 64 tries, latency 8 or 9 cycles  0.7 s     0.9 s
                   reason-2 drops of ctx 0 (cycle 6,349), latency
                   38 cycles
floor_room         page 2 of bank 2 and three pages of bank 4     pass                                   0.3 s     0.6 s
                   free, FLOOR 2: a two-page segment dropped with
                   reason 1 (cycle 6,670)
floor_backpressure a segment of 5 pages dropped with reason 1 at  pass in each of 16 seeds               2.8 s     1.2 s
                   decide with 49 pages available and FLOOR 36
                   (round 13, cycle 121,031), in each of 16 seeds
================== ============================================== ====================================== ========= =========

``lastpage-b``: on the first fix ``floor_room`` still failed in its last
step. After one page of bank 1 and six of bank 3 are freed, a two-page
island that takes bank 1's page leaves bank 3 alone while it offers one page
a cycle. Each of its two lowest pages is then ruled out in turn as the page
offered in the last cycle, so offer 1 never rises and the next two-page
island waits at decide with 5 pages free and FLOOR 2::

  [14966] floor room: then the next one: out-of-order segment of 2 pages, 0 cycles after the last one
  [15021] probe: decide held 50 cycles, in order 0, avail 5, offers 10, pages 198 0
  ERROR cycle 15466: floor room: then the next one: the segment still waits at the ingress after 500 cycles, 5 beats taken, seg_tready 0

In Verilator the tracker's ``offers_come`` assertion stopped the run at the
fourth cycle of the wait, and ``floor_backpressure`` met the same wait in 2
of 16 seeds (4 and 11). Commit 63ad62e (design review AL-3) mends it.

Not checked: ``floor_backpressure`` sends no segment whose drop would
depend on when the drain frees pages, so it cannot see a wrong decision in
that band. The layouts are inferred from the allocator's order of banks; a
change of the steering could leave a case passing without reaching its
layout, which only the side probe would show.
