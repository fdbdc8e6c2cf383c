Gallinule-RLC integration
=========================

``rlc_ul`` is delivered to the SoC as one hard block: a flat ASAP7 layout
routed on M1 to M7, with 17 SRAM macros, two functional clocks and a scan
mode. It sits between the MAC, which abuts its west edge, and a NoC port,
which abuts its east edge, and it hands pages to PDCP across its north edge.
Chip integration takes the routed GDS, the constraints of both modes, the
technology script (``make tech``, which derives the seven-layer technology
LEF, the routing tracks and the layer RC from the kit) and the stage scripts
of the flow, together with the views listed under "Views".

These notes describe release 1.1, a functional ECO on the routed database of
release 1.0 (*Gallinule-RLC release 1.1 ECO*). Its ports, pins, pin order,
outline, grid and every cell of release 1.0 are unchanged, and it adds 195
scan flops and their logic. Each figure names the run that made it (see
*Runs*). Figures of release 1.0 that the ECO does not change (outline, pins,
grid, keep-outs) come from its runs, signoff-3 and release-1.0. The later
releases keep these ports, pins, outline and grid, and the sections
"1228.8 MHz grade", "Release 2.1" and "Release 2.2" give what each changes.

Outline and orientation
-----------------------

================================ ==========================================
Item                             Value
================================ ==========================================
Die                              277.884 x 222.750 um (61,898.7 um2)
Core                             275.724 x 220.590 um, inset 1.08 um (four
                                 rows) on every side
Rows and sites                   817 rows of 0.27 um, 5,106 sites of 0.054 um
Orientation                      R0
Origin                           the die's south-west corner
Utilisation at sign-off          71.8% (run signoff-3)
================================ ==========================================

Coordinates in this document are in um from the die's south-west corner with
the block in R0. The pins are placed for R0, with the ``mac_`` pins on the
west edge facing the MAC and the ``axi_`` and ``pp_`` pins on the east edge
facing the NoC port. A mirror about the vertical axis or a rotation moves
them off the edges that face their partners. MX keeps west and east but
swaps the PDCP pins on the north edge with the clock and test pins on the
south edge.

The macros fill the north-east of the core and the standard cells fill an
L-shaped region along the west and south edges (see *Gallinule-RLC
specification*, section "Arrangement").

Pins
----

The block has 839 signal pins and the two supply pins ``VDD`` and ``VSS``.
Every signal pin is a rectangle on the die edge. M4 and M5 pins are 24 nm
wide and reach 84 nm into the die. M6 and M7 pins are 32 nm wide and reach
69 nm into the die. The pin placer keeps pins 2 um from the corners and two
tracks apart, so pins of one layer stand at least 96 nm apart on M4 and M5
and 128 nm apart on M6 and M7. The exact shape of every pin is in the LEF
view, under the port name of the netlist. The tables below give the pins as
placed in the layout of run signoff-3. The floorplan stage that places them
has not changed since.

The span is the range along the edge that the pin shapes cover: the y range
on the west and east edges, the x range on the north and south edges.

West edge (x = 0)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 18 24

   * - Pins
     - Dir
     - Count
     - Layers
     - Span (um)
   * - ``mac_data``
     - in
     - 256
     - M4 149, M6 107
     - 11.808 to 83.256
   * - ``mac_sop``, ``mac_eop``, ``mac_kind``, ``mac_bytes``, ``mac_bearer``
     - in
     - 20
     - M4 10, M6 10
     - 45.312 to 50.080
   * - ``mac_valid``
     - in
     - 1
     - M4
     - 97.152 to 97.176
   * - ``mac_ready``
     - out
     - 1
     - M6
     - 97.152 to 97.184

East edge (x = 277.884)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 18 24

   * - Pins
     - Dir
     - Count
     - Layers
     - Span (um)
   * - AW channel: ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``,
       ``axi_awburst``, ``axi_awvalid`` out, ``axi_awready`` in
     - out, in
     - 58
     - M4 32, M6 26
     - 25.984 to 50.040
   * - W channel: ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``, ``axi_wvalid``
       out, ``axi_wready`` in
     - out, in
     - 291
     - M4 167, M6 124
     - 23.424 to 50.616
   * - B channel: ``axi_bid``, ``axi_bresp``, ``axi_bvalid`` in, ``axi_bready``
       out
     - in, out
     - 8
     - M4 4, M6 4
     - 25.920 to 50.208, and ``axi_bresp[0]`` at 2.016 to 2.040
   * - Page pointers: ``pp_ptr``, ``pp_valid`` in, ``pp_ready`` out
     - in, out
     - 34
     - M4 19, M6 15
     - 30.432 to 48.888

``axi_bresp[0]`` is not read by the block (see "Streams") and was placed
away from the others.

North edge (y = 222.750)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 18 24

   * - Pins
     - Dir
     - Count
     - Layers
     - Span (um)
   * - ``pdcp_data``
     - out
     - 128
     - M5 78, M7 50
     - 176.928 to 253.600
   * - ``pdcp_valid``
     - out
     - 1
     - M7
     - 180.480 to 180.512
   * - ``pdcp_ready``
     - in
     - 1
     - M5
     - 180.480 to 180.504
   * - ``ms_tick``
     - in
     - 1
     - M7
     - 176.896 to 176.928

South edge (y = 0)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 18 24

   * - Pins
     - Dir
     - Count
     - Layers
     - Span (um)
   * - ``rst_l2_n``
     - in
     - 1
     - M5
     - 2.784 to 2.808
   * - ``rst_core_n``
     - in
     - 1
     - M7
     - 3.072 to 3.104
   * - ``scan_en``
     - in
     - 1
     - M7
     - 69.504 to 69.536
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - M5 18, M7 14
     - 93.888 to 96.800
   * - ``clk_core``
     - in
     - 1
     - M5
     - 132.960 to 132.984
   * - ``clk_l2``
     - in
     - 1
     - M7
     - 132.992 to 133.024
   * - ``scan_clk``
     - in
     - 1
     - M5
     - 133.056 to 133.080
   * - ``test_mode``
     - in
     - 1
     - M7
     - 133.120 to 133.152

The clock ports stand near the middle of the south edge, where the roots of
both trees are. The layer of each scan port is given with its chain under
"Test".

Keep-outs and routing over the block
------------------------------------

The block's own keep-outs lie inside its outline and need nothing from the
SoC.

================================ ==========================================
Keep-out                         Extent
================================ ==========================================
Core margin                      1.08 um on every side, no rows or cells
Macro halo                       2 um around each of the 17 macros, no
                                 cells or taps
Narrow gaps                      every gap under 14 um between macros or
                                 between a macro and the core edge is
                                 blocked for placement and has no rows
Pin corners                      no pin within 2 um of a die corner
================================ ==========================================

The SoC's metal stack ends at M7, because M8 and M9 are dropped to save two
masks, and the block routes on M1 to M7 with nothing above (see "Layer
usage"). The router uses M6 and M7 for the block's own signals, and the
supply straps take 13.9% of the M6 tracks and 11.9% of the M7 tracks (run
ci-6, final-layout check). The LEF view therefore covers the whole outline
with obstructions on M1 to M7, and the SoC routes nothing over the block.
SoC signals that pass the block go round it.

Supply
------

The core grid is fed from the SoC grid through the block's M7 straps, which
are the supply pins ``VDD`` and ``VSS``. No other layer of the grid is a
pin.

======= ========== ========== ========== ========== =========== ==========
Layer   Direction  Width (um) Spacing in Pitch of   Offset (um) Straps
                              a pair     pairs (um)             per net
                              (um)
======= ========== ========== ========== ========== =========== ==========
M1, M2  follow-pin 0.018      none       0.54       0
M5      vertical   0.12       0.072      5.4        0.3         51 VDD,
                                                                52 VSS
M6      horizontal 0.288      0.096      5.4        0.513       41
M7      vertical   0.544      0.128      10.8       2.0         26
======= ========== ========== ========== ========== =========== ==========

Offsets are from the core's west or south edge to the centre of the first
strap, which is a ``VSS`` strap on M5, M6 and M7. The strap counts are those
of the layout of run signoff-3. Each M7 pair has ``VSS`` to the west and
``VDD`` to the east. In that layout the first pair lies at x = 2.808 to
3.352 (``VSS``) and 3.480 to 4.024 (``VDD``), the last at x = 272.808 to
273.352 and 273.480 to 274.024, and every strap runs from y = 1.071 to
221.679. With no layer above M7 in the SoC, its grid meets the block on M7:
its own M7 straps continue the block's 26 pairs at the same x positions
across the north and south edges, and join them end to end. Every strap must
be joined, because the block's IR drop was computed with an ideal supply on
all 26 pin shapes of each net.

================================ ============ ===========================
Figure                           Value        Source
================================ ============ ===========================
Static IR drop, VDD              2.06%        run signoff-3, at the
                                 (14.4 mV)    ingress FIFO macro at
                                              (44.644, 54.048)
Static IR drop, VSS              1.85%        run signoff-3, at the
                                 (13.0 mV)    ingress FIFO macro at
                                              (44.644, 25.008)
Limit per rail                   3% (21.0 mV) *Gallinule-RLC
                                              specification*, section
                                              "Power grid"
Left for the SoC grid, VDD       0.94%        3% less the block's drop
                                 (6.6 mV)
Left for the SoC grid, VSS       1.15%        3% less the block's drop
                                 (8.0 mV)
================================ ============ ===========================

The drops are static, at the typical corner of 0.70 V (of which 14.4 mV is
2.06%), with each macro taken at 3 mW. If the 3% is to hold from the SoC's
supply to the cells, the SoC grid may add no more than the share left in the
table at the M7 straps. The largest drops lie at the ingress FIFO macros in
the south-west of the block, so the SoC straps over that corner matter most.

Clocks
------

======== ============ ======================== ============ ================
Port     Frequency    Source                   Uncertainty  Used in
                                               setup / hold
======== ============ ======================== ============ ================
clk_core 1105.92 MHz  baseband PLL, 36 x 30.72 27 / 10 ps   func
         (904.2 ps)   MHz
clk_l2   552.96 MHz   MAC PLL, asynchronous    54 / 10 ps   func
         (1808.4 ps)  to clk_core
scan_clk 100 MHz      tester                   54 / 10 ps   shift
======== ============ ======================== ============ ================

``clk_core`` and ``clk_l2`` each feed a clock mux at the root of their
tree, which selects ``scan_clk`` instead when ``test_mode`` is 1. The muxes
are not glitch-free, so ``test_mode`` may change only while the clocks are
stopped or the block is in reset.

Insertion delay
~~~~~~~~~~~~~~~

The SoC balances its own clock against the block's mean register clock
arrival, which is also the point that the port budgets count from (see "Port
budgets"). The sign-off clock check of run signoff-3 gives it at each
corner, together with the registers next to the ports and how far the
farthest of them lies from the mean.

========== ===== ========= ========= ========= ============================
Clock      Mode  SS (ps)   TT (ps)   FF (ps)   Port registers, and the
                                               largest offset from the mean
========== ===== ========= ========= ========= ============================
clk_core   func  286.3     222.4     189.1     751, 13.8 ps (FF), limit
                                               45.2 ps
clk_l2     func  293.1     232.0     201.1     278, 2.4 ps (SS), limit
                                               90.4 ps
scan_clk   shift 322.4     247.8     208.4     1,070, 13.6 ps (FF), limit
                                               500 ps
========== ===== ========= ========= ========= ============================

The limits of the last column are 5% of each functional clock's period and
500 ps for ``scan_clk``, as the sign-off command sets them. Over all clock
pins of a domain, macros included, at SS in func and without the timing
derates, the final stage measures the following.

========== ============ ============ =========== ==========================
Clock      Clock pins   Mean         Spread      Run
                        arrival (ps) (ps)
========== ============ ============ =========== ==========================
clk_core   23,079       296.4        26.2        ci-8, signoff-1-2
clk_l2     318          298.0        5.1         ci-8, signoff-1-2
========== ============ ============ =========== ==========================

The aims are 300 ps of insertion and 30 ps of skew at SS. The table gives
release 1.1, whose ECO hung 195 new flops on existing leaves, at most two on
a leaf; sign-off measured 26.8 ps of skew at 287.4 ps mean arrival and 29.1
ps of clock slew at TT against 60 ps on it (run signoff-1-2). For release
1.0, sign-off measured 26.7 ps of skew and 27.0 ps of clock slew (run
signoff-3), and its final stage 295.1 ps and 25.9 ps over 22,884 pins (run
ci-6).

Crossing between clk_l2 and clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_l2`` and ``clk_core`` are asynchronous, and the SoC needs no phase or
frequency relation between them beyond their nominal rates. Inside the block
only three things cross: the ingress FIFO macros, the two 7-bit Gray
pointers and the four signals of the reset handshake. Each pointer and
handshake bit passes two flops in the receiving domain. The crossings are
bounded by a maximum delay of 600 ps without clock latency in each
direction, and hold is not checked on them. No port path crosses, so at SoC
level the two clocks can be declared asynchronous to each other.

Clock routing
~~~~~~~~~~~~~

The trunk nets of both trees, which are the nets above the leaf buffers and
clock gates (55 in ``clk_core`` and 10 in ``clk_l2``), are routed on M4 to M7
with twice the default spacing and the default width, to reduce coupling onto
the clock. Leaf nets use the default rule. The rule is held in the layout
database and applied by the router, but it is left out of the DEF, because
the sign-off reader, which reads the DEF with the kit's nine metal layers,
refuses a rule that names only the block's seven. A spacing rule does not
change the wires' shapes, so the DEF and the GDS are the same with or without
it. The trunks are not widened and not shielded. ASAP7's technology LEF gives
no current-density limits, so electromigration on the trunks is not checked.
The clock figures above were measured on these routes.

Resets
------

Each clock domain has its own active-low reset pin. Assertion is
asynchronous, and each pin is released into its domain through a three-stage
synchroniser. Either pin also resets both sides of the ingress FIFO through
a handshake between the clocks, which completes on its own once started, so
the pins need no timing relation to each other or to the clocks. Both clocks
must run during a reset. In ``shift`` the synchronisers are bypassed and the
pins drive the resets directly. The lengths below are derived in *Gallinule-RLC
specification*, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 12 18 38 32

   * - Pin
     - Minimum low time
     - Alone
     - First transfers after it ends
   * - ``rst_core_n``
     - 12 clk_core cycles (10.9 ns), against a derived bound of 9.54 ns
     - Resets every ``clk_core`` register, the page pointer queue and the
       pool's free map among them, clears the context and directory macros
       in 2,048 cycles, and causes the ingress reset. No bearer is set up
       afterwards, and every page that the block held is lost.
       ``mac_ready`` falls by the fourth ``clk_l2`` edge after the pin
       falls. ``pp_ready``, ``axi_awvalid``, ``axi_wvalid``,
       ``axi_bready`` and ``pdcp_valid`` are low from the second
       ``clk_core`` edge after the fall.
     - The core reset ends at the third ``clk_core`` edge after the pin
       rises, or the fourth when the synchroniser resolves late. The core
       ports leave reset then, and page pointers are taken. ``mac_ready``
       rises about 2,060 ``clk_core`` cycles after the pin rises. PDUs are
       dropped until a configuration packet has set up their bearer, so the
       first PDCP beats are the responses to those packets.
   * - ``rst_l2_n``
     - 6 clk_l2 cycles (10.9 ns), against a derived bound of 3.62 ns, and
       at least until ``mac_ready`` has fallen
     - Causes the ingress reset. ``mac_ready`` falls at the first
       ``clk_l2`` edge after the pin falls. Packets in the FIFO are lost
       without a response or counter, and a PDU that an engine was
       receiving is dropped (release reason 7). Bearer state, filed PDUs
       and counters are kept, and the core ports keep running.
     - ``mac_ready`` rises when the ``clk_l2`` side runs again and the
       core's ready signal has passed two flops into ``clk_l2``. The
       block then takes beats from the next first beat of a packet.
       Traffic of every bearer goes on.

When both pins are low together, each must meet its own minimum, and they
may rise in either order. The block then behaves as for ``rst_core_n``
alone, and ``mac_ready`` rises once both pins have risen, the handshake has
completed and the macros are cleared.

The partners share the pins. The MAC shares ``rst_l2_n`` and offers no beat
while it is low. The page source, the PDCP receive side and the NoC port
share ``rst_core_n``, the NoC port because a burst can be cut by it, so that
no write response for a burst issued before the reset arrives after it. The
reset pins are bounded inside the block by a maximum delay of 800 ps to the
synchronisers, and have no hold check in ``func``. In ``shift`` they are
timed as data on ``scan_clk``. Port levels during reset and the cases in
which packets are lost are given in *Gallinule-RLC interface*, section
"Resets".

Test
----

========= ============= =========== =====================================
Mode      ``test_mode`` ``scan_en`` Clocks and behaviour
========= ============= =========== =====================================
``func``  0             0           clk_core and clk_l2 on their trees,
                                    ``scan_out`` held at 0
``shift`` 1             1           the clock muxes put ``scan_clk`` on
                                    both trees, clock gates held open,
                                    macro enables held off, reset
                                    synchronisers bypassed
========= ============= =========== =====================================

Only these two modes are constrained and checked by sign-off. A capture cycle
(``test_mode`` 1 with ``scan_en`` 0) is not timed. In ``shift`` every port
but the clocks has 2.5 ns of input and output delay on ``scan_clk``.
``scan_en`` is distributed on a buffer tree inside the block, and the macro
wrappers keep every macro from being written while it is high. The scan
shift simulation of the routed netlist stops ``clk_core`` and ``clk_l2`` low
and holds both reset pins low while it shifts.

Both modes hold ``scan_en`` constant, so sign-off does not time its buffer
tree. Run scan-enable-1 timed it on its own, in ``shift`` at the slow corner
with the case analysis on ``scan_en`` lifted, on the layout built from commit
d7c1e10, which equals that of release 1.0. A capture cycle keeps
``test_mode`` at 1, so ``scan_clk`` clocks it through the clock muxes, and the
tester's change of ``scan_en`` before and after it is judged against the
``scan_clk`` period.

=================================== =========================================
Figure                              Value (run scan-enable-1)
=================================== =========================================
Input delay of ``scan_en``          2,500 ps after the ``scan_clk`` edge, at
                                    the mean register clock arrival
Clock arrival at the reference      347.7 ps
register of the input delay
Latest arrival at an SE pin         4,959.0 ps after the edge at the clock
                                    port, at
                                    ``g_engine[0].u_engine.pointers[0][29]``
Of which the tree from the port     2,111.3 ps
Largest SE setup                    72.4 ps
Slack at the ``scan_clk`` period    +5,228.3 ps
(10 ns)
Slack at the ``clk_core`` period    -3,867.5 ps
(904.2 ps)
=================================== =========================================

``scan_en`` reaches all 23,179 SE pins. The tester may therefore change it up
to 7.73 ns after a ``scan_clk`` edge, counted like the port budgets from the
mean register clock arrival, which is 2.27 ns before the capture edge. The
tree alone takes more than two ``clk_core`` periods, so ``scan_en`` could not
change within one capture cycle at the ``clk_core`` rate. Hold on the tree at
the fast corner was not checked.

Every flop is scanned except the six stages of the two reset synchronisers.
The chains hold 23,374 flops: the 23,179 of release 1.0 (its 23,185 registers
of run signoff-3 less those six stages) and the 195 flops of the ECO of
release 1.1, each in the chain of the register beside it. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``, and the chain table of the layout
(``scan_chains.txt`` in the ECO's build folder) gives each length, 1,528 to
1,566 flops for the ``clk_core`` chains and 315 for the ``clk_l2`` chain. Each
stage of a chain inverts, so a chain of odd length gives its input back
inverted. A full load of the longest chain takes 1,566 ``scan_clk`` cycles
(15.66 us at 100 MHz).

===== ======== ====== =============== ===============
Chain Domain   Flops  ``scan_in``     ``scan_out``
                      (layer, x um)   (layer, x um)
===== ======== ====== =============== ===============
0     clk_core 1,528  M5, 96.300      M7, 96.400
1     clk_core 1,549  M5, 96.684      M7, 96.784
2     clk_core 1,533  M5, 95.052      M5, 95.148
3     clk_core 1,528  M7, 94.480      M7, 94.608
4     clk_core 1,550  M7, 95.760      M7, 95.888
5     clk_core 1,530  M7, 96.144      M7, 96.272
6     clk_l2   315    M5, 93.900      M5, 93.996
7     clk_core 1,530  M7, 96.528      M7, 96.656
8     clk_core 1,566  M5, 95.628      M5, 95.724
9     clk_core 1,548  M5, 95.244      M5, 95.340
10    clk_core 1,528  M7, 94.864      M7, 94.992
11    clk_core 1,542  M5, 95.436      M5, 95.532
12    clk_core 1,536  M5, 95.916      M5, 96.108
13    clk_core 1,532  M7, 94.096      M7, 94.224
14    clk_core 1,528  M5, 94.284      M5, 94.476
15    clk_core 1,531  M5, 94.668      M5, 94.764
===== ======== ====== =============== ===============

The lengths are those of the chain table of release 1.1 (run signoff-1-2),
which the ECO wrote from the table of scan stitching for release 1.0. The x
positions are the centres of the pins on the south edge.

Port budgets
------------

Every functional port is driven or sampled by a register next to its pin, and
each budget is the time left to the SoC's side of the port. Budgets count from
the mean clock arrival at the block's registers, not from the clock port. An
input must reach its pin no later than its budget after the clock edge as it
arrives at the block's registers on average, and an output is at its pin no
later than its budget before the next such edge. An SoC clock balanced to the
insertion delay given under "Insertion delay" therefore sees the budgets as
they stand. In the constraints the reference is a register clock pin near the
mean, chosen once the clock tree is built. The stand-alone SDC views written
by ``make views`` give the same budgets as plain numbers against the clock
ports, so they can be read without that reference.

.. list-table::
   :header-rows: 1
   :widths: 34 12 22 18 14

   * - Ports
     - Clock
     - Inputs, max / min (ps)
     - Outputs, max / min (ps)
     - Output load (fF)
   * - ``mac_`` (west)
     - clk_l2
     - 810 / 0
     - 810 / 0
     - 3.0
   * - ``axi_``, ``pp_`` (east)
     - clk_core
     - 400 / 0
     - 400 / 0
     - 3.0
   * - ``pdcp_`` (north)
     - clk_core
     - 450 / 0
     - 450 / 0
     - 10.0
   * - ``ms_tick`` (north)
     - clk_core
     - 500 / 0
     - none
     - none
   * - ``rst_core_n``, ``rst_l2_n``
     - none
     - maximum delay 800 ps to the synchronisers, no hold check
     - none
     - none
   * - ``scan_in`` in ``func``
     - none
     - maximum delay 800 ps, no hold check
     - none
     - none
   * - ``test_mode``, ``scan_en`` in ``func``
     - none
     - held at 0
     - none
     - none
   * - every port but the clocks, in ``shift``
     - scan_clk
     - 2,500 / 0
     - 2,500 / 0
     - 5.0

Every input is driven by a ``BUFx2_ASAP7_75t_L`` in both modes. The minimum
delays of 0 mean that the block's hold is met with no help from the SoC's
side and asks for no hold time there.

Streams
~~~~~~~

The ports, beat formats and ordering rules are given in *Gallinule-RLC
interface*, sections "Ports", "Page writes" and "PDCP beats". What the SoC
fabric has to support is summarised here.

* AXI4 writes only, with no read channels. Every burst starts at a 128-byte
  page boundary and stays within that page, with one to four 32-byte beats
  (``axi_awsize`` 5) of type INCR (``axi_awburst`` 1). ``axi_awaddr[6:0]``
  are always 0, and the addresses are 39 bits wide.
* ``axi_awid`` is the engine number, 0 to 2, so ``axi_awid[3]`` is always 0.
  Responses of one ID must return in order. Responses of different IDs may
  return in any order.
* ``axi_bresp`` 0 and 1 both mean done, so only ``axi_bresp[1]`` is read.
  A response of 2 or 3 drops the PDU that the page belongs to.
* The page pointer stream ``pp_`` offers free 128-byte pages by page number,
  one per cycle at most. The workload takes four pages per eight
  ``clk_core`` cycles.
* PDCP receives one 128-bit beat per cycle at most on ``pdcp_``, four per
  eight cycles at the workload. ``ms_tick`` is a one-cycle pulse every
  millisecond on ``clk_core``.

Power
-----

The sign-off power check took its activity from the bench's workload run
(``+test=workload``, 96-byte PDUs with four SDU pieces, 6.45 cycles per PDU)
and computed the power in ``func`` at the typical corner, with every pin
annotated: on the layout of release 1.1 in run signoff-1-2, and on that of
release 1.0 in run signoff-3.

================================ ============= =============
Group                            Release 1.1   Release 1.0
                                 (mW)          (mW)
================================ ============= =============
Total                            158.3         157.8
Macros                           111.4         111.4
Clock network                    24.5          24.3
Sequential cells                 14.8          14.5
Combinational cells              7.7           7.5
Leakage (of the total)           2.7           2.7
================================ ============= =============

The activity comes from a run without cell delays, so glitch power is left
out.

Estimates from the macro models
-------------------------------

The SRAM macros have a typical view only. The figures that rest on it are
estimates, and sign-off reports them as such.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Basis
   * - Setup and hold of every path that starts or ends at a macro
     - the typical view derated by 10% either way (in place of the 5% on
       cells), at every corner
   * - Hold at macro inputs
     - that 10% derate and the 20 ps hold margin that repair keeps at macro
       inputs (10 ps after the ECO stage)
   * - Macro power (111.4 mW) and the total of 158.3 mW
     - the macro models and 3 mW per macro (*Gallinule-RLC specification*,
       section "Power grid")
   * - Static IR drop (2.06%)
     - 3 mW per macro
   * - Arcs of the Liberty views that pass a macro
     - the typical view, derated as in the constraints

Views
-----

``make eco-views`` writes the hand-off views of release 1.1 from the ECO
layout into ``build/eco/views/``, and ``make eco-view-checks`` reads each
back. Each check fails on a planted bad view (``make view-check-tests`` with
the ECO's folders). They run in CI (run ci-8) and in the release run of 1.1
(run release-1.1), where the Liberty views came within 4.9 ps of the
block's own timing at SS and 1.4 ps at FF. ``make views`` still writes the
views of release 1.0 from its own layout, as in its release run (run
release-1.0), where they came within 5.5 ps at SS and 1.0 ps at FF.

============================= ============================= ==========================================
View                          File                          Contents and read-back check
============================= ============================= ==========================================
GDS                           ``rlc_ul.gds``                the routed layout with the cells merged and
                                                            the macros as empty cells; its only top
                                                            cell is ``rlc_ul``
LEF                           ``rlc_ul.lef``                the outline, every port with its layer and
                                                            shape, ``VDD`` and ``VSS`` on the 26 M7
                                                            straps each, obstructions over the whole
                                                            outline on M1 to M7; checked for the die
                                                            size, the ports of the netlist by name and
                                                            direction, each pin on its edge, and no
                                                            shape above M7
Liberty, SS and FF            ``rlc_ul_ss.lib``,            timing models in ``func`` at each corner,
                              ``rlc_ul_ff.lib``             each written in a session of its own
Netlists                      ``rlc_ul.v``,                 the routed netlist without and with the
                              ``rlc_ul_physical.v``         fillers and taps (the second with supply
                                                            connections)
SPEF                          ``rlc_ul_max.spef``,          the extracted parasitics at max and min RC
                              ``rlc_ul_min.spef``
SDC                           ``rlc_ul_func.sdc``,          stand-alone constraints of each mode; read
                              ``rlc_ul_shift.sdc``          on the final netlist with the SPEF, they
                                                            must name only existing objects and leave
                                                            no endpoint unconstrained
============================= ============================= ==========================================

The kit's extraction rules hold a single corner, so the max and min SPEF
files are the same extraction. The SoC's own RC corners apply only to its
wires.

The Liberty views are written from a copy of the stand-alone ``func``
constraints without ``set_driving_cell``, because the writer of the timing
model counts the clock port's driving cell into every arc, which adds about
25 ps. The SoC's own drivers take its place in the SoC's timing. The check
instantiates the model once in a wrapper, times it with the stand-alone
``func`` constraints, and compares each port's worst setup slack at SS and
hold slack at FF with the block's own extracted timing of that port. They
must agree within 10 ps. The block is timed for this without the pessimism
removal on the clock path that a port register shares with the budgets'
reference register, because a model cannot carry that credit. With it, the
block's output paths are 14 to 35 ps better than the model at SS, so the
model is pessimistic there. The reset and ``scan_in`` ports are left out of
the comparison, because their bounds ignore clock latency, which a model's
checks against the clock cannot express. Only the ``func`` mode has a model.

The stand-alone SDC files give every port budget as a plain number against
the clock port. Each number is the budget of "Port budgets" moved by the
block's mean register clock arrival, the late arrival at SS for maximum
input delays and the early arrival at FF for minimum ones, and the early
arrival at SS and late arrival at FF for outputs. The arrivals used stand in
a comment table at the head of each file, and the files belong to this
layout alone.

Layer usage
-----------

The routed layout of release 1.1 (run signoff-1-2) uses the metal layers as
follows. M8 and M9 read zero, and the generating script fails if they do not.

.. layer usage begin

The table below was generated by ``scripts/layer_usage.py`` from the final
layout, with ``make layer-usage LAYER_USAGE_DOC=doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Track pitch (um)
     - Signal wire (um)
     - Signal vias to the layer above (cut Vn above Mn)
     - Supply straps' share of the tracks (%)
   * - M1
     - vertical
     - 0.036
     - 0
     - 355,591
     -
   * - M2
     - horizontal
     - 0.036
     - 138,696
     - 466,812
     -
   * - M3
     - vertical
     - 0.036
     - 218,329
     - 194,109
     -
   * - M4
     - horizontal
     - 0.048
     - 213,194
     - 88,317
     -
   * - M5
     - vertical
     - 0.048
     - 179,474
     - 50,406
     -
   * - M6
     - horizontal
     - 0.064
     - 193,517
     - 24,991
     - 13.9
   * - M7
     - vertical
     - 0.064
     - 87,471
     - 0
     - 11.9
   * - M8
     - not in the technology LEF
     -
     - 0
     - 0
     -
   * - M9
     - not in the technology LEF
     -
     - 0
     - 0
     -
   * - Total
     -
     -
     - 1,030,681
     - 1,180,226
     -

.. layer usage end

1228.8 MHz grade
----------------

The 1228.8 MHz grade (``signoff/rlc_ul_fast.toml``, ``make signoff-fast``,
build folder ``build/fast``) is a new layout of release 1.1's function that
drops into the same place. Its outline, pins, pin order, M7 supply straps
and keep-outs are those given above: the pins are placed shape for shape
from release 1.0's final DEF, and ``make fast-lef-pins`` compares every
signal and supply pin shape of the grade's LEF with release 1.1's. The
integrator sees the following change.

=========================================== ======================= =======================
Item                                        Release 1.1             Grade
=========================================== ======================= =======================
``clk_core``                                1105.92 MHz (904.2 ps)  1228.8 MHz (813.8 ps)
``clk_core`` mean arrival and spread over   296.4 ps, 26.2 ps       291.7 ps, 20.1 ps
all clock pins, SS, final stage
Port budgets outside the block              as in "Port budgets"    the same, in ps
Bounds on the resets and ``scan_in``        800 ps                  750 ps
Minimum length of ``rst_core_n``            12 cycles, 10.9 ns,     12 cycles, 9.77 ns,
                                            bound 9.54 ns           bound 9.40 ns
Write latency that the record queues cover  about 190 cycles,       about 190 cycles,
                                            170 ns                  155 ns
Registers                                   23,380                  23,383
SLVT share of the cells                     8.58%                   13.54%
=========================================== ======================= =======================

The grade adds three registers to release 1.1: two copies of the core reset
register that gate the valid and ready outputs, and a register on
``ms_tick`` (*Gallinule-RLC specification*, section "1228.8 MHz grade"). The
ports behave as in release 1.1, with the tick taken one ``clk_core`` cycle
later. The views of the grade are written by ``make fast-views`` into
``build/fast/views`` and read back by ``make fast-view-checks``, as for the
releases, from the grade's constraints with the 813.8 ps clock.

The sign-off power check on the grade's layout of run fast-3 (run
signoff-2-0-2), with the workload at the grade's clocks, gave 173.5 mW at TT
against release 1.1's 158.3 mW: macros 122.8 mW, clock network 26.6 mW,
sequential cells 16.2 mW, combinational cells 7.9 mW, leakage 2.8 mW. Each
macro carries its Liberty power at the workload (3.4 to 4.9 mW) plus the
3.34 mW that the limits add to each macro, 6.8 to 8.3 mW in all. Sign-off's
static IR drop, at that power, was 2.24% on VDD and 2.02% on VSS.

The project's own static IR analysis (``make fast-ir-estimate``) feeds the
grid over the M7 pins as sign-off does, takes the standard cells' activity
from sign-off's power run and sets each macro's power by hand. It is an
estimate, not a pass or fail item, and it has not been matched to sign-off's
analysis.

=================================== ============= =============
Macro power in the analysis         VDD           VSS
=================================== ============= =============
3.34 mW each (56.8 mW)              1.31%         1.25%
Own figures of the power run        3.24%         2.96%
(6.8 to 8.3 mW, 122.8 mW)
=================================== ============= =============

With the macros at their own figures the estimate exceeds the 3% limit on
VDD, at ``g_fifo[4]`` (the worst point on VSS is at ``g_fifo[3]``). The
estimate reads about one point above sign-off's figure for the same power,
and the cause of the difference was not found. It is a risk for the SoC
grid: the integrator should plan the grid above the block for the higher
figure, or bring the macros' real power, which these fake macros do not
model, into the block's own analysis.
The clock figures in the table above are the flow's final-stage figures of
fast-3. The sign-off command's port skew items, port registers against
their clock's mean arrival, read at most 10.5 ps (``clk_core``) and 2.5 ps
(``clk_l2``) at SS, and its clock pin slew at TT at most 58.2 ps. The 22
clock pins of the macros read at most 18.5 ps at TT in the project's own
check (run macro-slew-1). The ``clk_l2`` tree stands about 18
ps ahead of the ``clk_core`` tree (273.8 against 291.7 ps), so in ``shift``,
where ``scan_clk`` drives both, its arrivals spread over 33.7 ps by the
flow's extraction; hold in ``shift`` is +6.6 ps at FF.

``scan_en`` is held constant in both modes, so its tree is timed only by
``make fast-scan-enable-window``, at SS and FF in sessions of their own, in
``shift`` with the case analysis on ``scan_en`` lifted. Arrivals count from
the ``scan_clk`` edge at the clock port, with the shift constraints' input
delay of 2.5 ns for the latest arrival and 0 for the earliest, both taken
from the mean register clock arrival as every port budget is.

======== ================ ============== ================ ============== ===========
Corner   Latest arrival   Setup slack    Earliest arrival Hold slack     Largest SE
         at an SE pin     at 10 ns       at an SE pin                    hold
======== ================ ============== ================ ============== ===========
SS       5,462.2 ps       +4,719.2 ps    322.2 ps         -38.7 ps       18.9 ps
FF       4,150.3 ps       +5,944.0 ps    204.1 ps         -28.4 ps       10.5 ps
======== ================ ============== ================ ============== ===========

The tester must therefore change ``scan_en`` no sooner than 38.7 ps after
the registers' mean ``scan_clk`` arrival and no later than 7.22 ns after it
(2.5 ns and the 4.72 ns of slack at SS). The earliest path runs from the
port to an SE pin on the port's own net, ahead of the tree. The figures are
those of the layout of run fast-3. Release 1.0's figures (run
scan-enable-1) give the latest arrival at SS only.

Release 2.1
-----------

Release 2.1 (``signoff/rlc_ul_spare.toml``, ``make signoff-spare``, build
folder ``build/spare``) is the grade's synthesized netlist laid out again
with spare cells, so that a later fix of a few gates can be made in metal
alone. Its function, ports, outline, pins, pin order, M7 supply straps and
keep-outs are the grade's, and ``make spare-lef-pins`` compares every signal
and supply pin shape of its LEF with release 1.1's. The integrator sees the
following change against the grade (run spare-1, flow figures at the final
stage).

=========================================== ======================= =======================
Item                                        Release 2.0             Release 2.1
=========================================== ======================= =======================
``clk_core`` mean arrival and spread, SS    291.7 ps, 20.1 ps       282.2 ps, 26.6 ps
``clk_l2`` mean arrival and spread, SS      273.8 ps, 4.8 ps        279.7 ps, 3.6 ps
``scan_clk`` spread in ``shift``, SS        33.7 ps                 26.6 ps
Registers, of them spare flops              23,383, none            23,575, 192
Scan chains                                 315 and 1,537 or 1,538  319 and 1,550
SLVT share of the cells                     13.54%                  12.43%
=========================================== ======================= =======================

The ``clk_l2`` tree carries one extra buffer at its root, which holds its
mean arrival within 3 ps of ``clk_core``'s, so that the two trees that
``scan_clk`` drives in ``shift`` arrive together. The port budgets follow
the tree as in every release.

The sign-off run of release 2.1 (run signoff-2-1-1) gave setup slack +23.8
ps at SS and hold +4.0 ps at FF in both modes, 174.1 mW at the workload
(macros 122.8 mW, clock network 27.2 mW, sequential cells 16.4 mW,
combinational cells 7.7 mW, leakage 2.8 mW) and a static IR drop of 2.24% on
VDD and 2.02% on VSS, as in release 2.0. The project's own estimate with
each macro at its own power reads 3.24% and 2.96%, the same risk for the SoC
grid as in release 2.0 (see "1228.8 MHz grade"). The command's port skew
items read at most 9.7 ps, its clock pin slew at TT at most 44.8 ps, and its
clock skew figure 30.9 ps. That figure is not a pass or fail item, and the
flow's extraction gives 26.6 ps of ``scan_clk`` spread over all register
clock pins in ``shift``. The command's way of forming the figure was not
found, so the cause of the 4.3 ps between the two is not known.

The spare cells are LVT, fixed in place, and named ``spare_`` with their
cluster, kind and number (``spare_reorderf_nand2x1_1``). Each cluster holds
four scan flops, two INVx1, an INVx2, a BUFx4, two NAND2x1, two NOR2x1, an
AND2x2, an OR2x2, a NAND3x1, an AOI21x1, an OAI21x1, two AO22x1, an XOR2x1 and
an XNOR2x1, with four tie cells that hold every input low. Gate outputs are
open. The flops sit on clock leaves of their cluster's clock and in the scan
chains, with D tied. The clusters lie among the registers of the unit that
they serve (picture ``doc/layout_spare.png``): ten for each engine, six for
the reorder manager and follower table, four for the descriptor pool, three
for the write master, two for delivery, two for the ingress read side and the
dispatcher, and one for the ingress write side, whose flops are on
``clk_l2``.

A metal-only change is written as a change file (``spare/trial/change.json``
is the trial's) and made by ``make spare-change SPARE_CHANGE=FILE`` on a copy
of the routed database in ``build/spare/trial``. The stage takes the nearest
free spares of each kind, rewires and reroutes only the nets that it
touches, times the result and writes the DEF, GDS and netlist. The changed
RTL is synthesized by ``make spare-trial-synth`` and proved against the
changed netlist by ``make spare-change-equivalence``, and sign-off judges
the change with ``signoff/rlc_ul_spare_trial.toml``, whose frozen check keeps
the base layers, pins and outline of release 2.1. The trial change (run
spare-trial-1) took one spare flop and four gates for design review row R5
in AM, with 11 nets rerouted and setup and hold as before.

Release 2.2
-----------

Release 2.2 (``signoff/rlc_ul_rules.toml``, ``make signoff-rules``, build
folder ``build/rules``) mends eight faults of release 2.1's receive rules,
timer round and configuration (*Gallinule-RLC design review*, rows W1 to
W8) in the grade's RTL, and lays the result out again with the spare stage
of release 2.1. Its ports, outline, pins, pin order, M7 supply straps,
keep-outs, spare plan and views are release 2.1's, and ``make
rules-lef-pins`` compares every signal and supply pin shape of its LEF with
release 2.1's. Software and PDCP see these changes at the ports.

* The status beat of an AM PDU with P that starts a walk follows the walk's
  page beats and carries the state after it.
* A PDU dropped for want of a directory entry sends no status beat, even
  with P.
* An AM segment with SO plus data field length over 9,600 is dropped and
  counted as PDUs dropped.
* Set up with a mode byte above 2 answers status 2 and changes nothing.
* The round of timer checks ends within about 10,500 ``clk_core`` cycles of
  the tick under any load.
* The bytes held from offset 0 of an AM SN are sent as soon as the lower
  edge reaches the SN, and AM re-establishment sends every SDU that the
  held bytes hold whole.
* A UM PDU refused a directory entry or descriptors moves the window as a
  lost SN, so a UM bearer never delivers data older than data already
  delivered.

The layout differs from release 2.1's in its cells, wires and clock tree
(run rules-2, flow figures at the final stage), and the sign-off run of
release 2.2 (run signoff-2-2-2) gave the figures below.

=========================================== ======================= =======================
Item                                        Release 2.1             Release 2.2
=========================================== ======================= =======================
``clk_core`` mean arrival and spread, SS    282.2 ps, 26.6 ps       274.0 ps, 29.3 ps
``clk_l2`` mean arrival and spread, SS      279.7 ps, 3.6 ps        279.9 ps, 7.7 ps
Hold buffers in the final layout            14,572                  19,558
Setup and hold slack (sign-off)             +23.8 ps, +4.0 ps       +21.6 ps, +6.4 ps
Power at the workload (sign-off)            174.1 mW                174.2 mW
Static IR drop, VDD and VSS (sign-off)      2.24%, 2.02%            2.24%, 2.02%
=========================================== ======================= =======================

The clock tree stage of release 2.2 moves a spare flop that the tree
builder left alone on a leaf to the nearest leaf of its clock that clocks
registers, so every spare flop shares a leaf with registers as in release
2.1. It also places the leaf buffers of the descriptor pool's allocation
registers inside their placement region, and hands the far sinks of one
leaf to a twin of its buffer, which keeps the clock slew at the registers
within 60 ps at the typical corner. The metal-only stage (``make spare-change``) works on release
2.1's routed database and has not been run on release 2.2's.

Known limitations
-----------------

The pending list of the sign-off configuration is empty, and run signoff-3
gave SIGNOFF PASS.

The block also has limits of function that the SoC must allow for.

* The descriptor pool holds 2,048 pages, of which the last 200 are a
  reserve for PDUs at their bearer's lower window edge and for the
  in-sequence PDUs that follow them (*Gallinule-RLC specification*, section
  "Pool and directory capacity"). A follower is recognised while its
  predecessor is among the last eight complete PDUs that may use the
  reserve, so more than eight bearers streaming in sequence at once can
  still lose in-sequence PDUs while the pool is at its reserve. A lower-edge
  segment that follows the one before it too closely is refused as in
  release 1.0. A PDU that took a reserve descriptor and whose edge has moved
  on by the time its record is processed is counted as dropped (reason 1),
  where release 1.0 counted a duplicate or a PDU outside the window. From
  release 2.2 such a UM PDU still moves the window. AM recovers dropped PDUs
  by retransmission, and UM loses them.
* Each engine keeps up to eight finished PDUs waiting for their write
  responses. At the workload rate this covers a NoC write latency of up to
  about 190 ``clk_core`` cycles (170 ns), and a longer latency stalls the
  engines. The NoC's write latency must stay below it (*Gallinule-RLC design
  review*, row D).
* Packets still in the ingress FIFO when either reset is asserted are lost
  without a response, release beat or counter, so software must not wait
  for a configuration response across a reset.
* A PDU of more than 9,600 bytes or with more than 127 LIs, and from
  release 2.2 an AM segment that ends beyond byte 9,600, is dropped and
  counted (*Gallinule-RLC specification*, section "Limits of a PDU").
* The clock muxes are not glitch-free, and only ``func`` and ``shift`` are
  timed (see "Test").
* Releases 1.0, 1.1 and 2.0 have no spare cells, so a change of function in
  them needs new base layers and all masks. Releases 2.1 and 2.2 have 1,008
  spare cells in 48 clusters (see "Release 2.1"), and a fix within their mix and
  reach is made in the routing layers alone. A fix needs new base layers if
  it takes more cells than the clusters around its registers hold, a kind
  that the mix lacks (an adder, a wide select, a memory), flops in numbers
  (release 1.1's follower table took 195 flops and 882 cells), more than the
  four ``clk_l2`` spare flops of the ingress write side, or more time than
  its path has for the detour to the spares (the reorder manager's R3
  decision has about 150 ps, and a full R5 change there missed by 45 to 128
  ps, run spare-trial-1).
* The macro figures are estimates (see "Estimates from the macro models").
