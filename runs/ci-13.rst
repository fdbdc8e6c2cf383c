ci-13: CI on the grade with port buffers kept
=============================================

The CI script of commit ae6fd85 ran from a clean clone with an empty HOME and
an empty build folder, in the lanes of ci-11, while the sign-off command of
run signoff-2-0-1 ran on another clone. It ended after 2,050 s (34.2 minutes)
with 41 steps passed, none failed and one open: ``fast_final_checks``, the
grade's ``clk_core`` spread of 30.9 ps against 30 ps, which stands in
``signoff/pending`` (run fast-2). The release DEFs of 1.0 and 1.1 were equal
to the signed-off ones, and the grade's final DEF equalled that of run fast-2
byte for byte (MD5 033381c0).

The steps took 2 to 20% longer than in ci-12, since the sign-off command ran
beside them; the grade's layout lane (19.8 minutes of steps) set the time.
The reset copies bench, new in ``make fast-unit-benches``, passed in CI.
