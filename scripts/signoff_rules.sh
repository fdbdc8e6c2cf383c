#!/bin/bash
# release 2.2 from a clean checkout: release 2.1 byte for byte with its views (its final def is the frozen start
# and its pins are those that 2.2 keeps), 2.2's rtl with the receive-rule mends synthesized and laid out with
# spare cells, the sign-off command in full on 2.2's configuration, then 2.2's checks, views and tests
set -u
LOG_DIR=build/signoff_rules_steps
source scripts/steps.sh

step fast_sources make fast-src
step fast_synthesis make fast-synth
step spare_layout make spare-gds
step release_2_1_layout sh -c "grep ' build/spare/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"
step spare_views make spare-views

step rules_sources make rules-src
step rules_synthesis make rules-synth
step rules_layout make rules-gds
step release_2_2_layout sh -c "grep ' build/rules/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"

step signoff signoff run signoff/rlc_ul_rules.toml -j 4 --record --out build/signoff/rules_full
step rules_ir_estimate make rules-ir-estimate

step rules_equivalence_synthesis make rules-equivalence-synthesis
step rules_floorplan_checks make rules-checks
step rules_final_checks make rules-final-checks
step rules_flow_results make rules-flow-results
step rules_spare_checks make rules-spare-checks
step rules_spare_check_tests make rules-spare-check-tests
step rules_unit_benches make rules-unit-benches
step rules_unit_bench_faults make rules-unit-bench-faults
step rules_timer_edge make rules-timer-edge
step rules_bench_descriptor_check make rules-bench-descriptor-check
step rules_cases_on_release make rules-cases-on-release
step rules_gate_runs make rules-gate-runs
step rules_equivalence make rules-equivalence
step rules_views make rules-view-checks
step rules_lef_pins make rules-lef-pins

finish
