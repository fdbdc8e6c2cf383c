signoff-2-1-1: make signoff-spare on the layout of spare-1
==========================================================

``make signoff-spare`` ran on a clean clone of commit 1e0fbbe with an empty
build folder: releases 1.0, 1.1 and 2.0 rebuilt and compared with the
signed-off DEFs, release 1.1's views (the pins that 2.1 keeps), release 2.1
to GDS with its checks, views and the grade's tests on its netlist, the
metal-only trial, and the sign-off command in full on
``signoff/rlc_ul_spare.toml`` with ``--record`` (four jobs). CI of commit
38b1479 (run ci-18) ran beside the project steps for their first 40
minutes, and the sign-off command's slack, electrical and clocks groups on
the working folder's copy of the same layout for their first 30; nothing
else ran beside the sign-off command until its last 25 minutes, in which the
trial's sign-off groups ran on the working folder (below).

The release DEFs rebuilt byte for byte (release 1.0 MD5 4b91e03c, 1.1
c282f1cb, 2.0 40fdf8df), and release 2.1's final DEF equals that of run
spare-1 (MD5 92560c69).

=================================== ======= ======= =============================================
Project step                        Result  Seconds Figure
=================================== ======= ======= =============================================
release 1.0, 1.1, 2.0 layouts       PASS    1,185   three DEFs byte for byte as released
and their DEF comparisons
spare_layout                        PASS    444     to GDS, nothing above M7
spare_floorplan_checks,             PASS    35, 34  utilisation, SLVT, grid share, chains;
spare_final_checks                                  clk_core 282.2 ps, spread 26.6 ps
spare_flow_results                  PASS    1       setup +13.03 ps, hold +3.68 ps, 0 router
                                                    violations
spare_spare_checks,                 PASS    18, 93  1,200 cells as placed; shift spread 26.6
spare_spare_check_tests                             ps; each planted bad layout fails
fast_unit_benches, faults,          PASS    63      the grade's RTL benches
timer edge, descriptor check
spare_gate_runs                     PASS    5       scan shift of 16 chains (3,164 cycles),
                                                    four-state
spare_equivalence                   PASS    25      final netlist EQUIVALENT to the grade's RTL
spare_views                         PASS    46      Liberty within +1.63 ps setup, +0.30 ps hold
spare_lef_pins                      PASS    0       841 pins (2 supply), 891 shapes equal to
                                                    release 1.1's LEF
spare_change, _gds, _tests          PASS    251     the trial as in spare-trial-1; each bad
                                                    change refused or failed
spare_trial_synthesis and the two   PASS    76      patched synthesis EQUIVALENT to the patched
equivalence steps                                   RTL, changed netlist EQUIVALENT to it
signoff                             PASS    6,110   SIGNOFF PASS, 29 checks
spare_ir_estimate                   PASS    11      3.24% VDD, 2.96% VSS with the macros at
                                                    their own power
spare_change_signoff                stopped 431     see below
=================================== ======= ======= =============================================

The sign-off command ended ``SIGNOFF PASS rlc_ul_spare: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``: lock, size,
structure, design, frozen (ports, pins, pin order and outline: 0 changes),
lvs, equiv, placement, grid, crossings, parasitics, electrical, slack,
corners, bench (17 of 17), power, ir, coverage, rtl, routing, macros,
exceptions, constrained, clocks (13 of 13), sdc, gatesim (24 of 24), drc,
mutants and goals (6 of 6). ``--record`` wrote its 18 figures to
``runs/signoff.csv``.

=================================== ===================================== =====================================
Figure                              Release 2.0 (signoff-2-0-2)           Release 2.1 (signoff-2-1-1)
=================================== ===================================== =====================================
setup slack, SS                     +24.1 ps                              +23.8 ps
hold slack, FF (func and shift)     +6.6 ps                               +4.0 ps
cycles per PDU                      6.67                                  6.67
cells, synthesized and placed       72,182 and 102,618                    72,182 and 99,947
wire length, vias                   966,603 um, 1,151,076                 967,797 um, 1,128,076
power at the workload (TT)          173.5 mW                              174.1 mW: macros 122.8, clock 27.2,
                                                                          sequential 16.4, combinational 7.7,
                                                                          leakage 2.8
static IR drop, VDD / VSS           2.24% / 2.02%                         2.24% / 2.02%
clk_core mean arrival (SS)          283.4 ps                              274.7 ps
clock skew figure                   31.5 ps                               30.9 ps
port skew, clock slew (TT)          16.0 ps, 58.2 ps                      9.7 ps, 44.8 ps
coverage, lines / branches          96.1% / 93.9%                         96.1% / 93.9%
mutants, all / control              27 of 30, 19 of 20                    27 of 30, 19 of 20
=================================== ===================================== =====================================

The surviving mutants are 3, 12, 31 and 103, as on release 2.0; the
grade's reset copies bench catches 12 (``fast_unit_bench_faults``). The
sign-off command's clock skew figure, not a pass or fail item, fell from
31.5 to 30.9 ps, while the flow's ``scan_clk`` spread over all register
clock pins in ``shift`` fell from 33.7 to 26.6 ps (run spare-1). The
command's latency figure is again its ``scan_clk`` arrival (310.8 ps), so
the skew figure is taken in ``shift`` too, but by a measure that the
project could not reproduce from arrivals alone: at 30.9 ps it stands 0.9
ps over the 30 ps of the plan, which the flow's figure meets.

The last step, the trial's sign-off on ``signoff/rlc_ul_spare_trial.toml``,
was stopped after 431 s so that the release run could follow on a quiet
machine. The same groups had been run on the working folder, whose trial
layout is the same (final DEF MD5 26d8327a in both), while the command
ran its mutants here: ``SIGNOFF PARTIAL rlc_ul_spare_trial``, frozen (keep
``base_layers``, ``pins`` and ``outline``: 3 of 3), rtl (6 of 6, the
changed netlist against the patched RTL), parasitics, slack (45 of 45) and
routing (6 of 6) passed, antenna not applicable. ``make signoff-spare``
therefore ended ``33 passed, 1 failed`` after 8,878 s.
