-- -----------------------------------------------------------------------------
-- messages.m : message model of hosts, slice and memory
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  HOST_COUNT    : 3;
  LINE_COUNT    : 1;
  WAY_COUNT     : 1;
  VALUE_COUNT   : 2;
  BISNP_CREDITS : 1;
  BIRSP_CREDITS : 1;
  CHAIN_DEPTH   : HOST_COUNT + 1;    -- one request per host plus one victim

-- =============================================================================
-- Types
-- =============================================================================

type
  host_t        : scalarset(HOST_COUNT);
  line_t        : scalarset(LINE_COUNT);
  way_t         : 0..WAY_COUNT-1;
  value_t       : 0..VALUE_COUNT-1;
  chain_index_t : 0..CHAIN_DEPTH-1;
  chain_count_t : 0..CHAIN_DEPTH;
  queue_index_t : 0..HOST_COUNT-1;
  queue_count_t : 0..HOST_COUNT;

  cache_t : enum { CACHE_I, CACHE_S, CACHE_A };
  dir_t   : enum { DIR_I, DIR_S, DIR_O, DIR_M };
  class_t : enum { RD_SHARED, RD_OWN, RD_CUR, INVALIDATE, CLEAN_EVICT };
  snoop_t : enum { BISNP_CUR, BISNP_DATA, BISNP_INV };
  phase_t : enum { HOST_IDLE, HOST_WAIT, HOST_DONE };
  kind_t  : enum { ENTRY_REQUEST, ENTRY_VICTIM };

  mask_t : array[host_t] of boolean;

  copy_t : record
    state : cache_t;
    value : value_t;
  end;

  host_rec_t : record
    copy        : array[line_t] of copy_t;
    phase       : phase_t;
    line        : line_t;
    class       : class_t;
    data        : value_t;
    rsp_credits : 0..BIRSP_CREDITS;
  end;

  entry_t : record
    kind    : kind_t;
    host    : host_t;
    active  : boolean;
    woken   : boolean;
    waiter  : boolean;
    opcode  : snoop_t;
    unsent  : mask_t;
    pending : mask_t;
  end;

  chain_t : record
    count : chain_count_t;
    entry : array[chain_index_t] of entry_t;
  end;

  way_rec_t : record
    line    : line_t;
    state   : dir_t;
    sharers : mask_t;
  end;

  snoop_msg_t : record
    line   : line_t;
    opcode : snoop_t;
  end;

  snoop_channel_t : record
    count : 0..BISNP_CREDITS;
    msg   : array[0..BISNP_CREDITS-1] of snoop_msg_t;
  end;

  rsp_channel_t : record
    count : 0..BIRSP_CREDITS;
    line  : array[0..BIRSP_CREDITS-1] of line_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  host          : array[host_t] of host_rec_t;
  request_queue : array[queue_index_t] of host_t;
  request_count : queue_count_t;
  chain         : array[line_t] of chain_t;
  way           : array[way_t] of way_rec_t;
  snoop_credits : array[host_t] of 0..BISNP_CREDITS;
  snoop_channel : array[host_t] of snoop_channel_t;
  rsp_channel   : array[host_t] of rsp_channel_t;
  memory        : array[line_t] of value_t;
  latest        : array[line_t] of value_t;

-- =============================================================================
-- Masks
-- =============================================================================

function mask_empty(mask : mask_t) : boolean;
begin
  return forall h : host_t do !mask[h] endforall;
end;

function mask_none() : mask_t;
var result : mask_t;
begin
  for h : host_t do
    result[h] := false;
  endfor;
  return result;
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

function mask_without(mask : mask_t; requester : host_t) : mask_t;
var result : mask_t;
begin
  result := mask;
  result[requester] := false;
  return result;
end;

function mask_of(requester : host_t) : mask_t;
var result : mask_t;
begin
  for h : host_t do
    result[h] := false;
  endfor;
  result[requester] := true;
  return result;
end;

-- =============================================================================
-- Directory
-- =============================================================================

function owned(state : dir_t) : boolean;
begin
  return state = DIR_M | state = DIR_O;
end;

function line_live(l : line_t) : boolean;
begin
  return chain[l].count > 0;
end;

function set_waiter_exists() : boolean;
begin
  return exists l : line_t do
    chain[l].count > 0 & chain[l].entry[0].waiter
  endexists;
end;

procedure clear_way(w : way_t);
begin
  way[w].state := DIR_I;
  undefine way[w].line;
  for h : host_t do
    way[w].sharers[h] := false;
  endfor;
end;

-- A victim way must not hold a line with a live entry, parked ones included
procedure choose_victim(var found : boolean; var victim : way_t);
var best_count : 0..HOST_COUNT;
begin
  found := false;
  for w : way_t do
    if !found & way[w].state = DIR_I then
      found  := true;
      victim := w;
    endif;
  endfor;
  if found then
    return;
  endif;

  best_count := HOST_COUNT;
  for w : way_t do
    if !line_live(way[w].line) then
      if !found | mask_count(way[w].sharers) < best_count then
        found      := true;
        victim     := w;
        best_count := mask_count(way[w].sharers);
      endif;
    endif;
  endfor;
end;

procedure start_victim(w : way_t);
var victim_line : line_t;
begin
  victim_line := way[w].line;
  assert !line_live(victim_line) "victim line has a live entry";
  assert !mask_empty(way[w].sharers) "valid way without sharers";
  chain[victim_line].count := 1;
  undefine chain[victim_line].entry[0];
  chain[victim_line].entry[0].kind    := ENTRY_VICTIM;
  chain[victim_line].entry[0].active  := true;
  chain[victim_line].entry[0].woken   := false;
  chain[victim_line].entry[0].waiter  := false;
  chain[victim_line].entry[0].opcode  := BISNP_INV;
  chain[victim_line].entry[0].unsent  := way[w].sharers;
  chain[victim_line].entry[0].pending := way[w].sharers;
end;

-- Action table, applied to the head entry of line l
procedure lookup(l : line_t);
var hit       : boolean;
    hit_way   : way_t;
    found     : boolean;
    victim    : way_t;
    requester : host_t;
    class     : class_t;
    targets   : mask_t;
    opcode    : snoop_t;
begin
  requester := chain[l].entry[0].host;
  class     := host[requester].class;
  targets   := mask_none();
  opcode    := BISNP_INV;

  hit := false;
  for w : way_t do
    if way[w].state != DIR_I & way[w].line = l then
      hit     := true;
      hit_way := w;
    endif;
  endfor;

  if !hit then
    if class = RD_SHARED | class = RD_OWN then
      choose_victim(found, victim);
      if !found then
        chain[l].entry[0].woken  := false;
        chain[l].entry[0].waiter := true;
        return;
      endif;
      if way[victim].state != DIR_I then
        start_victim(victim);
      endif;
      way[victim].line    := l;
      way[victim].sharers := mask_of(requester);
      if class = RD_SHARED then
        way[victim].state := DIR_S;
      else
        way[victim].state := DIR_M;
      endif;
    endif;
  else
    switch class
    case RD_SHARED:
      if owned(way[hit_way].state) then
        targets := mask_without(way[hit_way].sharers, requester);
        opcode  := BISNP_DATA;
      endif;
      way[hit_way].state := DIR_S;
      way[hit_way].sharers[requester] := true;
    case RD_OWN:
      targets := mask_without(way[hit_way].sharers, requester);
      way[hit_way].state   := DIR_M;
      way[hit_way].sharers := mask_of(requester);
    case RD_CUR:
      if owned(way[hit_way].state) then
        targets := mask_without(way[hit_way].sharers, requester);
        opcode  := BISNP_CUR;
      endif;
    case INVALIDATE:
      targets := mask_without(way[hit_way].sharers, requester);
      clear_way(hit_way);
    case CLEAN_EVICT:
      way[hit_way].sharers[requester] := false;
      if mask_empty(way[hit_way].sharers) then
        clear_way(hit_way);
      endif;
    endswitch;
  endif;

  chain[l].entry[0].active  := true;
  chain[l].entry[0].woken   := false;
  chain[l].entry[0].waiter  := false;
  chain[l].entry[0].unsent  := targets;
  chain[l].entry[0].pending := targets;
  if mask_empty(targets) then
    undefine chain[l].entry[0].opcode;
  else
    chain[l].entry[0].opcode := opcode;
  endif;
end;

-- Retiring a head wakes the entry behind it and every set waiter
procedure retire(l : line_t);
begin
  for i : chain_index_t do
    if i + 1 < chain[l].count then
      chain[l].entry[i] := chain[l].entry[i + 1];
    endif;
  endfor;
  undefine chain[l].entry[chain[l].count - 1];
  chain[l].count := chain[l].count - 1;
  if chain[l].count > 0 then
    chain[l].entry[0].woken := true;
  endif;
  for other : line_t do
    if chain[other].count > 0 & !chain[other].entry[0].active then
      chain[other].entry[0].woken := true;
    endif;
  endfor;
end;

procedure drop_copy(h : host_t; l : line_t);
begin
  host[h].copy[l].state := CACHE_I;
  undefine host[h].copy[l].value;
end;

-- =============================================================================
-- Initial state
-- =============================================================================

startstate "reset"
  for h : host_t do
    for l : line_t do
      drop_copy(h, l);
    endfor;
    host[h].phase := HOST_IDLE;
    undefine host[h].line;
    undefine host[h].class;
    undefine host[h].data;
    host[h].rsp_credits := BIRSP_CREDITS;
    snoop_credits[h] := BISNP_CREDITS;
    snoop_channel[h].count := 0;
    undefine snoop_channel[h].msg;
    rsp_channel[h].count := 0;
    undefine rsp_channel[h].line;
  endfor;
  undefine request_queue;
  request_count := 0;
  for l : line_t do
    chain[l].count := 0;
    undefine chain[l].entry;
    memory[l] := 0;
    latest[l] := 0;
  endfor;
  for w : way_t do
    clear_way(w);
  endfor;
endstartstate;

-- =============================================================================
-- Hosts
-- =============================================================================

ruleset h : host_t; l : line_t; class : class_t do
  rule "host sends a request"
    host[h].phase = HOST_IDLE &
    (  (class = RD_SHARED   & host[h].copy[l].state = CACHE_I)
     | (class = RD_OWN      & host[h].copy[l].state != CACHE_A)
     | (class = RD_CUR      & host[h].copy[l].state = CACHE_I)
     | (class = INVALIDATE  & host[h].copy[l].state = CACHE_I)
     | (class = CLEAN_EVICT & host[h].copy[l].state = CACHE_S)
     | (class = CLEAN_EVICT & host[h].copy[l].state = CACHE_A & host[h].copy[l].value = memory[l]))
  ==>
  begin
    if class = CLEAN_EVICT then
      drop_copy(h, l);
    endif;
    host[h].phase := HOST_WAIT;
    host[h].line  := l;
    host[h].class := class;
    request_queue[request_count] := h;
    request_count := request_count + 1;
  endrule;
endruleset;

ruleset h : host_t; l : line_t do
  rule "host writes its line"
    host[h].copy[l].state = CACHE_A
  ==>
  begin
    host[h].copy[l].value := (host[h].copy[l].value + 1) % VALUE_COUNT;
    latest[l] := host[h].copy[l].value;
  endrule;

  -- Write-backs travel outside the slice, so the directory keeps the host
  rule "host writes back and drops its line"
    host[h].copy[l].state = CACHE_A
  ==>
  begin
    memory[l] := host[h].copy[l].value;
    drop_copy(h, l);
  endrule;

  rule "host drops a shared line silently"
    host[h].copy[l].state = CACHE_S
  ==>
  begin
    drop_copy(h, l);
  endrule;
endruleset;

ruleset h : host_t do
  rule "host takes its completion"
    host[h].phase = HOST_DONE
  ==>
  var l : line_t;
  begin
    l := host[h].line;
    switch host[h].class
    case RD_SHARED:
      host[h].copy[l].state := CACHE_S;
      host[h].copy[l].value := host[h].data;
    case RD_OWN:
      host[h].copy[l].state := CACHE_A;
      host[h].copy[l].value := host[h].data;
    else
    endswitch;
    host[h].phase := HOST_IDLE;
    undefine host[h].line;
    undefine host[h].class;
    undefine host[h].data;
  endrule;

  -- The BIConflict handshake outside the slice lets a host finish its own
  -- completion before it answers a later BISnp for the same line
  rule "host answers a BISnp"
    snoop_channel[h].count > 0 &
    host[h].rsp_credits > 0 &
    !(host[h].phase = HOST_DONE & host[h].line = snoop_channel[h].msg[0].line)
  ==>
  var message : snoop_msg_t;
      l       : line_t;
  begin
    message := snoop_channel[h].msg[0];
    l := message.line;
    switch host[h].copy[l].state
    case CACHE_I:
    case CACHE_S:
      if message.opcode = BISNP_INV then
        drop_copy(h, l);
      else
        error "BISnpData or BISnpCur to a shared copy";
      endif;
    case CACHE_A:
      memory[l] := host[h].copy[l].value;
      switch message.opcode
      case BISNP_INV:
        drop_copy(h, l);
      case BISNP_DATA:
        host[h].copy[l].state := CACHE_S;
      case BISNP_CUR:
      endswitch;
    endswitch;

    for i : 0..BISNP_CREDITS-1 do
      if i + 1 < snoop_channel[h].count then
        snoop_channel[h].msg[i] := snoop_channel[h].msg[i + 1];
      endif;
    endfor;
    undefine snoop_channel[h].msg[snoop_channel[h].count - 1];
    snoop_channel[h].count := snoop_channel[h].count - 1;
    snoop_credits[h] := snoop_credits[h] + 1;

    rsp_channel[h].line[rsp_channel[h].count] := l;
    rsp_channel[h].count := rsp_channel[h].count + 1;
    host[h].rsp_credits := host[h].rsp_credits - 1;
  endrule;
endruleset;

-- =============================================================================
-- Slice
-- =============================================================================

-- Set hold: nothing new issues while a set waiter is parked
rule "slice takes a request"
  request_count > 0 & !set_waiter_exists()
==>
var requester : host_t;
    l         : line_t;
    tail      : chain_count_t;
begin
  requester := request_queue[0];
  l := host[requester].line;
  for i : queue_index_t do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i + 1];
    endif;
  endfor;
  undefine request_queue[request_count - 1];
  request_count := request_count - 1;

  tail := chain[l].count;
  assert tail < CHAIN_DEPTH "line chain overflow";
  chain[l].count := tail + 1;
  chain[l].entry[tail].kind   := ENTRY_REQUEST;
  chain[l].entry[tail].host   := requester;
  chain[l].entry[tail].active := false;
  chain[l].entry[tail].woken  := false;
  chain[l].entry[tail].waiter := false;
  if tail = 0 then
    lookup(l);
  endif;
endrule;

ruleset l : line_t do
  rule "slice replays a woken entry"
    chain[l].count > 0 & !chain[l].entry[0].active & chain[l].entry[0].woken
  ==>
  begin
    lookup(l);
  endrule;

  -- Release needs an empty pending mask; a victim retires the same way
  rule "slice releases or retires the head entry"
    chain[l].count > 0 & chain[l].entry[0].active &
    mask_empty(chain[l].entry[0].unsent) & mask_empty(chain[l].entry[0].pending)
  ==>
  var requester : host_t;
  begin
    if chain[l].entry[0].kind = ENTRY_REQUEST then
      requester := chain[l].entry[0].host;
      -- An owner that answered BISnpCur may keep the line and write it again
      switch host[requester].class
      case RD_SHARED, RD_OWN:
        assert memory[l] = latest[l] "memory stale at release of a read";
        host[requester].data := memory[l];
      case RD_CUR:
        assert memory[l] = latest[l] |
               (!isundefined(chain[l].entry[0].opcode) & chain[l].entry[0].opcode = BISNP_CUR)
               "memory stale at release of a current read";
        host[requester].data := memory[l];
      else
      endswitch;
      host[requester].phase := HOST_DONE;
    endif;
    retire(l);
  endrule;
endruleset;

ruleset l : line_t; h : host_t do
  rule "slice sends a BISnp"
    chain[l].count > 0 & chain[l].entry[0].active &
    chain[l].entry[0].unsent[h] & snoop_credits[h] > 0
  ==>
  begin
    assert snoop_channel[h].count < BISNP_CREDITS "BISnp channel overflow";
    snoop_channel[h].msg[snoop_channel[h].count].line   := l;
    snoop_channel[h].msg[snoop_channel[h].count].opcode := chain[l].entry[0].opcode;
    snoop_channel[h].count := snoop_channel[h].count + 1;
    snoop_credits[h] := snoop_credits[h] - 1;
    chain[l].entry[0].unsent[h] := false;
  endrule;
endruleset;

ruleset h : host_t do
  rule "slice takes a BIRsp"
    rsp_channel[h].count > 0
  ==>
  var l : line_t;
  begin
    l := rsp_channel[h].line[0];
    if !(chain[l].count > 0 & chain[l].entry[0].active &
         chain[l].entry[0].pending[h] & !chain[l].entry[0].unsent[h]) then
      error "BIRsp that no entry waits for";
    endif;
    chain[l].entry[0].pending[h] := false;

    for i : 0..BIRSP_CREDITS-1 do
      if i + 1 < rsp_channel[h].count then
        rsp_channel[h].line[i] := rsp_channel[h].line[i + 1];
      endif;
    endfor;
    undefine rsp_channel[h].line[rsp_channel[h].count - 1];
    rsp_channel[h].count := rsp_channel[h].count - 1;
    host[h].rsp_credits := host[h].rsp_credits + 1;
  endrule;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "single writer"
  forall l : line_t do
    forall h : host_t do
      host[h].copy[l].state = CACHE_A ->
        forall other : host_t do
          other = h | host[other].copy[l].state = CACHE_I
        endforall
    endforall
  endforall;

invariant "every copy holds the latest value"
  forall l : line_t do
    forall h : host_t do
      host[h].copy[l].state != CACHE_I -> host[h].copy[l].value = latest[l]
    endforall
  endforall;

invariant "memory is current unless a host owns the line"
  forall l : line_t do
    memory[l] = latest[l] |
    exists h : host_t do host[h].copy[l].state = CACHE_A endexists
  endforall;

-- A copy is either recorded in the directory or still to be invalidated
invariant "directory covers every copy"
  forall l : line_t do
    forall h : host_t do
      host[h].copy[l].state != CACHE_I ->
        (exists w : way_t do
           way[w].state != DIR_I & way[w].line = l & way[w].sharers[h] &
           (host[h].copy[l].state = CACHE_A -> owned(way[w].state))
         endexists)
        |
        (chain[l].count > 0 & chain[l].entry[0].active & chain[l].entry[0].pending[h])
    endforall
  endforall;

invariant "state O is never written"
  forall w : way_t do
    way[w].state != DIR_O
  endforall;

invariant "BISnp credits are conserved"
  forall h : host_t do
    snoop_credits[h] + snoop_channel[h].count = BISNP_CREDITS
  endforall;

invariant "BIRsp credits are conserved"
  forall h : host_t do
    host[h].rsp_credits + rsp_channel[h].count = BIRSP_CREDITS
  endforall;

liveness "every request completes and the tracker drains"
  request_count = 0 &
  (forall l : line_t do chain[l].count = 0 endforall) &
  (forall h : host_t do host[h].phase = HOST_IDLE endforall);
