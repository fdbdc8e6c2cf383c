#!/bin/bash
# release 2.1 from a clean checkout: releases 1.0, 1.1 and 2.0 byte for byte (release 1.0 is the frozen start,
# release 1.1's views give the pins that 2.1 keeps), 2.1 to gds with its checks, views and the grade's tests,
# the metal-only change's trial on a copy, and the sign-off command in full on 2.1's configuration
set -u
LOG_DIR=build/signoff_spare_steps
source scripts/steps.sh

step synthesis make synth
step release_layout make final
step release_1_0_layout sh -c "grep ' build/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"
step eco_sources make eco-src
step eco_layout make eco-final
step release_1_1_layout sh -c "grep ' build/eco/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"
step eco_views make eco-views
step fast_sources make fast-src
step fast_synthesis make fast-synth
step fast_layout make fast-final
step release_2_0_layout sh -c "grep ' build/fast/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"

step spare_layout make spare-gds
step spare_floorplan_checks make spare-checks
step spare_final_checks make spare-final-checks
step spare_flow_results make spare-flow-results
step spare_spare_checks make spare-spare-checks
step spare_spare_check_tests make spare-spare-check-tests
step fast_unit_benches make fast-unit-benches
step fast_unit_bench_faults make fast-unit-bench-faults
step fast_timer_edge make fast-timer-edge
step fast_bench_descriptor_check make fast-bench-descriptor-check
step spare_gate_runs make spare-gate-runs
step spare_equivalence make spare-equivalence
step spare_views make spare-view-checks
step spare_lef_pins make spare-lef-pins

step spare_change make spare-change
step spare_change_gds make spare-change-gds
step spare_change_tests make spare-change-tests
step spare_trial_synthesis make spare-trial-synth
step spare_trial_equivalence_synthesis make spare-trial-equivalence-synthesis
step spare_change_equivalence make spare-change-equivalence

step signoff signoff run signoff/rlc_ul_spare.toml -j 4 --record --out build/signoff/spare_full
step spare_ir_estimate make spare-ir-estimate
step spare_change_signoff signoff run signoff/rlc_ul_spare_trial.toml --only frozen,routing,antenna,parasitics,slack,rtl \
  -j 4 --out build/signoff/spare_trial

finish
