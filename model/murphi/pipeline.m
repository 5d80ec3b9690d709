-- -----------------------------------------------------------------------------
-- pipeline.m : cycle model of one bank pipeline and tracker
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  HOST_COUNT    : 2;
  LINE_COUNT    : 2;
  WAY_COUNT     : 1;
  TRACKER_DEPTH : 5;
  INPUT_DEPTH   : 1;
  SNP_CREDITS   : 1;    -- slots of the top's message buffer
  REL_CREDITS   : 1;    -- slots of the top's release buffer
  NEW_FREE      : 3;    -- free entries a new request needs
  REPLAY_FREE   : 2;    -- free entries a replay needs

-- =============================================================================
-- Types
-- =============================================================================

type
  host_t        : scalarset(HOST_COUNT);
  line_t        : scalarset(LINE_COUNT);
  way_t         : 0..WAY_COUNT-1;
  entry_index_t : 0..TRACKER_DEPTH-1;
  entry_count_t : 0..TRACKER_DEPTH;
  queue_index_t : 0..INPUT_DEPTH-1;
  queue_count_t : 0..INPUT_DEPTH;

  dir_t   : enum { DIR_I, DIR_S, DIR_O, DIR_M };
  class_t : enum { RD_SHARED, RD_OWN, RD_CUR, INVALIDATE, CLEAN_EVICT };
  kind_t  : enum { ENTRY_REQUEST, ENTRY_VICTIM };

  -- PARKED waits for its predecessor, WAITER for a way of the set,
  -- ISSUED is in R or D, RESOLVED has passed D
  phase_t : enum { PARKED, WAITER, ISSUED, RESOLVED };

  mask_t : array[host_t] of boolean;

  way_rec_t : record
    line    : line_t;
    state   : dir_t;
    sharers : mask_t;
  end;

  set_t : array[way_t] of way_rec_t;

  request_t : record
    host  : host_t;
    line  : line_t;
    class : class_t;
  end;

  entry_t : record
    kind        : kind_t;
    line        : line_t;
    host        : host_t;
    class       : class_t;
    phase       : phase_t;
    predecessor : entry_index_t;
    wake        : boolean;
    held        : boolean;
    held_way    : way_t;
    message     : boolean;
    pending     : mask_t;
  end;

  lookup_stage_t : record
    valid    : boolean;
    entry    : entry_index_t;
    snapshot : set_t;
  end;

  write_stage_t : record
    valid        : boolean;
    write        : boolean;
    write_way    : way_t;
    write_data   : way_rec_t;
    victim       : boolean;
    victim_line  : line_t;
    victim_mask  : mask_t;
  end;

  bank_t : record
    even         : boolean;
    queue        : array[queue_index_t] of request_t;
    queue_count  : queue_count_t;
    entry        : array[entry_index_t] of entry_t;
    live_count   : entry_count_t;
    replay_valid : boolean;
    replay_entry : entry_index_t;
    last_lookup  : boolean;
    stage_r      : lookup_stage_t;
    stage_d      : lookup_stage_t;
    stage_w      : write_stage_t;
    ways         : set_t;
    snp_credits  : 0..SNP_CREDITS;
    rel_credits  : 0..REL_CREDITS;
  end;

  -- Occupancy of the top's message and release buffers
  outside_t : record
    top_messages : 0..SNP_CREDITS;
    top_releases : 0..REL_CREDITS;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  bank    : bank_t;
  outside : outside_t;

-- =============================================================================
-- Masks and directory
-- =============================================================================

function mask_none() : mask_t;
var result : mask_t;
begin
  for h : host_t do
    result[h] := false;
  endfor;
  return result;
end;

function mask_of(requester : host_t) : mask_t;
var result : mask_t;
begin
  result := mask_none();
  result[requester] := true;
  return result;
end;

function mask_without(mask : mask_t; requester : host_t) : mask_t;
var result : mask_t;
begin
  result := mask;
  result[requester] := false;
  return result;
end;

function mask_empty(mask : mask_t) : boolean;
begin
  return forall h : host_t do !mask[h] endforall;
end;

function mask_count(mask : mask_t) : 0..HOST_COUNT;
var total : 0..HOST_COUNT;
begin
  total := 0;
  for h : host_t do
    if mask[h] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function owned(state : dir_t) : boolean;
begin
  return state = DIR_M | state = DIR_O;
end;

function invalid_way() : way_rec_t;
var result : way_rec_t;
begin
  result.state   := DIR_I;
  result.sharers := mask_none();
  undefine result.line;
  return result;
end;

function live(var state : bank_t; e : entry_index_t) : boolean;
begin
  return e < state.live_count;
end;

-- A request earlier than entry e on its line has not yet left
function earlier_request_live(var state : bank_t; e : entry_index_t) : boolean;
begin
  return exists f : entry_index_t do
    f < e & state.entry[f].kind = ENTRY_REQUEST & state.entry[f].line = state.entry[e].line
  endexists;
end;

-- =============================================================================
-- Stage D
-- =============================================================================

-- Victim choice: an invalid way, else the fewest sharers, else the lowest way
procedure choose_victim(var state : bank_t; e : entry_index_t; var snapshot : set_t;
                        var found : boolean; var victim : way_t);
var excluded   : array[way_t] of boolean;
    best_count : 0..HOST_COUNT;
begin
  for w : way_t do
    excluded[w] := exists f : entry_index_t do
      f != e & live(state, f) & state.entry[f].held & state.entry[f].held_way = w
    endexists;
  endfor;

  found := false;
  for w : way_t do
    if !found & !excluded[w] & snapshot[w].state = DIR_I then
      found  := true;
      victim := w;
    endif;
  endfor;
  if found then
    return;
  endif;

  best_count := HOST_COUNT;
  for w : way_t do
    if !excluded[w] then
      if !found | mask_count(snapshot[w].sharers) < best_count then
        found      := true;
        victim     := w;
        best_count := mask_count(snapshot[w].sharers);
      endif;
    endif;
  endfor;
end;

-- Action table; records the outcome in entry e and fills stage W
procedure decide(var now : bank_t; e : entry_index_t; retiring_any : boolean);
var snapshot  : set_t;
    request   : entry_t;
    hit       : boolean;
    hit_way   : way_t;
    found     : boolean;
    victim    : way_t;
    chosen    : way_rec_t;
    targets   : mask_t;
begin
  snapshot := now.stage_d.snapshot;
  request  := now.entry[e];
  targets  := mask_none();

  if snapshot != now.ways then
    error "lookup read a stale set";
  endif;

  bank.stage_w.valid  := true;
  bank.stage_w.write  := false;
  bank.stage_w.victim := false;
  undefine bank.stage_w.write_way;
  undefine bank.stage_w.write_data;
  undefine bank.stage_w.victim_line;
  undefine bank.stage_w.victim_mask;

  hit := false;
  for w : way_t do
    if snapshot[w].state != DIR_I & snapshot[w].line = request.line then
      hit     := true;
      hit_way := w;
    endif;
  endfor;

  bank.entry[e].held := false;
  undefine bank.entry[e].held_way;

  if !hit then
    if request.class = RD_SHARED | request.class = RD_OWN then
      choose_victim(now, e, snapshot, found, victim);
      if !found then
        -- A retirement in this cycle must not be missed by a new waiter
        bank.entry[e].phase := WAITER;
        bank.entry[e].wake  := retiring_any;
        bank.stage_w.valid  := false;
        return;
      endif;
      if snapshot[victim].state != DIR_I then
        if exists f : entry_index_t do
             live(now, f) & now.entry[f].line = snapshot[victim].line
           endexists then
          error "victim line has a live entry";
        endif;
        bank.stage_w.victim      := true;
        bank.stage_w.victim_line := snapshot[victim].line;
        bank.stage_w.victim_mask := snapshot[victim].sharers;
      endif;
      chosen.line    := request.line;
      chosen.sharers := mask_of(request.host);
      if request.class = RD_SHARED then
        chosen.state := DIR_S;
      else
        chosen.state := DIR_M;
      endif;
      bank.stage_w.write      := true;
      bank.stage_w.write_way  := victim;
      bank.stage_w.write_data := chosen;
      bank.entry[e].held      := true;
      bank.entry[e].held_way  := victim;
    endif;
  else
    chosen := snapshot[hit_way];
    switch request.class
    case RD_SHARED:
      if owned(chosen.state) then
        targets := mask_without(chosen.sharers, request.host);
      endif;
      chosen.state := DIR_S;
      chosen.sharers[request.host] := true;
    case RD_OWN:
      targets := mask_without(chosen.sharers, request.host);
      chosen.state   := DIR_M;
      chosen.sharers := mask_of(request.host);
    case RD_CUR:
      if owned(chosen.state) then
        targets := mask_without(chosen.sharers, request.host);
      endif;
    case INVALIDATE:
      targets := mask_without(chosen.sharers, request.host);
      chosen  := invalid_way();
    case CLEAN_EVICT:
      chosen.sharers[request.host] := false;
      if mask_empty(chosen.sharers) then
        chosen := invalid_way();
      endif;
    endswitch;
    bank.stage_w.write      := true;
    bank.stage_w.write_way  := hit_way;
    bank.stage_w.write_data := chosen;
    bank.entry[e].held      := true;
    bank.entry[e].held_way  := hit_way;
  endif;

  bank.entry[e].phase   := RESOLVED;
  bank.entry[e].wake    := false;
  bank.entry[e].message := !mask_empty(targets);
  bank.entry[e].pending := targets;
  undefine bank.entry[e].host;
  undefine bank.entry[e].class;
end;

-- =============================================================================
-- Tracker
-- =============================================================================

procedure clear_entry(e : entry_index_t);
begin
  undefine bank.entry[e];
end;

procedure new_entry(e : entry_index_t; kind : kind_t; l : line_t);
begin
  undefine bank.entry[e];
  bank.entry[e].kind    := kind;
  bank.entry[e].line    := l;
  bank.entry[e].wake    := false;
  bank.entry[e].held    := false;
  bank.entry[e].message := false;
  bank.entry[e].pending := mask_none();
end;

-- A woken successor keeps its line's way excluded until its own stage D,
-- as long as the predecessor left the line valid. Without this, a lookup of
-- another line can evict the line while the successor waits, and the replay
-- then runs beside the victim entry.
procedure inherit_way(var now : bank_t; var written : set_t;
                      successor : entry_index_t; gone : entry_index_t);
begin
  if now.entry[gone].held & written[now.entry[gone].held_way].state != DIR_I then
    bank.entry[successor].held     := true;
    bank.entry[successor].held_way := now.entry[gone].held_way;
  endif;
end;

function remap(e : entry_index_t; gone : entry_index_t) : entry_index_t;
begin
  if e > gone then
    return e - 1;
  endif;
  return e;
end;

-- Entries stay in age order, oldest at 0, so removal shifts the younger ones
procedure remove_entry(gone : entry_index_t);
begin
  for e : entry_index_t do
    if e >= gone & e + 1 < bank.live_count then
      bank.entry[e] := bank.entry[e + 1];
    endif;
  endfor;
  clear_entry(bank.live_count - 1);
  bank.live_count := bank.live_count - 1;

  for e : entry_index_t do
    if e < bank.live_count & bank.entry[e].phase = PARKED & !isundefined(bank.entry[e].predecessor) then
      assert bank.entry[e].predecessor != gone "entry parked behind a retired entry";
      bank.entry[e].predecessor := remap(bank.entry[e].predecessor, gone);
    endif;
  endfor;
  if bank.replay_valid then
    bank.replay_entry := remap(bank.replay_entry, gone);
  endif;
  if bank.stage_r.valid then
    bank.stage_r.entry := remap(bank.stage_r.entry, gone);
  endif;
  if bank.stage_d.valid then
    bank.stage_d.entry := remap(bank.stage_d.entry, gone);
  endif;
end;

-- =============================================================================
-- Initial state
-- =============================================================================

startstate "reset"
  bank.even := true;
  undefine bank.queue;
  bank.queue_count := 0;
  undefine bank.entry;
  bank.live_count   := 0;
  bank.replay_valid := false;
  undefine bank.replay_entry;
  bank.last_lookup  := false;
  bank.stage_r.valid := false;
  undefine bank.stage_r.entry;
  undefine bank.stage_r.snapshot;
  bank.stage_d.valid := false;
  undefine bank.stage_d.entry;
  undefine bank.stage_d.snapshot;
  undefine bank.stage_w;
  bank.stage_w.valid := false;
  for w : way_t do
    bank.ways[w] := invalid_way();
  endfor;
  bank.snp_credits := SNP_CREDITS;
  bank.rel_credits := REL_CREDITS;

  outside.top_messages := 0;
  outside.top_releases := 0;
endstartstate;

-- =============================================================================
-- Outside the bank
-- =============================================================================

-- RD_CUR and CLEAN_EVICT take the same control paths as these three (a miss
-- without allocation, a hit with or without BISnp) and are left to the
-- message model, so the run stays within five minutes
function arrives(class : class_t) : boolean;
begin
  return class = RD_SHARED | class = RD_OWN | class = INVALIDATE;
end;

-- The router sends only with a queue credit
ruleset h : host_t; l : line_t; class : class_t do
  rule "router sends a request"
    bank.queue_count < INPUT_DEPTH & arrives(class)
  ==>
  begin
    bank.queue[bank.queue_count].host  := h;
    bank.queue[bank.queue_count].line  := l;
    bank.queue[bank.queue_count].class := class;
    bank.queue_count := bank.queue_count + 1;
  endrule;
endruleset;

-- Responses and credits take effect between two clock edges, which covers
-- every delay of the registers at the partition edge
ruleset e : entry_index_t; h : host_t do
  rule "host returns a BIRsp"
    live(bank, e) & bank.entry[e].phase = RESOLVED &
    bank.entry[e].pending[h] & !bank.entry[e].message
  ==>
  begin
    bank.entry[e].pending[h] := false;
  endrule;
endruleset;

rule "top frees a message slot"
  outside.top_messages > 0
==>
begin
  outside.top_messages := outside.top_messages - 1;
  bank.snp_credits     := bank.snp_credits + 1;
endrule;

rule "top frees a release slot"
  outside.top_releases > 0
==>
begin
  outside.top_releases := outside.top_releases - 1;
  bank.rel_credits     := bank.rel_credits + 1;
endrule;

-- =============================================================================
-- Clock
-- =============================================================================

rule "clock"
  true
==>
var now          : bank_t;
    written      : set_t;
    retiring     : array[entry_index_t] of boolean;
    retiring_any : boolean;
    next_free    : entry_count_t;
    snp_pick     : entry_count_t;
    rel_pick     : entry_count_t;
    e            : entry_index_t;
    youngest     : entry_count_t;
    free_count   : entry_count_t;
    candidate    : entry_count_t;
begin
  now := bank;
  for f : entry_index_t do
    retiring[f] := false;
  endfor;
  next_free := now.live_count;

  -- BISnp port, oldest flagged entry
  snp_pick := TRACKER_DEPTH;
  for f : entry_index_t do
    if snp_pick = TRACKER_DEPTH & live(now, f) & now.entry[f].phase = RESOLVED & now.entry[f].message then
      snp_pick := f;
    endif;
  endfor;
  if snp_pick < TRACKER_DEPTH & now.snp_credits > 0 then
    if earlier_request_live(now, snp_pick) then
      error "BISnp sent before an earlier request for its line left";
    endif;
    bank.entry[snp_pick].message := false;
    bank.snp_credits := bank.snp_credits - 1;
    outside.top_messages := outside.top_messages + 1;
  endif;

  -- Release port, oldest flagged entry with an empty pending mask
  rel_pick := TRACKER_DEPTH;
  for f : entry_index_t do
    if rel_pick = TRACKER_DEPTH & live(now, f) & now.entry[f].phase = RESOLVED &
       now.entry[f].kind = ENTRY_REQUEST & mask_empty(now.entry[f].pending) then
      rel_pick := f;
    endif;
  endfor;
  if rel_pick < TRACKER_DEPTH & now.rel_credits > 0 then
    if earlier_request_live(now, rel_pick) then
      error "request released ahead of an earlier one for its line";
    endif;
    retiring[rel_pick] := true;
    bank.rel_credits := bank.rel_credits - 1;
    outside.top_releases := outside.top_releases + 1;
  endif;

  -- Victim entries retire once sent and answered
  for f : entry_index_t do
    if live(now, f) & now.entry[f].kind = ENTRY_VICTIM & now.entry[f].phase = RESOLVED &
       !now.entry[f].message & mask_empty(now.entry[f].pending) then
      retiring[f] := true;
    endif;
  endfor;

  -- Wake-up of successors and set waiters; a held way is written only by
  -- its holder, so the set after this cycle's write shows what D left there
  written := now.ways;
  if now.stage_w.valid & now.stage_w.write then
    written[now.stage_w.write_way] := now.stage_w.write_data;
  endif;
  retiring_any := exists f : entry_index_t do retiring[f] endexists;
  for f : entry_index_t do
    if live(now, f) & !retiring[f] then
      if now.entry[f].phase = PARKED & !isundefined(now.entry[f].predecessor) then
        if retiring[now.entry[f].predecessor] then
          bank.entry[f].wake := true;
          inherit_way(now, written, f, now.entry[f].predecessor);
          undefine bank.entry[f].predecessor;
        endif;
      endif;
      if now.entry[f].phase = WAITER & retiring_any then
        bank.entry[f].wake := true;
      endif;
    endif;
  endfor;

  -- Stage W
  if now.stage_w.valid then
    if now.stage_w.write then
      bank.ways[now.stage_w.write_way] := now.stage_w.write_data;
    endif;
    if now.stage_w.victim then
      if next_free >= TRACKER_DEPTH then
        error "no free entry for a victim";
      endif;
      new_entry(next_free, ENTRY_VICTIM, now.stage_w.victim_line);
      bank.entry[next_free].phase   := RESOLVED;
      bank.entry[next_free].message := true;
      bank.entry[next_free].pending := now.stage_w.victim_mask;
      next_free := next_free + 1;
    endif;
  endif;
  undefine bank.stage_w;
  bank.stage_w.valid := false;

  -- Stage D
  if now.stage_d.valid then
    decide(now, now.stage_d.entry, retiring_any);
  endif;

  -- Stage R
  bank.stage_d := now.stage_r;
  bank.stage_r.valid := false;
  undefine bank.stage_r.entry;
  undefine bank.stage_r.snapshot;

  -- Stage I, even cycles only
  if now.even then
    bank.last_lookup := false;
    free_count := TRACKER_DEPTH - now.live_count;
    if now.replay_valid then
      if !now.last_lookup & free_count >= REPLAY_FREE then
        e := now.replay_entry;
        bank.entry[e].phase := ISSUED;
        bank.entry[e].wake  := false;
        bank.replay_valid   := false;
        undefine bank.replay_entry;
        bank.stage_r.valid    := true;
        bank.stage_r.entry    := e;
        bank.stage_r.snapshot := now.ways;
        bank.last_lookup      := true;
      endif;
    elsif now.queue_count > 0 then
      if !now.last_lookup & free_count >= NEW_FREE &
         !(exists f : entry_index_t do live(now, f) & now.entry[f].phase = WAITER endexists) then
        assert next_free < TRACKER_DEPTH "issue without a free entry";
        e := next_free;
        next_free := next_free + 1;
        new_entry(e, ENTRY_REQUEST, now.queue[0].line);
        bank.entry[e].host  := now.queue[0].host;
        bank.entry[e].class := now.queue[0].class;

        youngest := TRACKER_DEPTH;
        for f : entry_index_t do
          if live(now, f) & now.entry[f].line = now.queue[0].line then
            youngest := f;
          endif;
        endfor;

        if youngest < TRACKER_DEPTH then
          -- A predecessor that retires in this cycle wakes the new entry at once
          bank.entry[e].phase := PARKED;
          if retiring[youngest] then
            bank.entry[e].wake := true;
            inherit_way(now, written, e, youngest);
          else
            bank.entry[e].predecessor := youngest;
          endif;
        else
          bank.entry[e].phase   := ISSUED;
          bank.stage_r.valid    := true;
          bank.stage_r.entry    := e;
          bank.stage_r.snapshot := now.ways;
          bank.last_lookup      := true;
        endif;

        for i : queue_index_t do
          if i + 1 < now.queue_count then
            bank.queue[i] := now.queue[i + 1];
          endif;
        endfor;
        undefine bank.queue[now.queue_count - 1];
        bank.queue_count := now.queue_count - 1;
      endif;
    endif;
  endif;

  -- Replay register, loaded with the oldest woken entry
  if !now.replay_valid then
    candidate := TRACKER_DEPTH;
    for f : entry_index_t do
      if candidate = TRACKER_DEPTH & live(now, f) & !retiring[f] & now.entry[f].wake &
         (now.entry[f].phase = PARKED | now.entry[f].phase = WAITER) then
        candidate := f;
      endif;
    endfor;
    if candidate < TRACKER_DEPTH then
      bank.replay_valid := true;
      bank.replay_entry := candidate;
    endif;
  endif;

  bank.live_count := next_free;
  bank.even := !now.even;

  -- Free retired entries, youngest first so indices stay valid
  for f := TRACKER_DEPTH - 1 to 0 by -1 do
    if retiring[f] then
      remove_entry(f);
    endif;
  endfor;
endrule;

-- =============================================================================
-- Properties
-- =============================================================================

-- At most one entry per line has issued its lookup and not yet retired
invariant "one active entry per line"
  forall l : line_t do
    forall f : entry_index_t do
      forall g : entry_index_t do
        (live(bank, f) & live(bank, g) & f != g &
         bank.entry[f].line = l & bank.entry[g].line = l) ->
          (bank.entry[f].phase = PARKED | bank.entry[f].phase = WAITER |
           bank.entry[g].phase = PARKED | bank.entry[g].phase = WAITER)
      endforall
    endforall
  endforall;

invariant "a parked entry has a live predecessor or its wake flag"
  forall f : entry_index_t do
    (live(bank, f) & bank.entry[f].phase = PARKED) ->
      (bank.entry[f].wake | (!isundefined(bank.entry[f].predecessor) & bank.entry[f].predecessor < f))
  endforall;

-- The entries that exclude every way will retire and wake the waiter
invariant "a set waiter will be woken"
  forall f : entry_index_t do
    (live(bank, f) & bank.entry[f].phase = WAITER & !bank.entry[f].wake) ->
      exists g : entry_index_t do
        live(bank, g) & bank.entry[g].phase != WAITER
      endexists
  endforall;

invariant "message credits are conserved"
  bank.snp_credits + outside.top_messages = SNP_CREDITS;

invariant "release credits are conserved"
  bank.rel_credits + outside.top_releases = REL_CREDITS;

liveness "every request is released and the tracker drains"
  bank.live_count = 0 & bank.queue_count = 0;
