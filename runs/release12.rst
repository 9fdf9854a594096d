Release 1.2
===========

Release 1.2 is a new layout run rather than a second ECO. Release 1.1's ECO
had not met the workload's egress goal, and its write-holding candidate had
not closed as an ECO (``eco1.rst``). Two faults of the allocator and a
scan gap in the ECO also changed the laid-out design. A new layout from one
RTL takes all of them at once, through the flow that closed release 1.0.

What changed
------------

The RTL of commit 63ad62e holds:

- release 1.1's clear of the table and link macros after each core reset,
  from ``eco/rbm_eco1.patch``;
- the egress candidate's last form, from ``eco/rbm_eco1_hold.patch``
  (design review, EG-4 and EG-5), without the nets that only the ECO's cuts
  needed;
- the allocator's fixes (design review, AL-1 to AL-3): an offer's compare
  counts only with its found and valid bits, the page rule alone decides an
  out-of-order segment, offer 1 may be the second page of the one bank
  that has pages, and a lone bank offers nothing for a cycle while decide
  waits for two pages;
- a reset on the intake's page registers, which the four-state check found
  unknown after reset through the new ``spine_banks`` decode, and the
  bank's ``read_here`` declared before use, which the elaborator of the
  sign-off's checks required.

The flow is release 1.0's, except that the scan restitch after the clock
tree follows a chain through CKINV repeaters: ``rel12-1`` stopped there
with ``scan_out[3] is not reached from clear_index[1]``, whose chain link
runs through a CKINVDCx20 that repair had put on the index's output. The
clear's registers are scan flops now, which ``make check-scan`` shows on the
final database (24,858 scan flops, all on the 16 chains).

Layout runs
-----------

=============================== =========== =========== =========== ===========
Figure                          route-18    rel12-2     rel12-3     rel12-4
                                (1.0)
=============================== =========== =========== =========== ===========
cells synthesized               93,069      93,314      93,314      94,382
setup at SS after placement     -21.2 ps    -28.1 ps    +8.8 ps     -10.4 ps
setup at SS after the tree      -69.0 ps    -74.2 ps    -34.3 ps    -50.3 ps
setup at SS, final              +3.6 ps     -0.4 ps     +3.6 ps     +2.4 ps
hold at FF, final               +6.8 ps     +7.6 ps     +6.8 ps     +6.5 ps
global routing overflow         3,969       4,190       4,185       4,904
router markers                  0           0           0           0
=============================== =========== =========== =========== ===========

Route-18's figures here come from its rebuild in this work's build folder,
whose synthesis gave 93,069 cells (the README of release 1.0 gives 93,039).
``rel12-2``'s worst path ran from the tracker's stage-3 state to
``s2_rel_start`` (-0.4 ps), as in release 1.0. ``rel12-4``'s worst path at
SS runs from ``u_allocator.offer0_page[6]`` through the tracker's tail-busy
compare and the decide stage's hold to the enables of the stages before
decide (+2.4 ps), a path that release 1.0 has as well. A third repair round
on ``rel12-4`` (``rel12-5``) ended at +2.4 ps too. The sign-off's own
timing of ``rel12-4`` gave setup +2.4 ps and hold +6.5 ps
(``--only slack,electrical``, both passing).

Function
--------

=============================== ========================== ==========================
Check                           Result                     Run
=============================== ========================== ==========================
sign-off bench                  16 of 16 items,            bench check of commit
                                bench_egress_pct 99.31     d8cb176
sign-off coverage               100% lines, 99.38%         ``--only mutants,coverage``
                                branches
sign-off mutants                29 of 30, 18 of 20         same run; survivors 7, 93
                                                           and 108
four-state check, RTL and       12 of 12 runs pass each    ``make fourstate-rbm`` in
routed netlist                                             ``make signoff``
workload egress, 96 seeds       mean 99.50%, none under    ``egress-j``
                                99%, lowest 99.09%
=============================== ========================== ==========================

The four-state check first failed all twelve runs on ``spine_banks`` at
cycle 215 (``R1 u_front.u_intake.spine_banks``), the intake's bank decode
of a page register without a reset, which the write-holding candidate
added. With the reset on the page registers every run passes.

Sign-off
--------

``make signoff`` ran on commit 24b6550 with the build folder of ``rel12-4``
(10:52 to 13:14 UTC): the thirteen own checks passed (among them the scan
check, 24,858 scan flops all on the chains, and the four-state check of the
RTL and of the routed netlist, 12 of 12 runs each), and the sign-off gave
SIGNOFF PASS with 28 checks passed (``signoff_rel12.txt``). Its worst setup
at SS is +2.4 ps on ``sts_ready`` to ``u_front.u_status.sts_data[44]``, its
worst hold +6.5 ps at FF, slew at most 313.3 ps against 320 ps, static IR
drop 1.84% (VDD) and 1.90% (VSS), and 342.2 mW at the workload. CI from an
empty folder in a clean clone of commit 40b8330 (15 passed, 0 failed, 44
minutes) rebuilt the same final DEF, byte for byte.

Not run here
------------

The direct proof of the routed netlist against the RTL. The bench cases of
``lastpage-a`` to ``lastpage-c`` at 8 banks (the block has 5). The
candidate's tail-page collision case of the design review's EG-7.
