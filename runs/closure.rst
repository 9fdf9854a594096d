Closure by class
================

The first full pass (``route-5``, flow of commit ef924c7, RTL of d17d4bf)
ended in SIGNOFF FAIL. This record follows each class from there to run
``route-10`` (the CI run of commit d2f7ef3, whose layout is that of commit
7009b79 on the RTL of 77ec487), on which the whole sign-off ran with
``--record``. Both columns are the sign-off's figures unless marked.

============================== ============================ ============================
Class                          route-5                      route-10
============================== ============================ ============================
Setup at SS, func              -120.7 ps, 1,672 endpoints   -50.7 ps, 739 endpoints
Hold at FF                     -1.9 ps, 1 endpoint          met (SS, TT and FF)
Flow's own setup at SS         -35.4 ps                     -50.5 ps
Slew over 320 ps at SS         68 pins                      none
Ports without a buffer         31                           32
Static IR drop, VDD and VSS    2.38% and 2.96%              1.67% and 1.89%
Router markers (flow)          10,996                       12,146
Gcell edges over capacity      not counted                  10,777
DRC markers, sampled windows   606                          769
LVS                            694 shorts                   716 shorts, 2 opens
Clock trunk lower-layer shapes 238 (own check)              206 (own check)
Power at the workload          341 mW                       342 mW
============================== ============================ ============================

Timing correlation
------------------

The flow's final stage had timed the routed wires with pin loads only,
85 ps better than the sign-off. It now reads its SPEF back at each corner
and agrees with the sign-off within 0.2 ps on the worst endpoint
(``correlation.rst``).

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
round. Both were taken back, and the item stays open with route-10's
figure.

Routing
-------

The router's markers stay above 12,000, 4,293 of them M6 shorts over the
payload macros beside the channels. The plan's channel and spine budget
traces them to bank nets that cross the rows on M6. Placement regions per
bank (``place-r8``) were reviewed before their run and acted as fences:
placement ended at -1,297 ps with 10,145 congested gcell edges, so they
were taken back (design review, floorplan change). The routing stage still
carries on with congestion, and the route check fails unless the pending
list names it. DRC and LVS fail on the router's leftovers.

Not done
--------

The clock trunk is still the tree builder's, with 206 lower-layer shapes on
nets above the leaf buffers, and the hold buffers on scan links were not
counted or reduced. The V6 spacing markers of the grid were not traced.
