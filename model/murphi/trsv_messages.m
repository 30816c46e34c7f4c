-- ============================================================================
-- trsv_messages.m : row ordering and replay messages between units
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- The far limit equals the cache size, as in the tile (2,048 of 2,048), so
-- the band from CACHE_SLOTS - ROB_SLOTS + 1 to FAR_LIMIT rows back is served.
const
  ROB_SLOTS     : 4;
  CACHE_SLOTS   : 8;
  FAR_LIMIT     : 8;
  NEAR_LIMIT    : 3;
  TAGS          : 16;
  MISS_ENTRIES  : 2;
  STORE_ENTRIES : 3;
  MAX_GROUPS    : 3;
  QUEUE_DEPTH   : 2;
  OPERANDS      : 2;
  SINCE_MAX     : 9;

-- ============================================================================
-- Types
-- ============================================================================

type
  Tag          : 0..TAGS-1;
  SlotIndex    : 0..ROB_SLOTS-1;
  CacheIndex   : 0..CACHE_SLOTS-1;
  MissIndex    : 0..MISS_ENTRIES-1;
  Distance     : 1..FAR_LIMIT;
  Since        : 0..SINCE_MAX;
  GroupCount   : 0..MAX_GROUPS;
  QueueCount   : 0..QUEUE_DEPTH;
  StoreCount   : 0..STORE_ENTRIES;
  OutCount     : 0..MISS_ENTRIES;
  OperandIndex : 0..OPERANDS-1;

  -- Choices for one operand: error, near 1..3, far 4..8, miss, none
  Choice       : 0..FAR_LIMIT+2;

  OperandClass : enum { ABSENT_CLASS, FAR_CLASS, NEAR_CLASS, MISS_CLASS, ERROR_CLASS };
  OperandState : enum { UNREAD, WAITING, RESOLVED };
  MissState    : enum { FREE, ASKED, PRESENT };
  EntryKind    : enum { STATE_ENTRY, GROUP_ENTRY };

  Operand : record
    class    : OperandClass;
    distance : Distance;
    miss     : MissIndex;
    state    : OperandState;
  end;

  Group : record
    row     : Tag;
    parked  : boolean;
    index   : GroupCount;
    last    : boolean;
    operand : array [OperandIndex] of Operand;
  end;

  RobRow : record
    busy     : boolean;
    tag      : Tag;
    groups   : GroupCount;
    entered  : GroupCount;
    parked   : GroupCount;
    absorbed : GroupCount;
    pstream  : GroupCount;
    storing  : boolean;
    ended    : boolean;
    done     : boolean;
  end;

  StoreEntry : record
    kind    : EntryKind;
    row     : Tag;
    written : boolean;
    count   : GroupCount;
    group   : Group;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  rob             : array [SlotIndex] of RobRow;
  head_tag        : Tag;
  rob_count       : 0..ROB_SLOTS;
  head_since      : Since;
  restart_pending : boolean;

  -- Row whose value each cache slot holds, undefined when stale
  cache           : array [CacheIndex] of Tag;

  queue           : array [0..QUEUE_DEPTH-1] of Group;
  queue_count     : QueueCount;

  store           : array [0..STORE_ENTRIES-1] of StoreEntry;
  store_count     : StoreCount;

  replay_active   : boolean;
  replay_row      : Tag;
  replay_count    : GroupCount;
  staging_valid   : boolean;
  staging         : Group;

  miss            : array [MissIndex] of MissState;
  outstanding     : array [0..MISS_ENTRIES-1] of MissIndex;
  out_count       : OutCount;

-- ============================================================================
-- Helpers
-- ============================================================================

function slot_of(tag : Tag) : SlotIndex;
begin
  return tag % ROB_SLOTS;
end;

function column_of(row : Tag; distance : Distance) : Tag;
begin
  return (row + TAGS - distance) % TAGS;
end;

function since_of(tag : Tag) : Since;
var offset : 0..TAGS-1;
begin
  offset := (tag + TAGS - head_tag) % TAGS;
  if head_since + offset > SINCE_MAX then
    return SINCE_MAX;
  endif;
  return head_since + offset;
end;

-- Done rule of the tile: older than the oldest row in flight, by a tag
-- compare over twice the ROB size, or the slot's done bit.
function producer_done(column : Tag) : boolean;
var distance : 0..2*ROB_SLOTS-1;
begin
  distance := (column + 2*TAGS - head_tag) % (2*ROB_SLOTS);
  if distance >= ROB_SLOTS then
    return true;
  endif;
  assert rob[slot_of(column)].busy & rob[slot_of(column)].tag = column
    "done rule consults a slot that does not hold the producer";
  return rob[slot_of(column)].done;
end;

-- Every cache read is checked against the row that should own the slot.
procedure read_cache(column : Tag);
begin
  assert !isundefined(cache[column % CACHE_SLOTS])
    "cache read of a slot not written in this window";
  assert cache[column % CACHE_SLOTS] = column
    "cache slot holds another row's value";
end;

function group_resolved(group : Group) : boolean;
begin
  return forall k : OperandIndex do
           group.operand[k].class = ABSENT_CLASS | group.operand[k].state = RESOLVED
         endforall;
end;

function group_fetched(group : Group) : boolean;
begin
  return forall k : OperandIndex do
           group.operand[k].class = ABSENT_CLASS | group.operand[k].state != UNREAD
         endforall;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure pop_store();
begin
  for i := 0 to STORE_ENTRIES-2 do
    store[i] := store[i+1];
  endfor;
  undefine store[STORE_ENTRIES-1];
  store_count := store_count - 1;
end;

procedure push_group(group : Group);
begin
  undefine store[store_count];
  store[store_count].kind := GROUP_ENTRY;
  store[store_count].row := group.row;
  store[store_count].group := group;
  store_count := store_count + 1;
end;

-- A miss operand holds its table entry until it takes the value.
procedure take_miss(var operand : Operand);
begin
  assert miss[operand.miss] = PRESENT "miss value taken before it arrived";
  miss[operand.miss] := FREE;
  operand.state := RESOLVED;
  undefine operand.miss;
end;

-- ============================================================================
-- Result bus
-- ============================================================================

procedure snoop_group(var group : Group; producer : Tag);
begin
  for k : OperandIndex do
    if group.operand[k].class = NEAR_CLASS & group.operand[k].state = WAITING then
      if column_of(group.row, group.operand[k].distance) = producer then
        group.operand[k].state := RESOLVED;
      endif;
    endif;
  endfor;
end;

function reads_slot(group : Group; index : CacheIndex; owner : Tag) : boolean;
var column : Tag;
begin
  for k : OperandIndex do
    if (group.operand[k].class = FAR_CLASS | group.operand[k].class = NEAR_CLASS)
       & group.operand[k].state != RESOLVED then
      column := column_of(group.row, group.operand[k].distance);
      if column % CACHE_SLOTS = index & column != owner then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure complete(tag : Tag);
var index : CacheIndex;
begin
  alias row : rob[slot_of(tag)] do
    assert row.busy & row.tag = tag & !row.done "completion of a row not in flight";
    assert row.ended & row.entered = row.groups "row completes before its stream part ends";
    assert row.absorbed = row.groups "row completes with groups not summed";

    -- Cache slot owner change
    index := tag % CACHE_SLOTS;
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue_count then
        assert !reads_slot(queue[i], index, tag) "cache slot rewritten with a reader left";
      endif;
    endfor;
    for i := 0 to STORE_ENTRIES-1 do
      if i < store_count & store[i].kind = GROUP_ENTRY then
        assert !reads_slot(store[i].group, index, tag) "cache slot rewritten with a stored reader left";
      endif;
    endfor;
    if staging_valid then
      assert !reads_slot(staging, index, tag) "cache slot rewritten with a replay reader left";
    endif;
    cache[index] := tag;

    row.done := true;
  endalias;

  -- Bypass to waiting near operands
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      snoop_group(queue[i], tag);
    endif;
  endfor;
  if staging_valid then
    snoop_group(staging, tag);
  endif;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for s : SlotIndex do
    undefine rob[s];
    rob[s].busy := false;
  endfor;
  head_tag := 0;
  rob_count := 0;
  head_since := 0;
  restart_pending := false;
  undefine cache;
  undefine queue;
  queue_count := 0;
  undefine store;
  store_count := 0;
  replay_active := false;
  undefine replay_row;
  undefine replay_count;
  staging_valid := false;
  undefine staging;
  for m : MissIndex do
    miss[m] := FREE;
  endfor;
  undefine outstanding;
  out_count := 0;
endstartstate;

-- ============================================================================
-- Headers and windows
-- ============================================================================

ruleset groups : 1..MAX_GROUPS do
  rule "header"
    !restart_pending & rob_count < ROB_SLOTS
  ==>
  var tag : Tag;
  begin
    tag := (head_tag + rob_count) % TAGS;
    alias row : rob[slot_of(tag)] do
      assert !row.busy "ROB slot allocated twice";
      row.busy := true;
      row.tag := tag;
      row.groups := groups;
      row.entered := 0;
      row.parked := 0;
      row.absorbed := 0;
      row.pstream := 0;
      row.storing := false;
      row.ended := false;
      row.done := false;
    endalias;
    rob_count := rob_count + 1;
  endrule;
endruleset;

rule "new-window header offered"
  !restart_pending
==>
begin
  restart_pending := true;
endrule;

-- Every structure is empty when the window starts, so the new row index is
-- kept at the next tag without loss: any other start is a rotation of it.
rule "new window starts"
  restart_pending & rob_count = 0
==>
begin
  assert queue_count = 0 & store_count = 0 & !staging_valid & !replay_active
    "window starts with groups still in the tile";
  assert forall m : MissIndex do miss[m] = FREE endforall
    "window starts with miss entries held";
  restart_pending := false;
  head_since := 0;
  undefine cache;
endrule;

-- ============================================================================
-- Classification
-- ============================================================================

-- Operand choices. First operand: 0 error, 1..3 near, 4..8 far, 9 miss.
-- Second operand: 0 none, 1..5 far 4..8.
function choice_of(k : OperandIndex; first : Choice; second : Choice) : Choice;
begin
  if k = 0 then
    return first;
  elsif second = 0 then
    return FAR_LIMIT + 2;
  endif;
  return second + NEAR_LIMIT;
end;

function ingress_row() : Tag;
var tag : Tag;
begin
  tag := head_tag;
  while rob[slot_of(tag)].entered = rob[slot_of(tag)].groups do
    tag := (tag + 1) % TAGS;
  endwhile;
  return tag;
end;

function ingress_waiting() : boolean;
begin
  return exists i : 0..ROB_SLOTS-1 do
           i < rob_count
           & rob[slot_of((head_tag + i) % TAGS)].entered
             < rob[slot_of((head_tag + i) % TAGS)].groups
         endexists;
end;

function free_misses() : 0..MISS_ENTRIES;
var free : 0..MISS_ENTRIES;
begin
  free := 0;
  for m : MissIndex do
    if miss[m] = FREE then
      free := free + 1;
    endif;
  endfor;
  return free;
end;

-- A near or far column below the window start is taken as the miss choice.
function can_classify(first : Choice; second : Choice) : boolean;
var since  : Since;
    choice : Choice;
    misses : 0..OPERANDS;
begin
  if queue_count = QUEUE_DEPTH | !ingress_waiting() then
    return false;
  endif;
  since := since_of(ingress_row());
  misses := 0;
  for k : OperandIndex do
    choice := choice_of(k, first, second);
    if choice >= 1 & choice <= FAR_LIMIT & choice > since then
      return false;
    endif;
    if choice = FAR_LIMIT + 1 then
      misses := misses + 1;
    endif;
  endfor;
  return misses <= free_misses();
end;

ruleset first : 0..FAR_LIMIT+1; second : 0..FAR_LIMIT-NEAR_LIMIT do
  rule "classify group"
    can_classify(first, second)
  ==>
  var tag    : Tag;
      group  : Group;
      choice : Choice;
  begin
    tag := ingress_row();
    undefine group;
    group.row := tag;
    group.parked := false;
    for k : OperandIndex do
      choice := choice_of(k, first, second);
      if choice = 0 then
        group.operand[k].class := ERROR_CLASS;
        group.operand[k].state := RESOLVED;
      elsif choice <= NEAR_LIMIT then
        group.operand[k].class := NEAR_CLASS;
        group.operand[k].distance := choice;
        group.operand[k].state := UNREAD;
        group.parked := true;
      elsif choice <= FAR_LIMIT then
        group.operand[k].class := FAR_CLASS;
        group.operand[k].distance := choice;
        group.operand[k].state := UNREAD;
      elsif choice = FAR_LIMIT + 1 then
        group.operand[k].class := MISS_CLASS;
        group.operand[k].state := WAITING;
        group.parked := true;
      else
        group.operand[k].class := ABSENT_CLASS;
        group.operand[k].state := RESOLVED;
      endif;
    endfor;

    -- Miss table entries, lowest free first, requests in stream order
    for k : OperandIndex do
      if group.operand[k].class = MISS_CLASS then
        for m : MissIndex do
          if miss[m] = FREE & isundefined(group.operand[k].miss) then
            miss[m] := ASKED;
            group.operand[k].miss := m;
            outstanding[out_count] := m;
            out_count := out_count + 1;
          endif;
        endfor;
      endif;
    endfor;

    alias row : rob[slot_of(tag)] do
      if group.parked then
        group.index := row.parked;
        row.parked := row.parked + 1;
      else
        group.index := 0;
      endif;
      row.entered := row.entered + 1;
      group.last := row.entered = row.groups;
    endalias;

    queue[queue_count] := group;
    queue_count := queue_count + 1;
  endrule;
endruleset;

-- ============================================================================
-- Operand fetch
-- ============================================================================

ruleset i : 0..QUEUE_DEPTH-1; k : OperandIndex do
  rule "fetch operand"
    i < queue_count & queue[i].operand[k].state = UNREAD
  ==>
  var column : Tag;
  begin
    column := column_of(queue[i].row, queue[i].operand[k].distance);
    if queue[i].operand[k].class = FAR_CLASS then
      read_cache(column);
      queue[i].operand[k].state := RESOLVED;
    elsif producer_done(column) then
      read_cache(column);
      queue[i].operand[k].state := RESOLVED;
    else
      queue[i].operand[k].state := WAITING;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Issue
-- ============================================================================

rule "issue group"
  queue_count > 0 & group_fetched(queue[0])
  & (group_resolved(queue[0]) & (!queue[0].parked | !rob[slot_of(queue[0].row)].storing)
     | store_count + (rob[slot_of(queue[0].row)].storing ? 1 : 2) <= STORE_ENTRIES)
==>
var group : Group;
begin
  group := queue[0];
  alias row : rob[slot_of(group.row)] do
    if !group.parked then
      row.absorbed := row.absorbed + 1;
    elsif group_resolved(group) & !row.storing then
      assert group.index = row.pstream "stream parked loop out of order";
      row.pstream := row.pstream + 1;
      row.absorbed := row.absorbed + 1;
    else
      if !row.storing then
        row.storing := true;
        undefine store[store_count];
        store[store_count].kind := STATE_ENTRY;
        store[store_count].row := group.row;
        store[store_count].written := false;
        store_count := store_count + 1;
      endif;
      push_group(group);
    endif;
    if group.last then
      row.ended := true;
    endif;
  endalias;
  pop_queue();
endrule;

-- The marker reaches the end of the accumulate stage after the row's
-- earlier groups, so the state holds every parked group summed so far.
ruleset e : 0..STORE_ENTRIES-1 do
  rule "marker writes state"
    e < store_count & store[e].kind = STATE_ENTRY & !store[e].written
  ==>
  begin
    store[e].written := true;
    store[e].count := rob[slot_of(store[e].row)].pstream;
  endrule;
endruleset;

ruleset s : SlotIndex do
  rule "complete streamed row"
    rob[s].busy & rob[s].ended & !rob[s].storing & !rob[s].done
  ==>
  begin
    complete(rob[s].tag);
  endrule;
endruleset;

-- ============================================================================
-- Replay
-- ============================================================================

rule "replay restores state"
  !replay_active & store_count > 0 & store[0].kind = STATE_ENTRY & store[0].written
==>
begin
  replay_active := true;
  replay_row := store[0].row;
  replay_count := store[0].count;
  pop_store();
endrule;

rule "replay reads group"
  replay_active & !staging_valid & store_count > 0
  & store[0].kind = GROUP_ENTRY & store[0].row = replay_row
==>
begin
  staging := store[0].group;
  staging_valid := true;
  pop_store();
  for k : OperandIndex do
    if staging.operand[k].class = MISS_CLASS & staging.operand[k].state = WAITING then
      if miss[staging.operand[k].miss] = PRESENT then
        take_miss(staging.operand[k]);
      endif;
    endif;
  endfor;
endrule;

ruleset k : OperandIndex do
  rule "replay queries done rule"
    staging_valid & staging.operand[k].class = NEAR_CLASS & staging.operand[k].state = WAITING
    & producer_done(column_of(staging.row, staging.operand[k].distance))
  ==>
  begin
    read_cache(column_of(staging.row, staging.operand[k].distance));
    staging.operand[k].state := RESOLVED;
  endrule;
endruleset;

rule "replay issues group"
  staging_valid & group_resolved(staging)
==>
begin
  assert staging.row = replay_row "staging holds another row's group";
  assert staging.index = replay_count "stored groups replayed out of order";
  replay_count := replay_count + 1;
  alias row : rob[slot_of(staging.row)] do
    row.absorbed := row.absorbed + 1;
  endalias;
  staging_valid := false;
  undefine staging;
endrule;

rule "replay ends row"
  replay_active & !staging_valid & rob[slot_of(replay_row)].ended
  & (store_count = 0 | store[0].row != replay_row)
==>
begin
  assert replay_count = rob[slot_of(replay_row)].parked "replay ends with parked groups missing";
  complete(replay_row);
  replay_active := false;
  undefine replay_row;
  undefine replay_count;
endrule;

-- ============================================================================
-- Retirement to East
-- ============================================================================

rule "East transfer"
  rob_count > 0 & rob[slot_of(head_tag)].done
==>
begin
  undefine rob[slot_of(head_tag)];
  rob[slot_of(head_tag)].busy := false;
  head_tag := (head_tag + 1) % TAGS;
  rob_count := rob_count - 1;
  if head_since < SINCE_MAX then
    head_since := head_since + 1;
  endif;
endrule;

-- ============================================================================
-- Miss port
-- ============================================================================

-- Responses return in request order and answer the oldest request.
rule "miss response"
  out_count > 0
==>
var entry : MissIndex;
begin
  entry := outstanding[0];
  assert miss[entry] = ASKED "miss response matches no outstanding request";
  for i := 0 to MISS_ENTRIES-2 do
    if i + 1 < out_count then
      outstanding[i] := outstanding[i+1];
    else
      undefine outstanding[i];
    endif;
  endfor;
  undefine outstanding[MISS_ENTRIES-1];
  out_count := out_count - 1;
  miss[entry] := PRESENT;

  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      for k : OperandIndex do
        if queue[i].operand[k].class = MISS_CLASS & queue[i].operand[k].state = WAITING then
          if queue[i].operand[k].miss = entry then
            take_miss(queue[i].operand[k]);
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if staging_valid then
    for k : OperandIndex do
      if staging.operand[k].class = MISS_CLASS & staging.operand[k].state = WAITING then
        if staging.operand[k].miss = entry then
          take_miss(staging.operand[k]);
        endif;
      endif;
    endfor;
  endif;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

function holds_miss(group : Group; m : MissIndex) : 0..OPERANDS;
var count : 0..OPERANDS;
begin
  count := 0;
  for k : OperandIndex do
    if group.operand[k].class = MISS_CLASS & group.operand[k].state = WAITING then
      if group.operand[k].miss = m then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function miss_holders(m : MissIndex) : 0..8;
var count : 0..8;
begin
  count := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      count := count + holds_miss(queue[i], m);
    endif;
  endfor;
  for i := 0 to STORE_ENTRIES-1 do
    if i < store_count & store[i].kind = GROUP_ENTRY then
      count := count + holds_miss(store[i].group, m);
    endif;
  endfor;
  if staging_valid then
    count := count + holds_miss(staging, m);
  endif;
  return count;
end;

invariant "ROB slot holds the row of its index"
  forall s : SlotIndex do
    rob[s].busy ->
      (rob[s].tag % ROB_SLOTS = s
       & (rob[s].tag + TAGS - head_tag) % TAGS < rob_count)
  endforall;

invariant "ROB count matches busy slots"
  forall s : SlotIndex do
    rob[s].busy = ((s + ROB_SLOTS - head_tag % ROB_SLOTS) % ROB_SLOTS < rob_count)
  endforall;

invariant "each held miss entry has one holder"
  forall m : MissIndex do
    miss[m] = FREE | miss_holders(m) = 1
  endforall;

invariant "store head is a state entry between rows"
  (!replay_active & store_count > 0) -> store[0].kind = STATE_ENTRY;

invariant "store holds rows oldest first with the state ahead"
  forall i : 0..STORE_ENTRIES-2 do
    (i + 1 < store_count) ->
      (store[i+1].kind = STATE_ENTRY
         -> (store[i+1].row + TAGS - store[i].row) % TAGS < ROB_SLOTS
            & store[i+1].row != store[i].row)
      & (store[i+1].kind = GROUP_ENTRY -> store[i+1].row = store[i].row)
  endforall;

liveness "every row in flight retires"
  rob_count = 0 & queue_count = 0 & store_count = 0 & !replay_active;
