ci-3: full CI run, and the gated macro clock found by the equivalence proof
===========================================================================

The CI script ran from a clean clone of commit d2854b4 with an empty HOME.
Every step passed but the last: the equivalence proof of the routed netlist
against the RTL ended NOT-EQUIVALENT, with the difference at a macro clock
pin::

    Found difference for PO: g_fifo[0].u_ram.u_macro.rclk (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The clock-tree stage takes the macros' clock pins off the tree before it is
built and hangs each one afterwards on a copy of the nearest leaf buffer. The
search for leaves walked through clock gates, which the netlist has had since
the clock muxes were built from kit cells, so a macro could be put behind a
gated buffer, or behind a copy of a clock gate with one input connected.
Run route-r3 had no clock gates and did not show it. The walk now stops at
clock gates and copies only buffers (commit of this record). Clock tree,
routing, final stage and the proof were run again on the same clone:

=============================== =================== ===================
Figure                          before the fix      after the fix
=============================== =================== ===================
equivalence, routed netlist     NOT-EQUIVALENT      EQUIVALENT
setup slack, SS (flow timing)   +14.8 ps            +15.5 ps
hold slack                      +5.9 ps             +6.2 ps
router violations               0                   0
global route overflow           not kept            189 tracks
clk_core arrivals               not kept            mean 384.0 ps,
                                                    322.4 to 512.5 ps
=============================== =================== ===================

Other figures of the run: 73,918 synthesized cells with 23,072 registers;
core 275.400 x 220.320 um (die 277.560 x 222.480 um) at 65.94%; SLVT 17.4%
of 81,498 placed cells; M6 13.9% of its tracks; sign-off's lock, design,
bench and mutant checks pass (352 s); the early check passes; the
lower-edge run fails as listed. The synthesized netlist was proved equal to
the RTL in 32 s.

The clk_core arrivals spread 190 ps over all clock pins, gated registers and
macros included, against the 30 ps aimed at. Not run: the sign-off command's
full check, IR drop, DRC and LVS.
