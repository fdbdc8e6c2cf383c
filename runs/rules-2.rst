rules-2: release 2.2's clock leaves within the slew limit
=========================================================

Run signoff-2-2-1 failed sign-off's clock slew item at the typical corner:
65.7 ps at the descriptor pool's ``free_map`` registers, 131 clock pins
over the 60 ps limit. The layout of rules-1 was read with the flow's timer
at the typical corner (typical Liberty, the final SPEF, the ``func`` SDC)
to find the cause, and laid out again from the clock tree stage on, on 8
threads, from the same netlist and placement (``3_place.def`` unchanged).

Cause and fix
-------------

* The allocation registers of the descriptor pool stand in a placement
  region in the north-west corner (x from 1.1 to 56.0 um). A buffer that the
  tree builder adds joins no region's group, so the 47 leaf buffers of those
  registers were legalised outside the region, at its east edge, and their
  wires crossed it: ``clknet_leaf_178`` had 18.4 ps of slew at its buffer
  and 65.3 ps at registers 56 um away. The clock tree stage now adds such a
  leaf buffer to the group of its registers and places it at their centroid
  before legalisation (setting ``clock_leaves_in_regions``).
* With that alone (layout not kept), the worst register or clock-gate clock
  pin was 59.5 ps: seven clock gates 44 to 57 um from the buffer of
  ``clknet_leaf_98``, which also drives 13 gates beside it. A leaf with at
  least four sinks further than 40 um from its buffer now hands them to a
  twin of the buffer, placed at their centroid and driven from the same net
  (``clock_twin_distance``, ``clock_twin_sinks``); in this layout only
  ``clknet_leaf_98`` qualifies.

Both settings are 0 for the releases, so release 2.1's layout is unchanged;
``rules/settings.tcl`` sets them for 2.2.

Results
-------

=================================== ===================== ===================== =====================
Item (flow, final stage)            Release 2.1 (spare-1) 2.2 (rules-1)         2.2 (rules-2)
=================================== ===================== ===================== =====================
Worst clock pin slew, TT            50.9 ps               65.3 ps               55.4 ps
Clock pins over 55 ps, TT           0                     314                   1
Setup slack, SS                     +13.0 ps              +14.6 ps              +14.7 ps
Hold slack, FF                      +3.7 ps               +3.5 ps               +3.9 ps
``clk_core`` insertion, spread      282.2 ps, 26.6 ps     275.1 ps, 26.5 ps     274.0 ps, 29.3 ps
``clk_l2`` insertion, spread        279.7 ps, 3.6 ps      279.7 ps, 8.4 ps      279.9 ps, 7.7 ps
``scan_clk`` spread (``shift``)     26.6 ps               26.5 ps               29.3 ps
Worst macro clock pin slew, TT      not read              24.2 ps               24.3 ps
Final DEF MD5                       92560c69              4cbfe4a8              a98443af
=================================== ===================== ===================== =====================

The clock pin figures count the 26,323 clock inputs of registers, clock
gates and macros, not those of tree buffers; sign-off's item counted 23,684 pins, and read
44.8 ps on release 2.1, so it leaves some of these out. The worst pin of rules-2 is
``clockgate$_1897/CLK`` (55.4 ps), on a leaf 91 um long with three sinks,
two of them tree buffers. The worst setup endpoint is delivery's
``out_data[77]`` (+14.7 ps). The ``clk_core`` spread rose from 26.5 to 29.3
ps, inside the 30 ps of the project's clock tree check, which passed, as did
the final checks (macro clock slew 24.3 ps worst), the flow results and the
spare checks on this layout. Sign-off of this layout is run signoff-2-2-2.
