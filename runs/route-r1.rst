route-r1: first routing, context and directory macros on their side
=====================================================================

The flow ran from the floorplan through detailed routing, fill and
extraction on the ``ENGINES`` = 3 netlist (99,221 cells, record
``synth-e3``). That netlist predates the clock muxes built from kit cells and
has no clock gates. The floorplan was the one then committed: the four
2048x39 context and directory macros lay east-west in two face-to-face pairs
against the north-west corner, MXR90 above and R270 below each 16 um channel,
and the macros of each group abutted, the banks and the FIFOs included.

Placement, the clock tree and the repairs on global routes met setup and hold
on estimated wires. Detailed routing stopped
after four rounds with 922 violations, because the count no longer fell. The
router also listed 868 spacing markers between abutting macros' supply rails
and obstructions, which it does not count. Extraction then refused the layout
for two open nets and one short, so the final timing is on global routes.

========================================= ===================================
Figure                                    Value
========================================= ===================================
violations left by the router             922 (371 M4 shorts, 286 M4
                                          spacing, 96 M4 corner spacing,
                                          169 others, mostly on M4 and M5)
markers not counted by the router         868
extraction                                refused: 2 opens, 1 short
global route overflow                     170 tracks over the 25% derated
                                          capacity, tightest spot 107%
setup at SS, global routes (est.)         +6.8 ps, TNS 0
hold, global routes (est.)                +7.3 ps
clk_core tree                             310.5 to 316.7 ps, skew 6.2 ps
========================================= ===================================

The violation report lists 913 markers, and 896 of them lie within 0.3 um of
the channel-facing edges of the four turned macros (y 134.0, 150.1, 190.7 and
206.8 um). Of the 371 shorts, 368 are between a signal wire and one of the
four macros, 92 at each::

  violation type: Short
      srcs: net:_025228_ inst:u_reorder_manager.u_way1.u_macro
      bbox = (1.1410, 134.0160) - (1.2250, 134.0400) on Layer M4
  violation type: Short
      srcs: net:_025306_ inst:u_reorder_manager.u_context_high.u_macro
      bbox = (1.1410, 206.7360) - (1.2250, 206.7600) on Layer M4
  violation type: Corner Spacing
      srcs: net:VSS net:net16342
      bbox = (101.6890, 150.0720) - (101.7120, 150.0960) on Layer M4

The macros' signal pins are M4 rectangles on their long edge. Upright, that
edge is vertical and each pin is the end of a horizontal M4 track. Turned by
90 degrees, the pins lie on a horizontal edge, parallel to the M4 tracks, and
the macro's M4 obstruction reaches up to them. An M4 wire can only run along
the edge, where it meets the obstruction and the macro's supply rails, and
the router found no legal way into most pins.

The fix is recorded in ``route-r3``: the context and directory macros stand
upright, and no two macros abut. Not run on this layout: extracted timing,
the sign-off checks and the GDS checks beyond the layer check.
