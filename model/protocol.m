-- ============================================================================
-- protocol.m : miss-merge, fill and multicast message model
-- ============================================================================

const
  CORE_COUNT    : 2;
  LINE_COUNT    : 2;
  WAYS          : 2;
  ENTRIES       : 2;
  STAGE_SLOTS   : 3;
  TAGS          : 2;
  MCAST_LISTS   : 2;
  SKID_DEPTH    : 1;
  SLOT_DEPTH    : 1;
  QUEUE_DEPTH   : 2;
  LINE_CREDITS  : 2;
  REQUEST_LIMIT : 2;
  EPOCHS        : 2;
  PARITY_FAULTS : 1;

  -- rule switches (1 on, 0 off)
  STALL_ENABLED : 1;
  STALE_CREDIT  : 1;
  DRAIN_PORTS   : 1;

type
  core_t   : scalarset(CORE_COUNT);
  line_t   : scalarset(LINE_COUNT);
  tag_t    : scalarset(TAGS);
  entry_t  : scalarset(ENTRIES);
  slot_t   : scalarset(STAGE_SLOTS);
  way_t    : 0..WAYS-1;
  epoch_t  : 0..EPOCHS-1;
  age_t    : 0..TAGS-1;

  data_t : record
    line  : line_t;
    epoch : epoch_t;
  end;

  request_t : record
    line : line_t;
    tag  : tag_t;
  end;

  wait_t : enum { WaitNone, WaitEntry, WaitAny };

  held_t : record
    line  : line_t;
    tag   : tag_t;
    wait  : wait_t;
    entry : entry_t;
  end;

  way_state_t : record
    valid      : boolean;
    parity_bad : boolean;
    tag        : line_t;
    data       : data_t;
  end;

  waiter_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  phase_t : enum { EntryFree, EntryRequest, EntryRead, EntryStaged };

  dir_entry_t : record
    phase   : phase_t;
    line    : line_t;
    waiters : array [core_t] of waiter_t;
  end;

  slot_state_t : enum { SlotFree, SlotLoaded, SlotMulticast };

  stage_slot_t : record
    state   : slot_state_t;
    entry   : entry_t;
    data    : data_t;
    waiters : array [core_t] of waiter_t;
  end;

  queued_line_t : record
    core : core_t;
    tag  : tag_t;
    data : data_t;
  end;

  outstanding_t : record
    busy  : boolean;
    line  : line_t;
    epoch : epoch_t;
    hit   : boolean;
    age   : age_t;
  end;

  mode_t : enum { Running, Quiescing };

  outcome_t : enum { Hit, Merge, RejectEntry, Allocate, RejectAny };

var
  -- cores and port slices
  outstanding   : array [core_t] of array [tag_t] of outstanding_t;
  skid          : array [core_t] of array [0..SKID_DEPTH-1] of request_t;
  skid_count    : array [core_t] of 0..SKID_DEPTH;
  slot_credits  : array [core_t] of 0..SLOT_DEPTH;
  line_credits  : array [core_t] of 0..LINE_CREDITS;
  lines_held    : array [core_t] of 0..LINE_CREDITS;
  stalled       : array [core_t] of boolean;

  -- bank
  input_slot    : array [core_t] of array [0..SLOT_DEPTH-1] of held_t;
  input_count   : array [core_t] of 0..SLOT_DEPTH;
  ways          : array [way_t] of way_state_t;
  lru           : way_t;
  directory     : array [entry_t] of dir_entry_t;
  queue         : array [0..QUEUE_DEPTH-1] of queued_line_t;
  queue_count   : 0..QUEUE_DEPTH;

  -- staging buffer and L2
  stage         : array [slot_t] of stage_slot_t;
  fill_credits  : 0..STAGE_SLOTS;
  epoch         : epoch_t;

  -- control
  mode          : mode_t;
  parity_left   : 0..PARITY_FAULTS;
  draining      : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function outstanding_count(c: core_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if outstanding[c][t].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function hit_way_count(l: line_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if ways[w].valid & !ways[w].parity_bad & ways[w].tag = l then n := n + 1; endif;
  endfor;
  return n;
end;

function copies(l: line_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if ways[w].valid & ways[w].tag = l then n := n + 1; endif;
  endfor;
  return n;
end;

function open_entries(l: line_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if directory[e].phase != EntryFree & directory[e].line = l then n := n + 1; endif;
  endfor;
  return n;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do directory[e].phase = EntryFree endexists;
end;

function lookup(c: core_t; l: line_t): outcome_t;
begin
  if hit_way_count(l) > 0 then return Hit; endif;
  for e: entry_t do
    if directory[e].phase != EntryFree & directory[e].line = l then
      if directory[e].waiters[c].valid then return RejectEntry; endif;
      return Merge;
    endif;
  endfor;
  if free_entry_exists() then return Allocate; endif;
  return RejectAny;
end;

function core_queued(c: core_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].core = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function slots_in_use(): 0..STAGE_SLOTS;
var n: 0..STAGE_SLOTS;
begin
  n := 0;
  for s: slot_t do
    if stage[s].state != SlotFree then n := n + 1; endif;
  endfor;
  return n;
end;

function lists_in_use(): 0..STAGE_SLOTS;
var n: 0..STAGE_SLOTS;
begin
  n := 0;
  for s: slot_t do
    if stage[s].state = SlotMulticast then n := n + 1; endif;
  endfor;
  return n;
end;

-- A port's sched_credit bit: a line credit that is not yet spent.
function sched_credit(c: core_t): boolean;
begin
  return line_credits[c] > 0;
end;

function bank_idle(): boolean;
begin
  return (forall c: core_t do input_count[c] = 0 endforall)
       & (forall e: entry_t do directory[e].phase = EntryFree endforall)
       & queue_count = 0;
end;

function ports_drained(): boolean;
begin
  return forall c: core_t do
           skid_count[c] = 0 & slot_credits[c] = SLOT_DEPTH
         endforall;
end;

function staging_empty(): boolean;
begin
  return forall s: slot_t do stage[s].state = SlotFree endforall;
end;

procedure return_slot_credit(c: core_t);
begin
  assert slot_credits[c] < SLOT_DEPTH "slot credit beyond the slot depth";
  slot_credits[c] := slot_credits[c] + 1;
end;

procedure pop_input(c: core_t);
var i: 0..SLOT_DEPTH;
begin
  i := 0;
  while i + 1 < input_count[c] do
    input_slot[c][i] := input_slot[c][i + 1];
    i := i + 1;
  end;
  undefine input_slot[c][input_count[c] - 1];
  input_count[c] := input_count[c] - 1;
end;

procedure wake(e: entry_t);
begin
  for c: core_t do
    if input_count[c] > 0 then
      if input_slot[c][0].wait = WaitAny
         | (input_slot[c][0].wait = WaitEntry & input_slot[c][0].entry = e) then
        input_slot[c][0].wait := WaitNone;
        undefine input_slot[c][0].entry;
      endif;
    endif;
  endfor;
end;

-- Check a line that reaches core c and retire its request.
procedure deliver(c: core_t; t: tag_t; d: data_t; from_queue: boolean);
var age: age_t;
begin
  assert outstanding[c][t].busy "response for a tag with no request";
  assert d.line = outstanding[c][t].line "response carries another line";
  assert d.epoch = outstanding[c][t].epoch "response carries stale data";
  assert lines_held[c] < LINE_CREDITS "line sent without a credit";

  if from_queue then
    for u: tag_t do
      if outstanding[c][u].busy & outstanding[c][u].hit then
        assert outstanding[c][u].age >= outstanding[c][t].age "hits from one bank out of order";
      endif;
    endfor;
  endif;

  age := outstanding[c][t].age;
  for u: tag_t do
    if outstanding[c][u].busy then
      if outstanding[c][u].age > age then
        outstanding[c][u].age := outstanding[c][u].age - 1;
      endif;
    endif;
  endfor;
  outstanding[c][t].busy := false;
  undefine outstanding[c][t].line;
  undefine outstanding[c][t].epoch;
  undefine outstanding[c][t].hit;
  undefine outstanding[c][t].age;
  lines_held[c] := lines_held[c] + 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for c: core_t do
    for t: tag_t do
      outstanding[c][t].busy := false;
      undefine outstanding[c][t].line;
      undefine outstanding[c][t].epoch;
      undefine outstanding[c][t].hit;
      undefine outstanding[c][t].age;
    endfor;
    undefine skid[c];
    skid_count[c] := 0;
    slot_credits[c] := SLOT_DEPTH;
    line_credits[c] := LINE_CREDITS;
    lines_held[c] := 0;
    stalled[c] := false;
    undefine input_slot[c];
    input_count[c] := 0;
  endfor;

  for w: way_t do
    ways[w].valid := false;
    ways[w].parity_bad := false;
    undefine ways[w].tag;
    undefine ways[w].data;
  endfor;
  lru := 0;

  for e: entry_t do
    directory[e].phase := EntryFree;
    undefine directory[e].line;
    for c: core_t do
      directory[e].waiters[c].valid := false;
      undefine directory[e].waiters[c].tag;
    endfor;
  endfor;

  undefine queue;
  queue_count := 0;

  for s: slot_t do
    stage[s].state := SlotFree;
    undefine stage[s].entry;
    undefine stage[s].data;
    for c: core_t do
      stage[s].waiters[c].valid := false;
      undefine stage[s].waiters[c].tag;
    endfor;
  endfor;
  fill_credits := STAGE_SLOTS;
  epoch := 0;

  mode := Running;
  parity_left := PARITY_FAULTS;
  draining := false;
endstartstate;

-- ============================================================================
-- Cores and port slices
-- ============================================================================

-- core_req_ready is low while a command quiesces the cache, and while the
-- core has REQUEST_LIMIT requests whose line credit has not come back, that
-- is, requests outstanding and lines held (case M2)
ruleset c: core_t; t: tag_t; l: line_t do
  rule "core request"
    !draining & mode = Running & !outstanding[c][t].busy & skid_count[c] < SKID_DEPTH
    & outstanding_count(c) + lines_held[c] < REQUEST_LIMIT
  ==>
  begin
    outstanding[c][t].age := outstanding_count(c);
    outstanding[c][t].busy := true;
    outstanding[c][t].line := l;
    outstanding[c][t].epoch := epoch;
    outstanding[c][t].hit := false;
    skid[c][skid_count[c]].line := l;
    skid[c][skid_count[c]].tag := t;
    skid_count[c] := skid_count[c] + 1;
  endrule;
endruleset;

ruleset c: core_t do
  -- The request bus is a fixed delay, so a request on it is kept in the skid
  -- entry until it lands in the input slot.
  rule "request bus transfer"
    skid_count[c] > 0 & slot_credits[c] > 0
  ==>
  var i: 0..SKID_DEPTH;
  begin
    if input_count[c] = SLOT_DEPTH then
      error "request arrives at a full input slot";
    endif;
    input_slot[c][input_count[c]].line := skid[c][0].line;
    input_slot[c][input_count[c]].tag := skid[c][0].tag;
    input_slot[c][input_count[c]].wait := WaitNone;
    input_count[c] := input_count[c] + 1;
    slot_credits[c] := slot_credits[c] - 1;

    i := 0;
    while i + 1 < skid_count[c] do
      skid[c][i] := skid[c][i + 1];
      i := i + 1;
    end;
    undefine skid[c][skid_count[c] - 1];
    skid_count[c] := skid_count[c] - 1;
  endrule;

  rule "core returns line credit"
    lines_held[c] > 0 & !stalled[c]
  ==>
  begin
    lines_held[c] := lines_held[c] - 1;
    line_credits[c] := line_credits[c] + 1;
  endrule;

  -- A stalled core keeps its credits from now on (case C5). Any number of
  -- cores may stall.
  rule "core stalls"
    STALL_ENABLED = 1 & !draining & !stalled[c]
  ==>
  begin
    stalled[c] := true;
  endrule;
endruleset;

-- ============================================================================
-- Bank arbiter and lookup
-- ============================================================================

-- The entry parameter only chooses which free entry an allocation takes.
-- A bank judges the last free entry by its registered copy of sched_credit,
-- which the scheduler may already have spent on a multicast or on another
-- bank's line (case M3). STALE_CREDIT leaves that copy free, so any core may
-- take the last entry.
ruleset c: core_t; e: entry_t do
  rule "grant"
    input_count[c] > 0
    & input_slot[c][0].wait = WaitNone
    & queue_count < QUEUE_DEPTH
    & (queue_count < QUEUE_DEPTH - 1 | sched_credit(c) | STALE_CREDIT = 1)
    & (lookup(c, input_slot[c][0].line) != Allocate | directory[e].phase = EntryFree)
  ==>
  var
    l      : line_t;
    t      : tag_t;
    result : outcome_t;
    hit_at : way_t;
  begin
    l := input_slot[c][0].line;
    t := input_slot[c][0].tag;

    -- parity error disqualifies and clears its own way only
    for w: way_t do
      if ways[w].valid & ways[w].parity_bad then
        ways[w].valid := false;
        ways[w].parity_bad := false;
        undefine ways[w].tag;
        undefine ways[w].data;
      endif;
    endfor;

    result := lookup(c, l);
    switch result
    case Hit:
      assert hit_way_count(l) = 1 "tag hit is not one-hot";
      for w: way_t do
        if ways[w].valid & ways[w].tag = l then hit_at := w; endif;
      endfor;
      lru := (hit_at = 0) ? 1 : 0;
      queue[queue_count].core := c;
      queue[queue_count].tag := t;
      queue[queue_count].data := ways[hit_at].data;
      queue_count := queue_count + 1;
      outstanding[c][t].hit := true;
      pop_input(c);
      return_slot_credit(c);

    case Merge:
      for f: entry_t do
        if directory[f].phase != EntryFree & directory[f].line = l then
          directory[f].waiters[c].valid := true;
          directory[f].waiters[c].tag := t;
        endif;
      endfor;
      pop_input(c);
      return_slot_credit(c);

    case RejectEntry:
      for f: entry_t do
        if directory[f].phase != EntryFree & directory[f].line = l then
          input_slot[c][0].wait := WaitEntry;
          input_slot[c][0].entry := f;
        endif;
      endfor;

    case Allocate:
      directory[e].phase := EntryRequest;
      directory[e].line := l;
      directory[e].waiters[c].valid := true;
      directory[e].waiters[c].tag := t;
      pop_input(c);
      return_slot_credit(c);

    case RejectAny:
      input_slot[c][0].wait := WaitAny;
    endswitch;
  endrule;
endruleset;

-- A parity fault flips one bit of a valid tag word.
ruleset w: way_t do
  rule "tag parity fault"
    !draining & parity_left > 0 & ways[w].valid & !ways[w].parity_bad
  ==>
  begin
    ways[w].parity_bad := true;
    parity_left := parity_left - 1;
  endrule;
endruleset;

-- ============================================================================
-- L2 read and fill
-- ============================================================================

ruleset e: entry_t do
  rule "L2 accepts read"
    directory[e].phase = EntryRequest
  ==>
  begin
    directory[e].phase := EntryRead;
  endrule;
endruleset;

-- Every L2 fill must find a free staging slot, because the L2 holds one
-- credit per slot.
ruleset e: entry_t; s: slot_t do
  rule "L2 fill"
    directory[e].phase = EntryRead & fill_credits > 0
    & (stage[s].state = SlotFree | !exists r: slot_t do stage[r].state = SlotFree endexists)
  ==>
  begin
    if stage[s].state != SlotFree then
      error "L2 fill with no free staging slot";
    endif;
    fill_credits := fill_credits - 1;
    directory[e].phase := EntryStaged;
    stage[s].state := SlotLoaded;
    stage[s].entry := e;
    stage[s].data.line := directory[e].line;
    stage[s].data.epoch := epoch;
  endrule;
endruleset;

-- ============================================================================
-- Fill op
-- ============================================================================

-- A fill header is sent only once the multicast queue has room for its list.
ruleset s: slot_t do
  rule "fill op"
    stage[s].state = SlotLoaded & lists_in_use() < MCAST_LISTS
  ==>
  var
    e      : entry_t;
    l      : line_t;
    victim : way_t;
    found  : boolean;
  begin
    e := stage[s].entry;
    if directory[e].phase != EntryStaged then
      error "fill header for an entry that is not waiting for it";
    endif;
    l := directory[e].line;
    assert stage[s].data.line = l "staging slot holds another line";

    -- victim: invalid way first, else pseudo-LRU
    found := false;
    for w: way_t do
      if !found & !ways[w].valid then
        victim := w;
        found := true;
      endif;
    endfor;
    if !found then victim := lru; endif;

    ways[victim].tag := l;
    ways[victim].parity_bad := false;
    ways[victim].data := stage[s].data;
    ways[victim].valid := true;
    lru := (victim = 0) ? 1 : 0;

    -- close entry and hand its waiter list to the multicast queue
    stage[s].waiters := directory[e].waiters;
    stage[s].state := SlotMulticast;
    undefine stage[s].entry;
    directory[e].phase := EntryFree;
    undefine directory[e].line;
    for c: core_t do
      directory[e].waiters[c].valid := false;
      undefine directory[e].waiters[c].tag;
    endfor;
    wake(e);
  endrule;
endruleset;

-- ============================================================================
-- Response scheduler
-- ============================================================================

-- The bank sends its oldest line for the granted core.
ruleset c: core_t do
  rule "bank line to port"
    core_queued(c) > 0 & sched_credit(c)
  ==>
  var
    oldest : 0..QUEUE_DEPTH-1;
    i      : 0..QUEUE_DEPTH;
    found  : boolean;
  begin
    found := false;
    for i: 0..QUEUE_DEPTH-1 do
      if !found & i < queue_count then
        if queue[i].core = c then
          oldest := i;
          found := true;
        endif;
      endif;
    endfor;

    line_credits[c] := line_credits[c] - 1;
    deliver(c, queue[oldest].tag, queue[oldest].data, true);
    i := oldest;
    while i + 1 < queue_count do
      queue[i] := queue[i + 1];
      i := i + 1;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  endrule;
endruleset;

-- Ports of the mask that are not ready are served by a later read of the slot.
ruleset s: slot_t; c: core_t do
  rule "multicast to port"
    stage[s].state = SlotMulticast & stage[s].waiters[c].valid & sched_credit(c)
  ==>
  begin
    line_credits[c] := line_credits[c] - 1;
    deliver(c, stage[s].waiters[c].tag, stage[s].data, false);
    stage[s].waiters[c].valid := false;
    undefine stage[s].waiters[c].tag;

    -- last waiter frees the slot and its L2 credit
    if forall d: core_t do !stage[s].waiters[d].valid endforall then
      stage[s].state := SlotFree;
      undefine stage[s].data;
      assert fill_credits < STAGE_SLOTS "fill credit beyond the slot count";
      fill_credits := fill_credits + 1;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Invalidation
-- ============================================================================

rule "invalidate command"
  !draining & mode = Running
==>
begin
  mode := Quiescing;
end;

-- Requests still in a skid buffer or on the request bus are drained before
-- the banks' idle status counts (case C1).
rule "invalidate clear"
  mode = Quiescing
  & (DRAIN_PORTS = 0 | ports_drained())
  & bank_idle() & staging_empty()
==>
begin
  for w: way_t do
    ways[w].valid := false;
    ways[w].parity_bad := false;
    undefine ways[w].tag;
    undefine ways[w].data;
  endfor;

  -- the next frame's geometry is visible from here on
  epoch := (epoch + 1) % EPOCHS;
  mode := Running;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one directory entry per line"
  forall l: line_t do open_entries(l) <= 1 endforall;

invariant "one copy per set"
  forall l: line_t do copies(l) <= 1 endforall;

invariant "pending line is not cached"
  forall l: line_t do open_entries(l) = 0 | hit_way_count(l) = 0 endforall;

invariant "line credits conserved"
  forall c: core_t do
    line_credits[c] + lines_held[c] = LINE_CREDITS
  endforall;

invariant "fill credits conserved"
  fill_credits + slots_in_use() = STAGE_SLOTS;

-- With the request limit equal to the credits, a line never waits for one
invariant "every outstanding request has a line credit"
  forall c: core_t do outstanding_count(c) <= line_credits[c] endforall;

-- Deadlock freedom: once new work stops, every request completes, also those
-- of a core that has stopped returning credits. Each drain rule moves a
-- request or a credit forward, so the drain graph has no cycles and a state
-- with no enabled rule is the only way to fail (the verifier runs with
-- stuck-state detection).
rule "begin drain"
  !draining
==>
begin
  draining := true;
end;

rule "drain complete"
  draining & forall c: core_t do outstanding_count(c) = 0 endforall
==>
begin
end;
