-- Resolver messages: host, resolver, map manager and engine

const
  EXTENT_COUNT : 3;
  WAY_COUNT : 2;
  ENTRY_COUNT : 3;
  FETCH_SLOTS : 2;
  STAGING_SLOTS : 5;
  MAX_SECTORS : 3;
  COMMAND_COUNT : 4;
  REQUEST_DEPTH : 2;

  -- Staging rule variants, all true as checked. SPARE_SLOT false drops the
  -- spare slot. OWN_SLOT_RELEASE false releases a passer's own slot only at
  -- its first sector. OWN_SLOT_UNRESERVED false also gives a reserved
  -- passer an own slot.
  SPARE_SLOT : true;
  OWN_SLOT_RELEASE : true;
  OWN_SLOT_UNRESERVED : true;

  -- FETCH_IN_QUEUE false lets a fetch go ahead of queued write-throughs.
  FETCH_IN_QUEUE : true;

type
  Extent : scalarset(EXTENT_COUNT);
  Way : scalarset(WAY_COUNT);
  CommandIndex : 1..COMMAND_COUNT;
  Version : 0..COMMAND_COUNT;
  Sectors : 0..MAX_SECTORS;
  SlotCount : 0..STAGING_SLOTS;
  SectorTotal : 0..COMMAND_COUNT * MAX_SECTORS;
  Kind : enum { Write, Trim };

  -- Chained: behind an older command to its extent
  -- Lookup: accepted, lookup not done
  -- Miss, Fetching, Responded: waiting for the map entry
  -- Resolved: write with its action, not issued
  -- Issued: descriptor queued or handed over
  -- Updating: waiting for an update cycle (completion or trim)
  Stage : enum { Idle, Chained, Lookup, Miss, Fetching, Responded,
                 Resolved, Issued, Updating, Retired };

  Command : record
    stage : Stage;
    kind : Kind;
    extent : Extent;
    sectors : Sectors;
    expected : Version;
    predecessor : CommandIndex;
    cached : boolean;
    way : Way;
    response : Version;
    staged : Sectors;
    sent : Sectors;
    reserved : boolean;
    own_slot : boolean;
    passed : boolean;
  end;

  RequestKind : enum { Fetch, WriteThrough };
  Request : record
    kind : RequestKind;
    extent : Extent;
    value : Version;
  end;

  TagWord : record
    valid : boolean;
    extent : Extent;
    value : Version;
  end;

var
  commands : array [CommandIndex] of Command;
  accepted : 0..COMMAND_COUNT;
  latest : array [Extent] of Version;

  tags : array [Way] of TagWord;
  map : array [Extent] of Version;

  requests : array [0..REQUEST_DEPTH - 1] of Request;
  request_count : 0..REQUEST_DEPTH;

  outbound : array [0..COMMAND_COUNT - 1] of CommandIndex;
  outbound_count : 0..COMMAND_COUNT;
  handed_count : 0..COMMAND_COUNT;

  reserved_slots : SlotCount;

  engine_holds : array [CommandIndex] of boolean;

-- Stage groups

function active(c : CommandIndex) : boolean;
begin
  return commands[c].stage != Idle & commands[c].stage != Retired;
end;

function holds_entry(c : CommandIndex) : boolean;
begin
  return commands[c].stage = Resolved | commands[c].stage = Issued
         | commands[c].stage = Updating;
end;

function unissued_write(c : CommandIndex) : boolean;
begin
  return active(c) & commands[c].kind = Write
         & commands[c].stage != Issued & commands[c].stage != Updating;
end;

function issued_write(c : CommandIndex) : boolean;
begin
  return commands[c].stage = Retired
         | active(c) & commands[c].kind = Write & !unissued_write(c);
end;

-- Counts

function active_count() : 0..COMMAND_COUNT;
var n : 0..COMMAND_COUNT;
begin
  n := 0;
  for c : CommandIndex do
    if active(c) then n := n + 1; end;
  end;
  return n;
end;

function fetch_count() : 0..COMMAND_COUNT;
var n : 0..COMMAND_COUNT;
begin
  n := 0;
  for c : CommandIndex do
    if commands[c].stage = Fetching | commands[c].stage = Responded then
      n := n + 1;
    end;
  end;
  return n;
end;

function occupied_slots() : SectorTotal;
var n : SectorTotal;
begin
  n := 0;
  for c : CommandIndex do
    if active(c) & commands[c].kind = Write then
      n := n + commands[c].staged - commands[c].sent;
    end;
  end;
  return n;
end;

function free_slots() : SectorTotal;
begin
  return STAGING_SLOTS - occupied_slots();
end;

function reservation_sum() : SectorTotal;
var n : SectorTotal;
begin
  n := 0;
  for c : CommandIndex do
    if active(c) & commands[c].kind = Write then
      if commands[c].reserved then
        n := n + commands[c].sectors - commands[c].staged;
      end;
      if commands[c].own_slot then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pinned(w : Way) : boolean;
begin
  return exists c : CommandIndex do
    holds_entry(c) & commands[c].cached & commands[c].way = w
  end;
end;

function cached_anywhere(e : Extent) : boolean;
begin
  return exists w : Way do tags[w].valid & tags[w].extent = e end;
end;

-- Map request queue

procedure push_request(kind : RequestKind; e : Extent; v : Version);
begin
  assert request_count < REQUEST_DEPTH "map request queue overflow";
  requests[request_count].kind := kind;
  requests[request_count].extent := e;
  if kind = WriteThrough then
    requests[request_count].value := v;
  end;
  request_count := request_count + 1;
end;

procedure push_fetch_ahead(e : Extent);
begin
  for i : 0..REQUEST_DEPTH - 2 do
    requests[REQUEST_DEPTH - 1 - i] := requests[REQUEST_DEPTH - 2 - i];
  end;
  requests[0].kind := Fetch;
  requests[0].extent := e;
  undefine requests[0].value;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i : 0..REQUEST_DEPTH - 2 do
    requests[i] := requests[i + 1];
  end;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

-- Map entry reaches its command

procedure take_entry(c : CommandIndex; v : Version);
begin
  assert v = commands[c].expected "command starts from a stale map entry";
  undefine commands[c].response;
  undefine commands[c].predecessor;
  if commands[c].kind = Write then
    commands[c].stage := Resolved;
  else
    commands[c].stage := Updating;
  end;
end;

-- Retire and forward

procedure retire(c : CommandIndex);
var cached : boolean;
var way : Way;
begin
  cached := commands[c].cached;
  if cached then
    way := commands[c].way;
  end;
  undefine commands[c];
  commands[c].stage := Retired;

  for s : CommandIndex do
    if commands[s].stage = Chained then
      if commands[s].predecessor = c then
        commands[s].cached := cached;
        if cached then
          commands[s].way := way;
        end;
        cover "chained command released" true;
        take_entry(s, c);
      end;
    end;
  end;
end;

-- Issue check

function oldest_resolved(c : CommandIndex) : boolean;
begin
  return commands[c].stage = Resolved & commands[c].kind = Write
         & forall o : CommandIndex do
             o >= c | !(commands[o].stage = Resolved & commands[o].kind = Write)
           end;
end;

function in_order(c : CommandIndex) : boolean;
begin
  return forall o : CommandIndex do o >= c | !unissued_write(o) end;
end;

function unreserved_data(c : CommandIndex) : SectorTotal;
var n : SectorTotal;
begin
  n := 0;
  for o : CommandIndex do
    if o < c & unissued_write(o) then
      if !commands[o].reserved then
        n := n + commands[o].sectors - commands[o].staged;
      end;
    end;
  end;
  return n;
end;

function own_need(c : CommandIndex) : 0..1;
begin
  if commands[c].staged < commands[c].sectors
     & (!OWN_SLOT_UNRESERVED | !commands[c].reserved) then
    return 1;
  end;
  return 0;
end;

function spare() : 0..1;
begin
  if SPARE_SLOT then return 1; end;
  return 0;
end;

function may_pass(c : CommandIndex) : boolean;
begin
  return free_slots() >= reserved_slots + unreserved_data(c) + own_need(c) + spare();
end;

-- Oldest write whose data have not all arrived

function data_write(c : CommandIndex) : boolean;
begin
  return active(c) & commands[c].kind = Write
         & commands[c].staged < commands[c].sectors
         & forall o : CommandIndex do
             o >= c | !(active(o) & commands[o].kind = Write
                        & commands[o].staged < commands[o].sectors)
           end;
end;

function own_slot_applies(c : CommandIndex) : boolean;
begin
  if OWN_SLOT_RELEASE then
    return commands[c].own_slot;
  end;
  return commands[c].own_slot & commands[c].staged = 0;
end;

function slot_available(c : CommandIndex) : boolean;
begin
  if commands[c].reserved | own_slot_applies(c) then
    return true;
  elsif issued_write(c) then
    return free_slots() >= reserved_slots + 1;
  end;
  return free_slots() >= reserved_slots + 1 + spare();
end;

startstate "reset"
begin
  for c : CommandIndex do
    undefine commands[c];
    commands[c].stage := Idle;
  end;
  accepted := 0;
  for e : Extent do
    latest[e] := 0;
    map[e] := 0;
  end;
  for w : Way do
    undefine tags[w];
    tags[w].valid := false;
  end;
  undefine requests;
  request_count := 0;
  undefine outbound;
  outbound_count := 0;
  handed_count := 0;
  reserved_slots := 0;
  for c : CommandIndex do
    engine_holds[c] := false;
  end;
end;

-- Host commands

ruleset e : Extent; kind : Kind; n : 1..MAX_SECTORS do
  rule "host sends command"
    accepted < COMMAND_COUNT & active_count() < ENTRY_COUNT
    & (kind = Write | n = 1)
  ==>
  var c : CommandIndex;
  var tail : Version;
  begin
    accepted := accepted + 1;
    c := accepted;
    tail := latest[e];
    commands[c].kind := kind;
    commands[c].extent := e;
    commands[c].expected := tail;
    if kind = Write then
      commands[c].sectors := n;
      commands[c].staged := 0;
      commands[c].sent := 0;
      commands[c].reserved := false;
      commands[c].own_slot := false;
      commands[c].passed := false;
    end;
    if tail != 0 & active(tail) then
      commands[c].stage := Chained;
      commands[c].predecessor := tail;
    else
      commands[c].stage := Lookup;
    end;
    latest[e] := c;
  end;
end;

ruleset c : CommandIndex do

  -- Lookup

  ruleset w : Way do
    rule "lookup hits"
      commands[c].stage = Lookup
      & tags[w].valid & tags[w].extent = commands[c].extent
    ==>
    begin
      commands[c].cached := true;
      commands[c].way := w;
      take_entry(c, tags[w].value);
    end;
  end;

  rule "lookup misses"
    commands[c].stage = Lookup & !cached_anywhere(commands[c].extent)
  ==>
  begin
    commands[c].stage := Miss;
  end;

  rule "fetch requested"
    commands[c].stage = Miss & fetch_count() < FETCH_SLOTS
    & request_count < REQUEST_DEPTH
  ==>
  begin
    if FETCH_IN_QUEUE then
      push_request(Fetch, commands[c].extent, 0);
    else
      push_fetch_ahead(commands[c].extent);
    end;
    commands[c].stage := Fetching;
  end;

  -- Fill

  ruleset w : Way do
    rule "fill"
      commands[c].stage = Responded & !pinned(w)
      & (commands[c].kind = Write | request_count < REQUEST_DEPTH)
    ==>
    begin
      tags[w].valid := true;
      tags[w].extent := commands[c].extent;
      if commands[c].kind = Write then
        tags[w].value := commands[c].response;
        commands[c].cached := true;
        commands[c].way := w;
        take_entry(c, commands[c].response);
      else
        assert commands[c].response = commands[c].expected
          "trim starts from a stale map entry";
        tags[w].value := c;
        commands[c].cached := true;
        commands[c].way := w;
        push_request(WriteThrough, commands[c].extent, c);
        retire(c);
      end;
    end;
  end;

  rule "fill skipped, every way pinned"
    commands[c].stage = Responded & forall w : Way do pinned(w) end
    & (commands[c].kind = Write | request_count < REQUEST_DEPTH)
  ==>
  begin
    cover "fill skipped with every way pinned" true;
    commands[c].cached := false;
    if commands[c].kind = Write then
      take_entry(c, commands[c].response);
    else
      assert commands[c].response = commands[c].expected
        "trim starts from a stale map entry";
      push_request(WriteThrough, commands[c].extent, c);
      retire(c);
    end;
  end;

  -- Issue

  rule "issue in order"
    oldest_resolved(c) & in_order(c)
  ==>
  begin
    commands[c].stage := Issued;
    outbound[outbound_count] := c;
    outbound_count := outbound_count + 1;
  end;

  rule "issue passing older writes"
    oldest_resolved(c) & !in_order(c) & may_pass(c)
  ==>
  var own : 0..1;
  begin
    own := own_need(c);
    reserved_slots := reserved_slots + unreserved_data(c) + own;
    for o : CommandIndex do
      if o < c & unissued_write(o) then
        if commands[o].staged < commands[o].sectors then
          commands[o].reserved := true;
        end;
      end;
    end;
    cover "a write passes an older waiting write" true;
    commands[c].own_slot := own = 1;
    commands[c].passed := true;
    commands[c].stage := Issued;
    outbound[outbound_count] := c;
    outbound_count := outbound_count + 1;
  end;

  -- Write data, one sector a step

  rule "host sends sector"
    data_write(c) & slot_available(c)
  ==>
  begin
    assert free_slots() > 0 "staging slot taken with none free";
    if commands[c].reserved then
      reserved_slots := reserved_slots - 1;
    elsif own_slot_applies(c) then
      reserved_slots := reserved_slots - 1;
      commands[c].own_slot := false;
    end;
    commands[c].staged := commands[c].staged + 1;
    if commands[c].staged = commands[c].sectors then
      commands[c].reserved := false;
    end;
  end;

  -- Engine: completions in any order

  rule "engine completes"
    engine_holds[c] & commands[c].sent = commands[c].sectors
  ==>
  begin
    engine_holds[c] := false;
    switch commands[c].stage
    case Issued:
      commands[c].stage := Updating;
    else
      error "completion names an entry that is not waiting";
    end;
  end;

  -- Update cycle: completion or trim

  rule "update"
    commands[c].stage = Updating & request_count < REQUEST_DEPTH
  ==>
  begin
    if commands[c].cached then
      assert tags[commands[c].way].valid
             & tags[commands[c].way].extent = commands[c].extent
        "pinned way lost its extent";
      tags[commands[c].way].value := c;
    end;
    push_request(WriteThrough, commands[c].extent, c);
    retire(c);
  end;

end;

-- Map manager: requests in arrival order

rule "map manager takes request"
  request_count > 0
==>
var e : Extent;
var found : boolean;
begin
  e := requests[0].extent;
  if requests[0].kind = WriteThrough then
    map[e] := requests[0].value;
    pop_request();
  else
    pop_request();
    found := false;
    for c : CommandIndex do
      if commands[c].stage = Fetching then
        if commands[c].extent = e then
          commands[c].stage := Responded;
          commands[c].response := map[e];
          found := true;
        end;
      end;
    end;
    if !found then
      error "map response with no fetch outstanding";
    end;
  end;
end;

-- Descriptor handshake and data egress

rule "engine takes descriptor"
  handed_count < outbound_count
==>
var c : CommandIndex;
begin
  c := outbound[handed_count];
  switch commands[c].stage
  case Issued:
    assert !engine_holds[c] "descriptor sent twice";
    engine_holds[c] := true;
  else
    error "descriptor of a command that is not issued";
  end;
  handed_count := handed_count + 1;
end;

rule "egress sends sector"
  handed_count > 0
  & commands[outbound[0]].staged > commands[outbound[0]].sent
==>
var c : CommandIndex;
begin
  c := outbound[0];
  assert engine_holds[c] "data ahead of their descriptor";
  commands[c].sent := commands[c].sent + 1;
  if commands[c].sent = commands[c].sectors then
    for i : 0..COMMAND_COUNT - 2 do
      if isundefined(outbound[i + 1]) then
        undefine outbound[i];
      else
        outbound[i] := outbound[i + 1];
      end;
    end;
    undefine outbound[COMMAND_COUNT - 1];
    outbound_count := outbound_count - 1;
    handed_count := handed_count - 1;
  end;
end;

rule "all retired"
  accepted = COMMAND_COUNT & active_count() = 0 & request_count = 0
==>
begin
end;

-- Ownership

invariant "one working entry per extent"
  forall e : Extent do
    forall a : CommandIndex do
      forall b : CommandIndex do
        a = b
        | !(active(a) & active(b)
            & commands[a].stage != Chained & commands[b].stage != Chained
            & commands[a].extent = e & commands[b].extent = e)
      end
    end
  end;

invariant "a chain waits on an older command to its extent"
  forall c : CommandIndex do
    commands[c].stage != Chained
    | commands[c].predecessor < c
      & active(commands[c].predecessor)
      & commands[commands[c].predecessor].extent = commands[c].extent
  end;

invariant "a pinned way holds its extent"
  forall c : CommandIndex do
    !(holds_entry(c) & commands[c].cached)
    | tags[commands[c].way].valid
      & tags[commands[c].way].extent = commands[c].extent
  end;

invariant "a way is pinned by one command"
  forall a : CommandIndex do
    forall b : CommandIndex do
      a = b
      | !(holds_entry(a) & holds_entry(b) & commands[a].cached & commands[b].cached
          & commands[a].way = commands[b].way)
    end
  end;

invariant "one cached copy per extent"
  forall v : Way do
    forall w : Way do
      v = w | !(tags[v].valid & tags[w].valid & tags[v].extent = tags[w].extent)
    end
  end;

-- Order

invariant "descriptors in command order unless passed"
  forall c : CommandIndex do
    !(issued_write(c) & commands[c].stage != Retired) | commands[c].passed
    | forall o : CommandIndex do o >= c | !unissued_write(o) end
  end;

-- Staging accounting

invariant "reservations match the data they wait for"
  reserved_slots = reservation_sum();

invariant "reservations fit the free slots"
  reserved_slots <= free_slots();

invariant "no reservation left once every write has staged its data"
  reserved_slots = 0
  | exists c : CommandIndex do
      active(c) & commands[c].kind = Write & commands[c].staged < commands[c].sectors
    end;

-- Data

invariant "a cached entry is the latest of its extent"
  forall w : Way do
    !tags[w].valid
    | (exists c : CommandIndex do active(c) & commands[c].extent = tags[w].extent end)
    | tags[w].value = latest[tags[w].extent]
  end;

invariant "map manager holds the latest entries once idle"
  !(accepted = COMMAND_COUNT & active_count() = 0 & request_count = 0)
  | forall e : Extent do map[e] = latest[e] end;

-- Case that must be reached

cover "a pass waits while an issued write ahead has data to stage"
  exists c : CommandIndex do
    oldest_resolved(c) & !in_order(c) & !may_pass(c)
    & exists o : CommandIndex do
        o < c & commands[o].stage = Issued & commands[o].staged < commands[o].sectors
      end
  end;
