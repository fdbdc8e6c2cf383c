-- reorder pipeline r0 to r4, cycle by cycle

const
  BEARERS: 2;
  SNS: 8;
  WINDOW: 4;
  SETS: 2;
  WAYS: 2;
  RECORDS: 6;
  FORWARDING: true;

type
  bearer_t: 0..BEARERS-1;
  sn_t: 0..SNS-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  kind_t: enum { pdu, step };

  entry_t: record
    valid: boolean;
    bearer: bearer_t;
    sn: sn_t;
  end;

  dir_set_t: array [way_t] of entry_t;

  slot_t: record
    busy: boolean;
    kind: kind_t;
    bearer: bearer_t;
    sn: sn_t;
    set: set_t;
    lower: sn_t;
    ways: dir_set_t;
  end;

  result_t: record
    valid: boolean;
    bearer: bearer_t;
    set: set_t;
    lower: sn_t;
    ways: dir_set_t;
  end;

var
  phase: boolean;
  context: array [bearer_t] of sn_t;
  directory: array [set_t] of dir_set_t;
  r1: slot_t;
  r2: slot_t;
  r3: slot_t;
  r4: slot_t;
  r3_lower: sn_t;
  r3_ways: dir_set_t;
  r3_deliver: boolean;
  written: result_t;
  sent: 0..RECORDS;
  walking: array [bearer_t] of boolean;
  walk_sn: array [bearer_t] of sn_t;
  golden_lower: array [bearer_t] of sn_t;
  golden_directory: array [set_t] of dir_set_t;
  delivered: array [bearer_t] of sn_t;

function hash(b: bearer_t; s: sn_t): set_t;
begin
  return (b + s) % SETS;
end;

function offset(lower: sn_t; s: sn_t): sn_t;
begin
  return (s + SNS - lower) % SNS;
end;

function holds(ways: dir_set_t; b: bearer_t; s: sn_t): boolean;
begin
  for w: way_t do
    if ways[w].valid & ways[w].bearer = b & ways[w].sn = s then
      return true;
    endif;
  endfor;
  return false;
end;

-- the atomic receive rule that the pipeline must match
procedure golden_apply(k: kind_t; b: bearer_t; s: sn_t);
var
  set: set_t;
  placed: boolean;
begin
  if k = pdu then
    set := hash(b, s);
    if offset(golden_lower[b], s) >= WINDOW | holds(golden_directory[set], b, s) then
      return;
    endif;
    if s = golden_lower[b] then
      golden_lower[b] := (golden_lower[b] + 1) % SNS;
    else
      placed := false;
      for w: way_t do
        if !placed & !golden_directory[set][w].valid then
          golden_directory[set][w].valid := true;
          golden_directory[set][w].bearer := b;
          golden_directory[set][w].sn := s;
          placed := true;
        endif;
      endfor;
    endif;
  elsif s = golden_lower[b] then
    set := hash(b, s);
    for w: way_t do
      if golden_directory[set][w].valid & golden_directory[set][w].bearer = b & golden_directory[set][w].sn = s then
        golden_directory[set][w].valid := false;
        golden_lower[b] := (golden_lower[b] + 1) % SNS;
      endif;
    endfor;
  endif;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.busy := false;
end;

-- one clock edge: r3 computes from r2's data or the write-done register, r4 writes
procedure clock_edge();
var
  lower: sn_t;
  ways: dir_set_t;
  set: set_t;
  placed: boolean;
  deliver: boolean;
begin
  -- r4 write back, then retire against the golden model
  if r4.busy then
    context[r4.bearer] := r3_lower;
    directory[r4.set] := r3_ways;
    written.valid := true;
    written.bearer := r4.bearer;
    written.set := r4.set;
    written.lower := r3_lower;
    written.ways := r3_ways;
    golden_apply(r4.kind, r4.bearer, r4.sn);
    assert golden_lower[r4.bearer] = context[r4.bearer] "context differs from the atomic rule";
    for s: set_t do
      for w: way_t do
        assert golden_directory[s][w].valid = directory[s][w].valid "directory differs from the atomic rule";
      endfor;
    endfor;
    if r3_deliver then
      assert (delivered[r4.bearer] + 1) % SNS = (r3_lower + SNS - 1) % SNS "delivery out of order";
      delivered[r4.bearer] := (r3_lower + SNS - 1) % SNS;
      walking[r4.bearer] := true;
      walk_sn[r4.bearer] := r3_lower;
    elsif r4.kind = step then
      walking[r4.bearer] := false;
    endif;
  endif;

  -- r3 update, with forwarding from the record just before
  if r3.busy then
    lower := r3.lower;
    ways := r3.ways;
    if FORWARDING & written.valid & written.bearer = r3.bearer then
      lower := written.lower;
    endif;
    if FORWARDING & written.valid & written.set = r3.set then
      ways := written.ways;
    endif;
    deliver := false;
    if r3.kind = pdu then
      if offset(lower, r3.sn) < WINDOW & !holds(ways, r3.bearer, r3.sn) then
        if r3.sn = lower then
          lower := (lower + 1) % SNS;
          deliver := true;
        else
          placed := false;
          for w: way_t do
            if !placed & !ways[w].valid then
              ways[w].valid := true;
              ways[w].bearer := r3.bearer;
              ways[w].sn := r3.sn;
              placed := true;
            endif;
          endfor;
        endif;
      endif;
    elsif r3.sn = lower then
      for w: way_t do
        if ways[w].valid & ways[w].bearer = r3.bearer & ways[w].sn = lower then
          ways[w].valid := false;
          lower := (lower + 1) % SNS;
          deliver := true;
        endif;
      endfor;
    endif;
    r3_lower := lower;
    r3_ways := ways;
    r3_deliver := deliver;
  endif;

  -- r2 registers what r1 read; a step reads the set of the lower edge it sees
  r4 := r3;
  r3 := r2;
  r2 := r1;
  if r2.busy then
    r2.lower := context[r2.bearer];
    r2.ways := directory[r2.set];
  endif;
  clear_slot(r1);
  phase := !phase;
end;

ruleset b: bearer_t; s: sn_t do
  rule "issue a pdu record"
    phase & sent < RECORDS
  ==>
  begin
    clear_slot(r1);
    r1.busy := true;
    r1.kind := pdu;
    r1.bearer := b;
    r1.sn := s;
    r1.set := hash(b, s);
    sent := sent + 1;
    clock_edge();
  end;
end;

ruleset b: bearer_t do
  rule "issue a step record"
    phase & walking[b]
  ==>
  begin
    clear_slot(r1);
    r1.busy := true;
    r1.kind := step;
    r1.bearer := b;
    r1.sn := walk_sn[b];
    r1.set := hash(b, walk_sn[b]);
    clock_edge();
  end;
end;

rule "idle cycle"
  true
==>
begin
  clock_edge();
end;

startstate
begin
  phase := true;
  sent := 0;
  written.valid := false;
  undefine written.bearer;
  undefine written.set;
  undefine written.lower;
  undefine written.ways;
  undefine r3_lower;
  undefine r3_ways;
  r3_deliver := false;
  clear_slot(r1);
  clear_slot(r2);
  clear_slot(r3);
  clear_slot(r4);
  for b: bearer_t do
    context[b] := 0;
    golden_lower[b] := 0;
    delivered[b] := SNS - 1;
    walking[b] := false;
    walk_sn[b] := 0;
  endfor;
  for s: set_t do
    for w: way_t do
      directory[s][w].valid := false;
      golden_directory[s][w].valid := false;
      undefine directory[s][w].bearer;
      undefine directory[s][w].sn;
      undefine golden_directory[s][w].bearer;
      undefine golden_directory[s][w].sn;
    endfor;
  endfor;
end;

invariant "one record every second cycle"
  !(r1.busy & r2.busy) & !(r2.busy & r3.busy) & !(r3.busy & r4.busy);

liveness "the pipeline drains and every walk ends"
  !r1.busy & !r2.busy & !r3.busy & !r4.busy & !walking[0] & !walking[1];
