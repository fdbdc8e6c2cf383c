signoff-2-2-1: make signoff-rules on the layout of rules-1
==========================================================

``make signoff-rules`` ran on a clean clone of commit c7f561a with an empty
build folder, its last step ending on 2026-12-29 at 01:20: release 2.1 rebuilt and
compared with its signed-off DEF, its views, release 2.2's sources,
synthesis and layout, the sign-off command in full on
``signoff/rlc_ul_rules.toml`` with ``--record`` (four jobs), then 2.2's
project steps. Nothing else ran on the machine.

Release 2.1's final DEF rebuilt byte for byte (MD5 92560c69), and release
2.2's equals that of run rules-1 (MD5 4cbfe4a8).

=================================== ======= ======= =============================================
Step                                Result  Seconds Figure
=================================== ======= ======= =============================================
fast_sources, fast_synthesis        PASS    \-      the grade's patched sources and netlist
spare_layout, release_2_1_layout    PASS    760     release 2.1 to GDS, DEF as released
spare_views, rules_sources,         PASS    76      2.1's views; 2.2's patched sources and
rules_synthesis                                     netlist (73,328 cells)
rules_layout, release_2_2_layout    PASS    489     release 2.2 to GDS, DEF as in rules-1
signoff                             FAIL    9,592   SIGNOFF FAIL, 28 passed, clocks failed
rules_ir_estimate                   PASS    26
rules_equivalence_synthesis         PASS    23      netlist EQUIVALENT to 2.2's RTL
rules checks, final checks, flow    PASS    68      setup +14.59 ps, hold +3.52 ps (flow), 0
results                                             router violations
rules_spare_checks, _tests          PASS    108     spare cells as placed; planted bad layouts
                                                    fail
unit benches, faults, timer edge,   PASS    65
descriptor check
rules_cases_on_release              PASS    755     each of the eight new cases fails on 2.1
rules_gate_runs, equivalence,       PASS    86      final netlist EQUIVALENT to 2.2's RTL; LEF
views, lef_pins                                     pins equal to 2.1's
=================================== ======= ======= =============================================

Seconds are taken from the step logs' times; the first two steps' logs
give no start time.

The sign-off command ended ``SIGNOFF FAIL rlc_ul_rules (not signed off):
28 passed; failed: clocks; not applicable: antenna, rebuilt, levels,
faults, record``. Clocks passed 11 of 13 items; both failures are the
clock slew at the typical corner:

.. code-block:: text

   fail slew/func/TT: 65.705 ps (at most 60), u_descriptor_pool.free_map[7][81]$_SDFF_PP1_/CLK; 131 of 23684 pins over
   fail slew/shift/TT: 65.705 ps (at most 60), u_descriptor_pool.free_map[7][81]$_SDFF_PP1_/CLK; 131 of 23684 pins over

Every other group passed, among them frozen (ports, pins, pin order and
outline against 2.1), lvs, equiv, slack (45 of 45), bench (17 of 17),
gatesim (24 of 24), drc and mutants. Its figures:

=================================== =============================================
Figure                              Release 2.2 (signoff-2-2-1)
=================================== =============================================
setup slack, SS                     +19.6 ps
hold slack, FF (func and shift)     +6.5 ps func, +4.2 ps shift
cycles per PDU                      6.67 (6,404 cycles, 960 PDUs)
cells, synthesized and placed       73,328 and 107,274
power at the workload (TT)          174.5 mW
static IR drop, VDD                 2.24%
clock slew (TT)                     65.7 ps, over the 60 ps limit
coverage, lines / branches          96.7% / 95.1%
mutants, all / control              27 of 30, 19 of 20
=================================== =============================================

Cause, read on the final database with the flow's timer at the typical
corner (65.3 ps at the same pin): the 47 leaf buffers of the descriptor
pool's allocation registers stood outside the placement region that holds
those registers, at its east edge (x = 56 um), since a buffer joins no
region's group; leaf ``clknet_leaf_178`` reached registers 56 um away at x
= 1 um, with 18.4 ps of slew at its buffer and 65.3 ps at the far
registers. The flow's own slew checks read the driver pins alone. Run
rules-2 lays out 2.2 with those leaf buffers placed in the region.
