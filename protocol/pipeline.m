-- rows 0 and 1 form line 0 and rows 2 and 3 form line 1; row r is in bank r % BANKS, and both
-- lines map to the one modelled set, so the compare key of a row is its bank
const
  PORTS: 2;
  BANKS: 2;
  SLOTS: 2;
  LANE_DEPTH: 1;
  LINES: 2;
  WAYS: 2;
  ROWS: 4;
  WINDOW: 6;
  HELD_DEPTH: 2;
  HANDLES: 4;
  DESCRIPTORS: 6;

  -- at most two accesses in the block and one owed fill per line, to keep a run under five minutes
  MAX_LIVE: 2;
  OWED_DEPTH: 1;

  -- fault cases, all false in the model that make model runs
  FAULT_NO_CANCEL: false;
  FAULT_NO_DRAIN: false;
  FAULT_NO_HIT_EXCHANGE: false;
  FAULT_ANY_ELIGIBLE_BLOCKS_FILL: false;
  FAULT_REPLAY_MIRROR_OVERWRITE: false;
  FAULT_NO_BLOCK: false;
  FAULT_DROP_DIRTY_VICTIM: false;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  slot_or_none_t: 0..SLOTS;
  index_t: 0..LANE_DEPTH-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  row_t: 0..ROWS-1;
  group_t: 0..1;
  part_t: 0..1;
  window_t: 0..WINDOW;
  handle_t: 0..HANDLES-1;
  descriptor_t: 0..DESCRIPTORS;

  -- part 0 is the upper byte group of row0, part 1 the lower byte group of row0 + 1;
  -- data is the store data, or for a load the value that it must return
  access_t: record
    store: boolean;
    row0: row_t;
    split: boolean;
    data: array [part_t] of boolean;
  end;

  slot_vector_t: array [slot_t] of boolean;

  slot_rec_t: record
    valid: boolean;
    access: access_t;
    blk: slot_vector_t;
  end;

  lane_state_t: enum { L_FREE, L_FLIGHT, L_DONE, L_FAIL, L_HELD };

  lane_rec_t: record
    state: lane_state_t;
    access: access_t;
    missing: array [line_t] of boolean;
  end;

  held_rec_t: record
    port: port_t;
    index: index_t;
  end;

  replay_state_t: enum { R_IDLE, R_DRIVE, R_RELEASE, R_RECAPTURE, R_FLIGHT };

  member_t: record
    valid: boolean;
    index: index_t;
    slot: slot_t;
  end;

  bank_stage_t: record
    active: boolean;
    row: row_t;
    hit: boolean;
    way: way_t;
    ok: array [port_t] of boolean;
  end;

  stage_t: record
    replay: boolean;
    member: array [port_t] of member_t;
    bank: array [bank_t] of bank_stage_t;
    complete: array [port_t] of boolean;
    missed: array [port_t] of array [bank_t] of boolean;
  end;

  fill_phase_t: enum { F_IDLE, F_DRAIN, F_GO, F_START, F_READ, F_WRITE, F_DONE };

  share_t: array [bank_t] of array [group_t] of boolean;

  fill_rec_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    data: share_t;
  end;

  victim_rec_t: record
    present: boolean;
    valid: boolean;
    line: line_t;
    dirty: boolean;
    data: share_t;
  end;

  evict_rec_t: record
    valid: boolean;
    line: line_t;
    data: share_t;
  end;

  tag_rec_t: record
    valid: boolean;
    line: line_t;
  end;

var
  slot: array [slot_t] of slot_rec_t;
  older: array [handle_t] of array [handle_t] of boolean;
  releasing: slot_vector_t;
  can_enter: array [port_t] of boolean;
  live: 0..HANDLES;
  slot_new: slot_vector_t;
  mirror: array [slot_t] of access_t;

  lane: array [port_t] of array [index_t] of lane_rec_t;
  write_pointer: array [port_t] of index_t;
  held: array [0..HELD_DEPTH-1] of held_rec_t;
  held_count: 0..HELD_DEPTH;

  replay: replay_state_t;
  replay_entry: held_rec_t;

  stage2: stage_t;
  stage3: stage_t;
  stage4: stage_t;
  stage5: stage_t;
  stage6: stage_t;
  window: array [bank_t] of array [line_t] of window_t;

  tag: array [way_t] of tag_rec_t;
  -- the fill reads the OR of the banks' dirty flops of a way, so one bit per way stands for them
  dirty: array [way_t] of boolean;
  data: array [bank_t] of array [way_t] of array [group_t] of boolean;

  fill_phase: fill_phase_t;
  fill_register: fill_rec_t;
  fill_done_line: line_t;
  victim: victim_rec_t;
  evict_buffer: evict_rec_t;

  owed: array [line_t] of 0..OWED_DEPTH;

  memory: array [row_t] of array [group_t] of boolean;
  shadow: array [row_t] of array [group_t] of boolean;
  watched_row: row_t;
  watched_group: group_t;

-- address helpers

function bank_of(r: row_t): bank_t;
begin
  return r % BANKS;
end;

function line_of(r: row_t): line_t;
begin
  return r / BANKS;
end;

function group_of(k: part_t): group_t;
begin
  return (k = 0) ? 1 : 0;
end;

function uses_part(a: access_t; k: part_t): boolean;
begin
  return k = 0 | a.split;
end;

function row_of(a: access_t; k: part_t): row_t;
begin
  return a.row0 + k;
end;

function uses_bank(a: access_t; b: bank_t): boolean;
begin
  return exists k: part_t do uses_part(a, k) & bank_of(row_of(a, k)) = b end;
end;

function part_in(a: access_t; b: bank_t): part_t;
begin
  return (bank_of(a.row0) = b) ? 0 : 1;
end;

function row_in(a: access_t; b: bank_t): row_t;
begin
  return row_of(a, part_in(a, b));
end;

-- data is kept for one watched byte group only, which each start state picks; every other
-- group stays false, and a check on the watched group stands for every group
function watched(a: access_t; k: part_t): boolean;
begin
  return uses_part(a, k) & row_of(a, k) = watched_row & group_of(k) = watched_group;
end;

function touches_line(a: access_t; l: line_t): boolean;
begin
  return exists k: part_t do uses_part(a, k) & line_of(row_of(a, k)) = l end;
end;

-- clash on the compare key (bank here) with overlapping byte groups
function key_clash(a: access_t; c: access_t): boolean;
begin
  return exists b: bank_t do
    uses_bank(a, b) & uses_bank(c, b) & part_in(a, b) = part_in(c, b)
  end;
end;

-- the same bytes of the same row, and at least one store
function true_clash(a: access_t; c: access_t): boolean;
begin
  return (a.store | c.store) & exists b: bank_t do
    uses_bank(a, b) & uses_bank(c, b) & part_in(a, b) = part_in(c, b) & row_in(a, b) = row_in(c, b)
  end;
end;

function same_row(a: access_t; c: access_t; b: bank_t): boolean;
begin
  return uses_bank(a, b) & uses_bank(c, b) & row_in(a, b) = row_in(c, b);
end;

-- handles: slots first, then lane entries
function lane_handle(p: port_t; i: index_t): handle_t;
begin
  return SLOTS + p * LANE_DEPTH + i;
end;

function handle_live(h: handle_t): boolean;
begin
  if h < SLOTS then
    return slot[h].valid;
  end;
  return lane[(h - SLOTS) / LANE_DEPTH][(h - SLOTS) % LANE_DEPTH].state != L_FREE;
end;

procedure clear_handle(h: handle_t);
begin
  for j: handle_t do
    older[h][j] := false;
    older[j][h] := false;
  end;
end;

function live_count(): 0..HANDLES;
var
  n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if handle_live(h) then n := n + 1; end;
  end;
  return n;
end;

function port_of_slot(s: slot_t): port_t;
begin
  return s % PORTS;
end;

function head_eligible(): boolean;
begin
  if held_count = 0 then
    return false;
  end;
  alias e: lane[held[0].port][held[0].index] do
    return e.state = L_HELD & forall l: line_t do !e.missing[l] end;
  end;
end;

function any_eligible(): boolean;
begin
  return exists p: port_t do exists i: index_t do
    lane[p][i].state = L_HELD & forall l: line_t do !lane[p][i].missing[l] end
  end end;
end;

function in_flight(): boolean;
begin
  return replay != R_IDLE | exists p: port_t do exists i: index_t do
    lane[p][i].state = L_FLIGHT | lane[p][i].state = L_DONE | lane[p][i].state = L_FAIL
  end end;
end;

-- release loop

function release_vector(): slot_vector_t;
var
  stop: boolean;
  ready: slot_vector_t;
  cand: slot_vector_t;
  granted: slot_vector_t;
  result: slot_vector_t;
  any_load: boolean;
  leader: slot_or_none_t;
begin
  stop := held_count > 0 | replay != R_IDLE | fill_phase != F_IDLE;
  for s: slot_t do
    ready[s] := !stop & slot[s].valid
                & forall j: slot_t do !slot[s].blk[j] end
                & lane[port_of_slot(s)][write_pointer[port_of_slot(s)]].state = L_FREE;
  end;

  any_load := exists s: slot_t do ready[s] & !slot[s].access.store end;
  for s: slot_t do
    cand[s] := ready[s] & (slot[s].access.store = !any_load);
    granted[s] := cand[s];
  end;

  for b: bank_t do
    leader := SLOTS;
    for s: slot_t do
      if cand[s] & uses_bank(slot[s].access, b)
         & !exists j: slot_t do j != s & cand[j] & uses_bank(slot[j].access, b) & older[j][s] end then
        leader := s;
      end;
    end;
    if leader != SLOTS then
      for s: slot_t do
        if cand[s] & uses_bank(slot[s].access, b) & !same_row(slot[s].access, slot[leader].access, b) then
          granted[s] := false;
        end;
      end;
    end;
  end;

  for s: slot_t do
    result[s] := granted[s]
                 & !exists j: slot_t do
                      j != s & granted[j] & port_of_slot(j) = port_of_slot(s) & older[j][s]
                    end;
  end;
  return result;
end;

function entry_slot(p: port_t): slot_or_none_t;
begin
  for s: slot_t do
    if port_of_slot(s) = p & (!slot[s].valid | releasing[s]) then
      return s;
    end;
  end;
  return SLOTS;
end;

-- the accesses that a port can present: 1 load of the upper group of row 1, 2 load split from
-- row 1 across the two lines, 3 store to the upper group of row 1, 4 store split from row 1,
-- 5 store split from row 0 inside line 0, 6 store to the upper group of row 3, which clashes
-- falsely with the first four
function decode(d: descriptor_t): access_t;
var
  a: access_t;
begin
  switch d
  case 1: a.store := false; a.row0 := 1; a.split := false;
  case 2: a.store := false; a.row0 := 1; a.split := true;
  case 3: a.store := true; a.row0 := 1; a.split := false;
  case 4: a.store := true; a.row0 := 1; a.split := true;
  case 5: a.store := true; a.row0 := 0; a.split := true;
  else a.store := true; a.row0 := 3; a.split := false;
  end;
  for k: part_t do
    if watched(a, k) then
      if a.store then
        a.data[k] := !shadow[row_of(a, k)][group_of(k)];
      else
        a.data[k] := shadow[row_of(a, k)][group_of(k)];
      end;
    else
      a.data[k] := false;
    end;
  end;
  return a;
end;

procedure clear_stage(var st: stage_t);
begin
  undefine st;
  st.replay := false;
  for p: port_t do
    st.member[p].valid := false;
  end;
  for b: bank_t do
    st.bank[b].active := false;
  end;
end;

function member_in(st: stage_t; p: port_t; b: bank_t): boolean;
begin
  return st.member[p].valid & uses_bank(lane[p][st.member[p].index].access, b);
end;

-- the two byte groups that loads read: the upper group of row 1 and the lower group of row 2
ruleset place: 0..1 do
startstate
begin
  watched_row := 1 + place;
  watched_group := 1 - place;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
    releasing[s] := false;
    slot_new[s] := false;
    can_enter[s % PORTS] := true;
    undefine mirror[s];
  end;
  for h: handle_t do
    for j: handle_t do
      older[h][j] := false;
    end;
  end;
  for p: port_t do
    for i: index_t do
      undefine lane[p][i];
      lane[p][i].state := L_FREE;
    end;
    write_pointer[p] := 0;
  end;
  undefine held;
  held_count := 0;
  live := 0;
  replay := R_IDLE;
  undefine replay_entry;
  clear_stage(stage2);
  clear_stage(stage3);
  clear_stage(stage4);
  clear_stage(stage5);
  clear_stage(stage6);
  for b: bank_t do
    for l: line_t do
      window[b][l] := 0;
    end;
    for w: way_t do
      for g: group_t do
        data[b][w][g] := false;
      end;
    end;
  end;
  for w: way_t do
    undefine tag[w];
    tag[w].valid := false;
    dirty[w] := false;
  end;
  for l: line_t do
    owed[l] := 0;
  end;
  fill_phase := F_IDLE;
  undefine fill_register;
  fill_register.valid := false;
  undefine fill_done_line;
  undefine victim;
  undefine evict_buffer;
  evict_buffer.valid := false;
  for r: row_t do
    for g: group_t do
      memory[r][g] := false;
      shadow[r][g] := false;
    end;
  end;
end;
end;

ruleset request0: descriptor_t; request1: descriptor_t do
rule "clock"
  (request0 != 0 -> can_enter[0])
  & (request1 != 0 -> can_enter[1])
  & live + (request0 != 0 ? 1 : 0) + (request1 != 0 ? 1 : 0) <= MAX_LIVE
==>
var
  complete4: array [port_t] of boolean;
  next3: stage_t;
  next4: stage_t;
  next5: stage_t;
  new_record: array [bank_t] of array [line_t] of boolean;
  written: array [port_t] of array [bank_t] of boolean;
  value: boolean;
  start_replay: boolean;
  take_fill: boolean;
  drained: boolean;
  wrote_slot: slot_vector_t;
  request: descriptor_t;
  s: slot_or_none_t;
  p: port_t;
  i: index_t;
  h: handle_t;
  cancel: boolean;
  first: slot_or_none_t;
  incomplete: boolean;
begin
  -- decisions on the registered state
  start_replay := replay = R_IDLE & head_eligible() & fill_phase = F_IDLE;
  if FAULT_ANY_ELIGIBLE_BLOCKS_FILL then
    take_fill := fill_phase = F_IDLE & fill_register.valid & replay = R_IDLE & !any_eligible();
  else
    take_fill := fill_phase = F_IDLE & fill_register.valid & replay = R_IDLE & !head_eligible();
  end;
  drained := FAULT_NO_DRAIN | !in_flight();

  cover "a younger held entry is eligible behind the held head"
    held_count > 1 & !head_eligible() & any_eligible();
  cover "a taken fill waits for accesses in flight"
    fill_phase = F_DRAIN & in_flight();
  cover "a port waits for its full lane"
    held_count = 0 & replay = R_IDLE & fill_phase = F_IDLE
    & exists t: slot_t do
        slot[t].valid & (forall j: slot_t do !slot[t].blk[j] end)
        & lane[port_of_slot(t)][write_pointer[port_of_slot(t)]].state != L_FREE
      end;

  -- fill reads see the macros, flops and lanes as they stood before this edge
  if fill_phase = F_START then
    alias f: fill_register do
      victim.present := exists w: way_t do tag[w].valid & tag[w].line = f.line end;
      victim.valid := tag[f.way].valid;
      if tag[f.way].valid then
        victim.line := tag[f.way].line;
        for b: bank_t do
          victim.data[b] := data[b][f.way];
        end;
      end;
    end;
  elsif fill_phase = F_READ then
    victim.dirty := dirty[fill_register.way];
  elsif fill_phase = F_WRITE & !victim.present & victim.valid then
    for q: port_t do
      for k: index_t do
        alias y: lane[q][k] do
          if (y.state = L_FLIGHT | y.state = L_DONE | y.state = L_FAIL)
             & y.access.store & touches_line(y.access, victim.line) then
            error "fill replaces a line with a store in flight";
          end;
        end;
      end;
    end;
  end;

  for q: port_t do
    complete4[q] := stage4.member[q].valid
                    & forall b: bank_t do stage4.bank[b].active -> stage4.bank[b].ok[q] end;
  end;

  -- c3: tag read of the released group
  clear_stage(next3);
  next3.replay := stage2.replay;
  next3.member := stage2.member;
  for b: bank_t do
    first := SLOTS;
    for q: port_t do
      if member_in(stage2, q, b) then
        if mirror[stage2.member[q].slot] != lane[q][stage2.member[q].index].access then
          error "bank reads a stale mirror";
        end;
        if first = SLOTS | stage2.member[q].slot < first then
          first := stage2.member[q].slot;
        end;
      end;
    end;
    cover "two accesses share one bank group"
      forall q: port_t do member_in(stage2, q, b) end;
    if first != SLOTS then
      next3.bank[b].active := true;
      next3.bank[b].row := row_in(mirror[first], b);
      for q: port_t do
        if member_in(stage2, q, b) then
          if row_in(lane[q][stage2.member[q].index].access, b) != next3.bank[b].row then
            error "members of one bank group are on different rows";
          end;
          if lane[q][stage2.member[q].index].access.store != mirror[first].store then
            error "members of one bank group are of different kinds";
          end;
        end;
      end;
      next3.bank[b].hit := false;
      for w: way_t do
        if tag[w].valid & tag[w].line = line_of(next3.bank[b].row) then
          next3.bank[b].hit := true;
          next3.bank[b].way := w;
        end;
      end;
    end;
  end;

  -- c4: hit and cancel, ok_out
  clear_stage(next4);
  next4.replay := stage3.replay;
  next4.member := stage3.member;
  for b: bank_t do
    if stage3.bank[b].active then
      next4.bank[b] := stage3.bank[b];
      incomplete := stage4.bank[b].active & stage4.bank[b].row = stage3.bank[b].row
                    & exists q: port_t do member_in(stage4, q, b) & !complete4[q] end;
      cancel := !stage3.replay & !FAULT_NO_CANCEL
                & (window[b][line_of(stage3.bank[b].row)] > 0 | incomplete);
      cover "a younger access that hits is cancelled" cancel & stage3.bank[b].hit;
      for q: port_t do
        next4.bank[b].ok[q] := !member_in(stage3, q, b) | (stage3.bank[b].hit & !cancel);
      end;
    end;
  end;

  -- c5: exchange of hits, data read or write, dirty set, window record
  clear_stage(next5);
  next5.replay := stage4.replay;
  next5.member := stage4.member;
  for b: bank_t do
    for l: line_t do
      new_record[b][l] := false;
    end;
    for q: port_t do
      written[q][b] := false;
    end;
  end;
  for q: port_t do
    if stage4.member[q].valid then
      next5.complete[q] := complete4[q];
      for b: bank_t do
        next5.missed[q][b] := member_in(stage4, q, b) & !stage4.bank[b].hit;
      end;
    end;
  end;

  for b: bank_t do
    if stage4.bank[b].active then
      alias st: stage4.bank[b] do
        for q: port_t do
          if member_in(stage4, q, b) then
            alias a: lane[q][stage4.member[q].index].access do
              if st.hit & a.store then
                if (FAULT_NO_HIT_EXCHANGE & st.ok[q]) | (!FAULT_NO_HIT_EXCHANGE & complete4[q]) then
                  data[b][st.way][group_of(part_in(a, b))] := a.data[part_in(a, b)];
                  dirty[st.way] := true;
                  written[q][b] := true;
                end;
              end;
              if st.hit & !a.store & complete4[q] then
                cover "a load returns the watched group" watched(a, part_in(a, b));
                value := data[b][st.way][group_of(part_in(a, b))];
                if value != a.data[part_in(a, b)] then
                  error "load does not return the last older store's data";
                end;
              end;
              if !complete4[q] then
                new_record[b][line_of(st.row)] := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  for q: port_t do
    if stage4.member[q].valid then
      alias e: lane[q][stage4.member[q].index] do
        cover "a store writes in both banks" forall b: bank_t do written[q][b] end;
        if e.access.store
           & !((forall b: bank_t do uses_bank(e.access, b) -> written[q][b] end)
               | (forall b: bank_t do !written[q][b] end)) then
          error "store writes only some of its rows";
        end;
        if complete4[q] then
          h := lane_handle(q, stage4.member[q].index);
          for j: handle_t do
            if older[j][h] then
              if j < SLOTS then
                if slot[j].valid & true_clash(slot[j].access, e.access) then
                  error "access completes ahead of an older clashing access in a slot";
                end;
              else
                alias y: lane[(j - SLOTS) / LANE_DEPTH][(j - SLOTS) % LANE_DEPTH] do
                  if (y.state = L_FLIGHT | y.state = L_FAIL | y.state = L_HELD)
                     & true_clash(y.access, e.access) then
                    error "access completes ahead of an older clashing access that is held";
                  end;
                end;
              end;
            end;
          end;
          e.state := L_DONE;
        else
          e.state := L_FAIL;
        end;
      end;
    end;
  end;

  for b: bank_t do
    for l: line_t do
      if new_record[b][l] then
        window[b][l] := WINDOW;
      elsif window[b][l] > 0 then
        window[b][l] := window[b][l] - 1;
      end;
    end;
  end;

  -- edge 7: lsu_req takes the outcomes, lower port first
  for q: port_t do
    if stage6.member[q].valid then
      i := stage6.member[q].index;
      alias e: lane[q][i] do
        if stage6.replay then
          if held_count = 0 | held[0].port != q | held[0].index != i | replay != R_FLIGHT then
            error "replay outcome for an entry that is not the held head";
          end;
          replay := R_IDLE;
          undefine replay_entry;
        end;
        cover "a replayed access completes" stage6.replay & stage6.complete[q];
        if stage6.complete[q] then
          if e.state != L_DONE then
            error "complete outcome for an entry that did not complete";
          end;
          e.state := L_FREE;
          undefine e.access;
          undefine e.missing;
          clear_handle(lane_handle(q, i));
          if stage6.replay then
            for k: 0..HELD_DEPTH-2 do
              if k + 1 < held_count then
                held[k] := held[k + 1];
              else
                undefine held[k];
              end;
            end;
            undefine held[HELD_DEPTH-1];
            held_count := held_count - 1;
          end;
        else
          if e.state != L_FAIL then
            error "failed outcome for an entry that completed";
          end;
          e.state := L_HELD;
          for l: line_t do
            e.missing[l] := false;
          end;
          for b: bank_t do
            if stage6.missed[q][b] then
              e.missing[line_of(row_in(e.access, b))] := true;
            end;
          end;
          -- the replay request; the miss port itself is the other model's subject, and here
          -- requests for a line beyond OWED_DEPTH are answered by the fills already owed
          for l: line_t do
            if e.missing[l] & owed[l] < OWED_DEPTH then
              owed[l] := owed[l] + 1;
            end;
          end;
          if !stage6.replay then
            if held_count = HELD_DEPTH then
              error "held queue overflows";
            end;
            held[held_count].port := q;
            held[held_count].index := i;
            held_count := held_count + 1;
          end;
        end;
      end;
    end;
  end;

  stage6 := stage5;
  stage5 := next5;
  stage4 := next4;
  stage3 := next3;

  -- the mirror is dead once c3 has read it
  for q: port_t do
    if stage2.member[q].valid then
      undefine mirror[stage2.member[q].slot];
    end;
  end;

  -- mirrors capture the slot bus as it stood in this cycle
  for t: slot_t do
    if slot_new[t] then
      if t = 0 & replay = R_DRIVE then
        mirror[0] := lane[replay_entry.port][replay_entry.index].access;
      elsif slot[t].valid then
        mirror[t] := slot[t].access;
      else
        undefine mirror[t];
      end;
    end;
  end;

  -- edge 2: release registers, lane entries written, slots freed
  clear_stage(stage2);
  if replay = R_RELEASE then
    alias e: lane[replay_entry.port][replay_entry.index] do
      if e.state != L_HELD then
        error "replay of an entry that is not held";
      end;
      e.state := L_FLIGHT;
      undefine e.missing;
    end;
    stage2.replay := true;
    stage2.member[replay_entry.port].valid := true;
    stage2.member[replay_entry.port].index := replay_entry.index;
    stage2.member[replay_entry.port].slot := 0;
  else
    stage2.replay := false;
    for t: slot_t do
      if releasing[t] then
        p := port_of_slot(t);
        i := write_pointer[p];
        if lane[p][i].state != L_FREE then
          error "release into a lane entry that is not free";
        end;
        lane[p][i].state := L_FLIGHT;
        lane[p][i].access := slot[t].access;
        h := lane_handle(p, i);
        for j: handle_t do
          older[h][j] := older[t][j];
          older[j][h] := older[j][t];
        end;
        older[h][h] := false;
        clear_handle(t);
        write_pointer[p] := (i + 1) % LANE_DEPTH;
        stage2.member[p].valid := true;
        stage2.member[p].index := i;
        stage2.member[p].slot := t;
        undefine slot[t];
        slot[t].valid := false;
        for n: slot_t do
          if n != t & slot[n].valid then
            slot[n].blk[t] := false;
          end;
        end;
      end;
    end;
  end;

  -- edge 1: new accesses enter their slots, lower port older
  for t: slot_t do
    wrote_slot[t] := false;
  end;
  for q: port_t do
    request := (q = 0) ? request0 : request1;
    if request != 0 then
      s := SLOTS;
      for t: slot_t do
        if s = SLOTS & port_of_slot(t) = q & !slot[t].valid then
          s := t;
        end;
      end;
      if s = SLOTS then
        error "no slot for an accepted request";
      end;
      slot[s].access := decode(request);
      for k: part_t do
        if slot[s].access.store & watched(slot[s].access, k) then
          shadow[row_of(slot[s].access, k)][group_of(k)] := slot[s].access.data[k];
        end;
      end;
      cover "slot 0 is written while a replay holds its mirror"
        s = 0 & (replay = R_DRIVE | replay = R_RELEASE);
      for j: slot_t do
        slot[s].blk[j] := j != s & slot[j].valid & !FAULT_NO_BLOCK
                          & key_clash(slot[j].access, slot[s].access)
                          & (slot[j].access.store | slot[s].access.store);
        cover "a false clash blocks an access"
          slot[s].blk[j] & !true_clash(slot[j].access, slot[s].access);
        if j != s & slot[j].valid then
          slot[j].blk[s] := false;
        end;
      end;
      for j: handle_t do
        older[j][s] := j != s & handle_live(j);
        older[s][j] := false;
      end;
      slot[s].valid := true;
      wrote_slot[s] := true;
    end;
  end;

  -- replay sequence
  if replay = R_DRIVE then
    replay := R_RELEASE;
  elsif replay = R_RELEASE then
    replay := R_RECAPTURE;
  elsif replay = R_RECAPTURE then
    replay := R_FLIGHT;
  elsif start_replay then
    replay := R_DRIVE;
    replay_entry := held[0];
  end;

  -- slot_new for the next cycle; slot 0 carries the replay in R_DRIVE, keeps it through
  -- the replay's release, and is taken back one cycle later
  for t: slot_t do
    slot_new[t] := wrote_slot[t];
  end;
  if replay = R_DRIVE | replay = R_RECAPTURE then
    slot_new[0] := true;
  elsif replay = R_RELEASE & !FAULT_REPLAY_MIRROR_OVERWRITE then
    slot_new[0] := false;
  end;

  -- the miss handler takes an eviction one cycle after it is offered; a slow evict_ready is
  -- the other model's subject
  if evict_buffer.valid then
    for b: bank_t do
      for g: group_t do
        memory[evict_buffer.line * BANKS + b][g] := evict_buffer.data[b][g];
      end;
    end;
    undefine evict_buffer;
    evict_buffer.valid := false;
  end;

  -- fill: drain, fill_go, victim read, write, fill_done
  switch fill_phase
  case F_IDLE:
    if take_fill then
      fill_phase := F_DRAIN;
    end;
  case F_DRAIN:
    if drained then
      fill_phase := F_GO;
    end;
  case F_GO:
    fill_phase := F_START;
  case F_START:
    fill_phase := F_READ;
  case F_READ:
    fill_phase := F_WRITE;
  case F_WRITE:
    alias f: fill_register do
      if !victim.present then
        if victim.valid & victim.dirty & !FAULT_DROP_DIRTY_VICTIM then
          cover "a dirty victim is evicted" true;
          if evict_buffer.valid then
            error "eviction overwrites the evict buffer";
          end;
          evict_buffer.valid := true;
          evict_buffer.line := victim.line;
          evict_buffer.data := victim.data;
        end;
        tag[f.way].valid := true;
        tag[f.way].line := f.line;
        for b: bank_t do
          data[b][f.way] := f.data[b];
        end;
        dirty[f.way] := false;
      end;
      fill_done_line := f.line;
      undefine fill_register;
      fill_register.valid := false;
    end;
    undefine victim;
    fill_phase := F_DONE;
  case F_DONE:
    for q: port_t do
      for k: index_t do
        if lane[q][k].state = L_HELD then
          lane[q][k].missing[fill_done_line] := false;
        end;
      end;
    end;
    undefine fill_done_line;
    fill_phase := F_IDLE;
  end;

  releasing := release_vector();
  for q: port_t do
    can_enter[q] := entry_slot(q) != SLOTS;
  end;
  live := live_count();
end;
end;

-- the miss handler acts between two edges, and the block sees the result at the next edge;
-- fill_ready is the fill register and the evict buffer both empty, and the fill carries
-- memory as it stands at the handshake, which the miss port rules make equal to what the
-- handler read when it took the request
ruleset l: line_t; w: way_t do
rule "fill handshake"
  !fill_register.valid & !evict_buffer.valid & owed[l] > 0
==>
begin
  owed[l] := owed[l] - 1;
  fill_register.valid := true;
  fill_register.line := l;
  fill_register.way := w;
  for b: bank_t do
    for g: group_t do
      fill_register.data[b][g] := memory[l * BANKS + b][g];
    end;
  end;
end;
end;
