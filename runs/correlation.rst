Flow and sign-off timing
========================

On ``route-5`` the flow's final stage reported setup at SS of -35.4 ps and
the sign-off's slack check -120.7 ps, on the tracker's decide stage. The two
were compared on that one layout (the routed database of the CI run of
commit ``a532a00``), endpoint by endpoint, with the flow's own timer and
constraints in every case, and only the parasitics changed.

================================================= ======== =========== ===========
Parasitics read by the flow's timer               WNS (ps) TNS (ns)    Worst end
================================================= ======== =========== ===========
Extraction in the same session (final stage)      -35.4    -0.1        record[130]
The same, with the sign-off's via resistances     -35.4    -0.1        record[130]
The flow's own SPEF, written and read back        -124.4   -33.5       job0_len[0]
The sign-off's SS SPEF                            -121.0   -30.1       job0_len[0]
Sign-off slack check (its own session)            -120.7   --          job0_len[0]
================================================= ======== =========== ===========

Cause
-----

The extraction writes its result to a SPEF but hands the timer nothing in
the session that ran it. The final stage timed the routed block with pin
loads only: every wire reported 0 fF, and the clock network delay at a
register was 213 to 256 ps against 350 to 400 ps with wires. Via resistance,
derates and the constraints were not the cause. With the sign-off's SPEF,
the flow's timer gives -121.0 ps against the sign-off's -120.7 ps, so the
timer and the SDC agree. The flow's own SPEF gives -124.4 ps, 3.4 ps worse,
since its extraction runs on the router's database and the sign-off's on a
layout read back from the DEF.

Over the 538 worst endpoints that both lists hold, the flow's SPEF and the
sign-off's SPEF differ by 3.6 ps on average and 25.5 ps at most, and nine of
the ten worst endpoints are the same:

================================================= ========= ==========
Endpoint (SS, func)                               Sign-off  Flow SPEF
================================================= ========= ==========
``u_front.u_tracker.job0_len[0]``                 -121.0    -124.4
``u_front.u_intake.seg_tail_bytes[0]``            -92.0     -97.1
``u_front.u_intake.lw1_data[10]``                 -91.5     -97.5
``u_front.u_tracker.s3_trim[13]``                 -74.8     -75.2
``u_front.u_tracker.record[130]``                 -71.6     -75.8
``u_front.u_ingress.main_side[41]``               -69.0     -70.4
``u_front.u_tracker.s3_trim[4]``                  -63.5     -64.6
``u_drain.cur_ctx[6]``                            -63.5     -71.7
``u_front.u_tracker.record[128]``                 -62.0     -66.9
``u_front.u_ingress.main_data[456]``              -60.6     -61.5
================================================= ========= ==========

Fix
---

The final stage now reads its SPEF back at each corner before it reports,
and the new repair stage after routing hands its extraction to the timer
(``tools/layout_hooks.tcl``). Both then time what the sign-off times.

Not checked: hold at FF was not compared endpoint by endpoint on
``route-5``; the SS comparison above was made with the flow's timer reading
each SPEF, not with a second timer.

Route-18
--------

The whole sign-off of ``route-18`` (``signoff_route18.txt``) gave setup at
SS +1.68 ps, at ``u_drain.u_out_gate.u_icg/ENA`` from the input
``dma_tready``; the flow's final stage gave +3.6 ps, at
``u_front.u_intake.pending_if_moved[3]`` from the tracker's
``s3_role_plain``. The same routed layout (the sign-off's own database, read
back from the DEF) was timed at SS alone in OpenSTA (``make correlate``,
``scripts/correlate_slack.tcl``, after ``make signoff``) with each SPEF and each
set of constraints: the flow's ``6_final.sdc``, which holds the reference
pins that the flow chose, and the project's SDC read with the sign-off's
SDC procedures and variables, as the sign-off reads it.

============================================ ========== ============================================
Timer, constraints and parasitics            WNS (ps)   Worst endpoint
============================================ ========== ============================================
Flow's final stage (its own timer and SPEF)  +3.6       ``u_front.u_intake.pending_if_moved[3]``
OpenSTA, flow's SDC, flow's SPEF             +3.85      ``u_front.u_intake.pending_if_moved[3]``
OpenSTA, project SDC, flow's SPEF            +3.85      ``u_front.u_intake.pending_if_moved[3]``
OpenSTA, flow's SDC, sign-off's SS SPEF      +1.21      ``u_drain.u_out_gate.u_icg/ENA``
OpenSTA, project SDC, sign-off's SS SPEF     +1.68      ``u_drain.u_out_gate.u_icg/ENA``
Sign-off slack check                         +1.68      ``u_drain.u_out_gate.u_icg/ENA``
============================================ ========== ============================================

``make correlate`` ran on the build of that sign-off and printed the four
OpenSTA figures of the table (2 min 51 s, four sessions of one thread).
It stops with FAIL where no whole sign-off has run and where the
constraints time no setup path; each was seen once (no sign-off folder, and
an empty SDC).

The flow and the sign-off agree within 2.2 ps on the worst slack, inside the
10 ps bound, and the OpenSTA session with the sign-off's SPEF and
constraints reproduces the sign-off's figure. What moves the figure is the
SPEF, not the timer or the constraints, as on route-5: the flow extracts on
the router's database, the sign-off on the layout read back from the DEF.
The reference pins matter less here (0.47 ps on the worst endpoint). The
two worst endpoints swap places. Of the twelve worst endpoints in each
list, five are shared:

================================================= ========= ==========
Endpoint (SS, func), OpenSTA                      Sign-off  Flow SPEF
                                                  SPEF
================================================= ========= ==========
``u_drain.u_out_gate.u_icg/ENA``                  +1.68     +5.18
``u_front.u_intake.pending_if_moved[3]``          +8.06     +3.85
``u_allocator.avail[8]``                          +10.46    +6.16
``u_front.u_tracker.isl_drop_seq[22]``            +11.56    +5.65
``u_front.u_tracker.isl_drop_seq[28]``            +12.36    +6.33
================================================= ========= ==========

The flow's SPEF is the more pessimistic by 4 to 6 ps on the internal paths
and 3.5 ps the more optimistic on the ``dma_tready`` input path, whose
wires run from the pin to the drain's output gate. No endpoint of the two
lists differs by more than 6.1 ps. The comparison was run once, at SS, on
setup. Hold at FF was not compared endpoint by endpoint beyond the worst
one, which is the same in both: the scan link from
``u_front.u_tracker.record[319]`` to ``record[286]``, +6.8 ps in the flow
and +6.74 ps in the sign-off.
