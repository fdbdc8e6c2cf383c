ci-9: CI in two lanes, alone on the machine
===========================================

The CI script of commit 0799960 ran from a clean clone with an empty HOME and
an empty build folder, with nothing else on the machine. In that commit the
release 1.0 layout steps (8 threads) run in one lane and the simulation and
synthesis steps of the ECO in a second lane beside them; the ECO's layout
and checks follow once both are done. Every step passed, 27 of 27, in 2,014
s (33.6 minutes).

================================= ======== =====================================
Step                              Seconds  Lane
================================= ======== =====================================
synthesis, placement              16, 62   layout
floorplan_checks, check_bad_      48, 34   layout
inputs
early                             341      layout
clock_tree, routing               256, 169 layout
eco, final                        105, 89  layout (the ECO stage of release 1.0)
final_checks, flow_results and    88       layout
their tests, equivalence
model_tests, eco_sources          1, 1     simulation
eco_bench                         746      simulation (lock, design, bench,
                                           mutants and coverage of the patched
                                           RTL)
eco_followers_on_release          533      simulation
eco_synthesis                     14       simulation
eco_equivalence_synthesis         37       after both
eco_layout                        415      after both
eco_checks, eco_equivalence       66, 71   after both
eco_views, eco_view_check_tests   78, 15   after both
layer_check, netlist_sim_tests    4, 32    after both
================================= ======== =====================================

The layout lane ended after 20.0 minutes and the simulation lane after 21.5,
so the simulation lane set the time. The release 1.0 DEF equals the
release-1.0 DEF byte for byte, and the ECO DEF equals the one of signoff-1-2.

The early check took 341 s here against 245 s in ci-8, and the bench 746 s
against 649 s, each slowed by the other lane. The next commit gives the
follower test and the early check lanes of their own (run ci-10).
