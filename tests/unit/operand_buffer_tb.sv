// ============================================================================
// operand_buffer_tb.sv : unit bench of one lane's operand buffer
// ============================================================================

`timescale 1ns/1ps

module operand_buffer_tb;

  import trsv_pkg::*;

  localparam int DEPTH         = 8;
  localparam int KEPT          = 8;
  localparam int BANKS         = 8;
  localparam int POOL_WORDS    = 12;
  localparam int POOL_COLUMNS  = 2 * POOL_WORDS;
  localparam int RANDOM_CYCLES = 50000;
  localparam int HISTORY       = 65536;
  localparam int MAX_REPORTS   = 20;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // ==========================================================================
  // Operand buffer
  // ==========================================================================

  logic        in_valid;
  lane_entry_t in_entry;
  logic        in_take;
  logic [6:0]  oldest_tag;
  logic [63:0] done_bits;
  result_t     result;
  result_t     result_last;
  logic [1:0]  candidate_valid;
  logic [2:0]  candidate_bank  [2];
  logic [6:0]  candidate_word  [2];
  logic [7:0]  candidate_age   [2];
  logic [1:0]  candidate_grant;
  logic [63:0] cache_read_data [BANKS];
  logic [3:0]  miss_lookup_index;
  logic        miss_lookup_present;
  logic [31:0] miss_lookup_value;
  logic        miss_take;
  logic [3:0]  miss_take_index;
  logic        miss_fill_valid;
  logic [3:0]  miss_fill_index;
  logic [31:0] miss_fill_value;
  logic        head_valid;
  lane_head_t  head;
  logic        head_pop;

  trsv_operand_buffer dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .kept_words_off      (1'b0),
    .in_valid            (in_valid),
    .in_entry            (in_entry),
    .in_take             (in_take),
    .oldest_tag          (oldest_tag),
    .done_bits           (done_bits),
    .result              (result),
    .result_last         (result_last),
    .candidate_valid     (candidate_valid),
    .candidate_bank      (candidate_bank),
    .candidate_word      (candidate_word),
    .candidate_age       (candidate_age),
    .candidate_grant     (candidate_grant),
    .cache_read_data     (cache_read_data),
    .miss_lookup_index   (miss_lookup_index),
    .miss_lookup_present (miss_lookup_present),
    .miss_lookup_value   (miss_lookup_value),
    .miss_take           (miss_take),
    .miss_take_index     (miss_take_index),
    .miss_fill_valid     (miss_fill_valid),
    .miss_fill_index     (miss_fill_index),
    .miss_fill_value     (miss_fill_value),
    .head_valid          (head_valid),
    .head                (head),
    .head_pop            (head_pop)
  );

  // The miss table answers a lookup in the same cycle
  logic        lookup_present [16];
  logic [31:0] lookup_value   [16];

  assign miss_lookup_present = lookup_present[miss_lookup_index];
  assign miss_lookup_value   = lookup_value[miss_lookup_index];

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef enum int {
    RESOLVED,
    NEEDS_READ,
    READ_PENDING,
    NEEDS_RESULT,
    NEEDS_MISS
  } wait_t;

  typedef struct {
    lane_entry_t entry;
    wait_t       state;
    logic [31:0] operand;
    int          enter_cycle;
    int          grant_cycle;
    int          resolve_cycle;
    int          offers;
    bit          granted;
    bit          saved;
    bit          popped;
    string       source;
  } record_t;

  typedef struct {
    int          return_cycle;
    logic [9:0]  tag;
    logic [2:0]  bank;
    logic [63:0] word;
  } read_t;

  record_t     records [HISTORY];
  int          next_id;
  int          slots [DEPTH];
  int          count;
  read_t       reads [$];

  // Cache contents by c mod 2048, and the world around the lane
  logic [31:0] cache_value [2048];
  int          users       [2048];
  bit          pending     [2048];
  bit          in_pool     [2048];
  logic [10:0] pool        [POOL_COLUMNS];
  int          pool_of_slot [64];
  logic [6:0]  oldest;

  // Kept words, in the order of their places
  logic [9:0]  kept_tag   [KEPT];
  bit          kept_valid [KEPT];
  int          kept_pointer;

  // Miss table
  bit          miss_allocated [16];
  bit          miss_filled    [16];
  bit          miss_present   [16];
  logic [31:0] miss_value     [16];
  int          miss_owner     [16];
  int          miss_alloc_pointer;
  int          miss_fill_pointer;

  // Stimulus of the current cycle
  logic [10:0] recent [4];
  bit          presenting;
  int          present_id;
  result_t     previous_result;
  int          cycle_count;
  int          script [$];
  int          present_plan [int];
  logic [10:0] bus_column_plan [int];
  logic [31:0] bus_value_plan  [int];
  logic [1:0]  grant_plan [int];
  bit          fill_plan  [int];
  int          zero_slot;

  // Knobs
  typedef enum int {GRANT_ALL, GRANT_NONE, GRANT_RANDOM} grant_policy_t;
  typedef enum int {POP_RESOLVED, POP_NONE, POP_RANDOM} pop_policy_t;

  bit            random_traffic;
  grant_policy_t grant_policy;
  pop_policy_t   pop_policy;
  int            entry_percent;
  int            pop_percent;
  int            busy_percent;
  int            bus_percent;
  int unsigned   seed = 7;
  int            trace_from;

  // Counts
  int failures;
  int directed_cases;
  int entries_checked;
  int operands_checked;
  int kept_hits;
  int return_hits;
  int return_resolves;
  int early_resolves;
  int grants;
  int holds;
  int double_returns;
  int evictions;
  int merges_last;
  int merges_now;
  int near_bus;
  int near_waits;
  int miss_takes;
  int full_pops;
  int resets;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("operand_buffer: FAIL cycle %0d: %s", cycle_count, message);
  endfunction

  // Bank map (c[3:1] + c[8:6]) mod 8. It is one to one within a word
  // c[10:4], which gives the tag of an offered read back.
  function automatic logic [2:0] column_bank(input logic [10:0] column);
    return column[3:1] + column[8:6];
  endfunction

  function automatic logic [9:0] offered_tag(input logic [2:0] bank, input logic [6:0] word);
    for (int low = 0; low < 8; low++)
      if (column_bank({word, 3'(low), 1'b0}) == bank)
        return {word, 3'(low)};
    return '1;
  endfunction

  function automatic logic [7:0] age_code(input int position);
    return 8'hFF << position;
  endfunction

  function automatic logic [6:0] distance(input logic [10:0] column);
    return column[6:0] - oldest;
  endfunction

  // A tag at a distance of 64 or more from the oldest row is older than it
  function automatic bit producer_done(input logic [10:0] column);
    return distance(column) >= 7'd64 || done_bits[column[5:0]];
  endfunction

  function automatic bit in_flight(input logic [10:0] column);
    return distance(column) < 7'd64;
  endfunction

  function automatic bit kept(input logic [9:0] tag);
    for (int place = 0; place < KEPT; place++)
      if (kept_valid[place] && kept_tag[place] == tag)
        return 1;
    return 0;
  endfunction

  function automatic bit listed(input logic [9:0] list [$], input logic [9:0] tag);
    foreach (list[n])
      if (list[n] == tag)
        return 1;
    return 0;
  endfunction

  function automatic bit uses_cache(input lane_entry_t entry);
    return entry.cls == CLASS_FAR || entry.cls == CLASS_NEAR;
  endfunction

  function automatic bit has_operand(input lane_entry_t entry);
    return uses_cache(entry) || entry.cls == CLASS_MISS;
  endfunction

  function automatic string state_name(input wait_t state);
    case (state)
      RESOLVED:     return "resolved";
      NEEDS_READ:   return "needs a read";
      READ_PENDING: return "read granted";
      NEEDS_RESULT: return "waits for the result bus";
      default:      return "waits for the miss table";
    endcase
  endfunction

  function automatic string describe(input int id);
    lane_entry_t entry;
    entry = records[id].entry;
    case (entry.cls)
      CLASS_FAR:  return $sformatf("entry %0d (far c=0x%03h)", id, entry.ref_index);
      CLASS_NEAR: return $sformatf("entry %0d (near c=0x%03h)", id, entry.ref_index);
      CLASS_MISS: return $sformatf("entry %0d (miss index %0d)", id, entry.ref_index[3:0]);
      default:    return $sformatf("entry %0d (class %0d)", id, entry.cls);
    endcase
  endfunction

  function automatic int new_record(input lane_entry_t entry);
    int id;
    id = next_id++;
    if (id >= HISTORY)
      $fatal(1, "operand_buffer: FAIL bench ran out of entry records");
    records[id].entry         = entry;
    records[id].state         = RESOLVED;
    records[id].operand       = '0;
    records[id].enter_cycle   = -1;
    records[id].grant_cycle   = -1;
    records[id].resolve_cycle = -1;
    records[id].offers        = 0;
    records[id].granted       = 0;
    records[id].saved         = 0;
    records[id].popped        = 0;
    records[id].source        = "";
    return id;
  endfunction

  function automatic lane_entry_t make_entry(input slot_class_t cls, input logic [10:0] reference);
    lane_entry_t entry;
    entry           = lane_entry_t'({$urandom, $urandom});
    entry.spare     = '0;
    entry.cls       = cls;
    entry.ref_index = reference;
    return entry;
  endfunction

  function automatic int allocate_miss(input int owner);
    int index;
    index = miss_alloc_pointer;
    if (miss_allocated[index])
      return -1;
    miss_allocated[index] = 1;
    miss_filled[index]    = 0;
    miss_present[index]   = 0;
    miss_owner[index]     = owner;
    miss_alloc_pointer    = (miss_alloc_pointer + 1) % 16;
    return index;
  endfunction

  // ==========================================================================
  // World set-up
  // ==========================================================================

  // Pool words come in three groups that share c[10:4] and differ in c[3:1],
  // and no two pool columns share c[5:0], so each has a ROB slot of its own.
  function automatic void build_pool();
    logic [10:0] column;
    int          lows [8];
    for (int c = 0; c < 2048; c++) begin
      cache_value[c] = $urandom;
      users[c]       = 0;
      pending[c]     = 0;
      in_pool[c]     = 0;
    end
    for (int s = 0; s < 64; s++)
      pool_of_slot[s] = -1;
    for (int group = 0; group < 3; group++) begin
      for (int k = 0; k < 8; k++)
        lows[k] = k;
      for (int k = 7; k > 0; k--) begin
        int other;
        int swap;
        other       = $urandom_range(k);
        swap        = lows[k];
        lows[k]     = lows[other];
        lows[other] = swap;
      end
      column        = 11'($urandom);
      column[5:4]   = 2'(group);
      for (int k = 0; k < 4; k++) begin
        column[3:1] = 3'(lows[k]);
        for (int half = 0; half < 2; half++) begin
          int n;
          n             = 8 * group + 2 * k + half;
          column[0]     = 1'(half);
          pool[n]       = column;
          in_pool[column] = 1;
          pool_of_slot[column[5:0]] = n;
        end
      end
    end
    for (int k = 0; k < 4; k++)
      recent[k] = pool[k];
    oldest = 7'($urandom);
    for (int n = 0; n < POOL_COLUMNS; n++)
      pending[pool[n]] = in_flight(pool[n]) && $urandom_range(1);
  endfunction

  function automatic void drive_done_bits();
    for (int s = 0; s < 64; s++) begin
      int n;
      n = pool_of_slot[s];
      if (n >= 0 && in_flight(pool[n]))
        done_bits[s] = !pending[pool[n]];
      else if (s == zero_slot)
        done_bits[s] = 1'b0;
      else
        done_bits[s] = 1'($urandom);
    end
    oldest_tag = oldest;
  endfunction

  // The oldest row retires only when done, and the row that takes its slot
  // starts pending. A near entry not yet in the buffer must not land at a
  // distance of 64, which no near producer can have.
  function automatic bit advance_oldest();
    int retiring;
    int arriving;
    retiring = pool_of_slot[oldest[5:0]];
    if (retiring >= 0 && pool[retiring][6:0] == oldest && pending[pool[retiring]])
      return 0;
    arriving = retiring;
    if (arriving >= 0 && pool[arriving][6:0] == 7'(oldest + 7'd64) && users[pool[arriving]] != 0)
      return 0;
    if (presenting && records[present_id].entry.cls == CLASS_NEAR
        && 7'(records[present_id].entry.ref_index[6:0] - oldest - 7'd1) == 7'd64)
      return 0;
    oldest = oldest + 7'd1;
    if (arriving >= 0 && pool[arriving][6:0] == 7'(oldest + 7'd63))
      pending[pool[arriving]] = 1;
    return 1;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic bit random_far_column(output logic [10:0] column);
    if ($urandom_range(99) < 15) begin
      repeat (20) begin
        column = 11'($urandom);
        if (!in_pool[column])
          return 1;
      end
    end
    repeat (40) begin
      column = pool[$urandom_range(POOL_COLUMNS - 1)];
      if (!pending[column])
        return 1;
    end
    return 0;
  endfunction

  function automatic int miss_entry();
    int id;
    id = new_record(make_entry(CLASS_MISS, 11'd0));
    records[id].entry.ref_index = 11'(allocate_miss(id));
    return id;
  endfunction

  function automatic int random_entry();
    int          kind;
    logic [10:0] column;
    kind = $urandom_range(99);
    if (kind < 10 && reads.size() != 0) begin
      column = {reads[$urandom_range(reads.size() - 1)].tag, 1'($urandom)};
      if (in_pool[column] && distance(column) != 7'd64 && $urandom_range(1))
        return new_record(make_entry(CLASS_NEAR, column));
      if (!pending[column])
        return new_record(make_entry(CLASS_FAR, column));
    end else if (kind < 20) begin
      column = recent[$urandom_range(3)];
      if (in_pool[column] && distance(column) != 7'd64)
        return new_record(make_entry(CLASS_NEAR, column));
      if (!pending[column])
        return new_record(make_entry(CLASS_FAR, column));
    end else if (kind < 52) begin
      if (random_far_column(column))
        return new_record(make_entry(CLASS_FAR, column));
    end else if (kind < 70) begin
      repeat (10) begin
        column = pool[$urandom_range(POOL_COLUMNS - 1)];
        if (distance(column) != 7'd64 && (pending[column] || $urandom_range(2) == 0))
          return new_record(make_entry(CLASS_NEAR, column));
      end
    end else if (kind < 80) begin
      if (!miss_allocated[miss_alloc_pointer])
        return miss_entry();
    end else if (kind < 95) begin
      return new_record(make_entry(CLASS_ABSENT, 11'($urandom)));
    end
    return new_record(make_entry(CLASS_ERROR, 11'($urandom)));
  endfunction

  // Results go to pending producers, to the other half of words in use or
  // kept, and anywhere else no entry is reading.
  function automatic bit random_bus(output logic [10:0] column);
    int kind;
    int list [$];
    kind = $urandom_range(99);
    if (kind < 12) begin
      for (int n = 0; n < POOL_COLUMNS; n++)
        if (pending[pool[n]])
          list.push_back(n);
    end else if (kind < 40) begin
      foreach (reads[r])
        for (int half = 0; half < 2; half++) begin
          logic [10:0] candidate;
          candidate = {reads[r].tag, 1'(half)};
          if (users[candidate] == 0 || pending[candidate]) begin
            column = candidate;
            return 1;
          end
        end
    end else if (kind < 80) begin
      for (int n = 0; n < POOL_COLUMNS; n++)
        if ((users[pool[n]] == 0 || pending[pool[n]])
            && (kept(pool[n][10:1]) || users[pool[n] ^ 11'd1] != 0))
          list.push_back(n);
    end else if (kind < 90) begin
      for (int n = 0; n < POOL_COLUMNS; n++)
        if (users[pool[n]] == 0 || pending[pool[n]])
          list.push_back(n);
    end
    if (list.size() != 0) begin
      column = pool[list[$urandom_range(list.size() - 1)]];
      return 1;
    end
    repeat (20) begin
      column = 11'($urandom);
      if (users[column] == 0 && !in_pool[column])
        return 1;
    end
    return 0;
  endfunction

  function automatic void start_presenting(input int id);
    lane_entry_t entry;
    entry      = records[id].entry;
    presenting = 1;
    present_id = id;
    if (uses_cache(entry)) begin
      if (entry.cls == CLASS_FAR && pending[entry.ref_index])
        fail($sformatf("bench: %s reads a pending column", describe(id)));
      users[entry.ref_index]++;
    end
  endfunction

  // All inputs but the grants, at the falling edge
  function automatic void plan();
    logic [10:0] column;
    bit          write;

    // Lane FIFO
    if (!presenting) begin
      int key;
      if (present_plan.first(key) && key <= cycle_count) begin
        start_presenting(present_plan[key]);
        present_plan.delete(key);
      end else if (script.size() != 0) begin
        start_presenting(script.pop_front());
      end else if (random_traffic && $urandom_range(99) < entry_percent) begin
        start_presenting(random_entry());
      end
    end
    in_valid = presenting;
    in_entry = presenting ? records[present_id].entry : lane_entry_t'({$urandom, $urandom});

    // Result bus
    result_last     = previous_result;
    result          = result_t'(51'({$urandom, $urandom}));
    result.valid    = 1'b0;
    write           = 0;
    if (bus_column_plan.exists(cycle_count)) begin
      column = bus_column_plan[cycle_count];
      write  = 1;
      result.value = bus_value_plan[cycle_count];
      bus_column_plan.delete(cycle_count);
      bus_value_plan.delete(cycle_count);
    end else if (random_traffic && $urandom_range(99) < bus_percent) begin
      write = random_bus(column);
    end
    if (write) begin
      recent[$urandom_range(3)] = column;
      if (users[column] != 0 && !pending[column])
        fail($sformatf("bench: result for c=0x%03h, which is in use", column));
      result.valid     = 1'b1;
      result.row_index = column;
      result.row_tag   = column[6:0];
    end

    // Window
    if (random_traffic && $urandom_range(99) < 25)
      void'(advance_oldest());
    drive_done_bits();

    // Miss table
    miss_fill_valid = 1'b0;
    miss_fill_index = 4'($urandom);
    miss_fill_value = $urandom;
    if (miss_allocated[miss_fill_pointer] && !miss_filled[miss_fill_pointer]
        && (fill_plan.exists(cycle_count) || (random_traffic && $urandom_range(99) < 25))) begin
      miss_fill_valid = 1'b1;
      miss_fill_index = 4'(miss_fill_pointer);
    end
    fill_plan.delete(cycle_count);
    if (random_traffic && $urandom_range(99) < 5)
      void'(allocate_miss(-1));
    for (int i = 0; i < 16; i++) begin
      lookup_present[i] = miss_present[i];
      lookup_value[i]   = miss_present[i] ? miss_value[i] : $urandom;
    end

    // Cache returns. The halves written by the results of this cycle and
    // the last are random, since the buffer must replace them.
    for (int b = 0; b < BANKS; b++)
      cache_read_data[b] = {$urandom, $urandom};
    foreach (reads[n]) begin
      if (reads[n].return_cycle == cycle_count) begin
        logic [63:0] word;
        word = reads[n].word;
        if (result_last.valid && result_last.row_index[10:1] == reads[n].tag) begin
          word[32*result_last.row_index[0] +: 32] = $urandom;
          merges_last++;
        end
        if (result.valid && result.row_index[10:1] == reads[n].tag) begin
          word[32*result.row_index[0] +: 32] = $urandom;
          merges_now++;
        end
        cache_read_data[reads[n].bank] = word;
      end
    end

    // Issue stage
    head_pop = 1'b0;
    if (count == 0 || records[slots[0]].state == NEEDS_READ || records[slots[0]].state == READ_PENDING) begin
      head_pop = 1'($urandom);
    end else if (pop_policy != POP_NONE) begin
      record_t first;
      first = records[slots[0]];
      if (first.state == RESOLVED)
        head_pop = pop_policy == POP_RESOLVED || $urandom_range(99) < pop_percent;
      else if (pop_policy == POP_RANDOM && $urandom_range(99) < 4)
        head_pop = first.state == NEEDS_RESULT
                   || (first.state == NEEDS_MISS
                       && !(miss_fill_valid && miss_fill_index == first.entry.ref_index[3:0])
                       && !miss_present[first.entry.ref_index[3:0]]);
    end
  endfunction

  // Arbiter with random grants, one word a bank
  function automatic void arbitrate();
    logic [1:0] grant;
    bit         busy [BANKS];
    grant = 2'b00;
    for (int b = 0; b < BANKS; b++)
      busy[b] = $urandom_range(99) < busy_percent;
    if (grant_plan.exists(cycle_count)) begin
      grant = grant_plan[cycle_count] & candidate_valid;
      grant_plan.delete(cycle_count);
    end else if (grant_policy == GRANT_ALL) begin
      grant = candidate_valid;
    end else if (grant_policy == GRANT_RANDOM) begin
      for (int j = 0; j < 2; j++)
        grant[j] = candidate_valid[j] && !busy[candidate_bank[j]] && $urandom_range(99) < 70;
    end
    if (grant == 2'b11 && candidate_bank[0] == candidate_bank[1]
        && candidate_word[0] != candidate_word[1])
      grant[$urandom_range(1)] = 1'b0;
    candidate_grant = grant;
  endfunction

  // ==========================================================================
  // Reference model and checks
  // ==========================================================================

  function automatic void resolve(input int id, input logic [31:0] operand, input string source);
    records[id].source        = source;
    records[id].state         = RESOLVED;
    records[id].operand       = operand;
    records[id].resolve_cycle = cycle_count;
  endfunction

  function automatic void insert_kept(input logic [9:0] tag);
    if (kept_valid[kept_pointer])
      evictions++;
    kept_tag[kept_pointer]   = tag;
    kept_valid[kept_pointer] = 1;
    kept_pointer             = (kept_pointer + 1) % KEPT;
  endfunction

  function automatic void step();
    int          fetch_position [2];
    int          fetch_count;
    bit          expect_valid [2];
    logic [9:0]  returning [$];
    read_t       granted_reads [$];
    bit          pop;
    bit          take_expected;
    logic [3:0]  take_index;
    int          id;

    // Trace from cycle N with +trace=N
    if (trace_from >= 0 && cycle_count >= trace_from)
      $display("trace %0d: in %b/%b cls %0d ref %03h | head %b res %b op %h ref %03h | cand %b b%0d w%0d a%b b%0d w%0d a%b grant %b | bus %b %03h | pop %b | model count %0d",
               cycle_count, in_valid, in_take, in_entry.cls, in_entry.ref_index, head_valid, head.resolved,
               head.operand, head.entry.ref_index, candidate_valid, candidate_bank[0], candidate_word[0],
               candidate_age[0], candidate_bank[1], candidate_word[1], candidate_age[1], candidate_grant,
               result.valid, result.row_index, head_pop, count);
    if (trace_from >= 0 && cycle_count >= trace_from)
      $display("trace %0d: miss lookup %0d present %b take %b/%0d fill %b/%0d", cycle_count, miss_lookup_index,
               miss_lookup_present, miss_take, miss_take_index, miss_fill_valid, miss_fill_index);

    // The head is offered unless it waits for a cache read. Near and miss
    // heads can leave unresolved, to the parked store.
    if (head_valid !== (count != 0 && records[slots[0]].state != NEEDS_READ
                        && records[slots[0]].state != READ_PENDING))
      fail($sformatf("head valid %b with %0d entries%s", head_valid, count,
                     count != 0 ? {", head ", describe(slots[0]), " ", state_name(records[slots[0]].state)} : ""));
    if (count != 0 && head_valid) begin
      record_t first;
      first = records[slots[0]];
      if ({head.entry.meta, head.entry.cls, head.entry.ref_index, head.entry.value}
          !== {first.entry.meta, first.entry.cls, first.entry.ref_index, first.entry.value})
        fail($sformatf("head shows entry %h, expected %s", head.entry, describe(slots[0])));
      if (head.resolved !== (first.state == RESOLVED))
        fail($sformatf("%s head resolved %b, expected %b (state %s)", describe(slots[0]),
                       head.resolved, first.state == RESOLVED, state_name(first.state)));
      else if (first.state == RESOLVED && has_operand(first.entry) && head.operand !== first.operand)
        fail($sformatf("%s operand expected %h, seen %h (%s, resolved in cycle %0d)", describe(slots[0]), first.operand,
                       head.operand, first.source, first.resolve_cycle));
    end

    // The two oldest entries that need a read are the candidates, each held
    // back while its word is on the result bus
    fetch_count = 0;
    for (int p = 0; p < count; p++)
      if (records[slots[p]].state == NEEDS_READ && fetch_count < 2)
        fetch_position[fetch_count++] = p;
    for (int j = 0; j < 2; j++) begin
      expect_valid[j] = 0;
      if (j < fetch_count) begin
        logic [10:0] column;
        column = records[slots[fetch_position[j]]].entry.ref_index;
        expect_valid[j] = !(result.valid && result.row_index[10:1] == column[10:1]);
        if (!expect_valid[j])
          holds++;
      end
      if (candidate_valid[j] !== expect_valid[j]) begin
        fail($sformatf("candidate %0d valid %b, expected %b%s", j, candidate_valid[j], expect_valid[j],
                       j < fetch_count ? {" for ", describe(slots[fetch_position[j]])} : ""));
      end else if (expect_valid[j]) begin
        logic [10:0] column;
        id     = slots[fetch_position[j]];
        column = records[id].entry.ref_index;
        records[id].offers++;
        if (candidate_bank[j] !== column_bank(column) || candidate_word[j] !== column[10:4]
            || candidate_age[j] !== age_code(fetch_position[j]))
          fail($sformatf("candidate %0d bank %0d word %0d age %b, expected bank %0d word %0d age %b for %s",
                         j, candidate_bank[j], candidate_word[j], candidate_age[j], column_bank(column),
                         column[10:4], age_code(fetch_position[j]), describe(id)));
      end
      if (candidate_valid[j] === 1'b1 && kept(offered_tag(candidate_bank[j], candidate_word[j])))
        fail($sformatf("candidate %0d offers kept word 0x%03h", j,
                       offered_tag(candidate_bank[j], candidate_word[j])));
    end

    // Words returning now, in grant order
    foreach (reads[n])
      if (reads[n].return_cycle == cycle_count)
        returning.push_back(reads[n].tag);
    if (returning.size() == 2 && returning[0] == returning[1])
      double_returns++;

    // The head leaves before the others move on
    pop           = head_pop && count != 0 && records[slots[0]].state != NEEDS_READ
                    && records[slots[0]].state != READ_PENDING;
    take_expected = 0;
    take_index    = '0;
    if (pop) begin
      id = slots[0];
      records[id].popped = 1;
      entries_checked++;
      if (records[id].state == RESOLVED && uses_cache(records[id].entry)) begin
        operands_checked++;
        if (records[id].operand !== cache_value[records[id].entry.ref_index])
          fail($sformatf("bench: %s resolved to %h, cache holds %h", describe(id), records[id].operand,
                         cache_value[records[id].entry.ref_index]));
      end else if (records[id].state == RESOLVED && records[id].entry.cls == CLASS_MISS) begin
        operands_checked++;
      end else if (records[id].state == NEEDS_MISS) begin
        miss_owner[records[id].entry.ref_index[3:0]] = -1;
      end
      if (uses_cache(records[id].entry))
        users[records[id].entry.ref_index]--;
    end

    // Entries already held
    for (int p = pop ? 1 : 0; p < count; p++) begin
      logic [10:0] column;
      bit          granted;
      id      = slots[p];
      column  = records[id].entry.ref_index;
      granted = 0;
      for (int j = 0; j < 2; j++)
        if (j < fetch_count && fetch_position[j] == p && expect_valid[j] && candidate_grant[j])
          granted = 1;
      case (records[id].state)
        NEEDS_READ: begin
          if (granted) begin
            read_t read;
            records[id].state       = READ_PENDING;
            records[id].grant_cycle = cycle_count;
            records[id].granted     = 1;
            read.return_cycle = cycle_count + 2;
            read.tag          = column[10:1];
            read.bank         = column_bank(column);
            read.word         = '0;
            granted_reads.push_back(read);
            grants++;
          end else if (listed(returning, column[10:1])) begin
            resolve(id, cache_value[column], "waiting, from another read's return");
            records[id].saved = 1;
            return_resolves++;
          end
        end
        READ_PENDING: begin
          if (records[id].grant_cycle + 2 == cycle_count)
            resolve(id, cache_value[column], "its own read");
          else if (listed(returning, column[10:1]))
            early_resolves++;
        end
        NEEDS_RESULT: begin
          if (result.valid && result.row_index == column) begin
            resolve(id, result.value, "result bus while waiting");
            near_waits++;
          end
        end
        NEEDS_MISS: begin
          bit found;
          found = 1;
          if (miss_present[column[3:0]])
            resolve(id, miss_value[column[3:0]], "miss table");
          else if (miss_fill_valid && miss_fill_index == column[3:0])
            resolve(id, miss_fill_value, "miss fill");
          else
            found = 0;
          if (found) begin
            if (take_expected)
              fail($sformatf("bench: two miss takes in one cycle (%0d and %0d)", take_index, column[3:0]));
            take_expected = 1;
            take_index    = column[3:0];
          end
        end
        default: ;
      endcase
    end

    // In-take
    if (!presenting && in_take !== 1'b0)
      fail("in_take without in_valid");
    if (presenting && count < DEPTH && in_take !== 1'b1)
      fail($sformatf("%s not taken with %0d entries held", describe(present_id), count));
    if (presenting && count == DEPTH && !pop && in_take !== 1'b0)
      fail($sformatf("%s taken into a full buffer", describe(present_id)));
    if (presenting && count == DEPTH && pop && in_take === 1'b1)
      full_pops++;

    if (pop) begin
      for (int p = 0; p < count - 1; p++)
        slots[p] = slots[p + 1];
      count--;
    end

    // The entering entry
    if (presenting && in_take === 1'b1) begin
      lane_entry_t entry;
      id    = present_id;
      entry = records[id].entry;
      records[id].enter_cycle = cycle_count;
      presenting = 0;
      case (entry.cls)
        CLASS_FAR, CLASS_NEAR: begin
          if (entry.cls == CLASS_NEAR && !producer_done(entry.ref_index)) begin
            if (result.valid && result.row_index == entry.ref_index) begin
              resolve(id, result.value, "result bus at entry");
              near_bus++;
            end else begin
              records[id].state = NEEDS_RESULT;
            end
          end else if (kept(entry.ref_index[10:1])) begin
            resolve(id, cache_value[entry.ref_index], "kept word at entry");
            records[id].saved = 1;
            kept_hits++;
          end else if (listed(returning, entry.ref_index[10:1])) begin
            resolve(id, cache_value[entry.ref_index],
                    (previous_result.valid && previous_result.row_index == entry.ref_index)
                    ? "returning word at entry, column written the cycle before" : "returning word at entry");
            records[id].saved = 1;
            return_hits++;
          end else begin
            records[id].state = NEEDS_READ;
          end
        end
        CLASS_MISS: records[id].state = NEEDS_MISS;
        default: resolve(id, '0, "no operand");
      endcase
      slots[count++] = id;
    end

    // Miss table
    if (miss_take !== take_expected || (take_expected && miss_take_index !== take_index))
      fail($sformatf("miss take %b index %0d, expected %b index %0d", miss_take, miss_take_index,
                     take_expected, take_index));
    if (miss_fill_valid) begin
      miss_filled[miss_fill_index]  = 1;
      miss_present[miss_fill_index] = 1;
      miss_value[miss_fill_index]   = miss_fill_value;
      miss_fill_pointer             = (miss_fill_pointer + 1) % 16;
    end
    if (take_expected) begin
      miss_takes++;
      miss_allocated[take_index] = 0;
      miss_present[take_index]   = 0;
      miss_owner[take_index]     = -1;
    end
    for (int i = 0; i < 16; i++)
      if (miss_allocated[i] && miss_owner[i] < 0 && miss_filled[i] && random_traffic
          && $urandom_range(99) < 20) begin
        miss_allocated[i] = 0;
        miss_present[i]   = 0;
      end

    // Kept words: a word kept at the start of the cycle takes no place
    begin
      logic [9:0] inserted [$];
      foreach (returning[n])
        if (!kept(returning[n]) && !listed(inserted, returning[n]))
          inserted.push_back(returning[n]);
      foreach (inserted[n])
        insert_kept(inserted[n]);
    end
    for (int n = reads.size() - 1; n >= 0; n--)
      if (reads[n].return_cycle <= cycle_count)
        reads.delete(n);

    // Result bus into the cache, then the words read in this cycle
    if (result.valid) begin
      cache_value[result.row_index] = result.value;
      pending[result.row_index]     = 0;
    end
    foreach (granted_reads[n]) begin
      logic [10:0] column;
      column = {granted_reads[n].tag, 1'b0};
      granted_reads[n].word = {cache_value[column | 11'd1], cache_value[column]};
      reads.push_back(granted_reads[n]);
    end
  endfunction

  // ==========================================================================
  // Cycles
  // ==========================================================================

  task automatic cycle();
    plan();
    #1;
    arbitrate();
    #1;
    step();
    previous_result = result;
    @(negedge clk);
    cycle_count++;
  endtask

  function automatic void clear_model();
    if (presenting && uses_cache(records[present_id].entry))
      users[records[present_id].entry.ref_index]--;
    presenting = 0;
    for (int p = 0; p < count; p++)
      if (uses_cache(records[slots[p]].entry))
        users[records[slots[p]].entry.ref_index]--;
    count = 0;
    reads.delete();
    script.delete();
    for (int place = 0; place < KEPT; place++)
      kept_valid[place] = 0;
    kept_pointer = 0;
    for (int i = 0; i < 16; i++) begin
      miss_allocated[i] = 0;
      miss_filled[i]    = 0;
      miss_present[i]   = 0;
      miss_owner[i]     = -1;
    end
    miss_alloc_pointer = 0;
    miss_fill_pointer  = 0;
    previous_result.valid = 1'b0;
  endfunction

  // Inputs run at random during the reset and must be ignored
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    resets++;
    clear_model();
    repeat (cycles) begin
      in_valid        = 1'($urandom);
      in_entry        = lane_entry_t'({$urandom, $urandom});
      result          = result_t'(51'({$urandom, $urandom}));
      result.valid    = 1'b0;
      result_last     = result;
      candidate_grant = 2'($urandom);
      head_pop        = 1'($urandom);
      miss_fill_valid = 1'b0;
      for (int b = 0; b < BANKS; b++)
        cache_read_data[b] = {$urandom, $urandom};
      @(negedge clk);
      cycle_count++;
    end
    rst_n = 1'b1;
  endtask

  // Every cycle runs in this one process, so that the simulator builds the
  // model once rather than at every call
  int cycles_to_run;

  initial begin
    forever begin
      wait (cycles_to_run > 0);
      cycle();
      cycles_to_run--;
    end
  end

  task automatic run(input int cycles);
    cycles_to_run = cycles;
    wait (cycles_to_run == 0);
  endtask

  // Runs until the buffer and the script are empty and every read is back
  task automatic drain();
    int limit;
    limit = 200;
    while ((count != 0 || presenting || script.size() != 0 || reads.size() != 0 || present_plan.size() != 0
            || bus_column_plan.size() != 0 || grant_plan.size() != 0 || fill_plan.size() != 0) && limit > 0) begin
      run(1);
      limit--;
    end
    if (limit == 0)
      fail("directed case did not drain");
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  string directed_name;

  function automatic void begin_case(input string name);
    directed_name = name;
    directed_cases++;
  endfunction

  function automatic void expect_fact(input bit condition, input string message);
    if (!condition)
      fail($sformatf("directed %s: %s", directed_name, message));
  endfunction

  function automatic int far_entry(input logic [10:0] column);
    return new_record(make_entry(CLASS_FAR, column));
  endfunction

  function automatic void bus_at(input int at, input logic [10:0] column, input logic [31:0] value);
    bus_column_plan[at] = column;
    bus_value_plan[at]  = value;
  endfunction

  // A column of a word that is neither in the pool nor kept, and not among
  // the last 16 handed out, which may still wait in a script
  logic [9:0] fresh_words [$];

  function automatic logic [10:0] fresh_column();
    logic [10:0] column;
    forever begin
      column    = 11'($urandom);
      column[0] = 1'b0;
      if (!in_pool[column] && !in_pool[column | 11'd1] && !kept(column[10:1])
          && users[column] == 0 && users[column | 11'd1] == 0 && !listed(fresh_words, column[10:1])) begin
        fresh_words.push_back(column[10:1]);
        if (fresh_words.size() > 16)
          void'(fresh_words.pop_front());
        return column;
      end
    end
  endfunction

  // A pool column in flight with no readers, made pending
  function automatic logic [10:0] pending_column();
    for (int n = 0; n < POOL_COLUMNS; n++)
      if (in_flight(pool[n]) && users[pool[n]] == 0 && users[pool[n] ^ 11'd1] == 0
          && !pending[pool[n] ^ 11'd1]) begin
        pending[pool[n]] = 1;
        return pool[n];
      end
    $fatal(1, "operand_buffer: FAIL bench has no pool column to make pending");
    return '0;
  endfunction

  // A pending pool column in flight whose other half is done, in a word that
  // is not kept
  function automatic logic [10:0] pair_column();
    for (int n = 0; n < POOL_COLUMNS; n++)
      if (in_flight(pool[n]) && in_flight(pool[n] ^ 11'd1) && users[pool[n]] == 0
          && users[pool[n] ^ 11'd1] == 0 && !kept(pool[n][10:1])) begin
        pending[pool[n]]         = 1;
        pending[pool[n] ^ 11'd1] = 0;
        return pool[n];
      end
    $fatal(1, "operand_buffer: FAIL bench has no pool pair in flight");
    return '0;
  endfunction

  function automatic bit retired_column(output logic [10:0] column);
    for (int n = 0; n < POOL_COLUMNS; n++)
      if (distance(pool[n]) > 7'd64 && users[pool[n]] == 0) begin
        column = pool[n];
        return 1;
      end
    return 0;
  endfunction

  function automatic logic [10:0] done_column();
    for (int n = 0; n < POOL_COLUMNS; n++)
      if (in_flight(pool[n]) && users[pool[n]] == 0 && users[pool[n] ^ 11'd1] == 0
          && !kept(pool[n][10:1])) begin
        pending[pool[n]]          = 0;
        pending[pool[n] ^ 11'd1]  = 0;
        return pool[n];
      end
    $fatal(1, "operand_buffer: FAIL bench has no done pool column");
    return '0;
  endfunction

  task automatic fill_word(input logic [10:0] column);
    script.push_back(far_entry(column));
    drain();
  endtask

  task automatic directed();
    logic [10:0] column;
    logic [10:0] other;
    logic [31:0] value;
    logic [31:0] later;
    int          first;
    int          second;
    int          start;
    int          ids [16];
    logic [10:0] words [10];

    random_traffic = 0;
    grant_policy   = GRANT_ALL;
    pop_policy     = POP_RESOLVED;

    // Fill, then hits on both halves
    begin_case("fill then hit");
    core_reset(3);
    column = fresh_column();
    first  = far_entry(column);
    script.push_back(first);
    drain();
    expect_fact(records[first].granted && !records[first].saved, "the first read is not granted");
    expect_fact(records[first].resolve_cycle == records[first].grant_cycle + 2,
                $sformatf("data taken %0d cycles after the grant", records[first].resolve_cycle
                          - records[first].grant_cycle));
    ids[0] = far_entry(column);
    ids[1] = far_entry(column | 11'd1);
    script.push_back(ids[0]);
    script.push_back(ids[1]);
    drain();
    for (int k = 0; k < 2; k++) begin
      expect_fact(records[ids[k]].saved && records[ids[k]].offers == 0 && !records[ids[k]].granted,
                  $sformatf("%s is offered to the arbiter", describe(ids[k])));
      expect_fact(records[ids[k]].resolve_cycle == records[ids[k]].enter_cycle,
                  $sformatf("%s is not resolved as it enters", describe(ids[k])));
    end

    // The other half written after the fill, read at once and later
    begin_case("other half written after the fill");
    other = column | 11'd1;
    value = $urandom;
    bus_at(cycle_count, other, value);
    run(1);
    ids[0] = far_entry(other);
    script.push_back(ids[0]);
    drain();
    expect_fact(records[ids[0]].saved && records[ids[0]].operand == value,
                $sformatf("%s gives %h, written %h", describe(ids[0]), records[ids[0]].operand, value));
    value = $urandom;
    bus_at(cycle_count, column, value);
    run(3);
    ids[1] = far_entry(column);
    script.push_back(ids[1]);
    drain();
    expect_fact(records[ids[1]].saved && records[ids[1]].operand == value,
                $sformatf("%s gives %h, written %h", describe(ids[1]), records[ids[1]].operand, value));

    // Results in the cycle before the return and in the return cycle. The
    // entry enters at start, is granted at start + 1, returns at start + 3.
    begin_case("write before and in the return cycle");
    for (int variant = 0; variant < 3; variant++) begin
      column = fresh_column();
      other  = column | 11'd1;
      value  = $urandom;
      later  = $urandom;
      start  = cycle_count;
      first  = far_entry(column);
      present_plan[start] = first;
      if (variant != 1)
        bus_at(start + 2, other, value);
      if (variant != 0)
        bus_at(start + 3, other, later);
      run(4);
      expect_fact(records[first].grant_cycle == start + 1 && records[first].resolve_cycle == start + 3,
                  $sformatf("%s granted at %0d and resolved at %0d, expected %0d and %0d",
                            describe(first), records[first].grant_cycle, records[first].resolve_cycle,
                            start + 1, start + 3));
      second = far_entry(other);
      script.push_back(second);
      drain();
      expect_fact(records[second].saved && records[second].operand == (variant == 0 ? value : later),
                  $sformatf("variant %0d: %s gives %h, expected %h", variant, describe(second),
                            records[second].operand, variant == 0 ? value : later));
    end

    // An entry enters in the return cycle of its word, one cycle after a
    // result to it
    begin_case("entry in the return cycle");
    column = fresh_column();
    other  = column | 11'd1;
    value  = $urandom;
    start  = cycle_count;
    first  = far_entry(column);
    second = far_entry(other);
    present_plan[start]     = first;
    present_plan[start + 3] = second;
    bus_at(start + 2, other, value);
    drain();
    expect_fact(records[second].saved && records[second].enter_cycle == start + 3
                && records[second].resolve_cycle == start + 3 && records[second].operand == value,
                $sformatf("%s entered at %0d, resolved at %0d with %h, expected %0d with %h",
                          describe(second), records[second].enter_cycle, records[second].resolve_cycle,
                          records[second].operand, start + 3, value));

    // The same with a near entry whose producer is on the bus the cycle
    // before, so that it is done as it enters in the return cycle
    begin_case("near producer done before the return");
    column = pair_column();
    other  = column ^ 11'd1;
    value  = $urandom;
    start  = cycle_count;
    first  = new_record(make_entry(CLASS_NEAR, other));
    second = new_record(make_entry(CLASS_NEAR, column));
    present_plan[start]     = first;
    present_plan[start + 3] = second;
    bus_at(start + 2, column, value);
    drain();
    expect_fact(records[first].grant_cycle == start + 1, "the first near entry is not granted at once");
    expect_fact(records[second].saved && records[second].resolve_cycle == start + 3 && records[second].operand == value,
                $sformatf("%s entered at %0d, resolved at %0d with %h, expected %0d with %h",
                          describe(second), records[second].enter_cycle, records[second].resolve_cycle,
                          records[second].operand, start + 3, value));

    // A waiting entry resolved by the return of another read of its word,
    // and one granted in the return cycle, which waits for its own read
    begin_case("return resolves waiting entries");
    column = fresh_column();
    other  = column | 11'd1;
    start  = cycle_count;
    ids[0] = far_entry(column);
    ids[1] = far_entry(column);
    ids[2] = far_entry(column);
    present_plan[start]     = ids[0];
    present_plan[start + 1] = ids[1];
    present_plan[start + 2] = ids[2];
    grant_plan[start + 1] = 2'b01;
    grant_plan[start + 2] = 2'b00;
    grant_plan[start + 3] = 2'b01;
    bus_at(start + 2, other, $urandom);
    drain();
    expect_fact(records[ids[1]].grant_cycle == start + 3 && records[ids[1]].resolve_cycle == start + 5,
                $sformatf("%s granted in the return cycle at %0d, resolved at %0d, expected %0d",
                          describe(ids[1]), records[ids[1]].grant_cycle, records[ids[1]].resolve_cycle,
                          start + 5));
    expect_fact(!records[ids[2]].granted && records[ids[2]].saved && records[ids[2]].resolve_cycle == start + 3,
                $sformatf("%s not resolved by the return at %0d", describe(ids[2]), start + 3));

    // Two returns of one word in one cycle take one place, so the word is
    // still kept after seven more words and gone after eight
    begin_case("two returns of one word");
    core_reset(2);
    column = fresh_column();
    start  = cycle_count;
    ids[0] = far_entry(column);
    ids[1] = far_entry(column | 11'd1);
    present_plan[start]     = ids[0];
    present_plan[start + 1] = ids[1];
    grant_plan[start + 1]   = 2'b00;
    grant_plan[start + 2]   = 2'b11;
    drain();
    expect_fact(records[ids[0]].grant_cycle == start + 2 && records[ids[1]].grant_cycle == start + 2
                && records[ids[0]].resolve_cycle == start + 4 && records[ids[1]].resolve_cycle == start + 4,
                "both halves are not granted together and resolved together");
    for (int k = 0; k < 7; k++)
      fill_word(fresh_column());
    ids[2] = far_entry(column);
    script.push_back(ids[2]);
    drain();
    expect_fact(records[ids[2]].saved && records[ids[2]].offers == 0, "the word is lost before eight others");
    fill_word(fresh_column());
    ids[3] = far_entry(column);
    script.push_back(ids[3]);
    drain();
    expect_fact(!records[ids[3]].saved && records[ids[3]].granted, "the word is kept after eight others");

    // Eviction after eight words, oldest first, and hits never refresh
    begin_case("eviction after eight words");
    core_reset(2);
    for (int k = 0; k < 9; k++)
      words[k] = fresh_column();
    for (int k = 0; k < 8; k++)
      fill_word(words[k]);
    for (int k = 0; k < 8; k++) begin
      ids[k] = far_entry(words[k] | 11'(k % 2));
      script.push_back(ids[k]);
    end
    drain();
    for (int k = 0; k < 8; k++)
      expect_fact(records[ids[k]].saved && records[ids[k]].offers == 0,
                  $sformatf("word %0d of eight is not kept", k));
    fill_word(words[8]);
    ids[8] = far_entry(words[0]);
    ids[9] = far_entry(words[2]);
    script.push_back(ids[8]);
    script.push_back(ids[9]);
    drain();
    expect_fact(!records[ids[8]].saved && records[ids[8]].granted, "the oldest word survives the ninth");
    expect_fact(records[ids[9]].saved, "the third word is lost after the ninth");

    // A core reset empties the kept words
    begin_case("reset empties");
    fill_word(words[5]);
    core_reset(2);
    ids[0] = far_entry(words[5]);
    script.push_back(ids[0]);
    drain();
    expect_fact(!records[ids[0]].saved && records[ids[0]].granted, "a kept word survives the reset");

    // A candidate of the word on the result bus is held back a cycle
    begin_case("held behind the result bus");
    column = fresh_column();
    start  = cycle_count;
    first  = far_entry(column);
    present_plan[start] = first;
    bus_at(start + 1, column | 11'd1, $urandom);
    drain();
    expect_fact(records[first].grant_cycle == start + 2 && records[first].offers == 1,
                $sformatf("%s granted at %0d after %0d offers, expected %0d", describe(first),
                          records[first].grant_cycle, records[first].offers, start + 2));

    // Near entries
    begin_case("near on the result bus");
    column = pending_column();
    value  = $urandom;
    start  = cycle_count;
    first  = new_record(make_entry(CLASS_NEAR, column));
    present_plan[start] = first;
    bus_at(start, column, value);
    drain();
    expect_fact(records[first].resolve_cycle == start && records[first].operand == value,
                "a near entry misses its producer on the bus as it enters");
    column = pending_column();
    value  = $urandom;
    fill_word(column ^ 11'd1);
    start  = cycle_count;
    first  = new_record(make_entry(CLASS_NEAR, column));
    present_plan[start] = first;
    bus_at(start + 4, column, value);
    drain();
    expect_fact(records[first].resolve_cycle == start + 4 && records[first].operand == value
                && records[first].offers == 0,
                "a waiting near entry does not take its producer from the bus");
    second = new_record(make_entry(CLASS_NEAR, column));
    script.push_back(second);
    drain();
    expect_fact(records[second].saved && records[second].operand == value,
                "a done near entry does not read the kept word written by the bus");

    begin_case("near done by age");
    if (retired_column(column)) begin
      zero_slot = column[5:0];
      first = new_record(make_entry(CLASS_NEAR, column));
      script.push_back(first);
      drain();
      zero_slot = -1;
      expect_fact(records[first].granted || records[first].saved, "a retired producer is not done");
    end
    column = done_column();
    first  = new_record(make_entry(CLASS_NEAR, column));
    second = new_record(make_entry(CLASS_NEAR, column ^ 11'd1));
    script.push_back(first);
    script.push_back(second);
    drain();
    expect_fact(records[first].granted && records[second].popped, "done near entries do not read the cache");

    // Miss values present at entry, filled later and filled as the entry
    // arrives
    begin_case("miss values");
    for (int k = 0; k < 3; k++)
      ids[k] = miss_entry();
    start = cycle_count;
    fill_plan[start] = 1;
    present_plan[start + 2] = ids[0];
    present_plan[start + 3] = ids[1];
    fill_plan[start + 3] = 1;
    present_plan[start + 4] = ids[2];
    fill_plan[start + 7] = 1;
    drain();
    expect_fact(records[ids[0]].resolve_cycle == start + 3, "a present miss value is not taken at once");
    expect_fact(records[ids[1]].resolve_cycle == start + 4, "a miss value filled at entry is not taken");
    expect_fact(records[ids[2]].resolve_cycle == start + 7, "a waiting miss entry misses its fill");

    // Candidates and their ages in a full buffer
    begin_case("candidate order");
    core_reset(2);
    grant_policy = GRANT_NONE;
    pop_policy   = POP_NONE;
    column = pending_column();
    script.push_back(new_record(make_entry(CLASS_ABSENT, 11'd0)));
    script.push_back(new_record(make_entry(CLASS_NEAR, column)));
    for (int k = 0; k < DEPTH - 2; k++) begin
      ids[k] = far_entry(fresh_column());
      script.push_back(ids[k]);
    end
    run(DEPTH + 2);
    expect_fact(count == DEPTH, "the buffer does not fill");
    grant_plan[cycle_count] = 2'b10;
    run(1);
    expect_fact(records[ids[1]].granted && !records[ids[0]].granted, "the second candidate is not granted");
    run(1);
    expect_fact(!records[ids[0]].granted && records[ids[2]].offers == 1, "the next candidate is not offered");
    grant_policy = GRANT_ALL;
    pop_policy   = POP_RESOLVED;
    bus_at(cycle_count + 3, column, $urandom);
    drain();

    core_reset(2);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic random_phase();
    random_traffic = 1;
    grant_policy   = GRANT_RANDOM;
    pop_policy     = POP_RANDOM;
    for (int n = 0; n < RANDOM_CYCLES; n++) begin

      // New rates every 500 cycles
      if (n % 500 == 0) begin
        entry_percent = $urandom_range(95, 40);
        pop_percent   = $urandom_range(90, 15);
        busy_percent  = $urandom_range(50, 0);
        bus_percent   = $urandom_range(80, 30);
      end
      run(1);
      if ($urandom_range(3999) == 0)
        core_reset($urandom_range(4, 1));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int directed_failures;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("trace=%d", trace_from))
      trace_from = -1;
    zero_slot       = -1;
    in_valid        = 1'b0;
    in_entry        = '0;
    result          = '0;
    result_last     = '0;
    previous_result = '0;
    candidate_grant = 2'b00;
    head_pop        = 1'b0;
    miss_fill_valid = 1'b0;
    miss_fill_index = '0;
    miss_fill_value = '0;
    build_pool();
    drive_done_bits();
    for (int i = 0; i < 16; i++) begin
      lookup_present[i] = 1'b0;
      lookup_value[i]   = '0;
    end

    @(negedge clk);
    core_reset(3);
    directed();
    directed_failures = failures;
    $display("operand_buffer: %0d directed cases, %0d failures", directed_cases, directed_failures);

    random_phase();

    $display("operand_buffer: %0d random cycles (seed %0d), %0d failures", RANDOM_CYCLES, seed,
             failures - directed_failures);
    $display("operand_buffer: %0d entries popped, %0d operands checked, %0d cycles in all, %0d resets",
             entries_checked, operands_checked, cycle_count, resets);
    $display("operand_buffer: %0d bank reads granted, %0d saved (%0d kept hits, %0d at a return, %0d resolved by a return)",
             grants, kept_hits + return_hits + return_resolves, kept_hits, return_hits, return_resolves);
    $display("operand_buffer: %0d early by a return, %0d held back, %0d double returns, %0d evictions",
             early_resolves, holds, double_returns, evictions);
    $display("operand_buffer: %0d returns merged with the last result, %0d with the current one",
             merges_last, merges_now);
    $display("operand_buffer: %0d near from the bus at entry, %0d near after waiting, %0d miss takes, %0d takes on a full pop",
             near_bus, near_waits, miss_takes, full_pops);
    // Each rule must have been exercised, or the run proves little
    if (kept_hits < 1000 || return_hits < 100 || return_resolves < 100 || merges_last < 100 || merges_now < 100
        || double_returns < 10 || evictions < 100 || holds < 100 || near_bus < 5 || near_waits < 100
        || miss_takes < 100 || resets < 5)
      fail("random traffic too thin to cover every rule");
    if (failures == 0)
      $display("UNIT PASS");
    else
      $fatal(1, "UNIT FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
