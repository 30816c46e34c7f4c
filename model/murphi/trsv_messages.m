-- ============================================================================
-- trsv_messages.m : row ordering, store and replay messages
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- The far limit equals the cache size, as in the tile (2,048 of 2,048).
-- Rows are named by their age in the ROB (0 is the oldest in flight), and
-- columns by their distance back from the reading row.
const
  ROB_SLOTS     : 3;
  CACHE_SLOTS   : 6;
  FAR_LIMIT     : 6;
  NEAR_LIMIT    : 2;
  MISS_ENTRIES  : 2;
  STORE_ENTRIES : 2;
  MAX_GROUPS    : 2;
  QUEUE_DEPTH   : 1;
  OPERANDS      : 2;
  SINCE_MAX     : 6;
  MISS_CHOICE   : 7;
  NONE_CHOICE   : 8;

-- ============================================================================
-- Types
-- ============================================================================

type
  Position     : 0..ROB_SLOTS-1;
  Column       : -FAR_LIMIT..ROB_SLOTS-1;
  MissIndex    : 0..MISS_ENTRIES-1;
  Distance     : 1..FAR_LIMIT;
  Since        : 0..SINCE_MAX;
  GroupCount   : 0..MAX_GROUPS;
  OperandIndex : 0..OPERANDS-1;
  Choice       : 0..NONE_CHOICE;

  -- What an operand still needs. A value in hand, an error column and an
  -- unused slot are all HELD.
  Pending      : enum { HELD, FAR_READ, NEAR_WAIT, MISS_WAIT };
  MissState    : enum { FREE, ASKED, PRESENT };
  EntryKind    : enum { STATE_ENTRY, GROUP_ENTRY };

  Operand : record
    pending  : Pending;
    distance : Distance;
    miss     : MissIndex;
  end;

  Group : record
    row     : Position;
    parked  : boolean;
    index   : GroupCount;
    last    : boolean;
    operand : array [OperandIndex] of Operand;
  end;

  RobRow : record
    entered  : GroupCount;
    parked   : GroupCount;
    pstream  : GroupCount;
    storing  : boolean;
    ended    : boolean;
    done     : boolean;
  end;

  StoreEntry : record
    kind    : EntryKind;
    row     : Position;
    written : boolean;
    count   : GroupCount;
    group   : Group;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  rob             : array [Position] of RobRow;
  rob_count       : 0..ROB_SLOTS;
  ingress         : 0..ROB_SLOTS;
  head_since      : Since;
  restart_pending : boolean;

  queue           : array [0..QUEUE_DEPTH-1] of Group;
  queue_count     : 0..QUEUE_DEPTH;

  store           : array [0..STORE_ENTRIES-1] of StoreEntry;
  store_count     : 0..STORE_ENTRIES;

  replay_active   : boolean;
  replay_row      : Position;
  replay_count    : GroupCount;
  staging_valid   : boolean;
  staging         : Group;

  -- Miss table, its request order, and the fabric's queue of echoes. The
  -- table entry stands in for the column that the fabric echoes.
  miss            : array [MissIndex] of MissState;
  outstanding     : array [0..MISS_ENTRIES-1] of MissIndex;
  out_count       : 0..MISS_ENTRIES;
  fabric          : array [0..MISS_ENTRIES-1] of MissIndex;
  fabric_count    : 0..MISS_ENTRIES;

-- ============================================================================
-- Rows, columns and the cache
-- ============================================================================

function column_of(row : Position; distance : Distance) : Column;
begin
  return row - distance;
end;

function since_of(row : Position) : Since;
begin
  if head_since + row > SINCE_MAX then
    return SINCE_MAX;
  endif;
  return head_since + row;
end;

-- Reference for the data checks, kept apart from the done rule below
function completed(column : Column) : boolean;
begin
  if column < 0 then
    return true;
  elsif column >= rob_count then
    return false;
  endif;
  return rob[column].done;
end;

-- Done rule of the tile
function producer_done(column : Column) : boolean;
begin
  if column < 0 then
    return true;
  endif;
  assert column < rob_count "near producer not in flight";
  return rob[column].done;
end;

-- The slot of column c holds x(c) from the completion of row c until the
-- completion of row c + CACHE_SLOTS.
procedure read_cache(column : Column);
begin
  assert completed(column) "cache read before the producer completed";
  if column + CACHE_SLOTS < rob_count then
    assert !rob[column + CACHE_SLOTS].done "cache slot already rewritten by a younger row";
  endif;
end;

function group_resolved(group : Group) : boolean;
begin
  return forall k : OperandIndex do
           group.operand[k].pending = HELD | group.operand[k].pending = FAR_READ
         endforall;
end;

procedure pop_queue();
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    endif;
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

procedure take_miss(var operand : Operand);
begin
  assert miss[operand.miss] = PRESENT "miss value taken before it arrived";
  miss[operand.miss] := FREE;
  operand.pending := HELD;
  undefine operand.miss;
end;

function row_has_groups(position : Position) : boolean;
begin
  return (exists i : 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].row = position endexists)
       | (exists i : 0..STORE_ENTRIES-1 do i < store_count & store[i].row = position endexists)
       | (staging_valid & staging.row = position);
end;

-- ============================================================================
-- Result bus
-- ============================================================================

procedure snoop_group(var group : Group; producer : Position);
begin
  for k : OperandIndex do
    if group.operand[k].pending = NEAR_WAIT then
      if column_of(group.row, group.operand[k].distance) = producer then
        group.operand[k].pending := HELD;
        undefine group.operand[k].distance;
      endif;
    endif;
  endfor;
end;

-- A far or near operand not yet read, whose column shares the cache slot
-- of the completing row
function reads_old_owner(group : Group; writer : Position) : boolean;
begin
  return exists k : OperandIndex do
           (group.operand[k].pending = FAR_READ | group.operand[k].pending = NEAR_WAIT)
           & column_of(group.row, group.operand[k].distance) = writer - CACHE_SLOTS
         endexists;
end;

procedure complete(position : Position);
begin
  alias row : rob[position] do
    assert !row.done "row completes twice";
    assert row.ended & position < ingress "row completes before its stream part ends";
  endalias;
  assert !row_has_groups(position) "row completes with groups not summed";

  -- Cache slot changes owner
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      assert !reads_old_owner(queue[i], position) "cache slot rewritten with a reader left";
    endif;
  endfor;
  for i := 0 to STORE_ENTRIES-1 do
    if i < store_count & store[i].kind = GROUP_ENTRY then
      assert !reads_old_owner(store[i].group, position) "cache slot rewritten with a stored reader left";
    endif;
  endfor;
  if staging_valid then
    assert !reads_old_owner(staging, position) "cache slot rewritten with a replay reader left";
  endif;

  -- A completed row keeps only its done bit
  undefine rob[position];
  rob[position].done := true;

  -- Bypass to waiting near operands
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      snoop_group(queue[i], position);
    endif;
  endfor;
  if staging_valid then
    snoop_group(staging, position);
  endif;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine rob;
  rob_count := 0;
  ingress := 0;
  head_since := 0;
  restart_pending := false;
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
  undefine fabric;
  fabric_count := 0;
endstartstate;

-- ============================================================================
-- Headers and windows
-- ============================================================================

rule "header"
  !restart_pending & rob_count < ROB_SLOTS
==>
begin
  alias row : rob[rob_count] do
    row.entered := 0;
    row.parked := 0;
    row.pstream := 0;
    row.storing := false;
    row.ended := false;
    row.done := false;
  endalias;
  rob_count := rob_count + 1;
endrule;

-- A header whose row index is not the previous one plus one is held here
-- and blocks every later header.
rule "new-window header arrives"
  !restart_pending
==>
begin
  restart_pending := true;
endrule;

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
endrule;

-- ============================================================================
-- Classification
-- ============================================================================

-- First operand: 0 is an error column (c = r), 1 to 5 are that many rows
-- back (near, then far), 6 is the far limit and 7 a miss. The second
-- operand is absent or at the start of the band whose cache slot a younger
-- row in flight rewrites, so that stored groups carry far values.
function choice_of(k : OperandIndex; first : 0..7; second : 0..1) : Choice;
begin
  if k = 0 then
    if first <= 5 then
      return first;
    elsif first = 6 then
      return FAR_LIMIT;
    endif;
    return MISS_CHOICE;
  elsif second = 0 then
    return NONE_CHOICE;
  endif;
  return CACHE_SLOTS - ROB_SLOTS + 1;
end;

-- A near or far column below the window start is offered as a miss, and
-- the second operand only joins a near or miss operand.
function can_classify(first : 0..7; second : 0..1; last : boolean) : boolean;
begin
  return queue_count < QUEUE_DEPTH & ingress < rob_count
         & (last | rob[ingress].entered + 1 < MAX_GROUPS)
         & (second = 0 | first >= 1 & first <= NEAR_LIMIT | first = 7)
         & (first = 0 | first = 7 | choice_of(0, first, second) <= since_of(ingress))
         & (second = 0 | choice_of(1, first, second) <= since_of(ingress))
         & (first != 7 | exists m : MissIndex do miss[m] = FREE endexists);
end;

ruleset first : 0..7; second : 0..1; last : boolean do
  rule "classify group"
    can_classify(first, second, last)
  ==>
  var row    : Position;
      group  : Group;
      choice : Choice;
  begin
    row := ingress;
    undefine group;
    group.row := row;
    group.parked := false;
    for k : OperandIndex do
      choice := choice_of(k, first, second);
      group.operand[k].pending := HELD;
      if choice >= 1 & choice <= NEAR_LIMIT then
        group.parked := true;
        if producer_done(column_of(row, choice)) then
          read_cache(column_of(row, choice));
        else
          group.operand[k].pending := NEAR_WAIT;
          group.operand[k].distance := choice;
        endif;
      elsif choice > NEAR_LIMIT & choice <= FAR_LIMIT then
        group.operand[k].pending := FAR_READ;
        group.operand[k].distance := choice;
      elsif choice = MISS_CHOICE then
        group.operand[k].pending := MISS_WAIT;
        group.parked := true;
      endif;
    endfor;

    -- Miss entries, lowest free first, requests in stream order
    for k : OperandIndex do
      if group.operand[k].pending = MISS_WAIT then
        for m : MissIndex do
          if miss[m] = FREE & isundefined(group.operand[k].miss) then
            miss[m] := ASKED;
            group.operand[k].miss := m;
            outstanding[out_count] := m;
            out_count := out_count + 1;
            fabric[fabric_count] := m;
            fabric_count := fabric_count + 1;
          endif;
        endfor;
      endif;
    endfor;

    alias entry : rob[row] do
      if group.parked then
        group.index := entry.parked;
        entry.parked := entry.parked + 1;
      endif;
      entry.entered := entry.entered + 1;
      if last then
        undefine entry.entered;
        ingress := ingress + 1;
      endif;
      group.last := last;
    endalias;

    queue[queue_count] := group;
    queue_count := queue_count + 1;
  endrule;
endruleset;

-- ============================================================================
-- Issue
-- ============================================================================

-- Far operands are read when the group issues, the latest point at which
-- the lanes can read them, so every earlier read is covered as well.
rule "issue group"
  queue_count > 0
  & (group_resolved(queue[0]) & (!queue[0].parked | !rob[queue[0].row].storing)
     | store_count + (rob[queue[0].row].storing ? 1 : 2) <= STORE_ENTRIES)
==>
var group : Group;
begin
  group := queue[0];
  for k : OperandIndex do
    if group.operand[k].pending = FAR_READ then
      read_cache(column_of(group.row, group.operand[k].distance));
      group.operand[k].pending := HELD;
      undefine group.operand[k].distance;
    endif;
  endfor;

  -- Streamed groups are summed into F and leave no trace here
  alias row : rob[group.row] do
    if group.parked & group_resolved(group) & !row.storing then
      assert group.index = row.pstream "stream parked loop out of order";
      row.pstream := row.pstream + 1;
    elsif group.parked then
      if !row.storing then
        row.storing := true;
        undefine store[store_count];
        store[store_count].kind := STATE_ENTRY;
        store[store_count].row := group.row;
        store[store_count].written := false;
        store_count := store_count + 1;
      endif;
      undefine store[store_count];
      store[store_count].kind := GROUP_ENTRY;
      store[store_count].row := group.row;
      store[store_count].group := group;
      store_count := store_count + 1;
    endif;
    if group.last then
      row.ended := true;
    endif;
  endalias;
  pop_queue();
endrule;

ruleset e : 0..STORE_ENTRIES-1 do
  rule "marker writes state"
    e < store_count & store[e].kind = STATE_ENTRY & !store[e].written
  ==>
  begin
    store[e].written := true;
    store[e].count := rob[store[e].row].pstream;
  endrule;
endruleset;

ruleset position : Position do
  rule "streamed row completes"
    position < rob_count & !rob[position].done & rob[position].ended & !rob[position].storing
  ==>
  begin
    complete(position);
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
    if staging.operand[k].pending = MISS_WAIT then
      if miss[staging.operand[k].miss] = PRESENT then
        take_miss(staging.operand[k]);
      endif;
    endif;
  endfor;
endrule;

ruleset k : OperandIndex do
  rule "replay resolves by done rule"
    staging_valid & staging.operand[k].pending = NEAR_WAIT
    & producer_done(column_of(staging.row, staging.operand[k].distance))
  ==>
  begin
    read_cache(column_of(staging.row, staging.operand[k].distance));
    staging.operand[k].pending := HELD;
    undefine staging.operand[k].distance;
  endrule;
endruleset;

rule "replay issues group"
  staging_valid & group_resolved(staging)
==>
begin
  assert staging.row = replay_row "staging holds another row's group";
  assert staging.index = replay_count "stored groups replayed out of order";
  replay_count := replay_count + 1;
  staging_valid := false;
  undefine staging;
endrule;

rule "replay ends row"
  replay_active & !staging_valid & rob[replay_row].ended
  & (store_count = 0 | store[0].row != replay_row)
==>
begin
  assert replay_count = rob[replay_row].parked "replay ends with parked groups missing";
  complete(replay_row);
  replay_active := false;
  undefine replay_row;
  undefine replay_count;
endrule;

-- ============================================================================
-- East transfer
-- ============================================================================

procedure age_group(var group : Group);
begin
  assert group.row > 0 "group left behind by a retired row";
  group.row := group.row - 1;
end;

rule "East transfer"
  rob_count > 0 & rob[0].done
==>
begin
  for i := 0 to ROB_SLOTS-2 do
    rob[i] := rob[i+1];
  endfor;
  undefine rob[ROB_SLOTS-1];
  rob_count := rob_count - 1;
  ingress := ingress - 1;
  if head_since < SINCE_MAX then
    head_since := head_since + 1;
  endif;

  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      age_group(queue[i]);
    endif;
  endfor;
  for i := 0 to STORE_ENTRIES-1 do
    if i < store_count then
      assert store[i].row > 0 "store entry left behind by a retired row";
      store[i].row := store[i].row - 1;
      if store[i].kind = GROUP_ENTRY then
        age_group(store[i].group);
      endif;
    endif;
  endfor;
  if staging_valid then
    age_group(staging);
  endif;
  if replay_active then
    assert replay_row > 0 "replay of a retired row";
    replay_row := replay_row - 1;
  endif;
endrule;

-- ============================================================================
-- Miss port
-- ============================================================================

rule "miss response"
  fabric_count > 0
==>
var entry : MissIndex;
begin
  assert out_count > 0 "miss response with no request outstanding";
  entry := outstanding[0];
  assert fabric[0] = entry "miss response echo differs from the oldest request";
  assert miss[entry] = ASKED "miss response for an entry not waiting";
  for i := 0 to MISS_ENTRIES-2 do
    if i + 1 < out_count then
      outstanding[i] := outstanding[i+1];
      fabric[i] := fabric[i+1];
    else
      undefine outstanding[i];
      undefine fabric[i];
    endif;
  endfor;
  undefine fabric[MISS_ENTRIES-1];
  fabric_count := fabric_count - 1;
  undefine outstanding[MISS_ENTRIES-1];
  out_count := out_count - 1;
  miss[entry] := PRESENT;

  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      for k : OperandIndex do
        if queue[i].operand[k].pending = MISS_WAIT then
          if queue[i].operand[k].miss = entry then
            take_miss(queue[i].operand[k]);
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if staging_valid then
    for k : OperandIndex do
      if staging.operand[k].pending = MISS_WAIT then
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
    if group.operand[k].pending = MISS_WAIT then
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

invariant "each held miss entry has one holder"
  forall m : MissIndex do
    miss[m] = FREE | miss_holders(m) = 1
  endforall;

invariant "store head is a state entry between rows"
  (!replay_active & store_count > 0) -> store[0].kind = STATE_ENTRY;

invariant "store holds rows oldest first, each behind its state"
  forall i : 0..STORE_ENTRIES-2 do
    (i + 1 < store_count) ->
      ((store[i+1].kind = STATE_ENTRY -> store[i+1].row > store[i].row)
       & (store[i+1].kind = GROUP_ENTRY -> store[i+1].row = store[i].row))
  endforall;

invariant "queue holds groups in stream order"
  forall i : 0..QUEUE_DEPTH-1 do
    (i + 1 < queue_count) -> queue[i+1].row >= queue[i].row
  endforall;

liveness "every row in flight retires"
  rob_count = 0 & queue_count = 0 & store_count = 0 & !replay_active;
