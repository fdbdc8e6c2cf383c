synth-e3: synthesis at three engines
====================================

Synthesis of the RTL at ``ENGINES`` = 3, with the func constraints, SS LVT
and SLVT libraries and the register-keeping policy:

=============================== =================
Figure                          Value
=============================== =================
cells                           99,221
registers                       23,844
area, cells and macros          40,006 um2
worst slack (estimate)          -156.8 ps
total negative slack (estimate) -23,035 ps
clock gates                     none inferred
=============================== =================

The estimate uses ideal clocks and wires by fan-out. The worst paths end in
the reorder manager's context and directory address registers: from
``r2_valid`` through the modular SN comparison and full adders to a select
that fans out to 67 and 63 loads, about 1,017 ps. The parse engines'
``pending_so`` registers miss by up to 89 ps. Both are being restructured in
the RTL so that each stage holds about 640 ps of logic.

Synthesis also reported that the engines' ``pool_low`` and ``pool_empty``
inputs had no driver: the top level used the names before declaring them, and
synthesis took them as implicit nets while the simulator had joined them. The
declarations were moved ahead of their use.

About 19,800 AO32 cells hold register values under an enable, since no clock
gate was inferred; clock gating is open.
