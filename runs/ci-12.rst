ci-12: CI with the grade, 42 of 42
==================================

The CI script of commit 20a1943 ran from a clean clone with an empty HOME and
an empty build folder, in the lanes of ci-11. Every step passed, 42 of 42, in
1,855 s (30.9 minutes). Throughout, ``make signoff-fast`` on another clean
clone of the same commit ran its layout steps beside it (record
signoff-2-0-1).

==================================== ============= ==========================================
Step                                 Seconds       Lane
==================================== ============= ==========================================
eco_sources, fast_sources            1, 0          first, before the lanes
synthesis, placement                 18, 80        layout (release 1.0)
floorplan_checks and their tests     53, 39        layout
clock_tree, routing                  324, 198      layout
eco, final                           117, 91       layout
release_1_0_layout                   0             layout, DEF equal to release 1.0's
final and flow-result checks, tests  55            layout
equivalence                          43            layout
model_tests, eco_bench               2, 507        simulation
eco_synthesis                        21            simulation
eco_followers_on_release             571           release test
early                                377           early
fast_synthesis, fast_placement       53, 60        grade layout
fast_floorplan_checks, fast_early    59, 358       grade layout
fast_clock_tree, fast_routing        181, 191      grade layout
fast_final, fast_final_checks        163, 50       grade layout
fast_flow_results                    1             grade layout
fast_bench                           500           grade test
fast_unit_benches                    44            grade test
fast_equivalence_synthesis           45            grade test
eco_equivalence_synthesis            41            after all lanes
eco_layout, release_1_1_layout       428, 0        after all lanes, DEF equal to release 1.1's
eco_checks, eco_equivalence          61, 85        after all lanes
eco_views, eco_view_check_tests      75, 13        after all lanes
layer_check, netlist_sim_tests       3, 32         after all lanes
==================================== ============= ==========================================

The grade's layout lane, 18.6 minutes of steps, now sets the time, ahead of
the layout lane of release 1.0 (17.0 minutes); the steps after the lanes
take 12.3 minutes. The grade's final layout in CI gave the figures of run
fast-1 (the same commit and thread count). CI time on the CI machine was not
measured here.
