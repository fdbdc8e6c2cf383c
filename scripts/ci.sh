#!/bin/bash
# every ci step from a clean clone: release 1.0 through routing with the project's checks, and beside it
# release 2.2 and release 2.1 through routing with their checks and the grade's tests.
# the layout steps of release 1.0 run on THREADS threads; beside them run lanes of steps that read only
# source files or the placed DEF and write only their own folders
set -u
LOG_DIR=build/ci
source scripts/steps.sh
lane_names=""
lane_pids=""

# lane NAME FUNCTION: runs the function's steps in the background with counts of their own
lane() {
  rm -f "$log_dir/$1.counts"
  (
    passed=0; failed=0; open=0; failed_steps=""
    $2
    printf 'passed=%d\nfailed=%d\nopen=%d\nfailed_steps="%s"\n' $passed $failed $open "$failed_steps" > "$log_dir/$1.counts"
  ) > "$log_dir/$1.out" 2>&1 &
  lane_names="$lane_names $1"
  lane_pids="$lane_pids $!"
}

# join_lanes: waits for every lane and adds its counts; a lane that ends without its counts fails
join_lanes() {
  local names=($lane_names) pids=($lane_pids) i
  local total_passed=$passed total_failed=$failed total_open=$open total_failed_steps=$failed_steps
  for i in "${!names[@]}"; do
    wait "${pids[$i]}"
    cat "$log_dir/${names[$i]}.out"
    if [ -f "$log_dir/${names[$i]}.counts" ]; then
      source "$log_dir/${names[$i]}.counts"
      total_passed=$((total_passed + passed)); total_failed=$((total_failed + failed))
      total_open=$((total_open + open)); total_failed_steps="$total_failed_steps$failed_steps"
    else
      echo "=== ${names[$i]}: FAIL, the lane left no counts"
      total_failed=$((total_failed + 1)); total_failed_steps="$total_failed_steps ${names[$i]}"
    fi
  done
  passed=$total_passed; failed=$total_failed; open=$total_open; failed_steps=$total_failed_steps
  lane_names=""; lane_pids=""
}

# release 1.1's mutants and coverage are left to make signoff, since its rtl, bench and patches are locked
simulation_lane() {
  step model_tests python3 -m pytest -q -p no:cacheprovider model
  step eco_bench signoff run signoff/rlc_ul_eco.toml --only lock,design,bench --out build/signoff/ci_eco_bench
}
release_test_lane() {
  step eco_followers_on_release make eco-followers-on-release
  step bench_descriptor_check make bench-descriptor-check
  step bench_descriptor_check_test make bench-descriptor-check-test
}
early_lane() {
  step early signoff run signoff/rlc_ul.toml --early build/flow/3_place.def --out build/signoff/ci_early
}
# release 2.2, then release 2.1, on threads of their own
layout_lane() {
  step rules_synthesis make rules-synth
  step rules_equivalence_synthesis make rules-equivalence-synthesis
  step rules_placement make rules-place
  step rules_floorplan_checks make rules-checks
  step rules_early signoff run signoff/rlc_ul_rules.toml --early build/rules/flow/3_place.def --out build/signoff/ci_rules_early
  step rules_clock_tree make rules-cts
  step rules_routing make rules-route
  step rules_final make rules-final
  step rules_final_checks make rules-final-checks
  step rules_flow_results make rules-flow-results
  step rules_spare_checks make rules-spare-checks
  step rules_spare_check_tests make rules-spare-check-tests
  step release_2_2_layout sh -c "grep ' build/rules/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"
  step rules_gds make rules-gds
  step rules_views make rules-view-checks
  step rules_view_check_tests make rules-view-check-tests
  step fast_synthesis make fast-synth
  spare_layout
}
# release 2.1, the grade's netlist with spare cells
spare_layout() {
  step spare_placement make spare-place
  step spare_floorplan_checks make spare-checks
  step spare_early signoff run signoff/rlc_ul_spare.toml --early build/spare/flow/3_place.def --out build/signoff/ci_spare_early
  step spare_routing make spare-route
  step spare_final make spare-final
  step spare_final_checks make spare-final-checks
  step spare_flow_results make spare-flow-results
  step spare_spare_checks make spare-spare-checks
  step spare_spare_check_tests make spare-spare-check-tests
  step release_2_1_layout sh -c "grep ' build/spare/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"
}
# the tests of release 2.2's rtl, and the new review cases against release 2.1's
rules_test_lane() {
  step rules_bench signoff run signoff/rlc_ul_rules.toml --only lock,design,bench --out build/signoff/ci_rules_bench
  step rules_unit_benches make rules-unit-benches
  step rules_unit_bench_faults make rules-unit-bench-faults
  step rules_timer_edge make rules-timer-edge
  step rules_bench_descriptor_check make rules-bench-descriptor-check
  step rules_cases_on_release make rules-cases-on-release
}

# the patched sources first, which the eco and grade lanes read
step eco_sources make eco-src
step fast_sources make fast-src
step rules_sources make rules-src
lane simulation_lane simulation_lane
lane release_test_lane release_test_lane
lane layout_lane layout_lane
lane rules_test_lane rules_test_lane

step synthesis make synth
step placement make place
step floorplan_checks make checks
step check_bad_inputs make check-tests
lane early_lane early_lane
step clock_tree make cts
step routing make route
step eco make eco
step final make final
step release_1_0_layout sh -c "grep ' build/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"
step final_checks make final-checks
step final_check_tests make final-check-tests
step flow_results make flow-results
step flow_results_check make flow-results-tests
step equivalence make equivalence EQ_NETLIST=build/flow/final.v EQ_SCAN=1
join_lanes

step layer_check make layer-check-tests
step netlist_sim_tests make netlist-sim-tests

finish
