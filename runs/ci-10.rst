ci-10: CI in four lanes
=======================

The CI script of commit 8ae951b ran from a clean clone with an empty HOME and
an empty build folder. The release 1.0 layout steps (8 threads) run in one
lane; beside them run the simulation lane (model tests, the patched bench
with mutants and coverage, the patched synthesis), the release test lane
(the new test on the RTL of release 1.0) and, once placement is done, the
early check. The ECO's layout and checks follow once every lane is done.
Every step passed, 27 of 27, in 1,687 s (28.1 minutes). For its first
minute, ``make views view-checks`` of release 1.0 ran beside it on another
clone (record release-1.1); nothing else used the machine.

==================================== ========= ======================================
Step                                 Seconds   Lane
==================================== ========= ======================================
eco_sources                          1         first, before the lanes
synthesis, placement                 17, 81    layout
floorplan_checks and their tests     57, 38    layout
clock_tree, routing                  219, 234  layout
eco, final                           117, 90   layout (ECO stage of release 1.0)
final and flow-result checks, tests  55        layout
equivalence                          44        layout
model_tests, eco_bench               1, 819    simulation
eco_synthesis                        19        simulation
eco_followers_on_release             585       release test
early                                331       early
eco_equivalence_synthesis            40        after all lanes
eco_layout                           428       after all lanes
eco_checks, eco_equivalence          55, 81    after all lanes
eco_views, eco_view_check_tests      79, 14    after all lanes
layer_check, netlist_sim_tests       3, 33     after all lanes
==================================== ========= ======================================

The layout lane ended after 15.9 minutes, the simulation lane after 14.0,
the release test lane after 9.8 and the early lane after 8.8, so the layout
lane now sets the time, 5.6 minutes less than the longest lane of ci-9. The
release 1.0 DEF equals the release-1.0 DEF byte for byte, and the ECO DEF
equals the one of signoff-1-2 (flow setup +14.72 ps, hold +7.12 ps).

The steps of the lanes took longer than in ci-9 (the bench 819 s against
746 s), since four lanes share 15 cores. Each lane writes its
counts to a file, and CI fails a lane that ends without them; with every
step replaced by a stand-in, a failing step in a lane and a lane that stops
before its counts both ended CI with exit 1 and were named on the count
line.
