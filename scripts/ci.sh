#!/bin/bash
# every ci step from a clean clone
set -u
LOG_DIR=build/ci
source scripts/steps.sh

step model_tests python3 -m pytest -q -p no:cacheprovider model
step bench signoff run signoff/rlc_ul.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench
step synthesis make synth
step placement make place
step floorplan_checks make checks
step check_bad_inputs make check-tests
step early signoff run signoff/rlc_ul.toml --early build/flow/3_place.def --out build/signoff/ci_early
step clock_tree make cts
step routing make route
step eco make eco
step final make final
step gds make gds
step final_checks make final-checks
step final_check_tests make final-check-tests
step views make views
step view_checks make view-checks
step view_check_tests make view-check-tests
step layer_check make layer-check-tests
step flow_results make flow-results
step flow_results_check make flow-results-tests
step scan_shift make scan-shift
step four_state make four-state
step netlist_sim_tests make netlist-sim-tests
step equivalence_synthesis make equivalence
step equivalence make equivalence EQ_NETLIST=build/flow/final.v EQ_SCAN=1

finish
