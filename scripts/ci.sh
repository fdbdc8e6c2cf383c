#!/bin/bash
# every ci step from a clean clone: release 1.0 through routing, then the eco of release 1.1 and its checks
set -u
LOG_DIR=build/ci
source scripts/steps.sh

step model_tests python3 -m pytest -q -p no:cacheprovider model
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

# release 1.1
step eco_sources make eco-src
step eco_bench signoff run signoff/rlc_ul_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco_bench
step eco_followers_on_release make eco-followers-on-release
step eco_synthesis make eco-synth
step eco_equivalence_synthesis make eco-equivalence-synthesis
step eco_layout make eco-final
step eco_checks make eco-checks
step eco_equivalence make eco-equivalence
step eco_views make eco-view-checks
step eco_view_check_tests make FLOW_BUILD=build/eco/flow VIEWS_DIR=build/eco/views view-check-tests
step layer_check make layer-check-tests
step netlist_sim_tests make netlist-sim-tests

finish
