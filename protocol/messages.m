-- both lines map to the one modelled set, so the way that the handler picks decides
-- whether a fill evicts the other line
const
  ENTRIES: 2;
  LINES: 2;
  WAYS: 2;
  -- one queued replay request per lane entry
  MISS_DEPTH: 2;
  OWED_DEPTH: 2;
  DESCRIPTORS: 6;

  -- fault cases, all false in the model that make model runs
  FAULT_ANY_ELIGIBLE_BLOCKS_FILL: false;
  FAULT_REPLAY_BEFORE_REQUEST_SENT: false;
  FAULT_FILL_DATA_AT_OFFER: false;
  FAULT_FILL_IGNORES_EVICT_BUFFER: false;
  FAULT_FILL_WRITES_PRESENT_LINE: false;

type
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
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

  way_rec_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    data: boolean;
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    data: boolean;
  end;

  evict_t: record
    valid: boolean;
    line: line_t;
    data: boolean;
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

  owed: array [line_t] of count_t;
  fill_offer: fill_t;

  memory: array [line_t] of boolean;
  latest: array [line_t] of boolean;

-- loads 1..3, stores 4..6: line 0, line 1, or both lines
function decode(d: descriptor_t): access_t;
var
  a: access_t;
begin
  a.store := d > 3;
  a.line0 := ((d - 1) % 3 = 1) ? 1 : 0;
  a.two := (d - 1) % 3 = 2;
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

function cached_data(l: line_t): boolean;
var
  d: boolean;
begin
  for w: way_t do
    if cache[w].valid & cache[w].line = l then
      d := cache[w].data;
    end;
  end;
  return d;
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
  for l: line_t do n := n + owed[l]; end;
  return n;
end;

function request_size(r: request_t): 0..2;
begin
  return (r.missing[0] ? 1 : 0) + (r.missing[1] ? 1 : 0);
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
        alias l: line_of(entry[e].access, k) do
          -- a store inverts the line, so a stale copy always differs from the latest one
          if entry[e].access.store then
            latest[l] := !latest[l];
            for w: way_t do
              if cache[w].valid & cache[w].line = l then
                cache[w].data := latest[l];
                cache[w].dirty := true;
              end;
            end;
          else
            assert cached_data(l) = latest[l] "load returns stale data";
          end;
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
  undefine fill_offer;
  fill_offer.valid := false;
  for l: line_t do
    owed[l] := 0;
    memory[l] := false;
    latest[l] := false;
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

rule "handler takes a replay request"
  miss_count > 0 & owed_total() + request_size(miss_queue[0]) <= OWED_DEPTH
==>
begin
  alias r: miss_queue[0] do
    if request_size(r) = 0 then
      error "replay request names no line";
    end;
    for k: part_t do
      if r.missing[k] then
        owed[r.line0 + k] := owed[r.line0 + k] + 1;
      end;
    end;
    if entry[r.entry].state = HELD then
      entry[r.entry].requested := false;
    end;
  end;
  for i: 0..MISS_DEPTH-2 do
    miss_queue[i] := miss_queue[i + 1];
  end;
  undefine miss_queue[MISS_DEPTH-1];
  miss_count := miss_count - 1;
end;

-- the handler reads memory at the handshake, after every eviction it has taken
ruleset l: line_t; w: way_t do
rule "fill handshake"
  !FAULT_FILL_DATA_AT_OFFER & owed[l] > 0 & !fill_register.valid
  & (!evict_buffer.valid | FAULT_FILL_IGNORES_EVICT_BUFFER)
==>
begin
  owed[l] := owed[l] - 1;
  fill_register.valid := true;
  fill_register.line := l;
  fill_register.way := w;
  fill_register.data := memory[l];
end;
end;

ruleset l: line_t; w: way_t do
rule "handler offers a fill"
  FAULT_FILL_DATA_AT_OFFER & owed[l] > 0 & !fill_offer.valid
==>
begin
  owed[l] := owed[l] - 1;
  fill_offer.valid := true;
  fill_offer.line := l;
  fill_offer.way := w;
  fill_offer.data := memory[l];
end;
end;

rule "offered fill handshake"
  fill_offer.valid & !fill_register.valid & !evict_buffer.valid
==>
begin
  fill_register := fill_offer;
  undefine fill_offer;
  fill_offer.valid := false;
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
        evict_buffer.data := victim.data;
      end;
      assert f.data = latest[f.line] "fill brings back stale data";
      victim.valid := true;
      victim.line := f.line;
      victim.dirty := false;
      victim.data := f.data;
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

    undefine fill_register;
    fill_register.valid := false;
  end;
  end;
end;

rule "handler takes the eviction"
  evict_buffer.valid
==>
begin
  memory[evict_buffer.line] := evict_buffer.data;
  undefine evict_buffer;
  evict_buffer.valid := false;
end;

invariant "one way per line"
  forall w: way_t do forall v: way_t do
    (w != v & cache[w].valid & cache[v].valid) -> cache[w].line != cache[v].line
  end end;

invariant "cached lines hold the latest data"
  forall w: way_t do
    cache[w].valid -> cache[w].data = latest[cache[w].line]
  end;

invariant "clean lines match memory"
  forall w: way_t do
    (cache[w].valid & !cache[w].dirty) -> cache[w].data = memory[cache[w].line]
  end;

invariant "dirty data reaches memory"
  forall l: line_t do
    !present(l) ->
      ((evict_buffer.valid & evict_buffer.line = l) ? evict_buffer.data : memory[l]) = latest[l]
  end;

cover "two fills of one line are owed" exists l: line_t do owed[l] = 2 end;

cover "a cancelled entry waits behind a missing held head"
  held_count = 2 & !eligible(held[0]) & eligible(held[1]);

cover "a fill waits for the evict buffer"
  evict_buffer.valid & !fill_register.valid & exists l: line_t do owed[l] > 0 end;

cover "a filled entry waits for its request to leave"
  exists e: entry_t do
    entry[e].state = HELD & !entry[e].missing[0] & !entry[e].missing[1] & entry[e].requested
  end;

liveness "every replay request is answered"
  held_count = 0 & miss_count = 0 & owed_total() = 0
  & !fill_offer.valid & !fill_register.valid;
