#!/bin/sh
# each planted fault must make its model fail
set -u
out=${1:-build/model/faults}
mkdir -p "$out"
status=0

check() {
  name=$1
  rumur --threads 4 --output "$out/$name.c" "$out/$name.m" > /dev/null && cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAULT ERROR $name: build"; status=1; return; }
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  reason=$(grep -A2 "error trace for the error" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if grep -q "[1-9][0-9]* error(s) found" "$out/$name.log"; then
    echo "FAULT CAUGHT $name: $reason"
  else
    echo "FAULT MISSED $name"
    status=1
  fi
}

sed 's/FORWARDING: true;/FORWARDING: false;/' model/murphi/pipeline.m > "$out/no_forwarding.m"
check no_forwarding

sed 's/((!engines\[e\].reserve \& free <= RESERVE) | free = 0)/(!engines[e].reserve \& free <= RESERVE \& false)/' model/murphi/messages.m > "$out/engine_waits.m"
check engine_waits

sed 's/MAX_PAGES: 2;/MAX_PAGES: 3;/' model/murphi/messages.m > "$out/pdu_over_reserve.m"
check pdu_over_reserve

# follower rule
sed 's/EDGE_MARKS: true;/EDGE_MARKS: false;/' model/murphi/messages.m > "$out/edge_unmarked.m"
check edge_unmarked

sed 's/elsif engines\[e\].marked \& !at_edge then/elsif engines[e].marked \& !at_edge \& false then/' model/murphi/messages.m > "$out/late_follower_filed.m"
check late_follower_filed

sed 's/elsif engines\[e\].marked \& !at_edge then/elsif engines[e].marked \& (!at_edge | engines[e].follower) then/' model/murphi/messages.m > "$out/edge_follower_dropped.m"
check edge_follower_dropped

sed 's/engines\[e\].reserve := configured\[b\] \& (lookup | engines\[e\].follower);/engines[e].reserve := configured[b] \& lookup;/' model/murphi/messages.m > "$out/follower_refused.m"
check follower_refused

sed 's/\& free <= RESERVE then/\& free <= RESERVE \& engines[e].have = 0 then/' model/murphi/messages.m > "$out/mark_first_page.m"
check mark_first_page

exit $status
