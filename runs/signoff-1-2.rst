signoff-1-2: make signoff of release 1.1 on commit 3116594
==========================================================

``make signoff`` ran on a clean clone of commit 3116594 with an empty HOME,
an empty build folder and nothing else on the machine. It built release 1.0
to GDS (the final DEF equals the release-1.0 DEF byte for byte), applied the
ECO (record eco-1; the ECO DEF equals the one rebuilt from e4a0d35 in
signoff-1-1 byte for byte), passed every project step, and ran the sign-off
command in full on ``signoff/rlc_ul_eco.toml`` with ``--record``. The whole
run took 2 h 57 min and at most 12.9 GB.

================================ ========= =======================================
Step                             Result    Time
================================ ========= =======================================
synthesis, layout (1.0 to GDS)   pass      16 s, 685 s
floorplan_checks                 pass      47 s
eco_sources, eco_synthesis       pass      1 s, 15 s
eco_layout                       pass      363 s
eco_checks                       pass      51 s: final checks, routed results,
                                           scan shift (16 chains, 3,196
                                           scan_clk cycles), four-state run
eco_equivalence                  pass      70 s, ECO netlist equal to the
                                           patched synthesis
eco_equivalence_synthesis        pass      33 s, patched synthesis equal to its
                                           RTL
eco_followers_on_release         pass      484 s, the new test fails on 1.0
signoff                          pass      8,848 s
================================ ========= =======================================

The verdict line::

    SIGNOFF PASS rlc_ul_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's groups, as the run printed them:

============ ====== ==========================================================
Group        Result Items
============ ====== ==========================================================
rebuilt      N/A    no [[rebuilt]] view is listed
lock         PASS   1 of 1 items passed, 0 s
size         PASS   2 of 2 items passed, 60 s
antenna      N/A    the kit has no antenna rules
structure    PASS   7 of 7 items passed, 114 s
design       PASS   14 of 14 items passed, 185 s
frozen       PASS   7 of 7 items passed, 318 s
placement    PASS   4 of 4 items passed, 627 s
grid         PASS   7 of 7 items passed, 638 s
lvs          PASS   7 of 7 items passed, 1184 s
equiv        PASS   6 of 6 items passed, 1235 s
crossings    PASS   10 of 10 items passed, 1324 s
bench        PASS   17 of 17 items passed, 2736 s
rtl          PASS   6 of 6 items passed, 2802 s
coverage     PASS   3 of 3 items passed, 3786 s
electrical   PASS   13 of 13 items passed, 3961 s
parasitics   PASS   3 of 3 items passed, 3964 s
slack        PASS   45 of 45 items passed, 3970 s
corners      PASS   11 of 11 items passed, 3970 s
macros       PASS   15 of 15 items passed, 4954 s
power        PASS   4 of 4 items passed, 5696 s
exceptions   PASS   3 of 3 items passed, 6730 s
clocks       PASS   13 of 13 items passed, 6731 s
constrained  PASS   19 of 19 items passed, 6731 s
sdc          PASS   24 of 24 items passed, 6732 s
routing      PASS   6 of 6 items passed, 7058 s
ir           PASS   2 of 2 items passed, 7250 s
gatesim      PASS   24 of 24 items passed, 7908 s
drc          PASS   3 of 3 items passed, 8493 s
mutants      PASS   2 of 2 items passed, 8826 s
levels       N/A    no macro is a hardened block with a gds and no netlist
goals        PASS   7 of 7 items passed, 0 s
faults       N/A    no [[fault]] is listed for this run
record       N/A    18 figures were written to runs/signoff.csv, not compared
============ ====== ==========================================================

Figures
-------

Figures from the command's report of this run, against release 1.0
(signoff-3):

================================ ===================== =====================
Figure                           Release 1.0           Release 1.1
================================ ===================== =====================
setup slack, func, SS            +30.7 ps              +21.9 ps
hold slack, FF                   +6.6 ps               +6.6 ps
cycles per PDU (workload)        6.45                  6.45
registers, synthesized cells     23,185, 74,329        23,380, 74,881
cells added, removed             n/a                   1,396, 0
cells resized, moved             n/a                   0, 0
nets rerouted                    n/a                   3,490 (at most 4,000)
placed cells, utilisation        103,025, 71.8%        104,421, 72.1%
wire length                      965,285 um, none on   1,030,681 um, none on
                                 M8 and M9             M8 and M9
DRC markers, router violations   0, 0                  0, 0
static IR drop, VDD / VSS        2.06% / 1.85%         2.06% / 1.85%
clk_core mean arrival, skew      286.3 ps, 26.7 ps     287.4 ps, 26.8 ps
clock slew                       27.0 ps               29.1 ps
power at the workload (TT)       157.8 mW              158.3 mW (macros
                                                       111.4 mW)
coverage, lines / branches       95.9% / 93.4%         96.1% / 93.7%
mutants, all / control           27 of 30, 19 of 20    28 of 30, 19 of 20
================================ ===================== =====================

The worst setup path runs inside engine 1 (``pair_bytes[7]`` to
``setup_total[14]``), a path of release 1.0; the worst hold endpoint is a
scan link of engine 1. The clock slew's worst pin is a flop of the follower
table. The surviving mutants are numbers 3, 31 and 103, as in release 1.0.
The wire length grew by 65,396 um (6.8%) over 3,490 rerouted nets, about
19 um a net: the follower table's logic sits in the window of free sites
south of the context macros, and its inputs come from all three engines.

The project's checks of the ECO layout (step eco_checks) gave utilisation
71.67%, SLVT share 8.58% (8,962 of 104,421 cells), supply share of the M6
and M7 tracks 13.9% and 11.9%, and clk_core mean insertion 296.4 ps with a
spread of 26.2 ps over its 23,079 clock pins.

The record rows of ``rlc_ul_eco`` in ``runs/signoff.csv`` are the ones this
run wrote.

Not run
-------

The planted-input tests of the project's checks, the model tests and the
early check are CI steps and were not part of this run. The views were built
after it (record release-1.1).
