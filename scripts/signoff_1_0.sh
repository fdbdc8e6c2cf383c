#!/bin/bash
# the sign-off of release 1.0 alone: layout to GDS, the project's own checks and the sign-off command in full
set -u
LOG_DIR=build/signoff_steps_1_0
source scripts/steps.sh

step synthesis make synth
step layout make gds
step floorplan_checks make checks
step final_checks make final-checks
step flow_results make flow-results
step scan_shift make scan-shift
step four_state make four-state
step equivalence make equivalence EQ_NETLIST=build/flow/final.v EQ_SCAN=1
step signoff signoff run signoff/rlc_ul.toml -j 4 --out build/signoff/full_1_0

finish
