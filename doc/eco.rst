Gallinule-RLC release 1.1 ECO
=============================

Release 1.1 of ``rlc_ul`` changes one function of release 1.0 (commit
d1558e1) and is made as an ECO on the routed database of that release. Its
pins, pin order and outline are those of release 1.0, and no cell of release
1.0 moves. The change is described in *Gallinule-RLC specification*, sections
"Parse engine", "Pool and directory capacity", "Record formats" and "Fast path
and filing". In short, a complete PDU whose SN is the next after a complete
PDU of its bearer that may use the pool's reserve and is still held in an
engine may use the reserve as well. A PDU that takes a descriptor from the
reserve is marked in its record, and the reorder manager drops a marked record
unless its SN is the lower edge when the record is processed, so nothing is
filed in the reserve.

Sources
-------

The RTL and testbench of release 1.0 stay as they are, and ``make`` still
builds release 1.0 from them. The change is a patch that ``make eco-src``
applies to a copy under ``build/eco/src``.

===================== =========================================================
File                  Content
===================== =========================================================
``eco/rtl.patch``     the RTL change, in ``parse_engine``, ``reorder_manager``
                      and ``rlc_ul``
``eco/tb.patch``      the new test ``+test=followers`` and its variants
``eco/design.json``   the design description of release 1.1 (patched sources,
                      bench runs)
``eco/logic/*.sv``    the changed logic alone, as two small modules with their
                      budgets (``*.sdc``), for the cells that the ECO places
===================== =========================================================

RTL change
----------

Every register of release 1.0 keeps its name and its function, except the
three noted below, whose next state gains a term.

=================== ================================ ==========================
Module              New registers                    Changed next state
=================== ================================ ==========================
``parse_engine``    ``follower_checked``,            ``reserve`` (set on a
(each engine)       ``reserve_asked``,               table match),
                    ``head_reserved``,               ``record_entries[*]`` bit
                    ``reserve_taken``,               97 (``drop_reason[0]``,
                    ``chain_written``                set by ``reserve_taken``)
``follower_table``  ``entry_valid[7:0]``,            new module
(new)               ``entry_bearer[0..7]``,
                    ``entry_next[0..7]``,
                    ``write_pointer``
``reorder_manager`` ``r3_follower_late``             every load of
                                                     ``r3_op[101]``
                                                     (``record.drop`` at R3)
                                                     sees ``drop`` or
                                                     ``r3_follower_late``
``rlc_ul``          none                             the table and its wiring
=================== ================================ ==========================

That is 5 new flops in each engine, 179 in the table and one in the reorder
manager, 195 in all.

Layout
------

The ECO stage reads the release's final database and works in its own build
folder (``build/eco/flow``).

1. The fillers are taken out and their places kept.
2. The new cells are created at the mean place of the cells that they connect
   to, and legalised with every release cell locked and two free sites on
   each side of every new cell. The follower table's logic is placed in the
   window of 40 um by 40 um with the most free sites within 120 um of the
   engines, because the engines themselves are packed and a first trial with
   the table among them left 3,443 router violations.
3. Nets of the new logic are buffered and the new cells sized on the placement
   (``repair_design``, then ``repair_timing`` for setup), with every release
   cell and net held ``dont_touch``. Release nets that reach new cells may be
   buffered, so that their new loads can be split off. The new cells are
   legalised again.
4. Each new flop is a scan flop (``SDFHx1``). It is placed beside an ungated
   ``clk_core`` register near its planned place, takes that register's clock
   leaf and ``scan_en`` net, at most two new flops on a leaf, and enters that
   register's chain just ahead of it, so its scan link is short and shares a
   clock leaf. Among the six nearest such registers, the one whose chain has
   taken the fewest new flops is chosen. The chain table gains one entry per
   flop. Any release cell that the repair has moved or resized is put back
   before routing.
5. Global routing runs incrementally, with the wires of every new or changed
   net taken up, and detailed routing routes them again.
6. The fillers that no new cell covers go back to their places, and new
   fillers close the gaps.
7. The release's final stage (``flow/final.tcl``) then writes the database,
   DEF, netlists and parasitics of release 1.1 in the ECO folder, and the GDS
   is merged as for release 1.0.

The planned size of the change comes from a trial of the stage on the release
database built on this machine. The sign-off goals were set from it, with a
margin for the repair, before the sign-off run. Sign-off counts the fillers
neither as added nor as removed cells, and counts as rerouted every net whose
wires changed, the neighbours that detailed routing moved included.

============================== ============ ===================================
Figure                         Trial        Goal (``signoff/rlc_ul_eco.toml``)
============================== ============ ===================================
cells added                    1,396        at most 1,500
cells removed                  0            0
cells resized                  0            0
cells moved                    0            0
nets rerouted                  3,490        at most 4,000
============================== ============ ===================================

Of the 1,396 cells, 883 are those of the three synthesised modules (195
flops) and one inverter of the scan path, and the rest are buffers and sizes
that the two repairs chose. The stage took 6,992 fillers out from under the
new cells and added 1,198 new ones (``ECO_FILLER_*``) in the gaps left.
The trial ended with setup +14.7 ps and hold +7.1 ps in the flow's own
extracted timing, no router violation, a ``clk_core`` spread of 26.2 ps at
296.4 ps mean insertion, and 15 ``clk_core`` chains of 1,528 to 1,566 flops.

Sign-off
--------

``signoff/rlc_ul_eco.toml`` includes the same locked limits as release 1.0 and
names the patched design, the synthesis of the patched RTL and the ECO layout.
Its ``[frozen]`` table starts from the release's final DEF and keeps the
ports, pins, pin order, outline, placement and clock tree. The logic and the
netlist change by design, and the new cells occupy base layers, so neither
``logic``, ``netlist`` nor ``base_layers`` can be kept. ``make signoff``
builds release 1.0, applies the ECO and runs the project's checks and the
sign-off command on release 1.1. ``make signoff-1.0`` runs the sign-off of
release 1.0 on its own.
