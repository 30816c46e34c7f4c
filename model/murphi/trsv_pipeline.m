-- ============================================================================
-- trsv_pipeline.m : issue, parked store and replay by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Rows are named by their age in the ROB (0 is the oldest in flight).
-- PIPE_STAGES cycles lead from issue to the end of the accumulate stage.
const
  ROB_SLOTS     : 3;
  NEAR_LIMIT    : 2;
  STORE_ENTRIES : 3;
  MAX_GROUPS    : 2;
  PIPE_STAGES   : 3;
  HALVES        : 2;
  KINDS         : 5;
  BEATS         : 37;

-- ============================================================================
-- Types
-- ============================================================================

type
  Position   : 0..ROB_SLOTS-1;
  Producer   : -NEAR_LIMIT..ROB_SLOTS-1;
  Distance   : 1..NEAR_LIMIT;
  GroupCount : 0..MAX_GROUPS;
  GroupIndex : 0..MAX_GROUPS-1;
  Half       : 0..HALVES-1;
  Stage      : 1..PIPE_STAGES;
  BeatChoice : 0..BEATS-1;
  Kind       : 0..KINDS-1;

  -- What a group still waits for. Far, error and resolved operands are HELD.
  Pending    : enum { HELD, NEAR_WAIT, MISS_WAIT };
  Loop       : enum { STREAM_F, STREAM_P, REPLAY_P };
  EndKind    : enum { STREAM_END, REPLAY_END };
  EntryKind  : enum { STATE_ENTRY, GROUP_ENTRY };

  Group : record
    valid    : boolean;
    row      : Position;
    parked   : boolean;
    index    : GroupIndex;
    pending  : Pending;
    distance : Distance;
  end;

  StoreEntry : record
    kind    : EntryKind;
    row     : Position;
    written : boolean;
    count   : GroupCount;
    group   : Group;
  end;

  Token : record
    valid : boolean;
    row   : Position;
    loop  : Loop;
    index : GroupIndex;
  end;

  PipeSlot : record
    token      : array [Half] of Token;
    ending     : boolean;
    end_row    : Position;
    end_kind   : EndKind;
    marker     : boolean;
    marker_row : Position;
  end;

  RobRow : record
    open         : boolean;
    groups       : GroupCount;
    parked       : GroupCount;
    unsummed     : GroupCount;
    pstream      : GroupCount;
    storing      : boolean;
    stream_ended : boolean;
    done         : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  rob           : array [Position] of RobRow;
  rob_count     : 0..ROB_SLOTS;

  -- Beat at the head of the four operand buffers
  head_valid    : boolean;
  head          : array [Half] of Group;
  head_ends     : boolean;
  head_end_row  : Position;

  store         : array [0..STORE_ENTRIES-1] of StoreEntry;
  store_count   : 0..STORE_ENTRIES;

  replay_active : boolean;
  replay_row    : Position;
  staging       : Group;

  -- Replay loop registers, as the row and the parked groups they hold
  loop_valid    : boolean;
  loop_row      : Position;
  loop_count    : GroupCount;

  pipe          : array [Stage] of PipeSlot;
  finish_valid  : boolean;
  finish_row    : Position;
  bus_valid     : boolean;
  bus_row       : Position;

-- ============================================================================
-- Helpers
-- ============================================================================

function producer_of(group : Group) : Producer;
begin
  return group.row - group.distance;
end;

-- Done rule of the tile
function producer_done(producer : Producer) : boolean;
begin
  if producer < 0 then
    return true;
  endif;
  assert producer < rob_count "near producer not in flight";
  return rob[producer].done;
end;

function empty_slot() : PipeSlot;
var slot : PipeSlot;
begin
  undefine slot;
  for h : Half do
    slot.token[h].valid := false;
  endfor;
  slot.ending := false;
  slot.marker := false;
  return slot;
end;

function empty_group() : Group;
var group : Group;
begin
  undefine group;
  group.valid := false;
  return group;
end;

function row_in_store(row : Position) : boolean;
begin
  return (exists i : 0..STORE_ENTRIES-1 do i < store_count & store[i].row = row endexists)
       | (staging.valid & staging.row = row);
end;

-- Parked group bound for the store
function goes_to_store(group : Group; storing : boolean) : boolean;
begin
  return group.parked & (group.pending != HELD | storing);
end;

function replay_ready() : boolean;
begin
  return staging.valid & staging.pending = HELD;
end;

function replay_ending() : boolean;
begin
  return replay_active & !staging.valid & rob[replay_row].stream_ended
         & (store_count = 0 | store[0].row != replay_row);
end;

function store_writes() : 0..HALVES;
var writes : 0..HALVES;
begin
  writes := 0;
  for h : Half do
    if head[h].valid then
      if goes_to_store(head[h], rob[head[h].row].storing) then
        writes := writes + 1;
      endif;
    endif;
  endfor;
  return writes;
end;

-- The single-port store takes one group a cycle, so a beat with two groups
-- for the store issues its first half alone.
function split_beat() : boolean;
begin
  return store_writes() = HALVES;
end;

-- Entries the issuing halves need, state reservations included
function entries_needed() : 0..2*HALVES;
var needed : 0..2*HALVES;
begin
  needed := 0;
  for h : Half do
    if head[h].valid & (h = 0 | !split_beat()) then
      if goes_to_store(head[h], rob[head[h].row].storing) then
        needed := needed + (rob[head[h].row].storing ? 1 : 2);
      endif;
    endif;
  endfor;
  return needed;
end;

-- The stream beat issues unless replay takes the cycle, the store lacks
-- room, or the marker leaving the accumulate stage writes the store.
function stream_issues() : boolean;
begin
  if !head_valid | replay_ready() | replay_ending() then
    return false;
  endif;
  return store_count + entries_needed() <= STORE_ENTRIES
         & !(pipe[PIPE_STAGES].marker & store_writes() > 0);
end;

function head_frees() : boolean;
begin
  return !head_valid | stream_issues() & !split_beat();
end;

-- ============================================================================
-- Beats offered by the lanes
-- ============================================================================

-- 0 no beat, 1 row end alone, 2..6 one group, 7..11 one group that ends its
-- row, 12..36 a group that ends its row and the first group of the next.
-- Group kinds: streamed, near 1 back, near 2 back, miss pending, miss
-- already answered.
function open_row() : Producer;
begin
  if rob_count > 0 then
    if rob[rob_count - 1].open then
      return rob_count - 1;
    endif;
  endif;
  return -1;
end;

function first_kind(beat : BeatChoice) : Kind;
begin
  if beat <= 6 then
    return beat - 2;
  elsif beat <= 11 then
    return beat - 7;
  endif;
  return (beat - 12) / KINDS;
end;

function second_kind(beat : BeatChoice) : Kind;
begin
  return (beat - 12) % KINDS;
end;

-- A beat must fit the open row's group limit and the ROB, counting the row
-- that retires in this cycle.
function beat_valid(beat : BeatChoice; retiring : boolean) : boolean;
var row   : Producer;
    count : 0..ROB_SLOTS;
    fresh : 0..2;
begin
  if beat = 0 then
    return true;
  endif;
  row := open_row();
  count := rob_count - (retiring ? 1 : 0);
  if beat = 1 then
    return row >= 0;
  endif;
  fresh := (row < 0 ? 1 : 0) + (beat >= 12 ? 1 : 0);
  if row >= 0 then
    if rob[row].groups = MAX_GROUPS then
      return false;
    endif;
    if rob[row].groups + 1 = MAX_GROUPS & beat <= 6 then
      return false;
    endif;
  elsif MAX_GROUPS = 1 & beat <= 6 then
    return false;
  endif;
  return count + fresh <= ROB_SLOTS;
end;

-- The lanes compare the result bus as well, so a beat taken at the end of
-- a cycle sees the row on the bus in that cycle as done.
procedure make_group(var group : Group; row : Position; kind : Kind);
begin
  undefine group;
  group.valid := true;
  group.row := row;
  group.parked := kind != 0;
  group.pending := HELD;
  if kind = 1 | kind = 2 then
    group.distance := kind;
    if !producer_done(producer_of(group)) then
      group.pending := NEAR_WAIT;
    else
      undefine group.distance;
    endif;
  elsif kind = 3 then
    group.pending := MISS_WAIT;
  endif;
  alias entry : rob[row] do
    entry.groups := entry.groups + 1;
    entry.unsummed := entry.unsummed + 1;
    if group.parked then
      group.index := entry.parked;
      entry.parked := entry.parked + 1;
    endif;
  endalias;
end;

procedure allocate();
begin
  alias entry : rob[rob_count] do
    entry.open := true;
    entry.groups := 0;
    entry.parked := 0;
    entry.unsummed := 0;
    entry.pstream := 0;
    entry.storing := false;
    entry.stream_ended := false;
    entry.done := false;
  endalias;
  rob_count := rob_count + 1;
end;

-- ============================================================================
-- Retirement
-- ============================================================================

procedure age_group(var group : Group);
begin
  if group.valid then
    assert group.row > 0 "group of a retired row";
    group.row := group.row - 1;
  endif;
end;

procedure retire();
begin
  for i := 0 to ROB_SLOTS-2 do
    rob[i] := rob[i+1];
  endfor;
  undefine rob[ROB_SLOTS-1];
  rob_count := rob_count - 1;

  if head_valid then
    for h : Half do
      age_group(head[h]);
    endfor;
    if head_ends then
      head_end_row := head_end_row - 1;
    endif;
  endif;
  for i := 0 to STORE_ENTRIES-1 do
    if i < store_count then
      assert store[i].row > 0 "store entry of a retired row";
      store[i].row := store[i].row - 1;
      if store[i].kind = GROUP_ENTRY then
        age_group(store[i].group);
      endif;
    endif;
  endfor;
  age_group(staging);
  if replay_active then
    replay_row := replay_row - 1;
  endif;
  if loop_valid then
    loop_row := loop_row - 1;
  endif;
  for s : Stage do
    for h : Half do
      if pipe[s].token[h].valid then
        pipe[s].token[h].row := pipe[s].token[h].row - 1;
      endif;
    endfor;
    if pipe[s].ending then
      pipe[s].end_row := pipe[s].end_row - 1;
    endif;
    if pipe[s].marker then
      pipe[s].marker_row := pipe[s].marker_row - 1;
    endif;
  endfor;
  if finish_valid then
    finish_row := finish_row - 1;
  endif;
  if bus_valid then
    bus_row := bus_row - 1;
  endif;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine rob;
  rob_count := 0;
  head_valid := false;
  for h : Half do
    head[h] := empty_group();
  endfor;
  head_ends := false;
  undefine head_end_row;
  undefine store;
  store_count := 0;
  replay_active := false;
  undefine replay_row;
  staging := empty_group();
  loop_valid := false;
  undefine loop_row;
  undefine loop_count;
  for s : Stage do
    pipe[s] := empty_slot();
  endfor;
  finish_valid := false;
  undefine finish_row;
  bus_valid := false;
  undefine bus_row;
endstartstate;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

ruleset beat : BeatChoice; response : boolean; ready : boolean do
  rule "cycle"
    (!ready | rob_count > 0 & rob[0].done)
    & (beat = 0 | head_frees())
    & beat_valid(beat, ready)
    & (!response
       | staging.valid & staging.pending = MISS_WAIT
       | (exists i : 0..STORE_ENTRIES-1 do
            i < store_count & store[i].kind = GROUP_ENTRY & store[i].group.pending = MISS_WAIT
          endexists)
       | head_valid & (exists h : Half do
                         head[h].valid & head[h].pending = MISS_WAIT endexists))
  ==>
  var exit_slot     : PipeSlot;
      issue_slot    : PipeSlot;
      state_write   : boolean;
      stream_issue  : boolean;
      split         : boolean;
      replay_issue  : boolean;
      replay_end    : boolean;
      read_done     : boolean;
      read_group    : boolean;
      port_writes   : 0..1+2*HALVES;
      new_entries   : array [0..2*HALVES-1] of StoreEntry;
      new_count     : 0..2*HALVES;
      fill          : Group;
      answered      : boolean;
      row           : Producer;
  begin
    stream_issue := stream_issues();
    split := split_beat();
    replay_issue := replay_ready();
    replay_end := !replay_issue & replay_ending();

    -- ------------------------------------------------------------------------
    -- End of the accumulate stage
    -- ------------------------------------------------------------------------
    exit_slot := pipe[PIPE_STAGES];
    state_write := false;
    for h : Half do
      alias token : exit_slot.token[h] do
        if token.valid then
          alias entry : rob[token.row] do
            if token.loop = STREAM_P then
              assert token.index = entry.pstream "stream parked loop takes groups out of order";
              entry.pstream := entry.pstream + 1;
            elsif token.loop = REPLAY_P then
              assert loop_valid & loop_row = token.row "replay group reaches a loop holding another row";
              assert token.index = loop_count "replay loop takes groups out of order";
              loop_count := loop_count + 1;
            endif;
            entry.unsummed := entry.unsummed - 1;
          endalias;
        endif;
      endalias;
    endfor;

    -- The marker writes the parked-loop state into its reserved entry
    if exit_slot.marker then
      state_write := true;
      for i := 0 to STORE_ENTRIES-1 do
        if i < store_count then
          if store[i].kind = STATE_ENTRY & store[i].row = exit_slot.marker_row then
            assert !store[i].written "state entry written twice";
            store[i].written := true;
            store[i].count := rob[exit_slot.marker_row].pstream;
          endif;
        endif;
      endfor;
    endif;

    -- ------------------------------------------------------------------------
    -- Issue, replay first
    -- ------------------------------------------------------------------------
    issue_slot := empty_slot();
    new_count := 0;
    undefine new_entries;

    if replay_issue then
      issue_slot.token[0].valid := true;
      issue_slot.token[0].row := staging.row;
      issue_slot.token[0].loop := REPLAY_P;
      issue_slot.token[0].index := staging.index;
      staging := empty_group();

    elsif replay_end then
      -- The row end follows the last replayed group through the loop.
      issue_slot.ending := true;
      issue_slot.end_row := replay_row;
      issue_slot.end_kind := REPLAY_END;
      replay_active := false;
      undefine replay_row;

    elsif stream_issue then
      for h : Half do
        if head[h].valid & (h = 0 | !split) then
          alias group : head[h] do
            alias entry : rob[group.row] do
              if goes_to_store(group, entry.storing) then
                if !entry.storing then
                  entry.storing := true;
                  undefine new_entries[new_count];
                  new_entries[new_count].kind := STATE_ENTRY;
                  new_entries[new_count].row := group.row;
                  new_entries[new_count].written := false;
                  new_count := new_count + 1;
                  issue_slot.marker := true;
                  issue_slot.marker_row := group.row;
                endif;
                undefine new_entries[new_count];
                new_entries[new_count].kind := GROUP_ENTRY;
                new_entries[new_count].row := group.row;
                new_entries[new_count].group := group;
                new_count := new_count + 1;
              else
                issue_slot.token[h].valid := true;
                issue_slot.token[h].row := group.row;
                if group.parked then
                  issue_slot.token[h].loop := STREAM_P;
                  issue_slot.token[h].index := group.index;
                else
                  issue_slot.token[h].loop := STREAM_F;
                endif;
              endif;
            endalias;
          endalias;
        endif;
      endfor;
      if head_ends then
        issue_slot.ending := true;
        issue_slot.end_row := head_end_row;
        issue_slot.end_kind := STREAM_END;
      endif;
      head[0] := empty_group();
      if !split then
        head_valid := false;
        head[1] := empty_group();
      endif;
      head_ends := false;
      undefine head_end_row;
    endif;

    -- ------------------------------------------------------------------------
    -- Parked store port
    -- ------------------------------------------------------------------------
    port_writes := (state_write ? 1 : 0);
    for i := 0 to 2*HALVES-1 do
      if i < new_count then
        if new_entries[i].kind = GROUP_ENTRY then
          port_writes := port_writes + 1;
        endif;
      endif;
    endfor;
    assert port_writes <= 1 "single-port store written twice in one cycle";

    read_done := false;
    read_group := false;
    if port_writes = 0 & !replay_end & store_count > 0 then
      if !replay_active & !loop_valid & store[0].kind = STATE_ENTRY & store[0].written then
        assert store[0].count = rob[store[0].row].pstream "state entry misses parked groups summed in the stream";
        replay_active := true;
        replay_row := store[0].row;
        loop_valid := true;
        loop_row := store[0].row;
        loop_count := store[0].count;
        read_done := true;
      elsif replay_active & !staging.valid & store[0].kind = GROUP_ENTRY
            & store[0].row = replay_row then
        fill := store[0].group;
        read_group := true;
        read_done := true;
      endif;
      if read_done then
        for i := 0 to STORE_ENTRIES-2 do
          store[i] := store[i+1];
        endfor;
        undefine store[STORE_ENTRIES-1];
        store_count := store_count - 1;
      endif;
    endif;
    for i := 0 to 2*HALVES-1 do
      if i < new_count then
        store[store_count] := new_entries[i];
        store_count := store_count + 1;
      endif;
    endfor;

    -- ------------------------------------------------------------------------
    -- Operand resolution
    -- ------------------------------------------------------------------------
    if staging.valid & staging.pending = NEAR_WAIT then
      if producer_done(producer_of(staging))
         | bus_valid & producer_of(staging) = bus_row then
        staging.pending := HELD;
        undefine staging.distance;
      endif;
    endif;
    if head_valid & bus_valid then
      for h : Half do
        if head[h].valid & head[h].pending = NEAR_WAIT then
          if producer_of(head[h]) = bus_row then
            head[h].pending := HELD;
            undefine head[h].distance;
          endif;
        endif;
      endfor;
    endif;

    -- Responses come in request order, so the oldest waiting miss is
    -- answered. A group on its way from the store to staging is older than
    -- every group left in the store.
    if response then
      answered := false;
      if staging.valid & staging.pending = MISS_WAIT then
        staging.pending := HELD;
        answered := true;
      endif;
      if read_group & fill.pending = MISS_WAIT then
        fill.pending := HELD;
        answered := true;
      endif;
      for i := 0 to STORE_ENTRIES-1 do
        if !answered & i < store_count then
          if store[i].kind = GROUP_ENTRY & store[i].group.pending = MISS_WAIT then
            store[i].group.pending := HELD;
            answered := true;
          endif;
        endif;
      endfor;
      for h : Half do
        if !answered & head_valid & head[h].valid & head[h].pending = MISS_WAIT then
          head[h].pending := HELD;
          answered := true;
        endif;
      endfor;
    endif;

    if read_group then
      staging := fill;
    endif;

    -- ------------------------------------------------------------------------
    -- Accumulate exit, finish and result bus
    -- ------------------------------------------------------------------------
    -- A completed row keeps only its done bit
    if bus_valid then
      undefine rob[bus_row];
      rob[bus_row].open := false;
      rob[bus_row].done := true;
    endif;
    bus_valid := finish_valid;
    if finish_valid then
      bus_row := finish_row;
    else
      undefine bus_row;
    endif;
    finish_valid := false;
    undefine finish_row;

    if exit_slot.ending then
      row := exit_slot.end_row;
      if exit_slot.end_kind = REPLAY_END then
        assert loop_valid & loop_row = row "replay row ends without its loop";
        assert loop_count = rob[row].parked "replay row ends with parked groups missing";
        loop_valid := false;
        undefine loop_row;
        undefine loop_count;
        finish_valid := true;
        finish_row := row;
      elsif rob[row].storing then
        rob[row].stream_ended := true;
      else
        finish_valid := true;
        finish_row := row;
      endif;
      if finish_valid then
        assert !rob[row].open "row completes before its row end arrived";
        assert rob[row].unsummed = 0 "row completes with groups not summed";
        assert !row_in_store(row) "row completes with groups in the store";
      endif;
    endif;

    for s := PIPE_STAGES to 2 by -1 do
      pipe[s] := pipe[s-1];
    endfor;
    pipe[1] := issue_slot;

    -- ------------------------------------------------------------------------
    -- East transfer and the next beat
    -- ------------------------------------------------------------------------
    if ready then
      retire();
    endif;

    if beat = 1 then
      head_valid := true;
      head_ends := true;
      head_end_row := open_row();
      rob[head_end_row].open := false;
    elsif beat >= 2 then
      head_valid := true;
      row := open_row();
      if row < 0 then
        allocate();
        row := rob_count - 1;
      endif;
      make_group(head[0], row, first_kind(beat));
      if beat >= 7 then
        head_ends := true;
        head_end_row := row;
        rob[row].open := false;
      endif;
      if beat >= 12 then
        allocate();
        make_group(head[1], rob_count - 1, second_kind(beat));
      endif;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "store holds rows oldest first, each behind its state"
  forall i : 0..STORE_ENTRIES-2 do
    (i + 1 < store_count) ->
      ((store[i+1].kind = STATE_ENTRY -> store[i+1].row > store[i].row)
       & (store[i+1].kind = GROUP_ENTRY -> store[i+1].row = store[i].row))
  endforall;

invariant "store head is a state entry between rows"
  (!replay_active & store_count > 0) -> store[0].kind = STATE_ENTRY;
