ci-20: CI of commit c15e63b, 56 of 58
=====================================

The CI script of commit c15e63b, the first with release 2.2's lanes, ran
from a clean clone with an empty HOME and an empty build folder, beside the
first steps of ``make signoff-rules`` on another clone. It took 2,327 s
(38.8 minutes). 56 steps passed and 2 failed: ``rules_spare_checks`` and
``rules_spare_check_tests``.

The spare check found one spare flop of release 2.2's layout,
``spare_engine2d_sdfhx1_3``, alone on a clock leaf of its own
(``clknet_leaf_151__024993_``), which the clock tree builder had made for it
alone. Its bad-input tests failed with it, since they first require the
check to pass on the good layout. The clock tree stage now moves a spare
flop that shares its leaf with no register to the nearest leaf of its clock
that clocks registers, and removes the leaf buffer left without loads (run
rules-1).

Every other step passed. Release 2.2's final DEF (MD5 fc33a282) equalled
the one of the working folder, release 2.1's (MD5 92560c69) that of the
release, the new review cases failed on release 2.1's RTL (868 s with the
bench's build), and the sign-off command's bench check passed on 2.2
(1,050 s with its build).
