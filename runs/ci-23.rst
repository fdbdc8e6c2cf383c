ci-23: CI of commit fb13708, 58 of 58
=====================================

The CI script of commit fb13708 ran from a clean clone with an empty HOME
and an empty build folder, alone on the machine. Every step passed, 58 of
58, in 2,020 s (33.7 minutes). The disk had 81 GB free at the start and
71 GB at the end; the build folder, sampled once a minute, peaked at
10.5 GB.

Commit fb13708 answers a CI run of commit deaf870 that stopped after
1,114 s with 25 of 58 steps failed, the first of them in release 2.2's
final stage, and the netlist simulation check tests ending on "No space
left on device". The spare check tests of releases 2.1 and 2.2 now delete
their eight planted DEFs (1.2 GB per release) once every check has failed
on them, and ``.ci/run`` prints the free disk at its start and end.

The release DEFs of 1.0, 2.1 and 2.2 compared equal to the MD5 sums in
``tests/cases/release_layouts.md5``. Release 2.2's flow results read setup
+14.67 ps and hold +3.94 ps, as in rules-2, and each of the eight review
cases failed on release 2.1's RTL (``rules_cases_on_release``, 851 s).
