ci-7: CI on the records of release 1.0
======================================

The CI script ran from a clean clone of commit 48894bd with an empty HOME and
nothing else on the machine. It holds release 1.0 (d1558e1) with its records,
and every step passed, 25 of 25, in 27 minutes. The final DEF equals the one
of signoff-3 and release-1.0 byte for byte, so the flow's figures are those
of ci-6: setup +24.1 ps, hold +7.1 ps, clk_core spread 25.9 ps, SLVT 8.4%.
The bench step took 398 s and the views with their checks and bad-view tests
78 s.
