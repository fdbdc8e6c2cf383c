#!/bin/bash
# every ci step from a clean clone: release 1.0 through routing, then the eco of release 1.1 and its checks.
# two lanes: the layout of release 1.0 on THREADS threads, and beside it the simulation and synthesis
# steps of the eco, which read only source files and write only under build/eco and build/signoff
set -u
LOG_DIR=build/ci
source scripts/steps.sh
lane_file=$log_dir/simulation_lane.counts
rm -f "$lane_file"

# lane: models, patched sources, bench of the patched rtl, the new test on release 1.0, patched synthesis
(
  passed=0; failed=0; open=0; failed_steps=""
  step model_tests python3 -m pytest -q -p no:cacheprovider model
  step eco_sources make eco-src
  step eco_bench signoff run signoff/rlc_ul_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco_bench
  step eco_followers_on_release make eco-followers-on-release
  step eco_synthesis make eco-synth
  printf 'passed=%d\nfailed=%d\nopen=%d\nfailed_steps="%s"\n' $passed $failed $open "$failed_steps" > "$lane_file"
) > "$log_dir/simulation_lane.out" 2>&1 &
lane_pid=$!

step synthesis make synth
step placement make place
step floorplan_checks make checks
step check_bad_inputs make check-tests
step early signoff run signoff/rlc_ul.toml --early build/flow/3_place.def --out build/signoff/ci_early
step clock_tree make cts
step routing make route
step eco make eco
step final make final
step final_checks make final-checks
step final_check_tests make final-check-tests
step flow_results make flow-results
step flow_results_check make flow-results-tests
step equivalence make equivalence EQ_NETLIST=build/flow/final.v EQ_SCAN=1

# the lane's steps count with the rest; a lane that ends without its counts fails
wait $lane_pid
cat "$log_dir/simulation_lane.out"
lane_passed=$passed; lane_failed=$failed; lane_open=$open; lane_failed_steps=$failed_steps
if [ -f "$lane_file" ]; then
  source "$lane_file"
  lane_passed=$((lane_passed + passed)); lane_failed=$((lane_failed + failed)); lane_open=$((lane_open + open))
  lane_failed_steps="$lane_failed_steps$failed_steps"
else
  echo "=== simulation_lane: FAIL, the lane left no counts"
  lane_failed=$((lane_failed + 1)); lane_failed_steps="$lane_failed_steps simulation_lane"
fi
passed=$lane_passed; failed=$lane_failed; open=$lane_open; failed_steps=$lane_failed_steps

# release 1.1
step eco_equivalence_synthesis make eco-equivalence-synthesis
step eco_layout make eco-final
step eco_checks make eco-checks
step eco_equivalence make eco-equivalence
step eco_views make eco-view-checks
step eco_view_check_tests make FLOW_BUILD=build/eco/flow VIEWS_DIR=build/eco/views view-check-tests
step layer_check make layer-check-tests
step netlist_sim_tests make netlist-sim-tests

finish
