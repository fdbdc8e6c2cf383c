release-1.1: the release run on commit 3116594
==============================================

Release 1.1 of ``rlc_ul`` is commit 3116594 of main. Releases are named by
their commit, and the repository carries no tags. A clean clone of it, with
an empty build folder, an empty HOME and nothing else on the machine, ran
three steps in a row:

==================================================== ====== ========== ========
Step                                                 Exit   Time       Memory
==================================================== ====== ========== ========
``make signoff`` (run signoff-1-2)                   0      2 h 57     12.9 GB
``make eco-views eco-view-checks``                   0      64 s
``signoff run signoff/rlc_ul_eco.toml --release``    0      48 min     17.6 GB
==================================================== ====== ========== ========

The verdict lines of the two sign-off calls::

    make signoff:  SIGNOFF PASS rlc_ul_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS rlc_ul_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release call applies the release bars, under which an open item fails,
and its record check compared the 18 figures of ``rlc_ul_eco`` with
``runs/signoff.csv`` as the first call had written it (20 of 20 items pass).
Of the 104 figures in the two calls' reports, all are equal but the RTL
simulation time (12.8 s and 13.0 s). The release 1.0 DEF built by the first
step equals the release-1.0 DEF byte for byte, and the ECO DEF equals the
one rebuilt from e4a0d35.

Views of release 1.1
--------------------

``make eco-views`` wrote the views from the ECO layout (``build/eco/flow``),
with each Liberty view in a session of its own corner, and ``make
eco-view-checks`` read each back.

================================ =============================================
Check                            Result
================================ =============================================
GDS                              one top cell, ``rlc_ul``, in the final GDS
                                 and in the view
LEF                              277.884 x 222.75 um, equal to the die; 839
                                 signal pins equal the netlist's ports by
                                 name and direction; 278 west, 391 east, 131
                                 north and 39 south, each on its edge;
                                 ``VDD`` and ``VSS`` with 26 shapes each on
                                 M7; obstructions on M1 to M7; nothing above
                                 M7
Liberty against the block        largest difference, model less block: setup
                                 +4.86 ps (SS), hold -1.36 ps (FF), within
                                 10 ps
SDC, func and shift              read to the end on the final netlist with
                                 the SPEF, every object found, no endpoint
                                 unconstrained
================================ =============================================

The checks' planted bad views run in CI (runs ci-9 and ci-10), not in this
run.

After these three steps, ``make views view-checks`` on the same clone built
the views of release 1.0 from its own layout and read each back: all pass,
with the Liberty views within +5.46 ps (setup, SS) and +1.02 ps (hold, FF)
of the block, the figures of release-1.0. So both releases' views build from
commit 3116594.

README figures against this run
-------------------------------

================================ ==================== ==================== ========
Figure                           README (signoff-1-2) release-1.1          Agrees
================================ ==================== ==================== ========
setup slack, SS                  +21.9 ps             +21.9 ps             yes
hold slack, FF                   +6.6 ps              +6.6 ps              yes
cycles per PDU                   6.45                 6.45                 yes
die                              277.884 x 222.750 um 277.884 x 222.750 um yes
core                             275.724 x 220.590 um 275.724 x 220.590 um yes
wire on M8 and M9                0 um                 0 um                 yes
DRC markers, router violations   0, 0                 0, 0                 yes
static IR drop, VDD / VSS        2.06% / 1.85%        2.06% / 1.85%        yes
clk_core mean arrival, skew      287.4 ps, 26.8 ps    287.4 ps, 26.8 ps    yes
clock slew                       29.1 ps              29.1 ps              yes
coverage, lines / branches       96.1% / 93.7%        96.1% / 93.7%        yes
mutants, all / control           28 of 30, 19 of 20   28 of 30, 19 of 20   yes
cells added, removed             1,396, 0             1,396, 0             yes
cells resized, moved             0, 0                 0, 0                 yes
nets rerouted                    3,490                3,490                yes
registers                        23,380               23,380               yes
power at the workload            158.3 mW             158.3 mW             yes
sign-off                         SIGNOFF PASS         SIGNOFF PASS         yes
================================ ==================== ==================== ========

The README's SLVT share (8.58%), grid share (13.9% and 11.9%) and clock
figures of the final-layout check (296.4 ps and 26.2 ps) come from the
project's checks in ``make signoff`` of this run (signoff-1-2), which the
release call does not measure.

Not run
-------

The release call ran every check of the configuration. Four had nothing to
judge: antenna (the kit has no antenna rules), rebuilt (no committed view is
listed), levels (no hardened block) and faults (no planted fault is listed).
The planted-input tests of the project's checks and the CI-only steps (model
tests, early check) were not part of this run.
