ci-14: CI on the grade with the clock spread pass, 42 of 42
===========================================================

The CI script of commit b81937e ran from a clean clone with an empty HOME and
an empty build folder, in the lanes of ci-11, while ``make signoff-fast`` on
another clean clone of the same commit ran its project steps beside it
(record signoff-2-0-2). Every step passed, 42 of 42, in 2,026 s (33.8
minutes); nothing stands in ``signoff/pending``.

The release DEFs of 1.0 and 1.1 were equal to the signed-off ones
(``release_1_0_layout``, ``release_1_1_layout``), so the spread pass, off in
the releases' settings, leaves them as they were. The grade's final DEF
equalled that of run fast-3 byte for byte (MD5 40fdf8df), and
``fast_final_checks`` passed with ``clk_core`` at 291.7 ps of insertion and
20.1 ps of spread; the flow's extracted timing gave setup +15.97 ps and
hold +6.85 ps.

=============================== ========= ==================================
Grade step                      Seconds   Result
=============================== ========= ==================================
fast_synthesis, fast_placement  58, 63    PASS
fast_floorplan_checks           59        PASS
fast_early                      386       PASS
fast_clock_tree, fast_routing   222, 195  PASS
fast_final                      246       PASS, spread pass in the ECO stage
fast_final_checks               50        PASS, spread 20.1 ps
fast_flow_results               1         PASS
fast_bench                      590       PASS
=============================== ========= ==================================
