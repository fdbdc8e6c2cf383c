ci-2: full flow in CI on the clock-gated netlist
================================================

The CI script ran from a clean clone of the tree of commit 845387d (the
netlist with the engine's dead index slot removed and the clock muxes built
from kit cells) with an empty HOME, on 8 threads. Every step passed:

==================== ========= =================================================
Step                 Time (s)  Result
==================== ========= =================================================
model tests          1         38 passed
sign-off bench       143       lock, design, bench open on the lower-edge run
synthesis            15        73,942 cells, 23,072 registers, 2,569 clock gates
placement            47        utilisation 66.08% at the floorplan
floorplan checks     43        utilisation, SLVT 13.6%, M6 13.9% and M7 11.9%
early sign-off       220       PARTIAL: lock, placement, exceptions,
                               constrained, sdc pass
clock tree           89
routing              109       0 router violations, 0 antenna violations
final                13        0 unrouted nets, extracted
GDS and layer check  93        nothing above M7
==================== ========= =================================================

The outline came out at a core of 275.076 x 220.050 um (die 277.236 x
222.210 um) for 14,042 um2 of cells and 25,954 um2 of macros.

Final timing from the flow's own session (both corners loaded, extracted
wires):

=============================== ==============
Figure                          Value
=============================== ==============
setup slack, SS                 +22.53 ps
setup TNS                       0
hold slack                      +5.38 ps
clk_core arrival at pins        mean 375.6 ps, 315.8 to 462.7 ps
clk_l2 arrival at pins          mean 143.8 ps, spread 5.3 ps
design area                     43,662 um2, 72% of the core
hold buffers                    3,276 at global route, 34 at the tree
global route overflow           331 tracks over the derated capacity
vias                            1,121,427
=============================== ==============

Lines of the final report::

    worst slack max 22.53
    tns max 0.00
    worst slack min 5.38
    clock arrivals clk_core: 22771 pins, mean 375.6, min 315.8, max 462.7, spread 146.9

The clk_core arrivals spread 147 ps over all clock pins, gated registers and
macros included, against the 30 ps skew and 300 ps insertion aimed at: the
tree builder balances the branches behind the 2,569 clock gates coarsely.
This is open. Not run: the sign-off command's full check (extracted timing at
each corner, clocks, electrical, power, IR drop, DRC, LVS), the clock-slew
measurement, and an ECO stage. The equivalence proof was not part of this run
(it was reworked in the same hour and is in CI from the next commit on).
