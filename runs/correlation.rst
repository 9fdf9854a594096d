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
