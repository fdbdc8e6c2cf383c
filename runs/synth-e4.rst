synth-e4 and place-e4: first synthesis and placement at four engines
======================================================================

The first full synthesis of the RTL at ``ENGINES`` = 4 gave 119,826 cells, of
which 28,658 were registers. After the scan swap the standard cells took
19,443 um2 against 25,954 um2 of macros. The outline derived from this
netlist was a core of 293.274 x 234.630 um (die 295.434 x 236.790 um) at
65.97% utilisation.

Placement of that netlist (timing-driven global placement, repair, scan
stitching, detailed placement) reached these figures, with ideal clocks and
estimated wires:

========================================= ==============
Figure                                    Value
========================================= ==============
clk_core worst slack                      +65.2 ps
clk_l2 worst slack                        +544 ps
worst slack over all endpoints            -145.4 ps
utilisation after repair                  67.8%
SLVT share                                6.7% of cells
M6 / M7 track share of the grid           14.1% / 11.6%
========================================= ==============

The only failing endpoint was ``mac_ready`` from ``rst_l2_n``: the pin's
asynchronous assertion reached the output through the reset synchroniser's
clear arc and a combinational AND, 145 ps over the budget. The RTL now takes
``mac_ready`` from a register alone (see the interface's "Resets").

The cell count was 50% above the planned 80,000 and above the 110,000 that
sign-off fits on this machine, so the engine count was decided next
(record ``engines``). Not run: clock tree, routing, hold.
