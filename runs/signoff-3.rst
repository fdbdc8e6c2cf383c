signoff-3: release candidate, SIGNOFF PASS
==========================================

``make signoff`` ran from a clean clone of commit d1558e1, with an empty build
folder and nothing else on the machine. It synthesized the frozen RTL, built
the layout to GDS, ran the project's checks and then the sign-off command in
full with ``--record``, which wrote ``runs/signoff.csv``. The whole run took
1 h 44 min, of which the sign-off command took 1 h 31 min on four cores
(12.8 GB at most). The layout is the one of ci-6 and trial-eco: its final DEF
equals theirs byte for byte.

The verdict line::

    SIGNOFF PASS rlc_ul: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== =============================================
Project check            Result
======================== =============================================
synthesis                74,346 cells, 23,185 registers
layout                   GDS in 650 s, nothing above M7
floorplan_checks         pass
final_checks             utilisation, SLVT 8.4%, grid share, clk_core
                         insertion 295.1 ps and spread 25.9 ps
flow_results             no miss
scan_shift, four_state   pass
equivalence              routed netlist equal to the RTL
signoff                  SIGNOFF PASS
======================== =============================================

Before and after
----------------

=============================== ================== ============ ============
Figure                          Limit or aim       signoff-2    signoff-3
=============================== ================== ============ ============
setup slack, func, SS           0                  +22.7 ps     +30.7 ps
setup slack, func, TT / FF      0                  +151.6 /     +148.7 /
                                                   +194.0 ps    +194.1 ps
hold slack, func, SS / FF       0                  +19.4 /      +26.5 /
                                                   +2.6 ps      +6.6 ps
setup slack, shift, SS          0                  +6,919 ps    +6,894 ps
hold slack, shift, FF           0                  +2.6 ps      +6.6 ps
clk_core arrival, SS / FF       about 300 ps       285.7 /      286.3 /
                                                   188.5 ps     189.1 ps
clk_l2 arrival, SS / FF         about 300 ps       293.7 /      293.1 /
                                                   201.3 ps     201.1 ps
scan_clk arrival, SS / FF       none               321.7 /      322.4 /
                                                   207.9 ps     208.4 ps
clock skew                      30 ps              26.4 ps      26.7 ps
clock slew                      60 ps              29.0 ps      27.0 ps
port register offset            5% of the period   14.0 ps      13.8 ps
static IR drop                  3%                 2.06%        2.06%
                                                   (14.4 mV)    (14.4 mV)
power, workload                 none               157.8 mW     157.8 mW
utilisation at sign-off         none               71.5%        71.8%
placed cells                    none               99,662       103,025
wire length                     none               959,944 um   965,285 um
wire on M8 and M9               0                  0 um         0 um
DRC markers                     0                  3            0
router violations               0                  0            0
rtl check                       pass               2,182 of     6 of 6 pass
                                                   22,985
                                                   registers
                                                   unmatched
mutants, all / control          85% / 70%          86.7% / 90%  90% / 95%
coverage, lines / branches      90%                95.9% /      95.9% /
                                                   93.4%        93.4%
=============================== ================== ============ ============

Cause and fix
-------------

The three V0.M1.AUX.3 markers of signoff-2 came from the router's own M1
wires. Detailed routing now starts at M2 (commit 078721b), and the deck found
no marker. The rtl check, which failed on signoff-2 while two other runs
loaded the machine, passed 6 of 6 here with ``patience`` 4 and nothing else
running, so the 'tool:' row is gone and no fault of the command is claimed.
Routing from M2 had widened the ``clk_core`` spread to 31.5 ps, and the clock
leaf sizing of the ECO stage took it to 25.9 ps (see the record of ci-6). The
clock trunks carry a spacing rule that the DEF leaves out, and every layout
check read that DEF.

The mutant check kept the four survivors of ci-4 (3, 29 and 31 among all
modules, 103 in control logic), which the record of ci-4 argues or lists.

Hold at macro inputs rests on the 10% derate of the macros' typical-only
timing views and on the hold margin that repair keeps there (20 ps before
routing, 10 ps in the ECO stage). The sign-off command marks every path that
touches a macro as an estimate, and so are the hold figures above where they
end at a macro, the power (each macro at 3 mW) and the IR drop.

Not run or not judged
---------------------

Six checks had nothing to judge: frozen (no ECO), antenna (the kit has no
antenna rules), rebuilt (no committed view), levels (no hardened block),
faults (no planted fault) and record (this run wrote the figures). The DRC
deck ran on 129 of the die's 644 windows, as the command samples them, and
67,767 markers in 14 rules that stock ASAP7 blocks also break are not judged
by it. The LVS check traces metal and vias to cell pins, since ASAP7 has no
LVS deck. The power activity comes from a run without cell delays, so glitch
power is left out.
