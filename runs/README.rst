Runs
====

One row per run that decided something. Slack is setup at SS in the
functional mode with the SDC's derates, from the placement stage's own
report (``3_place.rpt``), before the clock tree. Hold, routing overflow and
router DRC are not measured yet, since no run has gone past placement.

=========== ============ ===== ========== ======== ============ ======= ======== ========== =====================
Run         Commit       Banks Stage      WNS (ps) TNS (ns)     Hold    Overflow DRC        Placed util / cells
=========== ============ ===== ========== ======== ============ ======= ======== ========== =====================
trial-8     ed619bd      8     synthesis  --       --           --      --       --         103,500 cells
trial-5     ed619bd      5     synthesis  --       --           --      --       --         91,945 cells
place-8     f6247df+     8     placement  -41.0    -9.5         not run 2,052 (1) not run   65.34%, 121,001 cells
place-5a    snapshot     5     placement  -98.3    -24.3        not run 3,418 (1) not run   65.11%, 90,552 cells
place-5b    ab5418f      5     placement  -124.1   -128.1       not run 2,998 (1) not run   65.18%, 89,831 cells
place-5c    2c99935      5     placement  -48.3    -12.8        not run 5,828 (1) not run   65.15%, 92,326 cells
=========== ============ ===== ========== ======== ============ ======= ======== ========== =====================

(1) Horizontal gcell edges over capacity in the placer's routability
estimate, mostly by one to three tracks in the spine between the rows.

``place-8`` ran on the working tree of commit f6247df with the front of
that time; ``place-5a`` ran on an uncommitted snapshot of the tree during
the front's rework. Both are recorded because they decided the bank count
and the next timing work. Records: ``trial_synthesis.rst``,
``placement.rst``.
