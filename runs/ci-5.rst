ci-5: CI with routing from M2, and the trial-m2 sign-off checks
===============================================================

The CI script ran from a clean clone of commit f0dfbaa, whose routing starts
at M2 instead of M1. Of 22 steps 21 passed. ``final_checks`` failed on the
clock aim::

    clk_core: 22884 clock pins, mean insertion 295.9 ps, arrivals spread 31.5 ps
    clk_core insertion 295.9 ps, limit 300.0 ps: PASS
    clk_core skew 31.5 ps, limit 30.0 ps: FAIL

The spread is taken over every clock pin of the domain, macros included, in
functional mode at the slow corner without derates. Routed from M1 (ci-4) the
same placement and tree read 28.0 ps, so the 3.5 ps come from the clock nets'
routes. The miss stands in ``signoff/pending`` as ``final_checks``.

=============================== ============ ============
Figure                          ci-4 (M1)    ci-5 (M2)
=============================== ============ ============
setup slack, flow, SS           +15.7 ps     +17.2 ps
hold slack, flow                +3.2 ps      +4.4 ps
router violations               0            0
clk_core insertion, spread      294.7, 28.0  295.9, 31.5
steps passed                    22 of 22     21 of 22
=============================== ============ ============

Run trial-m2 gave the sign-off command's drc, slack and electrical checks the
same layout, built in a scratch folder from the placement and tree of
signoff-2: drc passed (3 of 3, no V0.M1.AUX.3 marker), slack 45 of 45 (setup
+23.4 ps, hold +3.2 ps) and electrical 13 of 13. The other sign-off checks
were not run on it, and no full run has judged the landing commit's layout.

The bench step ran the tests of commit 084d019: mutants 27 of 30 and 19 of 20,
with the four survivors that ``runs/ci-4.rst`` explains.
