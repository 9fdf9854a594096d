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
