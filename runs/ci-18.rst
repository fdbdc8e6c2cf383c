ci-18: CI with release 2.1, 59 of 59
====================================

The CI script of commit 38b1479, the first with release 2.1 in CI, ran from
a clean clone with an empty HOME and an empty build folder. Every step
passed, 59 of 59, in 2,150 s (35.8 minutes). The machine was not quiet: the
sign-off command's slack, electrical and clocks groups ran on release 2.1's
layout beside it for the whole run, and ``make signoff-spare`` on another
clone for its last 40 minutes, so the time is longer than CI alone takes.

The release DEFs of 1.0 and 1.1 (MD5 4b91e03c and c282f1cb) and the grade's
final DEF (MD5 40fdf8df) were byte for byte those of the releases, the last
now checked by a step of its own. Release 2.1's final DEF (MD5 92560c69)
equalled the one built in the working folder and the one of
``make signoff-spare`` on commit 1e0fbbe (run signoff-2-1-1). The steps
added for 2.1 took 32 s (placement), 34 s (floorplan checks), 178 s (early
check), 218 s (clock tree and routing), 129 s (ECO and final stages), 33 s
(final checks), 18 s (spare checks), 93 s (their bad inputs), 56 s (the
metal-only trial) and 98 s (the stage's tests on bad changes), after the
grade on the same lane.
