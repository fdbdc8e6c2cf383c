signoff-2-2-2: make signoff-rules on the layout of rules-2
==========================================================

``make signoff-rules`` ran on a clean clone of commit 81de491 with an empty
build folder, from 05:11 to 08:37 on 2026-12-29: release 2.1 rebuilt and
compared with its signed-off DEF, its views, release 2.2's sources,
synthesis and layout, the sign-off command in full on
``signoff/rlc_ul_rules.toml`` with ``--record`` (four jobs), then 2.2's
project steps. The clone and the run's console log were not kept; the
results below are read from the step logs and the sign-off report left in
the build folder. The rows that ``--record`` wrote to the clone's
``runs/signoff.csv`` went with the clone; they were written again from the
same build by a run of the recorded groups alone (below).

Release 2.1's final DEF rebuilt byte for byte (MD5 92560c69), and release
2.2's equals that of run rules-2 (MD5 a98443af).

=================================== ======= ======= =============================================
Step                                Result  Seconds Figure
=================================== ======= ======= =============================================
fast_sources, fast_synthesis        PASS    \-      the grade's patched sources and netlist
spare_layout, release_2_1_layout    PASS    544     release 2.1 to GDS, DEF as released
spare_views, rules_sources,         PASS    74      2.1's views; 2.2's patched sources and
rules_synthesis                                     netlist (73,328 cells)
rules_layout, release_2_2_layout    PASS    525     release 2.2 to GDS, DEF as in rules-2
signoff                             PASS    10,119  SIGNOFF PASS, 29 checks
rules_ir_estimate                   PASS    26      3.24% VDD, 2.96% VSS with the macros at
                                                    their own power
rules_equivalence_synthesis         PASS    24      netlist EQUIVALENT to 2.2's RTL
rules checks, final checks, flow    PASS    69      setup +14.67 ps, hold +3.94 ps (flow), 0
results                                             router violations; SLVT 13.01%
rules_spare_checks, _tests          PASS    104     1,200 spare cells as placed; planted bad
                                                    layouts fail
unit benches, faults, timer edge,   PASS    61
descriptor check
rules_cases_on_release              PASS    715     each of the eight new cases fails on 2.1
rules_gate_runs, equivalence,       PASS    79      final netlist EQUIVALENT to 2.2's RTL; LEF
views, lef_pins                                     pins equal to 2.1's
=================================== ======= ======= =============================================

Seconds are taken from the step logs' times; the first two steps' logs
give no start time. All 16 steps after the sign-off command passed.

The sign-off command ended ``SIGNOFF PASS rlc_ul_rules: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``: lock, size,
structure, design, frozen (ports, pins, pin order and outline against 2.1:
0 changes), lvs, equiv, placement, grid, crossings, parasitics, electrical,
slack (45 of 45), corners, bench (17 of 17), power, ir, coverage, rtl,
routing, macros, exceptions, constrained, clocks (13 of 13), sdc, gatesim
(24 of 24), drc, mutants and goals (6 of 6).

=================================== ===================================== =====================================
Figure                              Release 2.1 (signoff-2-1-1)           Release 2.2 (signoff-2-2-2)
=================================== ===================================== =====================================
setup slack, SS                     +23.8 ps                              +21.6 ps
hold slack, FF (func and shift)     +4.0 ps                               +6.4 ps
cycles per PDU                      6.67                                  6.67 (6,404 cycles, 960 PDUs)
cells, synthesized and placed       72,182 and 99,947                     73,328 and 106,692
wire length, vias                   967,797 um, 1,128,076                 963,809 um, 1,155,240
power at the workload (TT)          174.1 mW                              174.2 mW: macros 122.8, clock 26.7,
                                                                          sequential 16.5, combinational 8.2,
                                                                          leakage 2.8
static IR drop, VDD / VSS           2.24% / 2.02%                         2.24% / 2.02%
clk_core mean arrival (SS)          274.7 ps                              266.1 ps
clock skew figure                   30.9 ps                               32.6 ps
port skew, clock slew (TT)          9.7 ps, 44.8 ps                       21.0 ps, 33.9 ps (0 of 23,684 pins
                                                                          over 60)
coverage, lines / branches          96.1% / 93.9%                         96.7% / 95.1%
mutants, all / control              27 of 30, 19 of 20                    27 of 30, 19 of 20
=================================== ===================================== =====================================

The clock slew item that failed in run signoff-2-2-1 (65.7 ps at
``u_descriptor_pool.free_map[7][81]``) passed at every corner; the worst
typical-corner clock pin is now ``g_engine[1].u_engine.descriptor_write_data[33]``
at 33.9 ps, where the flow's own reading of the same layout gave 55.4 ps
(run rules-2). The surviving mutants are 3, 12, 31 and 103, as on release
2.1; the grade's reset copies bench catches 12
(``rules_unit_bench_faults``). The clock skew figure, not a pass or fail
item, is 32.6 ps, over the plan's 30 ps, where the flow's spreads are 29.3
ps for ``clk_core`` and ``scan_clk``.

Recorded figures
----------------

``signoff run signoff/rlc_ul_rules.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals -j 4
--record`` ran on a clean clone of commit 81de491 whose build folder was
that of this run, and wrote the 18 figures of ``rlc_ul_rules`` to
``runs/signoff.csv``: ``SIGNOFF PARTIAL``, 9 passed, record not
applicable, in 3,962 s (beside run ci-22 for its first 35 minutes). Each
of the 18 figures equals the full run's in its report.
