#!/bin/bash
# release 2.0 from a clean checkout: release 1.0 to its routed layout (the frozen start) and release 1.1's eco
# with its views (the pins that the grade keeps), the 1228.8 MHz grade to GDS, the project's checks on its
# layout and the sign-off command in full on the grade's configuration
set -u
LOG_DIR=build/signoff_fast_steps
source scripts/steps.sh

step synthesis make synth
step release_layout make final
step eco_sources make eco-src
step eco_layout make eco-final
step eco_views make eco-views
step fast_sources make fast-src
step fast_synthesis make fast-synth
step fast_equivalence_synthesis make fast-equivalence-synthesis
step fast_layout make fast-gds
step fast_floorplan_checks make fast-checks
step fast_final_checks make fast-final-checks
step fast_flow_results make fast-flow-results
step fast_unit_benches make fast-unit-benches
step fast_unit_bench_faults make fast-unit-bench-faults
step fast_timer_edge make fast-timer-edge
step fast_bench_descriptor_check make fast-bench-descriptor-check
step fast_gate_runs make fast-gate-runs
step fast_equivalence make fast-equivalence
step fast_views make fast-view-checks
step fast_lef_pins make fast-lef-pins
step signoff signoff run signoff/rlc_ul_fast.toml -j 4 --record --out build/signoff/fast_full

finish
