Placement at 5 banks
====================

Run ``place-5b`` is the CI flow (``make ci``) on a clean checkout of commit
ab5418f, with an empty home folder, as the landing check runs it. Every step
passed: lock, design, bench and mutants (mutants open, 24 of 30), synthesis,
equivalence of the synthesized netlist with the RTL, floorplan, scan swap,
placement, the placement checker and the early sign-off. It took 15 minutes.

========================== =========================================
Figure                     Value
========================== =========================================
Synthesized cells          89,831 (24,587 flops, 47 clock gates)
SLVT share                 5.9% of cells
Core                       339.7 x 212.2 um (72,094 um2)
Utilization                65.18% (cells 17,055 um2, macros 29,933)
Setup WNS / TNS at SS      -124.1 ps / -128.1 ns
Scan chains                15 of 1,634 flops (clk), 1 of 52 (pclk)
Equivalence                EQUIVALENT (exit 0)
Early sign-off             PARTIAL: placement, sdc, constrained and
                           exceptions pass
========================== =========================================

The worst endpoints, all between -100 and -124 ps, are in three groups::

  u_front.u_tracker.s3_kept_between[2][3][12]   -124.13
  u_front.u_tracker.s2_start_neg[1]             -117.40
  u_front.u_tracker.record[167]                 -117.71
  u_allocator.free_map[1][13]                   -101.96
  u_front.u_intake.pending_if_moved[4]          -101.87

The tracker's table stage starts from the context table's read data (about
240 ps of clock-to-output, and 10% more for its typical-only view), selects
the bypass and forms a three-operand 32-bit difference, about twenty levels
of logic in one stage. The compare stage's kept-length terms and the
decided-exp adder have the same depth. The allocator's free maps take the
tracker's late takes through the page decode. Every path holds about twice
the twelve levels that a stage can take at SS, so the fix is in the RTL:
move the operands that do not depend on the table a stage earlier, and
register the take decode before the free-map update.

The first 5-bank placement (``place-5a``), on a snapshot of the front's
rework, gave -98.3 ps and -24.3 ns. The rework's streaming of in-order pages
and the reclaim added depth to the decide stage, and the worst slack grew by
26 ps while the failing endpoints grew about fivefold.

Not run here: the clock tree, routing, hold, and every sign-off check after
placement.

Prefix adders and registered takes
----------------------------------

Run ``place-5c`` is the same CI flow on a clean checkout of commit 2c99935.
Synthesis had built every plain sum as a ripple chain of full adders, about
40 ps a bit at SS. The tracker's sums now use a parallel-prefix adder, the
range against ``exp`` forms both candidate differences so that the late table
word feeds a two-operand subtract, and the allocator's takes only load
registers, with the free map cleared a cycle later.

============== ========== ==========
Figure         place-5b   place-5c
============== ========== ==========
Setup WNS      -124.1 ps  -48.3 ps
Setup TNS      -128.1 ns  -12.8 ns
Cells          89,831     92,326
Utilization    65.18%     65.15%
Core           72,094 um2 72,622 um2
Over-capacity  2,998      5,828
gcell edges
============== ========== ==========

Every CI step passed again, with equivalence and the early sign-off clean,
and mutants at 25 of 30. The target of -35 ps is still missed. The worst
endpoints left are the decide stage's island fields (``record``), the
intake's link counts after ``kept_less``, the tracker's ``island_seq`` adders,
and the allocator's new rule-out of the page taken in the cycle before, all
between -37 and -48 ps. Synthesis still estimates the clock missed by
186 ps, with the latest path from the core reset into the registers unit,
so it relaxes the whole clock and small RTL changes move the placed slack
by about 50 ps; closing those estimate paths first is the next step.
Routability was estimated only; the spine's over-capacity edges doubled.
