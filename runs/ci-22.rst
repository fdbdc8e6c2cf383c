ci-22: CI of commit 81de491, 58 of 58
=====================================

The CI script of commit 81de491 ran from a clean clone with an empty HOME
and an empty build folder, beside a run of the sign-off command's recorded
groups on the build of run signoff-2-2-2 (four jobs). Every step passed,
58 of 58, in 2,101 s (35.0 minutes).

The release DEFs of 1.0, 2.1 and 2.2 compared equal to the MD5 sums in
``tests/cases/release_layouts.md5`` (release 2.2's that of run rules-2,
a98443af). Release 2.2's flow results read setup +14.67 ps and hold +3.94
ps, as in rules-2, and each of the eight review cases failed on release
2.1's RTL (``rules_cases_on_release``, 841 s).
