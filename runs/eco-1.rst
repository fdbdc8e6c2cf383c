eco-1: the functional ECO of release 1.1
========================================

The ECO of release 1.1 (*Gallinule-RLC release 1.1 ECO*) gives the pool's
reserve to in-sequence PDUs that follow a reserve PDU of their bearer still
held in an engine, through a follower table of eight entries, and marks every
PDU that takes a reserve descriptor so that the reorder manager drops it when
it is late. This record gives the ECO stage as it ran in ``make signoff`` on a
clean clone of commit a4930fe (run signoff-1-1), on a release 1.0 layout that
equals the release-1.0 DEF byte for byte. CI (run ci-8) built the same ECO
layout, byte for byte.

The change
----------

============================== ================================================
Item                           Value
============================== ================================================
RTL modules changed            ``parse_engine``, ``reorder_manager``,
                               ``rlc_ul``; new ``follower_table``
New flops                      195: 5 per engine, 179 in the table, 1 in the
                               reorder manager
Release registers whose next   3: ``reserve`` and bit 97 of each record queue
state changed                  entry in each engine, and the loads of
                               ``r3_op[101]`` in the reorder manager
Cells of the three synthesised 882, and one inverter that keeps the scan
modules                        path of ``r3_op[101]``
Cells from the two repairs     513 (buffers and sizes on the new logic alone)
============================== ================================================

Each new flop is an ``SDFHx1`` placed beside an ungated ``clk_core`` register
near its planned place. It takes that register's clock leaf (at most two new
flops on a leaf) and its ``scan_en`` net, and enters that register's chain
just ahead of it. The 15 ``clk_core`` chains now hold 1,528 to 1,566 flops,
against 1,524 and 1,525 before, and the chain table of the ECO folder gives
each length. The scan shift run of the ECO netlist passes on all 16 chains.

Results
-------

============================== =================== ===========================
Figure                         Release 1.0         Release 1.1
============================== =================== ===========================
cells added, removed           none                1,396 added, 0 removed
cells resized, moved           none                0, 0 (sign-off's frozen
                                                   check)
nets rerouted                  none                3,490 (sign-off), 476 taken
                                                   up by the stage
setup, flow (SS, extracted)    +24.1 ps            +14.7 ps
hold, flow (FF, extracted)     +7.1 ps             +7.1 ps
setup, sign-off (SS)           +30.7 ps            +21.9 ps
hold, sign-off (FF)            +6.6 ps             +6.6 ps
power at the workload (TT)     157.8 mW            158.3 mW
static IR drop, VDD / VSS      2.06% / 1.85%       2.06% / 1.85%
clk_core mean insertion and    295.1 and 25.9 ps   296.4 and 26.2 ps
spread (final-layout check)
router violations              0                   0
============================== =================== ===========================

Release 1.0 figures are those of signoff-3 and ci-6. The sign-off figures of
release 1.1 (slack, power, IR drop) come from the full sign-off run
signoff-1-2 on commit 3116594, whose ECO layout equals that of e4a0d35 byte
for byte. The stage figures above were first measured in signoff-1-1, whose
ECO differed only in the escaping of the new names, and came out the same in
signoff-1-2 (flow setup +14.72 ps, hold +7.12 ps). The power grew by 0.5 mW, in the
clock network (+0.2 mW), sequential (+0.3 mW) and combinational cells
(+0.2 mW), rounded.

The stage took 6,992
fillers out from under the new cells, put the other 424,219 back where they
were, and added 1,198 new ones. Sign-off's frozen check found the ports,
pins, pin order, outline and placement of release 1.0 unchanged, and the
clock tree unchanged but for the 195 new sinks that its exception list names.

.. image:: eco-1.png
   :width: 800

The red marks are the cells that the ECO added, each drawn a bin wide. The
follower table's logic sits in the window of most free sites near the
engines, south of the context macros, and the new flops lie beside their
reference registers across the engines and the reorder manager.

Trials on the way
-----------------

The stage was tried on the release database several times before this run,
and each trial changed the design or the stage.

* With the late drop decided at R3 from the R3 registers, the new gates sat
  in front of ``r3_op[101]``'s loads and setup failed by 344 ps. The test is
  now registered at R2 (``r3_follower_late``), comparing SN and lower edge
  rather than subtracting.
* With a chain entry in each engine, the review showed that a lower-edge PDU
  of another bearer overwrites a predecessor (row R1). The shared table
  followed, and with its logic among the engines the router left 3,443
  violations. The table's logic now goes to the window of most free sites
  near the engines, and each new cell gets two free sites on either side.
* The record's drop net, taken from the record queue's D pins, arrived late
  through the release's long route, and setup failed by 42 ps. The engine
  logic now takes ``drop`` and ``cut`` from their own registers.
* New flops hung on distant clock leaves and scan nets slowed a release path
  by 38 ps and spread the clock by 35.6 ps (row R2). Each new flop now sits
  beside the register whose leaf and chain slot it takes.
* Moving every load of ``r3_op[101]`` also moved the scan path behind it, and
  chain 9 shifted 36 flops long. The scan input now keeps the register's own
  output.
* Setup of the table's query path was -14.0 ps after the pre-route repair. A
  routed repair of the new logic alone (release cells and nets held) brought
  it to +14.7 ps. The placer's repairs shifted a few release cells despite
  the hold, so the stage puts every such cell back and routes its nets again.

Not checked
-----------

The flow's own slack was not compared with sign-off's for the new paths
alone. Hold of the new scan links was checked only through the whole
design's hold slack.
