signoff-2-0-1: make signoff-fast on the layout of fast-1
========================================================

``make signoff-fast`` ran on a clean clone of commit 20a1943 with an empty
build folder: release 1.0 to its final DEF (the frozen start), release 1.1's
ECO and views, the grade to GDS, the project's checks on the grade's layout,
and the sign-off command in full on ``signoff/rlc_ul_fast.toml`` with
``--record`` (four jobs). CI of the same commit (run ci-12) ran beside the
project steps for their first 30 minutes, and CI of commit ae6fd85 (run
ci-13) beside the sign-off command for 34 minutes.

The release DEFs rebuilt byte for byte (release 1.0 MD5 4b91e03c, release
1.1 c282f1cb), and the grade's final DEF equals that of run fast-1 (MD5
ff917a97).

==================================== ======= ============ =============================================
Project step                         Result  Seconds      Figure
==================================== ======= ============ =============================================
synthesis, release_layout            PASS    17, 695      release 1.0 to its final DEF
eco_layout, eco_views                PASS    439, 63      release 1.1 and its LEF
fast_synthesis                       PASS    39           72,199 cells, 23,383 registers
fast_equivalence_synthesis           PASS    39           EQUIVALENT
fast_layout                          PASS    652          to GDS, nothing above M7
fast_floorplan_checks                PASS    52
fast_final_checks                    PASS    49           clk_core 279.3 ps, spread 29.8 ps
fast_flow_results                    PASS    1            setup +7.94 ps, hold +4.29 ps, 0 router
                                                          violations
fast_unit_benches                    PASS    39           pool with delivery, reorder manager
fast_gate_runs                       PASS    10           scan shift of 16 chains, four-state
fast_equivalence                     PASS    43           final netlist EQUIVALENT to the grade's RTL
fast_views                           PASS    78           Liberty within +2.23 ps setup, -0.45 ps hold
fast_lef_pins                        PASS    1            841 pins (2 supply), 891 shapes equal to
                                                          release 1.1's LEF
==================================== ======= ============ =============================================

The sign-off command ended ``SIGNOFF FAIL rlc_ul_fast (not signed off): 27
passed; failed: rtl, electrical`` after 9,260 s:

::

    PASS  lock, size, structure, design, frozen (4 of 4), lvs, crossings, placement,
          grid, equiv, parasitics, slack (45 of 45), corners, coverage, bench (17 of 17),
          macros, power, exceptions, constrained, clocks (13 of 13), sdc, ir, routing,
          gatesim (24 of 24), drc (3 of 3), mutants, goals (6 of 6)
    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: pdcp_ready
    FAIL  rtl          5 of 6 items passed, 8301 s
          fail registers: 2182 of 23183 registers' next states differ from the RTL:
          g_engine[0].u_engine.indexes[0][0], ... and 2177 more
          note: 231 registers of the RTL have no partner ...
          note: 200 registers of the final netlist have no partner:
          u_descriptor_pool.candidate_row[0][0], ...
    N/A   rebuilt, antenna, levels, faults, record

=================================== ====================================
Figure                              Sign-off on the layout of fast-1
=================================== ====================================
setup slack, func, SS               +19.3 ps
hold slack, FF                      +4.0 ps (shift +4.0 ps)
cycles per PDU (workload)           6.67
synthesized cells                   72,182 (sign-off's count)
wire length                         986,510 um
static IR drop, VDD / VSS           2.24% / 2.02%, macros at 3.34 mW
clk_core mean arrival, skew (SS)    270.6 ps, 35.5 ps
port skew, clock slew               23.2 ps (at most 40.7), 49.2 ps
power at the workload (TT)          174.1 mW: macros 122.8, clock 26.9,
                                    sequential 16.2, combinational 8.2,
                                    leakage 2.8
coverage, lines / branches          96.1% / 93.9%
mutants, all / control              27 of 30, 19 of 20
=================================== ====================================

The sign-off command's skew figure (35.5 ps) is not one of its pass or fail
items, and it lies 5.7 ps above the project's final-stage spread of the same
layout (29.8 ps); for release 1.1 the two were 26.8 and 26.2 ps. Against the
30 ps of the requirements it is a miss, which the ``fast_final_checks`` row
in ``signoff/pending`` carries with the spread of fast-2. The 18 figures that
``--record`` wrote to the clone's ``runs/signoff.csv`` are not carried over,
since the run failed.

The rtl check failed with 2,182 registers unmatched, the count with which
the same check failed on release 1.0 while the machine was loaded (run
signoff-2) and passed six times of six alone. Here CI ran beside it. The
equiv check (final netlist against the grade's synthesis) passed, and
the equivalence checker proved the final netlist equal to the grade's RTL
(``fast_equivalence``), so the rtl result is not taken as a fault of the
design; the check is to be run again with nothing else on the machine. No
fault of the sign-off command is claimed.

The electrical fault comes from the repair of the ``pdcp_ready`` path,
which took out the port buffer and hung two gates straight on the port. The
next layout (run fast-2, commit ae6fd85) keeps a buffer on every port, and
``pdcp_ready`` there drives only its BUFx6f. The sign-off command has not yet
been run on fast-2.

Follow-up on fast-2
-------------------

With the layout of run fast-2 in the build folder of the main checkout
(final DEF MD5 033381c0, commit ae6fd85) and nothing else on the machine,
``signoff run signoff/rlc_ul_fast.toml --only electrical,rtl -j 4`` ran the
two checks that had failed::

    PASS  rtl          6 of 6 items passed, 444 s
    PASS  electrical   13 of 13 items passed, 654 s
    SIGNOFF PARTIAL rlc_ul_fast (not signed off): 2 passed

The other checks have not been run on fast-2.
