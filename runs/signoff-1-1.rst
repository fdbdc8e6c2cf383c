signoff-1-1: make signoff of release 1.1 on commit a4930fe
==========================================================

``make signoff`` ran on a clean clone of commit a4930fe with an empty HOME.
It built release 1.0 to GDS (the final DEF equals the release-1.0 DEF byte
for byte), applied the ECO (record eco-1), passed every project step, and
ran the sign-off command in full on ``signoff/rlc_ul_eco.toml``. CI (run
ci-8) shared the machine for the first 47 minutes.

================================ ========= =======================================
Step                             Result    Time
================================ ========= =======================================
synthesis, layout (1.0 to GDS)   pass      16 s, 640 s
floorplan_checks                 pass      49 s
eco_sources, eco_synthesis       pass      0 s, 17 s
eco_layout                       pass      357 s
eco_checks                       pass      final checks, routed results, scan
                                           shift (16 chains) and four-state run
eco_equivalence                  pass      ECO netlist equal to the patched
                                           synthesis
eco_equivalence_synthesis        pass      patched synthesis equal to its RTL
eco_followers_on_release         pass      445 s, the new test fails on 1.0
signoff                          FAIL      see below
================================ ========= =======================================

Sign-off's groups, as the run printed them:

@GROUPS@

Two groups failed, parasitics at every corner and the register comparison
with the RTL::

  fail SS: 875 of 107002 loaded nets have no or partial parasitics
  (unrouted or open?): _000116_, _000122_, _000526_, _000733_, _000789_ and 870 more
  fail registers: 2182 of 23180 registers' next states differ from the RTL:
  g_engine[0].u_engine.indexes[0][0], ... and 2177 more
  note: 200 registers of the final netlist have no partner: ...

Net ``_000116_`` is the scan net of ``g_engine[1].u_engine.next_read[0]``, to
which the ECO connected ``u_follower_table.entry_next[5][9]``. The release's
names carry escaped brackets in the DEF (``g_engine\[1\]``), and the names
that the ECO created did not (``entry_next[5][9]``), so sign-off's DEF reader
took them for bus bits and lost those pins, and the register comparison
found no partner for the new registers, so every register that they feed
differed. The flow's own extraction, the router and the equivalence checks,
which read the Verilog netlist, saw no fault.

Commit e4a0d35 writes the new names with escaped brackets. The ECO layout
was rebuilt from it on this machine, with the same flow figures as this run
(setup +14.7 ps, hold +7.1 ps, 1,396 cells added). On it, ``signoff run
--only parasitics,frozen,goals`` passed parasitics at all three corners (3 of
3, 814 s), frozen (7 of 7) and the ECO's goals (1,396 cells added of at most
1,500, none removed, resized or moved, 3,490 nets rerouted of at most 4,000),
and ``--only rtl,equiv`` passed rtl (6 of 6, 320 s) and equiv (6 of 6).

A full sign-off run of commit e4a0d35 was started but stopped before its
sign-off step, so release 1.1 is not signed off. That run, followed by the
release run, is what remains.
