ci-9: CI in two lanes, alone on the machine
==================================== ========= ======================================
Step                                 Seconds   Lane
==================================== ========= ======================================
synthesis, placement                 16, 62    layout
floorplan_checks and their tests     48, 34    layout
early                                341       layout
clock_tree, routing                  256, 169  layout
eco, final                           105, 89   layout (ECO stage of release 1.0)
final and flow-result checks, tests  49        layout
equivalence                          39        layout
model_tests, eco_sources             1, 1      simulation
eco_bench                            746       simulation
eco_followers_on_release             533       simulation
eco_synthesis                        14        simulation
eco_equivalence_synthesis            37        after both
eco_layout                           415       after both
eco_checks, eco_equivalence          66, 71    after both
eco_views, eco_view_check_tests      78, 15    after both
layer_check, netlist_sim_tests       4, 32     after both
==================================== ========= ======================================

The layout lane ended after 20.0 minutes and the simulation lane after 21.5,
so the simulation lane set the time. The release 1.0 DEF equals the
release-1.0 DEF byte for byte, and the ECO DEF equals the one of signoff-1-2.

The early check took 341 s here against 245 s in ci-8, and the bench 746 s
against 649 s, each slowed by the other lane. The next commit gives the
follower test and the early check lanes of their own (run ci-10).
