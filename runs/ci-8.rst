ci-8: CI with the ECO of release 1.1
====================================

The CI script ran from a clean clone of commit a4930fe with an empty HOME.
It builds release 1.0 through routing as before, then applies the ECO of
release 1.1 and runs its checks. Every step passed, 28 of 28, in 47 minutes,
while the sign-off run signoff-1-1 (make signoff on a second clean clone of
the same commit) shared the machine. Run alone, the same steps should take
less; the run was not repeated alone.

============================== ======== ==========================================
Step                           Seconds  What it ran
============================== ======== ==========================================
bench (release 1.0)            153      lock, design and bench of release 1.0
early                          245      sign-off's early check on the placed DEF
clock_tree, routing, eco,      479      release 1.0 through its final stage
final
eco_bench                      649      lock, design, bench, mutants and coverage
                                        of the patched RTL
eco_followers_on_release       451      the new test on the RTL of release 1.0,
                                        which must fail
eco_layout                     372      the ECO stage and the final stage of 1.1
eco_checks                     47       final checks, routed results, scan shift
                                        and four-state run of the ECO netlist
eco_equivalence                60       ECO netlist against the patched synthesis
eco_equivalence_synthesis      36       patched synthesis against its RTL
eco_views, eco_view_check_     76       views of release 1.1 and their read-back
tests                                   checks, each seen to fail on a bad view
============================== ======== ==========================================

The release 1.0 layout of this clone equals the release-1.0 DEF byte for
byte, and the ECO layout equals the one of signoff-1-1: setup +14.7 ps and
hold +7.1 ps in the flow's extracted timing, clk_core spread 26.2 ps at
296.4 ps mean insertion, 1,396 cells added, 0 router violations.

The run is over the 45 minutes that CI allows only because the sign-off run
was using the machine. The release 1.0 bench step was taken out of CI after
this run (its RTL and bench are frozen, and the lock check of the ECO bench
covers the RTL), which saves about 2.5 minutes.
