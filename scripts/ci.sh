#!/bin/bash
# runs every ci step, even after a failure, and ends on a count line
set -u
passed=0
failed=0
open=0
failed_steps=""
mkdir -p build/ci

step() {
  name=$1
  shift
  start=$(date +%s)
  echo "=== $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  tail -25 "build/ci/$name.log"
  if [ $code -eq 0 ]; then
    echo "=== $name: PASS in ${seconds}s"
    passed=$((passed + 1))
  elif grep -q "^$name[[:space:]]" signoff/pending; then
    echo "=== $name: FAIL (exit $code) in ${seconds}s, listed in signoff/pending"
    open=$((open + 1))
  else
    echo "=== $name: FAIL (exit $code) in ${seconds}s"
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
  fi
}

step model_tests python3 -m pytest -q -p no:cacheprovider model
step bench signoff run signoff/rlc_ul.toml --only lock,design,bench,mutants --out build/signoff/ci_bench
step lower_edge_run make sim RUN="+test=lower_edge +cases=lower_edge_segments"
step synthesis make synth
step placement make place
step floorplan_checks make checks
step check_bad_inputs make check-tests
step early signoff run signoff/rlc_ul.toml --early build/flow/3_place.def --out build/signoff/ci_early
step clock_tree make cts
step routing make route
step final make final
step gds make gds
step layer_check make layer-check-tests
step flow_results make flow-results
step flow_results_check make flow-results-tests
step equivalence_synthesis make equivalence
step equivalence make equivalence EQ_NETLIST=build/flow/final.v EQ_SCAN=1

[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$open steps failed as listed in signoff/pending"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
