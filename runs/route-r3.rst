route-r3: context and directory macros upright, 1 um between macros
===================================================================

Record ``route-r1`` found that the turned context and directory macros could
not be routed. Two floorplans followed, on the same ``ENGINES`` = 3 netlist
(99,221 cells, before the clock muxes were built from kit cells, no clock
gates) and the same flow scripts.

In route-r2 the four 2048x39 macros stood upright in two face-to-face pairs
(MY west and R0 east of each 16 um channel), flush with the north core edge
and backed onto the banks, with every macro still abutting its neighbours.
The router stopped at 19 violations and again listed 868 uncounted markers
between abutting macros' supply rails and obstructions. Its remaining
violations sat where two macros met, and extraction refused the layout for
one short: the first read data pin of bank 3 (``rd_out[0]``, 48 nm above its
south edge) came within the spacing of bank 7 below it and shorted to
``VSS``.

In route-r3 every pair of macros is 1 um apart, the tables stand 1 um west of
the banks, and the gaps are blocked for placement. This is the floorplan now
in the flow scripts and in *Gallinule-RLC specification*, "Arrangement". The router
finished with no violation and listed no uncounted marker, no net was left
unrouted, and the layout was extracted and timed at both corners.

========================================= ========== ========== ==========
Figure                                    route-r1   route-r2   route-r3
========================================= ========== ========== ==========
context and directory macros              on their   upright    upright
                                          side
gap between macros                        none       none       1 um
router violations left                    922        19         0
markers not counted by the router         868        868        none
extraction                                refused    refused    done
global route wire (um)                    1,291,141  1,539,138  1,520,746
global route overflow (tracks)            170        468        384
tightest global route spot                107%       105%       104%
detailed route wire (um)                  1,037,524  1,268,468  1,249,839
vias                                      1,308,134  1,429,069  1,417,787
detailed route time (s)                   30,        105,       308
                                          stopped    stopped
setup WNS at SS (ps)                      +6.8 est.  -38.7 est. +11.9
hold WNS (ps)                             +7.3 est.  +6.6 est.  +6.9 (FF)
========================================= ========== ========== ==========

Upright, the tables cost 20% more routed wire than on their side, because
they now fill the north of the core between the west band and the banks and
the cells keep to an L-shaped region along the west and south edges. The
global route overflow counts tracks over a capacity derated by 25%, and the
router closed it.

Figures of route-r3 by stage. Placement figures are with ideal clocks and
estimated wires, clock tree and global route figures with estimated and
global-route parasitics, and the final figures with extracted parasitics.
Each corner was timed on its own. The flow's own reports load both corners
together and read a few ps worse (final setup +8.6 ps, after the clock tree
-14.4 ps and TNS -279 ps).

========================================= ===================================
Figure                                    Value
========================================= ===================================
utilisation at the floorplan              65.99% (check), 68.1% after
                                          placement repair
SLVT share after placement                9.82% of cells (check, limit 25%)
M6 / M7 grid track share                  14.0% / 11.6% (check, limit 30%)
setup after placement (est.)              +39.7 ps
clk_core tree                             318.6 to 329.3 ps, skew 10.7 ps
clk_l2 tree                               118.8 to 121.8 ps, skew 3.0 ps
after the clock tree repair               setup -13.8 ps, TNS -257 ps at SS;
                                          hold +7.5 ps at FF;
                                          8,955 hold buffers
after repair on global routes             setup -12.0 ps, TNS -179 ps at SS;
                                          hold +5.1 ps at FF;
                                          3,677 more hold buffers
detailed route                            0 violations, 1,249,839 um,
                                          1,417,787 vias, 308 s
final setup at SS / FF                    +11.9 / +169.6 ps, TNS 0
final hold at SS / FF                     +27.1 / +6.9 ps, TNS 0
clk_core arrival at register pins         mean 361.1 ps, spread 23.0 ps
(extracted, late, derates included)
clk_l2 arrival at register pins           mean 178.4 ps, spread 6.7 ps
max slew                                  one pin over: hold41960/A, 348 ps
                                          against 320 ps at SS
area, cells and macros                    44,568 um2 (70% of the core)
GDS layers                                nothing above M7 (layer check)
========================================= ===================================

Lines from the reports: the congestion total of the first global route, the
clock arrival summary on extracted wires, the worst setup endpoint and the
slew violation at SS, and the worst hold endpoint at FF::

  Total          6909625       2157625           31.23%             5 /  0 / 384
  clock arrivals clk_core: 23544 pins, mean 361.1, min 351.5, max 374.5, spread 23.0
  u_axi_write_master.pointer_entries[5][20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1150.58 1138.69   11.89 (MET)
  hold41960/A                           320.00  348.44  -28.44 (VIOLATED)
  u_ingress_front.input_data[58]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)   99.44  106.38    6.94 (MET)

On its way the router reported up to 17 pins of the ``pdcp_`` port and their
buffers on the north edge, above the banks, as hemmed in by obstructions and
supply wires. It routed them in the end, but that edge has little room.

Not checked on this layout: antennas, because the ASAP7 technology LEF has
no antenna rules, so the antenna check finds nothing by construction. The
macros are empty cells in the GDS, so a DRC or LVS run on it would not see
their contents. The sign-off command was not run, the clock slew at every
tree pin was not measured, and the slew violation at ``hold41960/A`` is
open. The netlist predates the clock muxes built from kit cells, so the
figures must be taken again on the current netlist.
