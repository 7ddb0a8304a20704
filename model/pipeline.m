-- Resolver lookup pipeline, one rule firing per clock cycle

const
  EXTENT_COUNT : 3;
  WAY_COUNT : 2;
  ENTRY_COUNT : 3;
  FETCH_SLOTS : 2;
  COMMAND_COUNT : 5;
  REQUEST_DEPTH : 2;

  -- Pipeline variants, all true as checked. HIT_TO_MISS false keeps a hit
  -- whose way a fill writes in its compare cycle. FILL_SKIP false makes a
  -- fill wait for an unpinned way. TAGS_BY_FILL_ONLY false lets a hit write
  -- the set's tag words back from its read copy, as an age field in the
  -- tag words would.
  HIT_TO_MISS : true;
  FILL_SKIP : true;
  TAGS_BY_FILL_ONLY : true;

type
  Extent : scalarset(EXTENT_COUNT);
  Way : 0..WAY_COUNT - 1;
  Entry : 1..ENTRY_COUNT;
  EntryOrNone : 0..ENTRY_COUNT;
  Slot : 1..FETCH_SLOTS;
  CommandIndex : 1..COMMAND_COUNT;
  Version : 0..COMMAND_COUNT;
  Kind : enum { Write, Trim };
  Phase : enum { LookupCycle, UpdateCycle };

  -- Compare: set read, tag compare in the next cycle
  -- Miss: needs a fetch slot and room in the request queue
  -- Resolved: write with its action, waiting for the issue stage
  -- Issued: waiting for its completion
  -- Update: waiting for an update cycle (completion or trim)
  EntryState : enum { Free, Chained, Compare, Miss, Fetching,
                      Resolved, Issued, Update };

  OverlapEntry : record
    state : EntryState;
    kind : Kind;
    extent : Extent;
    index : CommandIndex;
    expected : Version;
    predecessor : Entry;
    tail : boolean;
    cached : boolean;
    way : Way;
  end;

  TagWord : record
    valid : boolean;
    extent : Extent;
    value : Version;
  end;

  SlotState : enum { Idle, Requested, Responded };
  FetchSlot : record
    state : SlotState;
    entry : Entry;
    value : Version;
  end;

  RequestKind : enum { Fetch, WriteThrough };
  Request : record
    kind : RequestKind;
    extent : Extent;
    value : Version;
  end;

var
  phase : Phase;
  in_order_issue : boolean;

  port_valid : boolean;
  port_kind : Kind;
  port_extent : Extent;

  entries : array [Entry] of OverlapEntry;

  tags : array [Way] of TagWord;
  lru : Way;

  read_valid : boolean;
  read_entry : Entry;
  read_tags : array [Way] of TagWord;

  fill_valid : boolean;
  fill_slot : Slot;
  fill_skip : boolean;
  fill_victim : Way;

  slots : array [Slot] of FetchSlot;

  requests : array [0..REQUEST_DEPTH - 1] of Request;
  request_count : 0..REQUEST_DEPTH;
  map : array [Extent] of Version;

  accepted : 0..COMMAND_COUNT;
  latest : array [Extent] of Version;

-- Entry groups

function holds_entry(i : Entry) : boolean;
begin
  return entries[i].state = Resolved | entries[i].state = Issued
         | entries[i].state = Update;
end;

function pinned(w : Way) : boolean;
begin
  return exists i : Entry do
    holds_entry(i) & entries[i].cached & entries[i].way = w
  end;
end;

function free_entry_count() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for i : Entry do
    if entries[i].state = Free then n := n + 1; end;
  end;
  return n;
end;

function idle() : boolean;
begin
  return accepted = COMMAND_COUNT & !port_valid & request_count = 0
         & forall i : Entry do entries[i].state = Free end;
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

procedure pop_request();
begin
  for i : 0..REQUEST_DEPTH - 2 do
    requests[i] := requests[i + 1];
  end;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

-- Map entry reaches its command

procedure take_entry(i : Entry; v : Version);
begin
  assert v = entries[i].expected "command starts from a stale map entry";
  undefine entries[i].predecessor;
  if entries[i].kind = Write then
    entries[i].state := Resolved;
  else
    entries[i].state := Update;
  end;
end;

-- Retire and forward the entry, set, way and pin

procedure retire(i : Entry);
var cached : boolean;
var way : Way;
var version : Version;
begin
  cached := entries[i].cached;
  if cached then
    way := entries[i].way;
  end;
  version := entries[i].index;
  undefine entries[i];
  entries[i].state := Free;

  for s : Entry do
    if entries[s].state = Chained then
      if entries[s].predecessor = i then
        entries[s].cached := cached;
        if cached then
          entries[s].way := way;
        end;
        cover "chained command released" true;
        take_entry(s, version);
      end;
    end;
  end;
end;

-- Issue stage

function issue_allowed(i : Entry) : boolean;
begin
  return !in_order_issue
         | forall o : Entry do
             !(entries[o].state != Free & entries[o].kind = Write
               & entries[o].index < entries[i].index
               & (entries[o].state = Chained | entries[o].state = Compare
                  | entries[o].state = Miss | entries[o].state = Fetching
                  | entries[o].state = Resolved))
           end;
end;

-- Fill victim, chosen one cycle before the write from the pins of that cycle

procedure choose_fill();
var chosen : boolean;
begin
  fill_valid := false;
  undefine fill_slot;
  undefine fill_skip;
  undefine fill_victim;
  chosen := false;
  for s : Slot do
    if !chosen & slots[s].state = Responded then
      chosen := true;
      fill_slot := s;
    end;
  end;
  if !chosen then
    return;
  end;

  if !pinned(lru) then
    fill_valid := true;
    fill_skip := false;
    fill_victim := lru;
  elsif exists w : Way do !pinned(w) end then
    fill_valid := true;
    fill_skip := false;
    for w : Way do
      if !pinned(w) then
        fill_victim := w;
      end;
    end;
  elsif FILL_SKIP then
    fill_valid := true;
    fill_skip := true;
  else
    undefine fill_slot;
  end;
end;

procedure mark_used(w : Way);
begin
  for v : Way do
    if v != w then
      lru := v;
    end;
  end;
end;

-- Tag compare of the lookup read in the cycle before

procedure compare();
var i : Entry;
var hit : boolean;
var way : Way;
begin
  i := read_entry;
  hit := false;
  for w : Way do
    if read_tags[w].valid then
      if read_tags[w].extent = entries[i].extent then
        hit := true;
        way := w;
      end;
    end;
  end;

  if hit & HIT_TO_MISS & fill_valid then
    if !fill_skip & fill_victim = way then
      cover "hit turned into a miss by a fill" true;
      hit := false;
    end;
  end;

  if hit then
    entries[i].cached := true;
    entries[i].way := way;
    mark_used(way);
    take_entry(i, read_tags[way].value);
  else
    entries[i].state := Miss;
  end;

  if !hit | TAGS_BY_FILL_ONLY then
    read_valid := false;
    undefine read_entry;
    undefine read_tags;
  end;
end;

procedure write_back_tags();
begin
  for w : Way do
    tags[w].valid := read_tags[w].valid;
    if read_tags[w].valid then
      tags[w].extent := read_tags[w].extent;
    else
      undefine tags[w].extent;
    end;
  end;
  read_valid := false;
  undefine read_entry;
  undefine read_tags;
end;

-- Update cycle write: a fill, else the first completion or trim

procedure fill();
var i : Entry;
var value : Version;
var w : Way;
begin
  i := slots[fill_slot].entry;
  value := slots[fill_slot].value;
  undefine slots[fill_slot];
  slots[fill_slot].state := Idle;

  if fill_skip then
    entries[i].cached := false;
  else
    w := fill_victim;
    assert !pinned(w) "fill evicts a pinned way";
    tags[w].valid := true;
    tags[w].extent := entries[i].extent;
    tags[w].value := value;
    mark_used(w);
    entries[i].cached := true;
    entries[i].way := w;
  end;

  if entries[i].kind = Write then
    take_entry(i, value);
  else
    assert value = entries[i].expected "trim starts from a stale map entry";
    if !fill_skip then
      tags[w].value := entries[i].index;
    end;
    push_request(WriteThrough, entries[i].extent, entries[i].index);
    retire(i);
  end;

  fill_valid := false;
  undefine fill_slot;
  undefine fill_victim;
  undefine fill_skip;
end;

function trim_fill_blocked() : boolean;
begin
  return fill_valid & entries[slots[fill_slot].entry].kind = Trim
         & request_count = REQUEST_DEPTH;
end;

procedure update();
var done : boolean;
begin
  if fill_valid then
    fill();
    return;
  end;
  done := false;
  for i : Entry do
    if !done & entries[i].state = Update & request_count < REQUEST_DEPTH then
      done := true;
      if entries[i].cached then
        assert tags[entries[i].way].valid
               & tags[entries[i].way].extent = entries[i].extent
          "pinned way lost its extent";
        tags[entries[i].way].value := entries[i].index;
      end;
      push_request(WriteThrough, entries[i].extent, entries[i].index);
      retire(i);
    end;
  end;
end;

-- Insert the port command: match every chain tail and take an entry

procedure insert();
var i : EntryOrNone;
var tail : EntryOrNone;
begin
  i := 0;
  for j : Entry do
    if i = 0 & entries[j].state = Free then
      i := j;
    end;
  end;
  assert i != 0 "port command without a free entry";

  tail := 0;
  for j : Entry do
    if entries[j].state != Free then
      if entries[j].tail & entries[j].extent = port_extent then
        assert tail = 0 "two tails for one extent";
        tail := j;
      end;
    end;
  end;

  accepted := accepted + 1;
  entries[i].kind := port_kind;
  entries[i].extent := port_extent;
  entries[i].index := accepted;
  entries[i].expected := latest[port_extent];
  entries[i].tail := true;
  latest[port_extent] := accepted;

  if tail != 0 then
    entries[tail].tail := false;
    entries[i].state := Chained;
    entries[i].predecessor := tail;
  else
    assert !read_valid "two lookups in flight";
    entries[i].state := Compare;
    read_valid := true;
    read_entry := i;
    read_tags := tags;
  end;

  port_valid := false;
  undefine port_kind;
  undefine port_extent;
end;

-- Map manager: one request a cycle, answers in order

procedure map_manager();
var e : Extent;
var found : boolean;
begin
  e := requests[0].extent;
  if requests[0].kind = WriteThrough then
    map[e] := requests[0].value;
    pop_request();
    return;
  end;
  pop_request();
  found := false;
  for s : Slot do
    if !found & slots[s].state = Requested then
      if entries[slots[s].entry].extent = e then
        found := true;
        slots[s].state := Responded;
        slots[s].value := map[e];
      end;
    end;
  end;
  if !found then
    error "map response with no fetch outstanding";
  end;
end;

-- One clock cycle

procedure clock(map_step : boolean; completion : EntryOrNone);
var fetched : boolean;
begin
  if completion != 0 then
    assert entries[completion].state = Issued "completion names an entry that is not waiting";
  end;

  if phase = LookupCycle then
    choose_fill();
  end;

  if map_step then
    map_manager();
  end;

  -- Issue stage and fetch requests, from the state at the clock edge
  for i : Entry do
    if entries[i].state = Resolved then
      if issue_allowed(i) then
        entries[i].state := Issued;
      end;
    end;
  end;
  fetched := false;
  for i : Entry do
    if !fetched & entries[i].state = Miss & request_count < REQUEST_DEPTH then
      for s : Slot do
        if !fetched & slots[s].state = Idle then
          fetched := true;
          slots[s].state := Requested;
          slots[s].entry := i;
          push_request(Fetch, entries[i].extent, 0);
          entries[i].state := Fetching;
        end;
      end;
    end;
  end;

  if phase = UpdateCycle then
    if read_valid then
      compare();
    end;
    if !trim_fill_blocked() then
      update();
    end;
    if read_valid then
      write_back_tags();
    end;
    phase := LookupCycle;
  else
    if port_valid then
      insert();
    end;
    phase := UpdateCycle;
  end;

  if completion != 0 then
    entries[completion].state := Update;
  end;
end;

-- Start: the tag sweep has run, or earlier traffic left extents cached

ruleset order : boolean; first : Extent; second : Extent; count : 0..WAY_COUNT do
  startstate "reset"
  begin
    assume count < 2 | first != second;
    phase := LookupCycle;
    in_order_issue := order;
    port_valid := false;
    undefine port_kind;
    undefine port_extent;
    for i : Entry do
      undefine entries[i];
      entries[i].state := Free;
    end;
    undefine tags;
    for w : Way do
      tags[w].valid := false;
    end;
    lru := 0;
    if count >= 1 then
      tags[0].valid := true;
      tags[0].extent := first;
      tags[0].value := 0;
    end;
    if count >= 2 then
      tags[1].valid := true;
      tags[1].extent := second;
      tags[1].value := 0;
    end;
    read_valid := false;
    undefine read_entry;
    undefine read_tags;
    fill_valid := false;
    undefine fill_slot;
    undefine fill_skip;
    undefine fill_victim;
    for s : Slot do
      undefine slots[s];
      slots[s].state := Idle;
    end;
    undefine requests;
    request_count := 0;
    for e : Extent do
      map[e] := 0;
      latest[e] := 0;
    end;
    accepted := 0;
  end;
end;

-- Inputs of a cycle: a command, a map manager step, a completion

function command_ready() : boolean;
begin
  return !port_valid & accepted < COMMAND_COUNT & free_entry_count() > 0;
end;

function completion_ok(c : EntryOrNone) : boolean;
begin
  return c = 0 | entries[c].state = Issued;
end;

ruleset map_step : boolean; completion : EntryOrNone do
  rule "cycle"
    (!map_step | request_count > 0) & completion_ok(completion) & !idle()
  ==>
  begin
    clock(map_step, completion);
  end;

  ruleset kind : Kind; e : Extent do
    rule "cycle with a command"
      (!map_step | request_count > 0) & completion_ok(completion)
      & command_ready()
    ==>
    begin
      clock(map_step, completion);
      port_valid := true;
      port_kind := kind;
      port_extent := e;
    end;
  end;
end;

rule "all retired"
  idle()
==>
begin
end;

-- Ownership

invariant "one working entry per extent"
  forall a : Entry do
    forall b : Entry do
      a = b
      | !(entries[a].state != Free & entries[b].state != Free
          & entries[a].state != Chained & entries[b].state != Chained
          & entries[a].extent = entries[b].extent)
    end
  end;

invariant "one tail per extent"
  forall a : Entry do
    forall b : Entry do
      a = b
      | !(entries[a].state != Free & entries[b].state != Free
          & entries[a].tail & entries[b].tail
          & entries[a].extent = entries[b].extent)
    end
  end;

invariant "a pinned way holds its extent"
  forall i : Entry do
    !(holds_entry(i) & entries[i].cached)
    | tags[entries[i].way].valid & tags[entries[i].way].extent = entries[i].extent
  end;

invariant "a way is pinned by one entry"
  forall a : Entry do
    forall b : Entry do
      a = b
      | !(holds_entry(a) & holds_entry(b) & entries[a].cached & entries[b].cached
          & entries[a].way = entries[b].way)
    end
  end;

invariant "one cached copy per extent"
  forall v : Way do
    forall w : Way do
      v = w | !(tags[v].valid & tags[w].valid & tags[v].extent = tags[w].extent)
    end
  end;

-- Lookups serve new commands only

invariant "only an unchained command is compared"
  forall i : Entry do
    entries[i].state != Compare | read_valid & read_entry = i
  end;

-- Data

invariant "a cached entry is the latest of its extent"
  forall w : Way do
    !tags[w].valid
    | exists i : Entry do
        entries[i].state != Free & entries[i].state != Chained
        & entries[i].extent = tags[w].extent
      end
    | tags[w].value = latest[tags[w].extent]
  end;

invariant "map manager holds the latest entries once idle"
  !idle() | forall e : Extent do map[e] = latest[e] end;

-- Deadlock

cover "a fill meets every way pinned"
  exists s : Slot do slots[s].state = Responded end
  & forall w : Way do pinned(w) end;

liveness "every command retires"
  idle();
