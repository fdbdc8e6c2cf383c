#!/bin/bash
# release 1.1 from a clean checkout: release 1.0 to GDS, the eco on its routed database, the project's
# checks on the eco layout and the sign-off command in full on the eco configuration
set -u
LOG_DIR=build/signoff_steps
source scripts/steps.sh

step synthesis make synth
step layout make gds
step floorplan_checks make checks
step eco_sources make eco-src
step eco_synthesis make eco-synth
step eco_layout make eco-final
step eco_checks make eco-checks
step eco_equivalence make eco-equivalence
step eco_equivalence_synthesis make eco-equivalence-synthesis
step eco_followers_on_release make eco-followers-on-release
step signoff signoff run signoff/rlc_ul_eco.toml -j 4 --record --out build/signoff/full

finish
