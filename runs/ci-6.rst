ci-6: CI with double-spaced clock trunks and clock leaf sizing
==============================================================

The CI script ran from a clean clone of commit 949d40c with an empty HOME.
Its layout routes the 65 clock trunk nets with double spacing on M4 to M7 and
sizes the clock leaves from extracted arrivals at the start of the ECO stage.
Every step passed, 25 of 25, in 33 minutes while two sign-off calls of run
trial-eco shared the machine. The layout was built first in a scratch folder
from the same commits, and its final DEF equals the one of this run byte for
byte.

Cause and fix
-------------

Routed from M2 up (ci-5), the ``clk_core`` arrivals spread 31.5 ps over all
clock pins. The latest pins were small gated groups in the engines at the
west edge, each a clock gate, a BUFx24 and eight registers, which arrived up
to 18 ps after the mean. The earliest were short free-running leaves near the
pool. The BUFx24 that the tree builder puts at the root of every gated net
drives only eight flops there, where its own delay (29 ps) is larger than a
BUFx12f's (22 ps) and its input loads the clock gate more. The ECO stage now
tries every leaf buffer whose registers lie over 12 ps from the mean in the
three clock buffer sizes on the extracted routes and keeps the size nearest
the window, then routes the changed nets again before the routed repair. The
double spacing on the trunks, added in the same commit, had raised the spread
before sizing to 34.8 ps.

=============================== ============ ============ ============
Figure                          ci-5         ci-6, before ci-6, final
                                             leaf sizing
=============================== ============ ============ ============
clk_core spread, all pins       31.5 ps      34.8 ps      25.9 ps
clk_core mean insertion         295.9 ps     295.3 ps     295.1 ps
leaf buffers resized            none         none         89
setup slack, flow, SS           +17.2 ps     +24.2 ps     +24.1 ps
hold slack, flow                +4.4 ps      +2.2 ps      +7.1 ps
router violations               0            0            0
steps passed                    21 of 22     n/a          25 of 25
=============================== ============ ============ ============

Of the 89 resized buffers, 88 were BUFx24 behind clock gates, now BUFx12f,
and one free-running leaf went from BUFx12f to BUFx16f. The "before" column
is the timing of the routed database as the ECO stage read it.

===================== ======== ==================================================
Step                  Time (s) Result
===================== ======== ==================================================
bench                 494      sixteen items pass; coverage 95.9% of lines and
                               93.4% of branches; mutants 27 of 30 and 19 of 20
                               in control logic
synthesis             16       74,346 cells, 23,185 registers
early                 347      the sign-off command's early check passes
routing               194      no router violation
eco                   126      clock leaf sizing, then the routed repair
final                 87       no unrouted net, extracted
gds                   133      nothing above M7
final_checks          49       utilisation 71.4%, SLVT 8.4% of 103,025 cells,
                               M6 13.9% and M7 11.9% of tracks, clk_core
                               insertion 295.1 ps and spread 25.9 ps
views                 58       every hand-off view written
view_checks           14       every view read back
view_check_tests      13       each view check fails on its planted bad view
layer_check           3        layer check and layer usage fail on each bad
                               input
scan_shift            4        16 chains, no wrong bit
four_state            6        no control output unknown after reset
equivalence           36       routed netlist equal to the RTL
===================== ======== ==================================================

trial-eco
---------

Run trial-eco gave the sign-off command the layout of the scratch build, which
equals this run's, in two calls with four cores each. drc passed (3 of 3) and
lvs 7 of 7; the DEF, written without the trunks' rule, was read by every
layout check. placement, grid, macros, routing, electrical (13 of 13), slack
(45 of 45) and ir passed. The clocks check was still running after 45 minutes
and was stopped to free the machine for the full run, so it was not judged
here.

=============================== ================== ==========================
Figure (sign-off)               Limit              trial-eco
=============================== ================== ==========================
setup slack, func, SS / TT / FF 0                  +30.7 / +148.7 / +194.1 ps
hold slack, func, SS / TT / FF  0                  +26.5 / +13.3 / +6.6 ps
hold slack, shift, FF           0                  +6.6 ps
static IR drop, VDD / VSS       3%                 2.06% / 1.85%
DRC markers                     0                  0
=============================== ================== ==========================

The other sign-off checks were not run on this layout.
