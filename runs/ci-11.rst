ci-11: CI with the grade's lanes
================================

The CI script of commit 944d36d ran from a clean clone with an empty HOME and
an empty build folder. Beside the layout lane of release 1.0 it ran the
simulation, release test and early lanes as in ci-10, now without release
1.1's mutants and coverage, and two lanes of the 1228.8 MHz grade: its
layout through the final stage with its floorplan checks, early check,
final-layout checks and routed results, and its bench, unit benches and
synthesis proof. The release DEFs of 1.0 and 1.1 were compared byte for
byte. For its first ten minutes a release run of the grade (stopped) and
then clock tree trials ran beside it.

It ended after 36.9 minutes with 40 of 42 steps passed. Both release DEFs
were equal to the signed-off ones.

============================ ====== ================================================
Failed step                  Exit   Cause, and fix
============================ ====== ================================================
model_tests                  1      the directed cases' README is written by their
                                    generator, and a section had been added by
                                    hand; taken out (commit 15765ba)
fast_final_checks            2      the grade's ``clk_core`` spread was 39.9 ps
                                    against 30 ps, since the tree builder had spent
                                    skew on timing; built without skew on purpose
                                    (commit 20a1943, run fast-1)
============================ ====== ================================================
