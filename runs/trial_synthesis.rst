Trial synthesis of the bank count
=================================

Synthesis of commit ed619bd at each bank count, with scan flops not yet
swapped in, the 57 instantiated clock gates kept, and registers kept by name.
The figures are from the synthesis summary (``summary.txt``) of each run. The
slack is the synthesis estimate at SS with ideal clocks, which reads far worse
than placed timing because high-fanout nets are left unbuffered.

========== ======== ======= ========== ============== ==================
Banks      Cells    Flops   SLVT share Area (um2)     Setup estimate (ps)
========== ======== ======= ========== ============== ==================
5          91,945   26,583  7.0%       43,459         -382
6          95,714   27,948  6.0%       49,632         -476
7          98,699   29,315  6.6%       55,835         -313
8          103,500  30,684  7.4%       62,095         -321
========== ======== ======= ========== ============== ==================

Each bank adds about 3,800 cells and 1,370 flops, most of them the bank's
512-bit write and read registers. Placement adds repair buffers on top of
these counts, so the 5-bank setting is the nearest to the plan's 84,000
placed cells, and the sizing parameter is set to 5. The count is still about a quarter over the
plan, because the units hold more flops than the plan's estimate of 18,000:
the drain's job queue, replay and capture registers and the front's beat
pipeline carry most of the difference.

An earlier synthesis at 8 banks, before the status unit's expected-sequence
table was replaced by a 16-entry coalescing queue, gave 121,001 cells and
34,170 flops.

Inferring clock gates for the remaining register enables (a trial at 8 banks
on the same commit's front) saved 5,800 cells with 893 inferred gates, but
worsened the setup estimate by about 20 ps and would need each inferred
gate's test enable joined to ``scan_en`` after synthesis. It is not used.
