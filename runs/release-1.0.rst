release-1.0: the release run on commit d1558e1
==============================================

Release 1.0 of ``rlc_ul`` is commit d1558e1 of main. Releases are named by
their commit, and the repository carries no tags. A clean clone of it, with
an empty build folder and nothing else on the machine, ran three steps in a
row:

================================================ ========= ======== ==========
Step                                             Exit      Time     Memory
================================================ ========= ======== ==========
``make signoff`` (run signoff-3)                 0         1 h 44   12.8 GB
``make views view-checks``                       0         52 s
``signoff run signoff/rlc_ul.toml --release``    0         36 min   14.3 GB
================================================ ========= ======== ==========

The verdict lines of the two sign-off calls::

    make signoff:  SIGNOFF PASS rlc_ul: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS rlc_ul: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release call applies the release bars, under which an open item fails,
and its record check compared 18 figures with ``runs/signoff.csv`` as the
first call had written it (20 of 20 items pass). Every figure of the second
call equals the first's. The second call took 36 minutes against the first's
91, with the same four cores; the command's logs do not say why, and no check
was left out. ``make signoff``'s nine steps passed (synthesis, layout,
floorplan checks, final-layout checks, routed results, scan shift, four-state
run, equivalence and the sign-off command).

View checks
-----------

================================ =============================================
Check                            Result
================================ =============================================
GDS                              one top cell, ``rlc_ul``
LEF                              277.884 x 222.75 um, equal to the die; 839
                                 signal pins equal the netlist's ports by
                                 name and direction; 278 west, 391 east, 131
                                 north and 39 south, each on its edge;
                                 ``VDD`` and ``VSS`` with 26 shapes each on
                                 M7; obstructions on M1 to M7; nothing above
                                 M7
Liberty against the block        largest difference, model less block: setup
                                 +5.46 ps (``axi_wready``, SS), hold +1.02 ps
                                 (FF), within 10 ps
SDC, func and shift              read to the end on the final netlist with
                                 the SPEF, every object found, no endpoint
                                 unconstrained
================================ =============================================

The checks' planted bad views were run in CI (run ci-6), not in this run.

README figures against this run
-------------------------------

================================ ==================== ==================== ========
Figure                           README (signoff-3)   release-1.0          Agrees
================================ ==================== ==================== ========
setup slack, SS                  +30.7 ps             +30.7 ps             yes
hold slack, FF                   +6.6 ps              +6.6 ps              yes
cycles per PDU                   6.45                 6.45                 yes
die                              277.884 x 222.750 um 277.884 x 222.750 um yes
core                             275.724 x 220.590 um 275.724 x 220.590 um yes
wire on M8 and M9                0 um                 0 um                 yes
DRC markers, router violations   0, 0                 0, 0                 yes
static IR drop, VDD / VSS        2.06% / 1.85%        2.06% / 1.85%        yes
clk_core mean arrival, skew      286.3 ps, 26.7 ps    286.3 ps, 26.7 ps    yes
clock slew                       27.0 ps              27.0 ps              yes
coverage, lines / branches       95.9% / 93.4%        95.9% / 93.4%        yes
mutants, all / control           27 of 30, 19 of 20   90% / 95%            yes
registers                        23,185               23,185               yes
power at the workload            157.8 mW             157.8 mW             yes
sign-off                         SIGNOFF PASS         SIGNOFF PASS         yes
================================ ==================== ==================== ========

The README's starting utilisation (65.95%), SLVT share (8.4%), grid share
(13.9% and 11.9%), clock figures of the final-layout check (295.1 ps and 25.9
ps) and cell count of synthesis (74,346) come from the project's checks in
``make signoff`` of this run (signoff-3), which the release call does not
measure. The sign-off command counts the same netlist by its own rules, as 74,329
synthesized cells of which 74,149 are logic cells.

Not run
-------

The release call ran every check of the configuration. Five had nothing to
judge: frozen, antenna, rebuilt, levels and faults (see the record of
signoff-3). The planted-input tests of the project's checks and the CI-only
steps (model tests, early check) were not part of this run.
