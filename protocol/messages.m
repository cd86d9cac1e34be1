-- every line maps to the one modelled set, so the way that the handler picks decides which
-- line a fill evicts
const
  ENTRIES: 2;
  LINES: 4;
  WAYS: 2;
  -- one queued replay request per lane entry
  MISS_DEPTH: 2;
  OWED_DEPTH: 2;
  SHAPES: 2 * LINES - 1;
  DESCRIPTORS: 2 * SHAPES;

  -- fault cases, all false in the model that make model runs
  FAULT_ANY_ELIGIBLE_BLOCKS_FILL: false;
  FAULT_REPLAY_BEFORE_REQUEST_SENT: false;
  FAULT_FILL_IGNORES_EVICT_BUFFER: false;
  FAULT_FILL_WRITES_PRESENT_LINE: false;
  FAULT_REQUEST_BEFORE_FILLS_DONE: false;
  FAULT_REQUEST_BEFORE_EVICTION: false;
  FAULT_REQUEST_NAMES_TWO_LINES: false;

type
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  way_t: scalarset(WAYS);
  part_t: 0..1;
  descriptor_t: 0..DESCRIPTORS;
  count_t: 0..OWED_DEPTH;

  access_t: record
    store: boolean;
    line0: line_t;
    two: boolean;
  end;

  entry_state_t: enum { FREE, HELD };

  entry_rec_t: record
    state: entry_state_t;
    access: access_t;
    missing: array [part_t] of boolean;
    requested: boolean;
  end;

  request_t: record
    entry: entry_t;
    line0: line_t;
    missing: array [part_t] of boolean;
  end;

  -- a copy of a line is fresh when it holds the data of the last store to that line
  way_rec_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    fresh: boolean;
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    fresh: boolean;
  end;

  evict_t: record
    valid: boolean;
    line: line_t;
    fresh: boolean;
  end;

var
  entry: array [entry_t] of entry_rec_t;
  held: array [entry_t] of entry_t;
  held_count: 0..ENTRIES;

  miss_queue: array [0..MISS_DEPTH-1] of request_t;
  miss_count: 0..MISS_DEPTH;

  cache: array [way_t] of way_rec_t;
  fill_register: fill_t;
  evict_buffer: evict_t;

  -- fills the handler owes, by line and by whether memory was fresh when it took the request
  owed: array [line_t] of array [boolean] of count_t;
  fills_pending: count_t;

  memory_fresh: array [line_t] of boolean;

-- loads first, then stores, each to one line or to two neighbouring lines
function decode(d: descriptor_t): access_t;
var
  a: access_t;
  shape: 0..SHAPES-1;
begin
  shape := (d - 1) % SHAPES;
  a.store := d > SHAPES;
  a.two := shape >= LINES;
  a.line0 := a.two ? shape - LINES : shape;
  return a;
end;

function line_of(a: access_t; k: part_t): line_t;
begin
  return a.line0 + k;
end;

function uses(a: access_t; k: part_t): boolean;
begin
  return k = 0 | a.two;
end;

function present(l: line_t): boolean;
begin
  return exists w: way_t do cache[w].valid & cache[w].line = l end;
end;

function cached_fresh(l: line_t): boolean;
begin
  return exists w: way_t do cache[w].valid & cache[w].line = l & cache[w].fresh end;
end;

-- an entry replays only after its replay request has left the queue, so it never has two queued
function eligible(e: entry_t): boolean;
begin
  return entry[e].state = HELD & !entry[e].missing[0] & !entry[e].missing[1]
         & (FAULT_REPLAY_BEFORE_REQUEST_SENT | !entry[e].requested);
end;

function owed_total(): 0..LINES*OWED_DEPTH;
var
  n: 0..LINES*OWED_DEPTH;
begin
  n := 0;
  for l: line_t do
    for f: boolean do n := n + owed[l][f]; end;
  end;
  return n;
end;

function request_size(r: request_t): 0..2;
begin
  return (r.missing[0] ? 1 : 0) + (r.missing[1] ? 1 : 0);
end;

-- a request that misses both lines goes out as two, the first line first
function offers(r: request_t; k: part_t): boolean;
begin
  return r.missing[k] & (FAULT_REQUEST_NAMES_TWO_LINES | k = 0 | !r.missing[0]);
end;

function offer_size(r: request_t): 0..2;
begin
  return (offers(r, 0) ? 1 : 0) + (offers(r, 1) ? 1 : 0);
end;

function evict_holds_offered_line(r: request_t): boolean;
begin
  return evict_buffer.valid
         & exists k: part_t do offers(r, k) & r.line0 + k = evict_buffer.line end;
end;

-- a younger access that reaches a line the older one misses
function cancel_applies(d0: descriptor_t; d1: descriptor_t): boolean;
var
  a: access_t;
  b: access_t;
begin
  if d0 = 0 | d1 = 0 then return false; end;
  a := decode(d0);
  b := decode(d1);
  return exists i: part_t do exists k: part_t do
    uses(a, i) & uses(b, k) & line_of(a, i) = line_of(b, k) & !present(line_of(a, i))
  end end;
end;

-- every other copy of the line is stale after a store
procedure store_to(l: line_t);
begin
  for w: way_t do
    if cache[w].valid & cache[w].line = l then
      cache[w].fresh := true;
      cache[w].dirty := true;
    end;
  end;
  memory_fresh[l] := false;
  if evict_buffer.valid & evict_buffer.line = l then
    evict_buffer.fresh := false;
  end;
  if fill_register.valid & fill_register.line = l then
    fill_register.fresh := false;
  end;
  owed[l][false] := owed[l][false] + owed[l][true];
  owed[l][true] := 0;
end;

-- lookup of one access; a store changes every line it reaches, or none
procedure lookup(e: entry_t; cancel: boolean);
var
  any_missing: boolean;
begin
  any_missing := false;
  for k: part_t do
    entry[e].missing[k] := uses(entry[e].access, k) & !present(line_of(entry[e].access, k));
    any_missing := any_missing | entry[e].missing[k];
  end;

  if !any_missing then
    for k: part_t do
      if uses(entry[e].access, k) then
        if entry[e].access.store then
          store_to(line_of(entry[e].access, k));
        else
          assert cached_fresh(line_of(entry[e].access, k)) "load returns stale data";
        end;
      end;
    end;
    entry[e].state := FREE;
    undefine entry[e].access;
    undefine entry[e].missing;
    undefine entry[e].requested;
    return;
  end;

  entry[e].state := HELD;
  entry[e].requested := !cancel;
  if cancel then
    entry[e].missing[0] := false;
    entry[e].missing[1] := false;
    return;
  end;

  if miss_count = MISS_DEPTH then
    error "replay request queue overflows";
  end;
  miss_queue[miss_count].entry := e;
  miss_queue[miss_count].line0 := entry[e].access.line0;
  miss_queue[miss_count].missing := entry[e].missing;
  miss_count := miss_count + 1;
end;

procedure push_held(e: entry_t);
begin
  if entry[e].state = HELD then
    held[held_count] := e;
    held_count := held_count + 1;
  end;
end;

startstate
begin
  for e: entry_t do
    entry[e].state := FREE;
    undefine entry[e].access;
    undefine entry[e].missing;
    undefine entry[e].requested;
    undefine held[e];
  end;
  held_count := 0;
  for i: 0..MISS_DEPTH-1 do undefine miss_queue[i]; end;
  miss_count := 0;
  for w: way_t do
    undefine cache[w];
    cache[w].valid := false;
  end;
  undefine fill_register;
  fill_register.valid := false;
  undefine evict_buffer;
  evict_buffer.valid := false;
  fills_pending := 0;
  for l: line_t do
    for f: boolean do owed[l][f] := 0; end;
    memory_fresh[l] := true;
  end;
end;

-- the accesses released between two freezes, entry 0 older; a younger one that reaches the
-- row that the older one missed is cancelled by the window, and one that reaches another
-- row of that line misses on its own
ruleset d0: descriptor_t; d1: descriptor_t; cancel: boolean do
rule "release"
  held_count = 0 & (d0 != 0 | d1 != 0)
  & (cancel -> cancel_applies(d0, d1))
==>
begin
  if d0 != 0 then
    entry[0].access := decode(d0);
    lookup(0, false);
    push_held(0);
  end;
  if d1 != 0 then
    entry[1].access := decode(d1);
    lookup(1, cancel);
    push_held(1);
  end;
end;
end;

rule "replay"
  held_count > 0 & eligible(held[0])
==>
var
  e: entry_t;
begin
  e := held[0];
  lookup(e, false);
  if entry[e].state = FREE then
    for i: 0..ENTRIES-2 do
      if i + 1 < held_count then
        held[i] := held[i + 1];
      else
        undefine held[i];
      end;
    end;
    undefine held[ENTRIES-1];
    held_count := held_count - 1;
  end;
end;

-- a request is offered only when every fill of the last one is done and the evict buffer
-- holds none of its lines, and the handler reads memory as soon as it takes the request
rule "handler takes a replay request"
  miss_count > 0 & owed_total() + offer_size(miss_queue[0]) <= OWED_DEPTH
  & (FAULT_REQUEST_BEFORE_FILLS_DONE | fills_pending = 0)
  & (FAULT_REQUEST_BEFORE_EVICTION | !evict_holds_offered_line(miss_queue[0]))
==>
var
  taken: array [part_t] of boolean;
begin
  alias r: miss_queue[0] do
    if request_size(r) = 0 then
      error "replay request names no line";
    end;
    for k: part_t do
      taken[k] := offers(r, k);
    end;
    for k: part_t do
      if taken[k] then
        alias o: owed[r.line0 + k][memory_fresh[r.line0 + k]] do
          o := o + 1;
        end;
        r.missing[k] := false;
      end;
    end;
    if !FAULT_REQUEST_BEFORE_FILLS_DONE then
      fills_pending := (taken[0] ? 1 : 0) + (taken[1] ? 1 : 0);
    end;
  end;

  if request_size(miss_queue[0]) = 0 then
    if entry[miss_queue[0].entry].state = HELD then
      entry[miss_queue[0].entry].requested := false;
    end;
    for i: 0..MISS_DEPTH-2 do
      miss_queue[i] := miss_queue[i + 1];
    end;
    undefine miss_queue[MISS_DEPTH-1];
    miss_count := miss_count - 1;
  end;
end;

ruleset l: line_t; f: boolean; w: way_t do
rule "fill handshake"
  owed[l][f] > 0 & !fill_register.valid
  & (!evict_buffer.valid | FAULT_FILL_IGNORES_EVICT_BUFFER)
==>
begin
  owed[l][f] := owed[l][f] - 1;
  fill_register.valid := true;
  fill_register.line := l;
  fill_register.way := w;
  fill_register.fresh := f;
end;
end;

rule "fill"
  fill_register.valid
  & (FAULT_ANY_ELIGIBLE_BLOCKS_FILL
       -> !exists e: entry_t do eligible(e) end)
  & (!FAULT_ANY_ELIGIBLE_BLOCKS_FILL
       -> (held_count = 0 | !eligible(held[0])))
==>
begin
  alias f: fill_register do
  alias victim: cache[f.way] do
    cover "a fill of a present line is not written" present(f.line);
    if !present(f.line) | FAULT_FILL_WRITES_PRESENT_LINE then
      if victim.valid & victim.dirty then
        cover "a dirty victim goes to the evict buffer" true;
        if evict_buffer.valid then
          error "eviction overwrites the evict buffer";
        end;
        evict_buffer.valid := true;
        evict_buffer.line := victim.line;
        evict_buffer.fresh := victim.fresh;
      end;
      assert f.fresh "fill brings back stale data";
      victim.valid := true;
      victim.line := f.line;
      victim.dirty := false;
      victim.fresh := f.fresh;
    end;

    for e: entry_t do
      if entry[e].state = HELD then
        for k: part_t do
          if uses(entry[e].access, k) & line_of(entry[e].access, k) = f.line then
            entry[e].missing[k] := false;
          end;
        end;
      end;
    end;

    if fills_pending > 0 then
      fills_pending := fills_pending - 1;
    end;
    undefine fill_register;
    fill_register.valid := false;
  end;
  end;
end;

rule "handler takes the eviction"
  evict_buffer.valid
==>
begin
  memory_fresh[evict_buffer.line] := evict_buffer.fresh;
  undefine evict_buffer;
  evict_buffer.valid := false;
end;

invariant "one way per line"
  forall w: way_t do forall v: way_t do
    (w != v & cache[w].valid & cache[v].valid) -> cache[w].line != cache[v].line
  end end;

invariant "cached lines hold the latest data"
  forall w: way_t do
    cache[w].valid -> cache[w].fresh
  end;

invariant "clean lines match memory"
  forall w: way_t do
    (cache[w].valid & !cache[w].dirty) -> memory_fresh[cache[w].line]
  end;

invariant "dirty data reaches memory"
  forall l: line_t do
    !present(l) ->
      ((evict_buffer.valid & evict_buffer.line = l) ? evict_buffer.fresh : memory_fresh[l])
  end;

-- with the port rules a line named by the request in flight keeps its state until its fill,
-- so reading memory at the request or at the fill handshake gives the same data
invariant "fills of absent lines are fresh"
  (!FAULT_REQUEST_BEFORE_FILLS_DONE & !FAULT_REQUEST_BEFORE_EVICTION
   & !FAULT_REQUEST_NAMES_TWO_LINES)
  -> ((forall l: line_t do !present(l) -> owed[l][false] = 0 end)
      & ((fill_register.valid & !present(fill_register.line)) -> fill_register.fresh));

cover "a cancelled entry waits behind a missing held head"
  held_count = 2 & !eligible(held[0]) & eligible(held[1]);

cover "a fill waits for the evict buffer"
  evict_buffer.valid & !fill_register.valid & owed_total() > 0;

cover "a request waits for the fills of the one before"
  miss_count > 0 & fills_pending > 0
  & owed_total() + offer_size(miss_queue[0]) <= OWED_DEPTH;

cover "a request waits for the eviction of its line"
  miss_count > 0 & fills_pending = 0 & evict_holds_offered_line(miss_queue[0]);

cover "the second line of a request waits for the first line's fill"
  miss_count > 0 & fills_pending > 0 & !miss_queue[0].missing[0] & miss_queue[0].missing[1];

cover "a filled entry waits for its request to leave"
  exists e: entry_t do
    entry[e].state = HELD & !entry[e].missing[0] & !entry[e].missing[1] & entry[e].requested
  end;

liveness "every replay request is answered"
  held_count = 0 & miss_count = 0 & owed_total() = 0 & !fill_register.valid;
