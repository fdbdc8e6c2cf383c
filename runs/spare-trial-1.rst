spare-trial-1: a metal-only change on the spares of release 2.1
===============================================================

The trial takes design review row R5 for AM bearers: a PDU that took a
reserve descriptor and whose SN the lower edge has already passed is
released as outside the window (reason 3) instead of being dropped (reason
1). ``spare/trial/rtl.patch`` makes the change in the RTL, and
``spare/trial/change.json`` makes it on the spares of release 2.1's routed
layout (``spare/trial/README.rst``). ``make spare-change`` applied it to a
copy of ``build/spare/flow/final.odb`` in ``build/spare/trial/flow``, on the
layout of commit 38b1479, whose spare cells and places are those of run
spare-1. The trial is no release, and release 2.1's function stays the
grade's.

Forms tried
-----------

The change lies on the reorder manager's R3 drop decision, the most critical
logic of the block, so its first forms missed setup. Each row is the flow's
worst setup slack of the changed layout at SS on extracted wires. The
unchanged layout has +13.0 ps.

===== ============================================ ========== ==========================================
Form  Cells                                        Setup (ps) Cause
===== ============================================ ========== ==========================================
1     six gates on the D of ``r3_follower_late``,   -121.1     the registers of the edge test lie 75 to
      full R5, 8 clusters                                      93 um from the spares (review row P1)
2     the same on 48 clusters                       -128.3     the decision register sits 45 um from the
                                                               D inputs it reads, which have +57 ps
3     four gates on the loads of the flag's QN,     -272.5     the cells took the cluster beside the
      full R5                                                  flag, so the wire ran 130 um
4     form 3 with its cells beside the SN           -59.7      the mode register's QN drove 52 um
      registers                                                (149 ps clock-to-output)
5     AM only, a BUFx4 and two gates on the loads   -45.3      the SN register's QN, already at 11
                                                               loads, and 75 um of wire
6     AM only, a spare flop registering the term    -24.5      the spare flop's QN drove its chain and
      beside its sources, two gates at the flag                75 um (133 ps clock-to-output)
7     form 6 with the cluster's BUFx4 on the        +13.0      the worst path of the block is again the
      spare flop's QN                                          one of the unchanged layout
===== ============================================ ========== ==========================================

Form 7 is the trial: one spare flop, an AND2x2, a BUFx4, an INVx1 and a
NAND2x1, in clusters ``reorderf`` (beside the SN registers) and ``reorderb``.
Its new paths have +13.6 ps (spare flop to ``stage_job[0][2]``) and +19.0 ps
(into the spare flop's D).

Result
------

================================ ==============================================
Item                             Value
================================ ==============================================
Cells added, removed, moved      0 (the stage compares every cell's master,
                                 place and orientation)
Spares taken                     5 of 1,008, connections made 12
Nets routed again                11, longest 78.0 um (the repeater's, 73.2 um
                                 of it on M7)
Router violations, unrouted nets 0, 0
Setup, hold (flow, extracted)    +13.03 ps SS, +3.68 ps FF, as the unchanged
                                 layout
Stage run time                   about 1 minute on 8 threads
Equivalence                      changed netlist equal to the synthesis of the
                                 patched RTL, which is equal to the patched RTL
                                 (the equivalence checker, 25 s and 2.5 min)
================================ ==============================================

The equivalence of the changed netlist with the patched synthesis pairs the
spare flop with the new register only once the comparison's copy of the
netlist names the flop after it (``scripts/rename_instances.py``, from the
flop's ``register`` in the change). Without the name the checker found no
pairing and gave no answer (exit 2), both for this netlist and for the
unchanged netlist against the patched RTL.

The sign-off command judged the changed layout with
``signoff/rlc_ul_spare_trial.toml`` (``--only
frozen,routing,antenna,parasitics,slack,rtl``, two jobs, on the working
folder's trial of commit 38b1479, whose final DEF equals that of the clean
clone of run signoff-2-1-1, MD5 26d8327a). It ended ``SIGNOFF PARTIAL``
with every group that it ran passing: frozen 3 of 3 (base layers, pins and
outline unchanged against release 2.1's final DEF), rtl 6 of 6 (the changed
netlist against the patched RTL), parasitics 3 of 3, slack 45 of 45 (every
mode at SS, TT and FF) and routing 6 of 6, with antenna not applicable.
Its figures: 0 cells added, removed, resized or moved, 11 nets rerouted,
setup slack +19.1 ps at SS (+23.8 ps on release 2.1 unchanged, run
signoff-2-1-1) and hold +4.0 ps at FF, in ``func`` and ``shift``, wire
968,004 um (+207 um). The
other groups (DRC, LVS, power, the benches on the patched RTL and the rest)
were not run on the trial, which is no release.

The stage's own tests (``make spare-change-tests``) refuse a change that
needs a MAJx2, which no cluster holds, and a gate between the two clocks,
map a ``clk_l2`` value onto the write side's spare flop 74.8 um away rather
than a ``clk_core`` flop 7.7 um away, take the clock gate's enable of a
gated engine register, and fail a spare flop fed straight from the register
beside it on hold (-13.32 ps at FF).
