signoff-2: the full sign-off in both modes
==========================================

The layout was built from commit 9a0c790 (the frozen RTL, the 80 um wire
limit and the scan-out buffers). ``make signoff`` ran the project's checks
on it, and the sign-off command was then run in full with ``--record``, which
wrote ``runs/signoff.csv``. The command took 1 h 51 min on four cores (13.2 GB
at most) while a CI run and a mutant run shared the machine. Of its checks 26
pass, two fail (rtl and drc), and six do not apply. The design is not signed
off.

======================== =============================================
Project check            Result
======================== =============================================
floorplan_checks         failed on this run's scan-out trace, which did
                         not follow ``test_mode`` through a repair
                         buffer; fixed in bf043c3 and passing in ci-4
final_checks             utilisation 71.0%, SLVT 8.9%, M6 13.9% and M7
                         11.9%, clk_core 294.7 ps and 28.0 ps
flow_results             no miss
scan_shift, four_state   pass
equivalence              routed netlist equal to the RTL
======================== =============================================

Results
-------

=============================== ================== ==========================
Figure                          Limit or aim       Measured
=============================== ================== ==========================
setup slack, func, SS           0                  +22.7 ps
hold slack, worst (FF)          0                  +2.6 ps (func and shift)
clk_core arrival, func, SS      about 300 ps       285.7 ps
clock skew                      about 30 ps        26.4 ps
clock slew                      60 ps              29.0 ps
port skew                       none               14.0 ps
static IR drop                  3%                 2.06%
electrical (slew, load, ports)  pass               13 of 13
DRC markers                     0                  3 (V0.M1.AUX.3)
router violations               0                  0
LVS (traced to cell pins)       pass               pass
gate-level runs                 pass               22 of 22 (synthesized and
                                                   final netlists)
coverage                        90% of lines and   95.9% and 93.4%
                                branches
mutants                         26 of 30, 14 of 20 26 of 30, 18 of 20
utilisation at sign-off         none               71.5%
power, workload                 none               157.8 mW (leakage 2.7 mW)
=============================== ================== ==========================

The two failures::

    FAIL  rtl   fail registers: 2182 of 22985 registers' next states differ from the RTL:
                g_engine[0].u_engine.indexes[0][0], ... and 2177 more
    FAIL  drc   fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the
                direction perpendicular to the M1 length' at (71.74, 14.98), (73.79, 14.45),
                (44.07, 77.08)

Diagnosis
---------

The rtl check could not pair 2,182 registers of the final netlist with the
RTL (the pool's free map, the engines' index queues, the first pipeline
register of the reorder manager) and listed 200 netlist registers without a
partner. The same check passed on signoff-1, on the same RTL and synthesized
netlist. Run alone on this layout (run rtl-3, ``--only rtl``, 288 s on an
otherwise quiet machine), it passed 6 of 6. Its result therefore depends on
the load of the machine, which is a fault of the check's own budget rather
than of the netlist. The check's own equiv item (final netlist against the
synthesized one) passed 6 of 6, and the equivalence proof of the routed
netlist against the RTL passes in CI. The item stays open in
``signoff/pending`` with a reason that starts with "tool:".

The three DRC markers lie among standard cells in the engine area and in the
south-west. No marker of this rule appeared on signoff-1's layout of the same
netlist. The detailed router was allowed to route on M1, and its own M1 wires
against cell pins that sit over V0 are the likely cause. The next layout
routes from M2 up (flow ``route.tcl`` and the ECO hook). That layout passed
the drc check with no marker (run trial-m2, in the record of ci-5); a full
run has not yet judged it.

The six surviving mutants listed by this run are those of ci-4; two of them
have since been given tests (commit 084d019).
