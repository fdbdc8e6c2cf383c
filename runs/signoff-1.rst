signoff-1: the first full sign-off of the routed block
=======================================================

The sign-off command was run in full on the routed layout of the frozen RTL
(commit b895193: lower-edge streaming and the ``clk_l2`` reset state held in
wait) with the flow of commit a3a4c9f: trees rooted at the clock muxes, both
modes timed after the tree, port buffers and the ECO stage. Its layout and
timing groups ran in one call of 53 minutes on four cores (13.7 GB at most);
the function groups had passed on the same bench and RTL apart from the two
RTL changes, and are run again with the next layout. Two earlier calls failed
before they could judge the layout, and a third showed the shift-mode misses
that led to the modes and port buffers of a3a4c9f.

=============================== ===========================================
Call                            Result
=============================== ===========================================
full run on the flow of a5a591c every layout check stopped at the reader:
                                ``Non-default rule (CTS_NDR_0) has no rule
                                for layer M8`` (the tree's rule named seven
                                layers); bench, coverage and mutants passed
slack, electrical, clocks on a  302 shift-mode hold misses (worst
tree without the rule           -71 ps at FF, ``scan_in[5]`` to a chain
                                head), removal misses on the reset pins in
                                shift (-111 ps at SS), and 276 ports without
                                a buffer
layout and timing groups        20 checks pass, electrical fails; antenna
(this record)                   not applicable
=============================== ===========================================

Results
-------

=============================== ================== ==========================
Figure                          Limit or aim       Measured
=============================== ================== ==========================
setup slack, func, SS / TT / FF 0                  +45.0 / +158.4 / +202.5 ps
hold slack, func, SS / TT / FF  0                  +26.0 / +13.9 / +5.8 ps
setup slack, shift, SS          0                  +6,893 ps
hold slack, shift, SS / TT / FF 0                  +26.0 / +13.9 / +3.6 ps
clk_core arrival, func, SS      about 300 ps       276.8 ps
clock skew                      about 30 ps        27.7 ps
clock slew                      60 ps              25.2 ps
static IR drop                  3%                 2.06% (14.4 mV)
DRC markers                     0                  0
router violations               0                  0
LVS (traced to cell pins)       pass               pass
utilisation at sign-off         none               71.6%
power, workload                 none               157.3 mW (macros 111.4)
=============================== ================== ==========================

The electrical check failed on three items::

    fail slew/func/SS: 6 pins over; worst rebuffer272/A 0.3317 ns (at most 0.32)
    fail slew/shift/SS: 6 pins over; worst rebuffer272/A 0.3317 ns (at most 0.32)
    fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], ...

Diagnosis
---------

The six slow pins are the loads of one net, a BUFx2 output with ten loads
spread over 45 x 84 um (about 38 fF of wire). The sign-off timer read 332 ps
at the far loads; the flow's own timer read 132 ps at the same pin from the
same extraction, because it leaves out the slew that the wire itself adds. The
flow therefore saw nothing to repair. The fix cuts every unbuffered wire at 80
um in each repair before detailed routing.

The 15 scan outputs had no buffer because the port buffering step leaves out
ports that are constant in the mode it times, and ``scan_out`` is constant in
``func``. The fix buffers each ``scan_out`` by name after the port buffers.

Both fixes (commit ee5ad1c) were tried on a layout of the same netlist: the
electrical check then passed (13 of 13) and slack passed (45 of 45), with flow
setup +15.7 ps, hold +3.2 ps, clk_core insertion 309.5 ps and spread 29.4 ps
(late, derated). The wire limit added about 1,400 buffers at placement.

Not judged here: the function groups on this RTL (run with the next layout),
and the record of figures (``--record``), which a full run writes.
