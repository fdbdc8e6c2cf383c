ci-4: full CI run on the frozen RTL
===================================

The CI script ran from a clean clone of commit bf043c3 with an empty HOME, on
the frozen RTL and the flow with the wire-length limit and the scan-out
buffers. Every step passed, 22 of 22, in 29 minutes of steps while a sign-off
run shared the machine.

===================== ======== ==================================================
Step                  Time (s) Result
===================== ======== ==================================================
model_tests           2        50 tests pass
bench                 473      eleven runs pass; coverage 95.9% of lines (2,495
                               of 2,601) and 93.4% of branches (1,062 of 1,137);
                               mutants 26 of 30 and 18 of 20 in control logic
synthesis             16       74,346 cells, 23,185 registers
placement             61
floorplan_checks      57       outline, utilisation 65.95%, chains, layers
check_bad_inputs      38       each check fails on its planted input
early                 303      the sign-off command's early check passes
clock_tree            186
routing               194      no router violation
eco                   61       hold +3.21 ps, setup +15.74 ps after the repair
final                 79       no unrouted net, extracted
gds                   122      nothing above M7
final_checks          40       utilisation 71.0%, SLVT 8.9% of 99,662 cells,
                               M6 13.9% and M7 11.9% of tracks, clk_core
                               insertion 294.7 ps and spread 28.0 ps
final_check_tests     1        the clock check fails on each bad summary
layer_check           2        the layer check fails on each bad GDS
flow_results          0        no miss to list
flow_results_check    1
scan_shift            4        16 chains of 315 to 1,525 flops
four_state            5        no control output unknown after reset
netlist_sim_tests     29       each simulation fails on each bad netlist
equivalence_synthesis 34       equivalent
equivalence           39       routed netlist equivalent (scan_en held low)
===================== ======== ==================================================

Six mutants survived this bench. Two were then given tests (commit 084d019):
a stale range index in the segment path's idle state (``reorder_segment.sv``
line 735), caught by ``segment_orders`` with the segments of two SNs
interleaved, and records held behind any pushed walk (``reorder_manager.sv``
line 1501), caught by a new check in ``+test=timers`` that an in-order PDU
of a third bearer reaches PDCP within 600 cycles during two long walks. The
mutant check then reads 27 of 30 and 19 of 20. Three survivors cannot change an
output: bit 0 of an SN difference compared with an even window size
(``reorder_manager.sv`` line 719), a range tail that is stale only while the
pool's port is disabled (``reorder_segment.sv`` line 779), and a right index
stale only in the cycle that does not read it (line 795). One survivor
(``reorder_manager.sv`` line 1542) delays a retry by one issue slot against
another bearer's step, which changes no SDU, status beat or order within a
bearer; the specification leaves that latency free, and it stays a survivor.

Not run in CI: the sign-off command's layout, timing and power checks (run
signoff-2), and the unit benches.
