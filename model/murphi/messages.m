-- receive protocol at the message level: two bearers, pool, directory, timers, configuration

const
  SNS: 4;
  WINDOW: 2;
  NEW_SNS: 3;
  POOL: 3;
  RESERVE: 2;
  MAX_PAGES: 2;
  ENGINES: 2;
  ENTRIES: 2;
  WAYS: 2;
  DUPLICATES: 0;
  RELEASES: 0;
  EDGE_MARKS: true;

type
  bearer_t: 0..1;
  sn_t: 0..SNS-1;
  count_t: 0..NEW_SNS;
  pages_t: 0..MAX_PAGES;
  pool_t: 0..POOL;
  engine_t: scalarset(ENGINES);
  queue_t: 0..ENGINES;
  way_t: 0..WAYS-1;
  slot_t: 0..ENTRIES-1;
  engine_state_t: enum { idle, filling, finished };

  engine_rec: record
    state: engine_state_t;
    bearer: bearer_t;
    sn: sn_t;
    need: pages_t;
    have: pages_t;
    reserve: boolean;
    follower: boolean;
    marked: boolean;
    owed: boolean;
    dropped: boolean;
  end;

  follower_rec: record
    valid: boolean;
    bearer: bearer_t;
    next: sn_t;
  end;

  entry_rec: record
    valid: boolean;
    bearer: bearer_t;
    sn: sn_t;
    pages: pages_t;
  end;

  window_rec: record
    lower: sn_t;
    highest: sn_t;
    timer: boolean;
    timer_sn: sn_t;
  end;

var
  sent: array [bearer_t] of count_t;
  arrived: array [bearer_t] of array [sn_t] of boolean;
  size: array [bearer_t] of array [sn_t] of pages_t;
  configured: array [bearer_t] of boolean;
  duplicates: 0..DUPLICATES;
  releases: 0..RELEASES;
  engines: array [engine_t] of engine_rec;
  followers: array [slot_t] of follower_rec;
  follower_slot: slot_t;
  history: array [slot_t] of follower_rec; -- last writes, newest first
  order: array [0..ENGINES-1] of engine_t;
  order_count: queue_t;
  free: pool_t;
  directory: array [way_t] of entry_rec;
  windows: array [bearer_t] of window_rec;
  delivering: pool_t; -- pages on the pdcp port, delivered or released
  configuring: boolean;
  config_bearer: bearer_t;
  received: array [bearer_t] of count_t;
  expected: array [bearer_t] of sn_t;

function offset(lower: sn_t; s: sn_t): sn_t;
begin
  return (s + SNS - lower) % SNS;
end;

function filed(b: bearer_t; s: sn_t): boolean;
begin
  for w: way_t do
    if directory[w].valid & directory[w].bearer = b & directory[w].sn = s then
      return true;
    endif;
  endfor;
  return false;
end;

function held_pages(): pool_t;
var
  total: 0..POOL;
begin
  total := 0;
  for w: way_t do
    if directory[w].valid then
      total := total + directory[w].pages;
    endif;
  endfor;
  return total;
end;

function engine_pages(): pool_t;
var
  total: 0..POOL;
begin
  total := 0;
  for e: engine_t do
    if engines[e].state != idle then
      total := total + engines[e].have;
    endif;
  endfor;
  return total;
end;

function stale(f: follower_rec): boolean;
begin
  return f.valid &
    (f.next >= NEW_SNS | !configured[f.bearer] |
     (f.bearer = 0 & f.next + WINDOW < sent[0]) |
     (f.bearer = 1 & arrived[1][f.next] & duplicates = DUPLICATES));
end;

-- forget follower entries whose next sn can never arrive again; they match
-- nothing, and keeping them only multiplies the states. the slot pointer
-- still moves over them as over any other entry
procedure prune();
begin
  for i: slot_t do
    if stale(followers[i]) then
      undefine followers[i];
      followers[i].valid := false;
    endif;
    if stale(history[i]) then
      undefine history[i];
      history[i].valid := false;
    endif;
  endfor;
end;

procedure pdcp_gets(b: bearer_t; s: sn_t; pages: pages_t);
begin
  -- bearer 0 is AM: nothing is ever skipped; bearer 1 is UM: gaps may be skipped
  if b = 0 then
    assert s = expected[b] "AM delivery out of order";
  else
    assert offset(expected[b], s) < SNS - WINDOW "UM delivery went backwards";
  endif;
  expected[b] := (s + 1) % SNS;
  if b = 0 then
    received[b] := received[b] + 1;
  endif;
  delivering := delivering + pages;
end;

procedure release_pages(pages: pages_t);
begin
  delivering := delivering + pages;
end;

-- move the lower edge over every filed sn, then start or stop the timer
procedure advance(b: bearer_t);
var
  moved: boolean;
begin
  moved := true;
  while moved do
    moved := false;
    for w: way_t do
      if !moved & directory[w].valid & directory[w].bearer = b & directory[w].sn = windows[b].lower then
        pdcp_gets(b, windows[b].lower, directory[w].pages);
        undefine directory[w];
        directory[w].valid := false;
        windows[b].lower := (windows[b].lower + 1) % SNS;
        moved := true;
      endif;
    endfor;
  endwhile;
  if windows[b].timer & offset(windows[b].lower, windows[b].timer_sn) = 0 then
    windows[b].timer := false;
    undefine windows[b].timer_sn;
  endif;
  if !windows[b].timer & windows[b].highest != windows[b].lower then
    windows[b].timer := true;
    windows[b].timer_sn := windows[b].highest;
  endif;
end;

procedure receive(e: engine_t);
var
  b: bearer_t;
  s: sn_t;
  placed: boolean;
  at_edge: boolean;
  delivered: boolean;
begin
  b := engines[e].bearer;
  s := engines[e].sn;
  at_edge := s = windows[b].lower;
  delivered := false;
  if engines[e].dropped then
    release_pages(engines[e].have);
  elsif engines[e].marked & !at_edge then
    -- late pdu holding reserve pages: dropped before the receive rules
    cover "late follower dropped by the manager" engines[e].follower;
    release_pages(engines[e].have);
  elsif offset(windows[b].lower, s) >= WINDOW | filed(b, s) then
    release_pages(engines[e].have);
  elsif at_edge then
    cover "follower with reserve pages delivered after its predecessor" engines[e].owed & engines[e].marked;
    pdcp_gets(b, s, engines[e].have);
    delivered := true;
    windows[b].lower := (s + 1) % SNS;
    if offset(windows[b].lower, windows[b].highest) >= WINDOW then
      windows[b].highest := windows[b].lower;
    endif;
    advance(b);
  else
    assert !engines[e].marked "pdu with reserve pages filed";
    placed := false;
    for w: way_t do
      if !placed & !directory[w].valid then
        directory[w].valid := true;
        directory[w].bearer := b;
        directory[w].sn := s;
        directory[w].pages := engines[e].have;
        placed := true;
      endif;
    endfor;
    if !placed then
      release_pages(engines[e].have);
    elsif offset(windows[b].lower, s) >= offset(windows[b].lower, windows[b].highest) then
      windows[b].highest := (s + 1) % SNS;
    endif;
    advance(b);
  endif;
  assert delivered | !(engines[e].owed & at_edge) "follower at the lower edge not delivered";
  undefine engines[e];
  engines[e].state := idle;
end;

-- the transmitter sends each new sn once and the air may lose it; the AM
-- transmitter keeps to its window, so an old retransmission never aliases.
-- AM pdus take one or more pages, UM pdus one
ruleset b: bearer_t; pages: pages_t do
  rule "transmitter sends a new sn"
    pages > 0 & sent[b] < NEW_SNS & (b = 1 | sent[b] < received[b] + WINDOW) & (b = 0 | pages = 1)
  ==>
  begin
    size[b][sent[b]] := pages;
    sent[b] := sent[b] + 1;
    prune();
  end;
end;

-- a sent pdu reaches an idle engine: AM retransmits the same pdu without
-- limit, UM sends once, plus HARQ duplicates; the mode lookup gives the lower edge.
-- owed restates the follower rule from the history, which keeps the last ENTRIES
-- writes by shifting rather than by the slot pointer, and is cleared when the
-- pdu is cut or finds the pool empty
ruleset b: bearer_t; s: sn_t; e: engine_t do
  rule "pdu arrives"
    !configuring & engines[e].state = idle & s < sent[b] &
    ((b = 0 & s + WINDOW >= sent[b]) | (b = 1 & (!arrived[b][s] | duplicates < DUPLICATES)))
  ==>
  var
    lookup: boolean;
    match: boolean;
    entitled: boolean;
  begin
    if b = 1 & arrived[b][s] then
      duplicates := duplicates + 1;
    endif;
    arrived[b][s] := true;
    lookup := s = windows[b].lower;
    match := false;
    entitled := false;
    for i: slot_t do
      if followers[i].valid & followers[i].bearer = b & followers[i].next = s then
        match := true;
      endif;
      if history[i].valid & history[i].bearer = b & history[i].next = s then
        entitled := true;
      endif;
    endfor;
    engines[e].state := configured[b] ? filling : finished;
    engines[e].bearer := b;
    engines[e].sn := s;
    engines[e].need := size[b][s];
    engines[e].have := 0;
    engines[e].follower := configured[b] & !lookup & match;
    engines[e].reserve := configured[b] & (lookup | engines[e].follower);
    engines[e].marked := false;
    engines[e].owed := configured[b] & entitled;
    engines[e].dropped := !configured[b];

    -- table write
    if engines[e].reserve then
      cover "follower entry overwritten while its sn can still arrive"
        followers[follower_slot].valid & !stale(followers[follower_slot]);
      followers[follower_slot].valid := true;
      followers[follower_slot].bearer := b;
      followers[follower_slot].next := (s + 1) % SNS;
      follower_slot := (follower_slot + 1) % ENTRIES;

      -- history shift
      for i: slot_t do
        if i < ENTRIES - 1 then
          history[ENTRIES - 1 - i] := history[ENTRIES - 2 - i];
        endif;
      endfor;
      history[0].valid := true;
      history[0].bearer := b;
      history[0].next := (s + 1) % SNS;
    endif;

    order[order_count] := e;
    order_count := order_count + 1;
    prune();
  end;
end;

-- each page takes a descriptor; only the lower edge may dip into the reserve.
-- a pdu that may not, or that finds the pool empty, is dropped rather than
-- waiting, because records leave in dispatch order and a waiting engine can
-- hold up the records whose delivery would free descriptors
ruleset e: engine_t do
  rule "engine takes a descriptor"
    engines[e].state = filling & engines[e].have < engines[e].need &
    (free > RESERVE | (engines[e].reserve & free > 0))
  ==>
  begin
    -- a lower-edge pdu is marked too: a UM edge skipped while it waits can
    -- bring its sn back into the window as a new one, to be filed
    if engines[e].reserve & (engines[e].follower | EDGE_MARKS) & free <= RESERVE then
      engines[e].marked := true;
    endif;
    free := free - 1;
    engines[e].have := engines[e].have + 1;
    if engines[e].have = engines[e].need | engines[e].dropped then
      engines[e].state := finished;
    endif;
  end;

  rule "engine drops a pdu for want of descriptors"
    engines[e].state = filling & engines[e].have < engines[e].need &
    ((!engines[e].reserve & free <= RESERVE) | free = 0)
  ==>
  begin
    assert !engines[e].reserve | engine_pages() + delivering > engines[e].have
      "pdu refused although the reserve held nothing else";
    if free = 0 then
      engines[e].owed := false;
    endif;
    engines[e].dropped := true;
    engines[e].state := finished;
  end;

  -- bad header or ingress reset once the header is decoded
  rule "engine cuts a pdu"
    engines[e].state = filling & engines[e].reserve
  ==>
  begin
    engines[e].owed := false;
    engines[e].dropped := true;
    engines[e].state := finished;
  end;
end;

-- records enter the pipeline in dispatch order
rule "record of the oldest pdu"
  order_count > 0 & engines[order[0]].state = finished
==>
var
  e: engine_t;
begin
  e := order[0];
  for i: 0..ENGINES-1 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    endif;
  endfor;
  undefine order[order_count - 1];
  order_count := order_count - 1;
  receive(e);
end;

rule "pdcp frees a delivered page"
  delivering > 0
==>
begin
  delivering := delivering - 1;
  free := free + 1;
end;


-- UM t-Reordering: skip to the first sn at or above timer_sn not received
rule "UM timer expires"
  windows[1].timer
==>
var
  target: sn_t;
begin
  target := windows[1].timer_sn;
  windows[1].timer := false;
  undefine windows[1].timer_sn;
  while windows[1].lower != target do
    if !filed(1, windows[1].lower) then
      windows[1].lower := (windows[1].lower + 1) % SNS;
    else
      advance(1);
    endif;
  endwhile;
  advance(1);
end;

-- configuration: a release of the UM bearer waits for every engine and for
-- delivery to be idle; the AM bearer is never released, so its liveness holds alone
rule "release packet arrives"
  !configuring & releases < RELEASES
==>
begin
  releases := releases + 1;
  configuring := true;
  config_bearer := 1;
end;

rule "release takes effect"
  configuring & order_count = 0 & delivering = 0
==>
begin
  for w: way_t do
    if directory[w].valid & directory[w].bearer = config_bearer then
      release_pages(directory[w].pages);
      undefine directory[w];
      directory[w].valid := false;
    endif;
  endfor;
  windows[config_bearer].lower := 0;
  windows[config_bearer].highest := 0;
  windows[config_bearer].timer := false;
  undefine windows[config_bearer].timer_sn;
  expected[config_bearer] := 0;
  configured[config_bearer] := false;
  configuring := false;
  undefine config_bearer;
  prune();
end;

startstate
begin
  for b: bearer_t do
    sent[b] := 0;
    for s: sn_t do
      arrived[b][s] := false;
      undefine size[b][s];
    endfor;
    received[b] := 0;
    configured[b] := true;
    expected[b] := 0;
    windows[b].lower := 0;
    windows[b].highest := 0;
    windows[b].timer := false;
    undefine windows[b].timer_sn;
  endfor;
  duplicates := 0;
  releases := 0;
  for e: engine_t do
    undefine engines[e];
    engines[e].state := idle;
  endfor;
  for i: slot_t do
    undefine followers[i];
    followers[i].valid := false;
    undefine history[i];
    history[i].valid := false;
  endfor;
  follower_slot := 0;
  order_count := 0;
  free := POOL;
  for w: way_t do
    undefine directory[w];
    directory[w].valid := false;
  endfor;
  delivering := 0;
  configuring := false;
  undefine config_bearer;
end;

invariant "every descriptor and page has one owner"
  free + engine_pages() + held_pages() + delivering = POOL;

invariant "nothing is filed in the reserve"
  held_pages() <= POOL - RESERVE;

-- both goals in one property to halve the liveness pass, the longest part of
-- the run; received[0] never falls, so this is no weaker than two properties
liveness "the AM bearer delivers every sn and every page comes back"
  received[0] = NEW_SNS & free = POOL;
