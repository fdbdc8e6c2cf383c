ci-17: CI of the landing commit, 47 of 47
=========================================

The CI script of commit cba948c, whose changes after ci-16's commit are
documents and records only, ran from a clean clone with an empty HOME and an
empty build folder, with nothing else on the machine. Every step passed, 47
of 47, in 1,289 s (21.5 minutes). The release DEFs of 1.0 and 1.1 (MD5
4b91e03c and c282f1cb) and the grade's final DEF (MD5 40fdf8df) were those
of the releases, as in ci-16.
