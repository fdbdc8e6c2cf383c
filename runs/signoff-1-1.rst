signoff-1-1: make signoff of release 1.1 on commit a4930fe
==========================================================

``make signoff`` ran on a clean clone of commit a4930fe with an empty HOME.
It built release 1.0 to GDS (the final DEF equals the release-1.0 DEF byte
for byte), applied the ECO (record eco-1), passed every project step, and
ran the sign-off command in full on ``signoff/rlc_ul_eco.toml``. CI (run
ci-8) shared the machine for the first 47 minutes, and the whole run took
2 h 52 min.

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

============ ====== ==========================================================
Group        Result Items
============ ====== ==========================================================
rebuilt      N/A    no [[rebuilt]] view is listed
lock         PASS   1 of 1 items passed, 0 s
size         PASS   2 of 2 items passed, 59 s
antenna      N/A    the kit has no antenna rules
structure    PASS   7 of 7 items passed, 89 s
design       PASS   14 of 14 items passed, 174 s
frozen       PASS   7 of 7 items passed, 288 s
equiv        PASS   6 of 6 items passed, 688 s
crossings    PASS   10 of 10 items passed, 3027 s
placement    PASS   4 of 4 items passed, 3375 s
lvs          PASS   7 of 7 items passed, 3438 s
grid         PASS   7 of 7 items passed, 3745 s
bench        PASS   17 of 17 items passed, 4600 s
coverage     PASS   3 of 3 items passed, 4668 s
power        ERROR  0 of 1 items passed, 4705 s
ir           ERROR  0 of 1 items passed, 4705 s
electrical   PASS   13 of 13 items passed, 4815 s
parasitics   FAIL   0 of 3 items passed, 4821 s
slack        PASS   45 of 45 items passed, 4830 s
corners      PASS   11 of 11 items passed, 4830 s
macros       PASS   15 of 15 items passed, 5267 s
exceptions   PASS   3 of 3 items passed, 6592 s
constrained  PASS   19 of 19 items passed, 6594 s
clocks       PASS   13 of 13 items passed, 6594 s
sdc          PASS   24 of 24 items passed, 6595 s
routing      PASS   6 of 6 items passed, 7405 s
gatesim      PASS   24 of 24 items passed, 7507 s
rtl          FAIL   5 of 6 items passed, 7615 s
drc          PASS   3 of 3 items passed, 8310 s
mutants      PASS   2 of 2 items passed, 8593 s
levels       N/A    no macro is a hardened block with a gds and no netlist
goals        PASS   7 of 7 items passed, 0 s
faults       N/A    no [[fault]] is listed for this run
record       N/A    17 figures were written to runs/signoff.csv, not compared
============ ====== ==========================================================

The verdict was SIGNOFF FAIL (25 passed; failed: rtl, power, ir, parasitics).
Power and IR stopped because the parasitics did not fit the layout (net
``u_follower_table.entry_bearer\[1\]\[5\]$_DFFE_PP_`` not found), which is
the same fault.

The slack and power figures of this run do not stand for release 1.1, since
875 nets lacked parasitics. The failures were parasitics at every corner and
the register comparison with the RTL::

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
``--only slack`` on the same layout passed 45 of 45 items: setup +21.9 ps
(func, SS) and hold +6.6 ps (func and shift, FF), with +6.89 ns of setup in
shift. Power and IR were not run again on it. ``make eco-checks`` (scan
shift of 16 chains, four-state run, final checks, routed results) and ``make
eco-equivalence`` also passed on it.

A full sign-off run of commit e4a0d35 was started but stopped before its
sign-off step, so release 1.1 is not signed off. That run, followed by the
release run, is what remains.
