signoff-2-0-2: make signoff-fast on the layout of fast-3
========================================================

``make signoff-fast`` ran on a clean clone of commit b81937e with an empty
build folder: release 1.0 to its final DEF (the frozen start), release 1.1's
ECO and views, the grade to GDS, the project's checks on the grade's layout,
and the sign-off command in full on ``signoff/rlc_ul_fast.toml`` with
``--record`` (four jobs). CI of the same commit (run ci-14) ran beside the
project steps for their first 34 minutes; nothing else ran beside the
sign-off command.

The release DEFs rebuilt byte for byte (release 1.0 MD5 4b91e03c, release
1.1 c282f1cb), and the grade's final DEF equals that of run fast-3 (MD5
40fdf8df).

==================================== ======= ============ =============================================
Project step                         Result  Seconds      Figure
==================================== ======= ============ =============================================
synthesis, release_layout            PASS    18, 794      release 1.0 to its final DEF
eco_layout, eco_views                PASS    445, 62      release 1.1 and its LEF
fast_synthesis                       PASS    38           72,199 cells, 23,383 registers
fast_equivalence_synthesis           PASS    39           EQUIVALENT
fast_layout                          PASS    760          to GDS, nothing above M7
fast_floorplan_checks                PASS    51
fast_final_checks                    PASS    48           clk_core 291.7 ps, spread 20.1 ps
fast_flow_results                    PASS    1            setup +15.97 ps, hold +6.85 ps, 0 router
                                                          violations
fast_unit_benches                    PASS    45           pool with delivery, reorder manager,
                                                          reset copies
fast_gate_runs                       PASS    9            scan shift of 16 chains, four-state
fast_equivalence                     PASS    45           final netlist EQUIVALENT to the grade's RTL
fast_views                           PASS    72           Liberty within +1.42 ps setup, -0.44 ps hold
fast_lef_pins                        PASS    2            841 pins (2 supply), 891 shapes equal to
                                                          release 1.1's LEF
==================================== ======= ============ =============================================

The sign-off command ended ``SIGNOFF PASS rlc_ul_fast: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`` after 8,425 s, and
``make signoff-fast`` exited 0 after 10,877 s in all. Every check of the
configuration passed: lock, size, structure, design, frozen (ports, pins, pin
order and outline: 0 changes), lvs, crossings, placement, grid, equiv, rtl,
parasitics, slack, corners, coverage, bench (17 of 17 runs at 0.8138 and
1.8084 ns), macros, power, exceptions, constrained, clocks (13 of 13), sdc,
ir, routing, electrical, gatesim, drc, mutants and goals (6 of 6).

=================================== ====================================
Figure                              Sign-off on the layout of fast-3
=================================== ====================================
setup slack, func, SS               +24.1 ps (``pdcp_ready`` to
                                    ``u_delivery.out_data[116]``)
hold slack, FF                      +6.6 ps (func and shift)
cycles per PDU (workload)           6.67 (6,404 cycles, 960 PDUs)
synthesized cells                   72,182 (sign-off's count); 102,618
                                    placed
wire length                         966,603 um
static IR drop, VDD / VSS           2.24% / 2.02%, macros at 3.34 mW
clk_core mean arrival (SS)          283.4 ps
clock skew figure                   31.5 ps
port skew, clock slew (TT)          16.0 ps (at most 40.7), 58.2 ps
                                    (at most 60)
power at the workload (TT)          173.5 mW: macros 122.8, clock 26.6,
                                    sequential 16.2, combinational 7.9,
                                    leakage 2.8
coverage, lines / branches          96.1% / 93.9%
mutants, all / control              27 of 30, 19 of 20
=================================== ====================================

The clock skew figure is not one of the command's pass or fail items. It
read 31.5 ps on fast-2 as well (a ``--only clocks`` run on the main
checkout), although the spread pass took the project's final-stage
``clk_core`` spread from 30.9 to 20.1 ps; the figure therefore does not
follow ``clk_core``. The command's ``clock_latency_ns`` figure (319.0 ps)
equals its ``scan_clk`` arrival in ``shift``, which suggests that the skew
figure too is taken over ``scan_clk``, whose tree in ``shift`` is both the
``clk_core`` and the ``clk_l2`` tree. The flow's own extraction gives 33.7
ps of ``scan_clk`` spread over all 23,400 register clock pins in ``shift``
(slow corner, no derates), with ``clk_l2`` (273.8 ps) about 18 ps earlier
than ``clk_core`` (291.7 ps) in ``func``. Within each functional clock the
spread is 20.1 ps (``clk_core``) and 4.8 ps (``clk_l2``). Hold in ``shift``
passes (+6.6 ps at FF), and the two trees were not balanced against each
other; this stays a listed weakness of the grade.

The mutant check left four survivors: 3, 31 and 103, as in releases 1.0 and
1.1, and 12, new in the grade: ``u_reset_control.delivery_port_reset_q``
stuck at 0, the copy of the core reset that gates ``pdcp_valid``. Without
the gate, ``pdcp_valid`` differs only in the first cycle of a core reset
while a page is offered, before the reset clears ``out_valid``; the locked
bench does not judge the port in that cycle. The grade's reset copies
bench (``make fast-unit-benches``) compares each copy with the core reset;
built by hand with the mutant's change in the grade's reset control, it
failed with 10,148 errors over its 400 resets (first at cycle 8: core reset
1, delivery copy 0), so the survivor is caught by the grade's own tests,
though not by the locked bench that the sign-off command mutates against.

The 18 figures that ``--record`` wrote are copied into ``runs/signoff.csv``
(rows ``rlc_ul_fast``).
