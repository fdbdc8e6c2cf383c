#!/bin/bash
# every ci step from a clean clone: release 1.0 through routing, then the eco of release 1.1 and its checks,
# with the 1228.8 MHz grade and release 2.1 through routing beside them.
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
  step eco_synthesis make eco-synth
}
release_test_lane() {
  step eco_followers_on_release make eco-followers-on-release
  step bench_descriptor_check make bench-descriptor-check
  step bench_descriptor_check_test make bench-descriptor-check-test
}
early_lane() {
  step early signoff run signoff/rlc_ul.toml --early build/flow/3_place.def --out build/signoff/ci_early
}
# the 1228.8 MHz grade through routing, on threads of its own
fast_layout_lane() {
  step fast_synthesis make fast-synth
  step fast_placement make fast-place
  step fast_floorplan_checks make fast-checks
  step fast_early signoff run signoff/rlc_ul_fast.toml --early build/fast/flow/3_place.def --out build/signoff/ci_fast_early
  step fast_clock_tree make fast-cts
  step fast_routing make fast-route
  step fast_final make fast-final
  step fast_final_checks make fast-final-checks
  step fast_flow_results make fast-flow-results
  step release_2_0_layout sh -c "grep ' build/fast/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"
  spare_layout
}
# release 2.1, the grade's netlist with spare cells, after the grade on the same threads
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
  step spare_change make spare-change
  step spare_change_tests make spare-change-tests
}
fast_test_lane() {
  step fast_bench signoff run signoff/rlc_ul_fast.toml --only lock,design,bench --out build/signoff/ci_fast_bench
  step fast_unit_benches make fast-unit-benches
  step fast_unit_bench_faults make fast-unit-bench-faults
  step fast_timer_edge make fast-timer-edge
  step fast_bench_descriptor_check make fast-bench-descriptor-check
  step fast_equivalence_synthesis make fast-equivalence-synthesis
}

# the patched sources first, which the eco and grade lanes read
step eco_sources make eco-src
step fast_sources make fast-src
lane simulation_lane simulation_lane
lane release_test_lane release_test_lane
lane fast_layout_lane fast_layout_lane
lane fast_test_lane fast_test_lane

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

# release 1.1
step eco_equivalence_synthesis make eco-equivalence-synthesis
step eco_layout make eco-final
step release_1_1_layout sh -c "grep ' build/eco/flow/final.def$' tests/cases/release_layouts.md5 | md5sum -c"
step eco_checks make eco-checks
step eco_equivalence make eco-equivalence
step eco_views make eco-view-checks
step eco_view_check_tests make FLOW_BUILD=build/eco/flow VIEWS_DIR=build/eco/views view-check-tests
step layer_check make layer-check-tests
step netlist_sim_tests make netlist-sim-tests

finish
