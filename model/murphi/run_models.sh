#!/bin/sh
# compiles and checks each protocol model; fails on any error, time-out or missing verdict
set -u
out=${1:-build/model}
threads=${THREADS:-4}
mkdir -p "$out"
status=0
for model in pipeline messages; do
  rumur --threads "$threads" --output "$out/$model.c" "model/murphi/$model.m" || { echo "MODEL FAIL $model: rumur"; status=1; continue; }
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread || { echo "MODEL FAIL $model: compile"; status=1; continue; }
  start=$(date +%s)
  timeout 300 "$out/$model" > "$out/$model.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$model.log" | tail -1)
  if [ $code -eq 0 ] && grep -q "No error found" "$out/$model.log"; then
    echo "MODEL PASS $model: $states in ${seconds}s"
  else
    echo "MODEL FAIL $model: exit $code after ${seconds}s; see $out/$model.log"
    status=1
  fi
done
exit $status
