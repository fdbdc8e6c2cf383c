spare-1: release 2.1's layout with spare cells
==============================================

Release 2.1 lays out the 1228.8 MHz grade's synthesized netlist again, with
the spare stage after global placement (``spare/spares.tcl``, the plan in
``spare/plan.tcl``) and the ``clk_l2`` root delay after the tree
(``clock_root_balance`` in ``spare/settings.tcl``). ``make spare-gds`` built
it in 7 min 25 s on 8 threads on commit 38b1479, whose spare stage, plan and
settings are those of the release candidate. Figures are the flow's own at
the final stage on extracted wires unless a row names sign-off.

Plan trials
-----------

Three spare plans were laid out before this one. Each was judged by the
spare check, the clock figures and the trial change (run spare-trial-1).

===== ================================= =============================================
Plan  Clusters                          Outcome
===== ================================= =============================================
A     8, one for each unit, 128 cells   pool cluster pushed 27 um out of its region;
                                        after the fix the R3 registers of the
                                        reorder manager stood 75 to 93 um from the
                                        spares (review row P1)
B     48 by k-medians, ingress flops    two ``clk_l2`` flops on a leaf of their own
      alternating between the clocks    in the north, ``clk_l2`` spread 14.4 ps
                                        (review row P2)
C     48, flops on the anchor's clock   no ``clk_l2`` spare flop at all, since every
                                        ingress anchor was a ``clk_core`` register
D     48 (ingress write side apart),    this layout
      flops on the anchor's clock
===== ================================= =============================================

Result
------

====================================== ===================== =====================
Item                                   Release 2.0 (fast-3)  Release 2.1 (spare-1)
====================================== ===================== =====================
Setup slack, SS (flow)                 +16.0 ps              +13.0 ps
Hold slack, FF (flow)                  +6.9 ps               +3.7 ps
Spare cells, ties                      none                  1,008, 192
``clk_core`` insertion, spread         291.7 ps, 20.1 ps     282.2 ps, 26.6 ps
``clk_l2`` insertion, spread           273.8 ps, 4.8 ps      279.7 ps, 3.6 ps
``scan_clk`` spread in ``shift``       33.7 ps               26.6 ps
Scan chains                            315, 1,537 or 1,538   319, 1,550
Utilisation, placement and final       67.29%, 71.64%        67.51%, 71.45%
SLVT share of the cells                13.54%                12.43%
Router violations, unrouted nets       0, 0                  0, 0
====================================== ===================== =====================

The spare stage placed every cluster within 3.6 um of its anchor, and the
spare check on the final DEF found every cell with the stage's master and
place, fixed, every input on a tie of its own cluster, every gate output
open and every flop on a register leaf, the scan enable tree and a chain
(``make spare-spare-checks``). Its planted bad layouts (a spare moved,
resized, removed, an output used, an input untied, a tie shared with another
cluster, a flop off its clock) each fail (``make spare-spare-check-tests``).
The reach table of the specification's section "Spare cells" comes from
``scripts/spare_reach.py`` on this final DEF.

The tree builder's ``clk_l2`` tree came out 14.7 ps ahead of ``clk_core`` on
estimated wires, and one BUFx4f (LVT) at the root brought it to 3.0 ps. On
extracted wires the trees stand 2.5 ps apart, and ``scan_clk`` arrivals in
``shift`` spread over 26.6 ps against the grade's 33.7 ps. The ``clk_core``
spread is 6.5 ps wider than the grade's, within the 30 ps of the targets.

On this layout the scan shift simulation flushed all 16 chains (3,164
``scan_clk`` cycles, no wrong bit, each marker at the chain's length), the
four-state run passed, and the equivalence checker proved the final netlist
equal to the grade's RTL in 24 s. The sign-off command's slack and
electrical groups passed (``--only slack,electrical,clocks``, 45 and 13
items). The full sign-off of release 2.1 is run signoff-2-1-1.
