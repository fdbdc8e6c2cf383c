ci-19: CI of commit 2af90c1, 59 of 59
=====================================

The CI script of commit 2af90c1 ran from a clean clone with an empty HOME
and an empty build folder on this machine, which was shared with testbench
builds. Every step passed, 59 of 59, in 2,666 s (44.4 minutes).

The release DEFs of 1.0, 1.1 and 2.0 (MD5 4b91e03c, c282f1cb and 40fdf8df)
were byte for byte those of the releases. This is the last CI run with
release 1.1's ECO layout (``make eco-final``, 364 s, with its checks,
equivalence and views) and release 2.1's metal-only stage (``make
spare-change``, 83 s, and its tests on bad changes, 148 s) among its steps.
Both passed here, and both stay in the tree at later commits without being
run by CI.
