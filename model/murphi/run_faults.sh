#!/bin/sh
# each planted fault must make its model fail
set -u
out=${1:-build/model/faults}
mkdir -p "$out"
status=0

check() {
  name=$1
  model=$2
  if cmp -s "model/murphi/$model.m" "$out/$name.m"; then
    echo "FAULT ERROR $name: not planted"
    status=1
    return
  fi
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
check no_forwarding pipeline

sed 's/((!engines\[e\].reserve \& free <= RESERVE) | free = 0)/(!engines[e].reserve \& free <= RESERVE \& false)/' model/murphi/messages.m > "$out/engine_waits.m"
check engine_waits messages

sed 's/MAX_PAGES: 2;/MAX_PAGES: 3;/' model/murphi/messages.m > "$out/pdu_over_reserve.m"
check pdu_over_reserve messages

# follower rule
sed 's/EDGE_MARKS: true;/EDGE_MARKS: false;/' model/murphi/messages.m > "$out/edge_unmarked.m"
check edge_unmarked messages

sed 's/elsif engines\[e\].marked \& !at_edge then/elsif engines[e].marked \& !at_edge \& false then/' model/murphi/messages.m > "$out/late_follower_filed.m"
check late_follower_filed messages

sed 's/elsif engines\[e\].marked \& !at_edge then/elsif engines[e].marked \& (!at_edge | engines[e].follower) then/' model/murphi/messages.m > "$out/edge_follower_dropped.m"
check edge_follower_dropped messages

sed 's/engines\[e\].reserve := configured\[b\] \& (lookup | engines\[e\].follower);/engines[e].reserve := configured[b] \& lookup;/' model/murphi/messages.m > "$out/follower_refused.m"
check follower_refused messages

sed 's/\& free <= RESERVE then/\& free <= RESERVE \& engines[e].have = 0 then/' model/murphi/messages.m > "$out/mark_first_page.m"
check mark_first_page messages

# follower table
sed 's/follower_slot := (follower_slot + 1) % ENTRIES;/follower_slot := follower_slot;/' model/murphi/messages.m > "$out/slot_stuck.m"
check slot_stuck messages

sed 's/followers\[follower_slot\].valid := true;/followers[follower_slot].valid := false;/' model/murphi/messages.m > "$out/entry_unwritten.m"
check entry_unwritten messages

exit $status
