ci-16: CI with the review checks of 2.0, 47 of 47
=================================================

The CI script of commit 1f71a8f ran from a clean clone with an empty HOME and
an empty build folder, with nothing else on the machine. Every step passed,
47 of 47, in 1,495 s (24.9 minutes); nothing stands in ``signoff/pending``.
A CI run of the earlier commit 75fbc09 was stopped while routing, once the
commits after it were made, and decided nothing.

The release DEFs of 1.0 and 1.1 were equal to the signed-off ones (MD5
4b91e03c and c282f1cb), and the grade's final DEF equalled that of run fast-3
(MD5 40fdf8df), so none of the new checks changed a layout. The flow's
extracted timing of the grade gave setup +15.97 ps and hold +6.85 ps, as in
ci-14.

=============================== ========= ==================================
New step or check               Seconds   Result
=============================== ========= ==================================
final_checks (release 1.0)      37        PASS, macro clock slew at most
                                          18.5 ps over 22 pins
final_check_tests               3         PASS, the macro clock slew check
                                          fails on each of five bad reports
fast_final_checks               39        PASS, macro clock slew at most
                                          18.5 ps
bench_descriptor_check          7         PASS, 0 unwritten reads
bench_descriptor_check_test     8         PASS, the lost write caught in
                                          each run
fast_unit_bench_faults          26        PASS, four faults caught
fast_timer_edge                 29        PASS, 48 shifted pairs, V1 offset
                                          one tick sooner in six cases
fast_bench_descriptor_check     7         PASS, 0 unwritten reads
=============================== ========= ==================================

The longest steps were the follower test on release 1.0 (510 s), the
patched bench of release 1.1 (460 s), the grade's bench (438 s) and the
early checks (312 s and 291 s), all in lanes beside the layouts.
