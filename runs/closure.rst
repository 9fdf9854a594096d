Closure by class
================

The first full pass (``route-5``, flow of commit ef924c7, RTL of d17d4bf)
ended in SIGNOFF FAIL. This record follows each class from there through
``route-10`` (the CI run of commit d2f7ef3, layout of 7009b79) and
``route-14`` (the CI run of commit 9c775d7) to ``route-18`` (the CI run of
commit 98350a4, layout of f715599), on each of which the whole sign-off ran
with ``--record``, all on the RTL of 77ec487 or the same netlist. The
columns are the sign-off's figures unless marked.

============================== ========================== ======================= ================== =====================
Class                          route-5                    route-10                route-14           route-18
============================== ========================== ======================= ================== =====================
Setup at SS, func              -120.7 ps, 1,672 endpoints -50.7 ps, 739 endpoints +15.4 ps           +1.7 ps
Hold at FF                     -1.9 ps, 1 endpoint        met (SS, TT and FF)     met, worst +7.0 ps met, worst +6.7 ps
Flow's own setup at SS         -35.4 ps                   -50.5 ps                +11.4 ps           +3.6 ps
Slew over 320 ps at SS         68 pins                    none                    1 pin (326.2 ps)   none (worst 283.1 ps)
Ports without a buffer         31                         32                      256                none
Static IR drop, VDD and VSS    2.38% and 2.96%            1.67% and 1.89%         1.84% and 1.90%    1.84% and 1.95%
Router markers (flow)          10,996                     12,146                  0                  0
Gcell edges over capacity      not counted                10,777                  3,588              3,969
DRC markers, sampled windows   606                        769                     0                  0
LVS                            694 shorts                 716 shorts, 2 opens     clean              clean
Clock trunk lower-layer shapes 238 (own check)            206 (own check)         18 (own check)     0 (own check)
Clock insertion at SS          --                         343.6 to 445.6 ps       376.1 to 461.0 ps  328.4 to 403.2 ps
Power at the workload          341 mW                     342 mW                  339.3 mW           339.8 mW
Verdict                        SIGNOFF FAIL               SIGNOFF FAIL            SIGNOFF FAIL       SIGNOFF PASS
============================== ========================== ======================= ================== =====================

On route-14 the sign-off failed routing, DRC, LVS, parasitics and slack only
on their pending rows, which listed nothing that failed; all but the routing
row were removed after the run. Electrical, the clock report and the
conformance report remained. The flow of commit 8435686 closed the clock
report and electrical (``route-17``), and commit f715599 the conformance
report (``route-18``). On route-18 the whole sign-off gave SIGNOFF PASS with
28 checks passed and every own check passing (``signoff_route18.txt``).
The one item left is the flow's own: the global router's overflow, which
the sign-off does not judge, and whose row the project's route check reads
(``routing.rst``, the grid's columns).

Timing correlation
------------------

The flow's final stage had timed the routed wires with pin loads only,
85 ps better than the sign-off. It now reads its SPEF back at each corner
and agrees with the sign-off within 0.2 ps on the worst endpoint
(``correlation.rst``). On route-18 the two differ by 2.2 ps (flow +3.6 ps,
sign-off +1.7 ps), from the two extractions, and the two worst endpoints
swap places.

Setup, hold and slew
--------------------

Nothing repaired timing after detailed routing. The repair stage
(``flow/eco.tcl``) now extracts the routed wires, repairs slew and
capacitance, setup and then hold, and routes again only what changed, in two
rounds::

   eco: before: setup ss -107.4 ps, ff 76.3 ps, hold ss 7.5 ps, ff -4.7 ps
   eco: round 1: setup ss -58.4 ps, ff 95.9 ps, hold ss 20.1 ps, ff 6.4 ps
   eco: round 2: setup ss -50.6 ps, ff 102.2 ps, hold ss 20.1 ps, ff 6.4 ps

The layout tool's own routed repair was tried first (runs ``route-7`` and
``route-9``). It takes back every round that leaves more opens, and on
route-9 it moved setup from -107.4 to -106.8 ps only. The RTL changes of
M-8 and M-2 cost the placed block about 28 ps (``route-7`` placed at
+2.7 ps on the RTL of 69e88a3, ``route-9`` at -25.6 ps), so the routed miss
before repair grew from -93.6 to -107.4 ps. The miss that remains is in the
tracker's compare and decide stages and the context table's read, where
the routes round the tracker are crowded. Hold now meets at every corner,
and no pin exceeds the slew limit.

IR drop
-------

The worst drop of route-5 lay east of the link macros, where the rails were
fed from one end only, 16 um from the nearest column. Band columns at the
strap pitch now cover the south-east area between the link macros and the
east band. Both rails are under 2% (sign-off, static, the workload's
activity and the locked macro powers)::

   VDD  Worstcase IR drop: 1.17e-02 V  Percentage drop: 1.67 %
   VSS  Worstcase IR drop: 1.32e-02 V  Percentage drop: 1.89 %

Port buffers
------------

Placement now puts a buffer at the pin of every port that meets logic
(1,328 ports), but timing-driven placement and repair dropped 32 of them.
Two more attempts followed on the same tree. Marking the buffers
dont_touch (``route-11``) left no port without one in the sign-off's
electrical check, but setup at SS fell from -50.5 to -56.5 ps, the total
negative slack doubled (-16.3 to -33.2 ns) and 3 pins went over the slew
limit. Buffering only the ports that still met logic after placement repair
(``route-12``) took 1,176 buffers and left -140 ps after the first repair
round. Both were taken back. On route-14's floorplan, with setup positive,
repair removed more of them and the sign-off counted 256 ports without a
buffer. Marking them dont_touch there (``route-15``) left -17.5 ps after
the repair stage, but with the SLVT tree and the chains ordered by leaf it
leaves +2.9 ps (``route-17``), so the flow of commit 8435686 keeps them. In
the whole sign-off of route-18 the electrical check finds no port meeting
logic without a buffer and no pin over the slew limit.

Routing
-------

The router's markers stood above 12,000 on route-10. Binning the global
router's congestion report by area and reading the nets through the worst
gcells found three causes: the read registers of every bank placed by the
drain, write bus bits crossing the payload rows between two banks' channels,
and the table macros walling off the west end of the spine. The tables moved
to the north-west corner and each pair's payload registers are held by
regions during global placement (reviewed before the runs, rows FP-11 to
FP-21 of the design review). Route-14's repair stage ends with no marker,
and the sign-off finds DRC, LVS and parasitics clean. The global router
still ends over capacity on 3,588 edges (``routing.rst``).

Clock tree and scan
-------------------

With the tables in the north-west corner the LVT tree reached 461 ps at SS,
over the 450 ps budget. An SLVT tree brings it to 315.6 to 387.8 ps
(``route-17``). Stitching each chain again after the tree, leaf by leaf,
took the hold buffers on scan links from 7,158 (route-14) to 775
(route-17), and all hold buffers from 9,682 to 1,936. Keeping the placement
port buffers (dont_touch) costs about 8 ps of setup on that flow (route-16
+10.7 ps, route-17 +2.9 ps).

Not done
--------

The clock trunk is still the tree builder's, not a structure that the
script places by query. Its nets above the leaf buffers had 18 (route-14)
and 28 (route-17) lower-layer shapes; routing them at the plain width and
spacing brought that to 0 on route-18 (``routing.rst``). The V6 spacing
markers of the grid did not recur from route-14 on and were never traced.
The global router's overflow stays open (3,969 gcell edges on route-18).
