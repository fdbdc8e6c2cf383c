ci-21: CI of commit c7f561a, 58 of 58
=====================================

The CI script of commit c7f561a ran from a clean clone with an empty HOME
and an empty build folder, beside the first 30 minutes of ``make
signoff-rules`` on another clone (its release 2.1 and 2.2 layouts). Every
step passed, 58 of 58, in 2,017 s (33.6 minutes).

The release DEFs of 1.0 and 2.1 (MD5 4b91e03c and 92560c69) were byte for
byte those of the releases, and release 2.2's (MD5 4cbfe4a8) equalled the
working folder's layout of run rules-1 and that of ``make signoff-rules``.
The spare check and its bad-input tests, which failed in run ci-20, passed
after the clock tree stage's move of the lone spare flop. The steps that
release 2.2 brought are its layout lane (synthesis and its proof,
placement, early check, clock tree, routing, final stage, checks, spare
checks, GDS, views and bad views) and its test lane (the sign-off
command's bench check, the unit benches, reset-copy faults, timer edge
sweep, descriptor checker, and the new review cases on release 2.1's RTL).
