// ============================================================================
// trsv_replay.sv : replay sequencer and group queue
// ============================================================================

module trsv_replay
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Parked store
  input  logic        store_empty,
  input  logic        store_head_state,
  input  logic        store_head_group,
  input  logic        store_head_held_next,
  output logic        store_read_request,
  output logic        store_read_next,
  input  logic        store_read_grant,
  output logic        store_read_refused,
  input  logic [63:0] store_read_word [4],
  input  logic        store_read_state,
  input  logic [1:0]  store_read_halves,
  input  logic [3:0]  store_read_resolved,
  input  logic [1:0]  store_read_displace,

  // Replay sets of the parked loop
  input  logic [1:0]  replay_set_busy,
  output logic        restore_valid,
  output logic        restore_set,
  output logic [31:0] restore_a0,
  output logic [31:0] restore_a1,
  output logic        restore_a0_present,
  output logic        restore_a1_present,
  output logic [31:0] restore_held,
  output logic        restore_held_present,

  // Stream sums written so far for rows with stored groups
  input  logic [7:0]  stream_sums_written,

  // Operand sources
  input  logic [6:0]  oldest_tag,
  input  logic [63:0] done_bits,
  input  logic        result_valid,
  input  logic [10:0] result_row_index,
  input  logic [31:0] result_value,
  input  logic        result_next_valid,
  input  logic [6:0]  result_next_tag,
  output logic        replay_read_valid,
  output logic [10:0] replay_read_column,
  output logic [2:0]  replay_word_bank,
  input  logic [63:0] replay_word,
  output logic [3:0]  miss_lookup_index,
  input  logic        miss_lookup_present,
  input  logic [31:0] miss_lookup_value,
  output logic        miss_take,
  output logic [3:0]  miss_take_index,

  // Replay beat
  output logic        beat_valid,
  output logic        beat_end,
  output logic        beat_set,
  output logic        beat_parity,
  output logic        beat_held,
  output logic [6:0]  beat_tag,
  output logic [3:0]  beat_present,
  output logic [31:0] beat_value [4],
  output logic [31:0] beat_operand [4],
  input  logic        beat_issue
);

  // ==========================================================================
  // Row being replayed
  // ==========================================================================

  logic       row_active;
  logic       row_set;
  logic       load_parity;
  logic [7:0] row_number;
  logic       next_set;

  // Rows with stored groups write their stream sums in the order of their
  // state entries, so counting both tells whether this row's stream part
  // has ended
  logic [7:0] written_ahead;
  logic       stream_ended;

  assign written_ahead = stream_sums_written - row_number;
  assign stream_ended  = (written_ahead != 8'd0) & !written_ahead[7];

  // ==========================================================================
  // Store reads
  // ==========================================================================

  // Groups of the row wait in a queue, so that a group is read from the
  // store and its operands are fetched while older groups still wait. The
  // queue holds the eight groups of a row of 32 nonzeros in the order of
  // their adds, and entry HELD the row's held group, which is added last.
  // Once every group of the row is loaded, the held group moves to entry
  // PARK to wait there for its operands and for the row's queued groups,
  // and the next row starts loading behind them.
  localparam int QUEUE = 8;
  localparam int HELD  = QUEUE;
  localparam int PARK  = QUEUE + 1;
  localparam int ALL   = QUEUE + 2;

  logic [2:0]     queue_head;
  logic [ALL-1:0] entry_valid;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic       read_pending;
  logic       want_state;
  logic       want_group;

  // A read is started only while the queue has room for it and for the
  // read before it, whatever issues, so that the request does not wait
  // for the issue stage
  // The held group of a row that stored it first is taken into entry HELD
  // while the row's state entry is still unwritten
  logic want_held;

  assign want_state         = !row_active & !read_pending & store_head_state & !replay_set_busy[next_set];
  assign want_group         = row_active & store_head_group
                            & ({1'b0, queue_count} + {4'd0, read_pending} < 5'(QUEUE));
  assign want_held          = !row_active & !read_pending & store_head_held_next & !entry_valid[HELD];
  assign store_read_request = want_state | want_group | want_held;
  assign store_read_next    = want_held;

  // Stream group writes take the store before replay reads. A refused read
  // holds the stream back for a cycle, so that a stream that stores every
  // beat cannot keep the replay from the store.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending       <= 1'b0;
      store_read_refused <= 1'b0;
    end else begin
      read_pending       <= store_read_grant;
      store_read_refused <= store_read_request & !store_read_grant;
    end
  end

  // State entry: sums in the even bank of its pair, flags in the odd one
  logic        state_pair;
  logic [63:0] state_sums;
  logic [9:0]  state_flags;
  logic        load_state;
  logic        load_group;

  assign state_pair  = store_read_halves[1];
  assign state_sums  = state_pair ? store_read_word[2] : store_read_word[0];
  assign state_flags = state_pair ? store_read_word[3][9:0] : store_read_word[1][9:0];
  assign load_state  = read_pending & store_read_state;
  assign load_group  = read_pending & !store_read_state;

  assign restore_valid      = load_state;
  assign restore_set        = next_set;
  assign restore_a0         = state_sums[31:0];
  assign restore_a1         = state_sums[63:32];
  assign restore_a0_present = state_flags[7];
  assign restore_a1_present = state_flags[8];

  logic [32:0] state_held;

  assign state_held           = state_pair ? store_read_word[3][42:10] : store_read_word[1][42:10];
  assign restore_held         = state_held[32:1];
  assign restore_held_present = state_held[0];

  // ==========================================================================
  // Group queue
  // ==========================================================================

  logic [ALL-1:0] entry_parity;
  logic [ALL-1:0] entry_sum;
  logic [ALL-1:0] entry_set;
  logic [3:0]     slot_present [ALL];
  logic [3:0]     slot_pending [ALL];
  logic [3:0]     slot_reading [ALL];
  logic [3:0]     slot_miss [ALL];
  logic [10:0]    slot_ref [ALL][4];
  logic [31:0]    slot_value [ALL][4];
  logic [31:0]    slot_operand [ALL][4];

  // Decode of the words coming out of the store
  logic [3:0]  word_present;
  logic [3:0]  word_pending;
  logic [3:0]  word_miss;
  logic [31:0] word_value [4];
  logic [31:0] word_operand [4];
  logic        word_displace;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      word_present[k] = 1'b0;
      word_pending[k] = 1'b0;
      word_miss[k]    = 1'b0;
      word_value[k]   = store_read_word[k][63:32];
      word_operand[k] = store_read_word[k][31:0];
      if (store_read_halves[k/2]) begin
        if (store_read_resolved[k]) begin
          word_present[k] = 1'b1;
        end else begin
          case (slot_class_t'(store_read_word[k][13:11]))
            CLASS_ABSENT: begin
              word_present[k] = 1'b0;
            end
            CLASS_ERROR: begin
              word_present[k] = 1'b1;
              word_value[k]   = 32'd0;
              word_operand[k] = 32'd0;
            end
            CLASS_MISS: begin
              word_present[k] = 1'b1;
              word_pending[k] = 1'b1;
              word_miss[k]    = 1'b1;
            end
            default: begin
              word_present[k] = 1'b1;
              word_pending[k] = 1'b1;
            end
          endcase
        end
      end
    end
  end

  assign word_displace = |(store_read_halves & store_read_displace);

  // A loaded group that displaces the held group takes entry HELD, and the
  // group it displaces joins the queue in its place, as the add at that
  // index. Any other group joins the queue itself. The add at index j of
  // the row's parked groups goes to accumulator j mod 2.
  logic       load_push;
  logic       load_move;
  logic       load_held;
  logic [3:0] tail_entry;

  assign tail_entry = {1'b0, queue_tail};

  assign load_held = load_group & word_displace;
  assign load_move = load_held & entry_valid[HELD];
  assign load_push = load_group & (!word_displace | entry_valid[HELD]);

  // ==========================================================================
  // Operand resolution
  // ==========================================================================

  // A producer on the result bus is not yet done, so a slot never takes
  // the bus and a cache read in the same cycle. A slot whose producer is
  // announced for the next cycle takes the bus value then, and its group
  // may issue with it in that cycle. Rows in flight span fewer than 64
  // rows, so the tag names the producer of a pending near slot.
  logic [3:0] bus_hit [ALL];
  logic [3:0] next_hit [ALL];
  logic [3:0] slot_bypass [ALL];
  logic [3:0] producer_ready [ALL];
  logic [2:0] return_valid;
  logic [3:0] miss_wait [ALL];

  always_comb begin
    for (int e = 0; e < ALL; e++) begin
      for (int k = 0; k < SLOTS; k++) begin
        bus_hit[e][k]        = slot_pending[e][k] & !slot_miss[e][k] & result_valid & (result_row_index == slot_ref[e][k]);
        next_hit[e][k]       = slot_pending[e][k] & !slot_miss[e][k] & result_next_valid
                             & (result_next_tag == slot_ref[e][k][6:0]);
        producer_ready[e][k] = slot_pending[e][k] & !slot_miss[e][k]
                             & producer_done(slot_ref[e][k][6:0], oldest_tag, done_bits);
        miss_wait[e][k]      = entry_valid[e] & slot_pending[e][k] & slot_miss[e][k];
      end
    end
  end

  // A returning word also resolves every pending slot of the other value
  // of its word, or of the same column, and such slots wait for it rather
  // than read again. It was read before the result of the cycle before its
  // return was written, so a result of that word on the bus then keeps the
  // slots waiting for their own reads.
  logic        pair_block;
  logic [10:0] return_column [2:1];
  logic [2:0]  return_bank [2:1];
  logic [3:0]  pair_hit [ALL];
  logic [3:0]  read_wanted [ALL];

  always_comb begin
    for (int e = 0; e < ALL; e++) begin
      for (int k = 0; k < SLOTS; k++) begin
        pair_hit[e][k]    = return_valid[2] & !pair_block & producer_ready[e][k]
                          & (slot_ref[e][k][10:1] == return_column[2][10:1]);
        read_wanted[e][k] = entry_valid[e] & producer_ready[e][k] & !pair_hit[e][k]
                          & !(return_valid[0] & (slot_ref[e][k][10:1] == replay_read_column[10:1]))
                          & !(return_valid[1] & (slot_ref[e][k][10:1] == return_column[1][10:1]));
      end
    end
  end

  assign replay_word_bank = return_bank[2];

  // One cache read and one miss lookup a cycle: the parked group first,
  // then the queue from its head, the held group last, and the lowest slot
  // of each. The choice is made one-hot to keep it shallow.
  logic            read_choice;
  logic [3:0]      read_entry;
  logic [1:0]      read_slot;
  logic [3:0]      read_hit [ALL];
  logic [10:0]     read_column;
  logic            miss_choice;
  logic [3:0]      miss_hit [ALL];
  logic [10:0]     miss_column;

  function automatic logic [4*ALL-1:0] first_one(input logic [4*ALL-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 4*ALL; i++) begin
      first_one[i] = bits[i] & !seen;
      seen         = seen | bits[i];
    end
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4*ALL-1:0] in_order(input logic [3:0] wanted [ALL], input logic [2:0] head);
    logic [4*QUEUE-1:0] queue;
    logic [8*QUEUE-1:0] twice;
    for (int e = 0; e < QUEUE; e++) begin
      queue[4*e +: 4] = wanted[e];
    end
    twice    = {queue, queue} >> {head, 2'b00};
    in_order = {wanted[HELD], twice[4*QUEUE-1:0], wanted[PARK]};
  endfunction

  function automatic logic [4*QUEUE-1:0] to_queue(input logic [4*ALL-1:0] first, input logic [2:0] head);
    logic [8*QUEUE-1:0] twice;
    twice    = {first[4*QUEUE+3:4], first[4*QUEUE+3:4]} << {head, 2'b00};
    to_queue = twice[8*QUEUE-1:4*QUEUE];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    logic [4*ALL-1:0]   first;
    logic [4*QUEUE-1:0] queue;

    first = first_one(in_order(read_wanted, queue_head));
    queue = to_queue(first, queue_head);
    for (int e = 0; e < QUEUE; e++) begin
      read_hit[e] = queue[4*e +: 4];
    end
    read_hit[PARK] = first[3:0];
    read_hit[HELD] = first[4*ALL-1 -: 4];
    read_choice    = |first;

    first = first_one(in_order(miss_wait, queue_head));
    queue = to_queue(first, queue_head);
    for (int e = 0; e < QUEUE; e++) begin
      miss_hit[e] = queue[4*e +: 4];
    end
    miss_hit[PARK] = first[3:0];
    miss_hit[HELD] = first[4*ALL-1 -: 4];
    miss_choice    = |first;
  end

  always_comb begin
    read_entry  = 4'd0;
    read_slot   = 2'd0;
    read_column = 11'd0;
    miss_column = 11'd0;
    for (int e = 0; e < ALL; e++) begin
      if (read_hit[e] != 4'd0) begin
        read_entry = read_entry | 4'(e);
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (read_hit[e][k]) begin
          read_slot = read_slot | 2'(k);
        end
        read_column = read_column | ({11{read_hit[e][k]}} & slot_ref[e][k]);
        miss_column = miss_column | ({11{miss_hit[e][k]}} & slot_ref[e][k]);
      end
    end
  end

  // The cache read leaves from a register, so the bank arbiter sees it
  // early in the cycle. Its data returns three cycles after the choice, or
  // four when the read is held.
  logic       read_launch;
  logic       read_hold;
  logic [3:0] return_entry [3];
  logic [1:0] return_slot [3];

  assign miss_lookup_index = miss_column[3:0];
  assign miss_take         = miss_choice & miss_lookup_present;
  assign miss_take_index   = miss_column[3:0];

  // The cache writes the word of the result on the bus at the edge where a
  // read granted now reaches the macro. A read of that word stays in its
  // register for a cycle, and no new read is launched meanwhile.
  assign read_hold         = return_valid[0] & result_valid
                           & (replay_read_column[10:1] == result_row_index[10:1]);
  assign read_launch       = read_choice & !read_hold;
  assign replay_read_valid = return_valid[0] & !read_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 3'b000;
    end else begin
      return_valid <= {return_valid[1], replay_read_valid, read_hold | read_choice};
    end
  end

  // Reads in flight follow the held group when it moves
  logic park_move;

  function automatic logic [3:0] follow(input logic [3:0] entry);
    if (entry == 4'(HELD) && load_move) begin
      follow = tail_entry;
    end else if (entry == 4'(HELD) && park_move) begin
      follow = 4'(PARK);
    end else begin
      follow = entry;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!read_hold) begin
      replay_read_column <= read_column;
      return_entry[0]    <= follow(read_entry);
      return_slot[0]     <= read_slot;
    end else begin
      return_entry[0]    <= follow(return_entry[0]);
    end
    return_entry[1] <= follow(return_entry[0]);
    return_entry[2] <= follow(return_entry[1]);
    return_slot[1]  <= return_slot[0];
    return_slot[2]  <= return_slot[1];
    return_column[1] <= replay_read_column;
    return_column[2] <= return_column[1];
    return_bank[1]   <= cache_bank(replay_read_column);
    return_bank[2]   <= return_bank[1];
    pair_block       <= result_valid & (result_row_index[10:1] == return_column[1][10:1]);
  end

  // ==========================================================================
  // Replay beat
  // ==========================================================================

  // Each accumulator takes its adds in queue order, and an add may pass a
  // waiting add of the other accumulator. The loop adder needs two cycles
  // between two adds of one accumulator. The held group issues last, once
  // the row has no other group left, and a parked held group of the row
  // before comes first.
  logic       group_choice;
  logic [3:0] group_entry;
  logic       group_issue;
  logic       prev_issue;
  logic       prev_parity;
  logic       prev_set;
  logic       row_done;
  logic       held_last;
  logic       held_ready;
  logic       first_load;
  logic       state_held_present;
  logic       park_ready;
  logic       park_set;
  logic       park_parity;
  logic [6:0] set_tag [2];
  logic [1:0] set_queued;

  function automatic logic spaced(input logic set, input logic parity);
    spaced = !(prev_issue & (prev_set == set) & (prev_parity == parity));
  endfunction

  function automatic logic operands(input logic [3:0] entry);
    operands = entry_valid[entry] & (slot_pending[entry] == 4'd0) & (slot_reading[entry] == 4'd0);
  endfunction

  // Sets with groups in the queue
  always_comb begin
    set_queued = 2'b00;
    for (int e = 0; e < QUEUE; e++) begin
      set_queued[entry_set[e]] = set_queued[entry_set[e]] | entry_valid[e];
    end
  end

  assign row_done   = stream_ended & (store_empty | !store_head_group);
  assign held_last  = row_active & row_done & !read_pending;
  assign held_ready = held_last & !set_queued[row_set] & operands(4'(HELD)) & spaced(row_set, !load_parity);
  assign park_ready = !set_queued[park_set] & operands(4'(PARK)) & spaced(park_set, park_parity);

  always_comb begin
    logic [3:0] parity_waiting;
    logic       ready;
    logic [3:0] e;
    group_choice   = park_ready;
    group_entry    = 4'(PARK);
    parity_waiting = 4'b0000;
    for (int i = 1; i <= QUEUE; i++) begin
      e     = {1'b0, queue_head + 3'(i - 1)};
      ready = operands(e) & !parity_waiting[{entry_set[e], entry_parity[e]}] & spaced(entry_set[e], entry_parity[e]);
      if (!group_choice && ready) begin
        group_choice = 1'b1;
        group_entry  = e;
      end
      if (entry_valid[e]) begin
        parity_waiting[{entry_set[e], entry_parity[e]}] = 1'b1;
      end
    end
    if (!group_choice && held_ready) begin
      group_choice = 1'b1;
      group_entry  = 4'(HELD);
    end
  end

  // A held group that cannot issue yet moves to PARK when that is free
  assign park_move = held_last & entry_valid[HELD] & !entry_valid[PARK]
                   & !(group_issue & (group_entry == 4'(HELD)));

  // The held group's add takes the index of the row's last parked group
  logic issue_parity;
  logic issue_set;

  always_comb begin
    issue_parity = entry_parity[group_entry];
    issue_set    = entry_set[group_entry];
    if (group_entry == 4'(HELD)) begin
      issue_parity = !load_parity;
    end else if (group_entry == 4'(PARK)) begin
      issue_parity = park_parity;
      issue_set    = park_set;
    end
  end

  assign group_issue  = beat_issue & group_choice;
  assign beat_valid   = group_choice;
  assign beat_end     = (group_entry == 4'(HELD)) | (group_entry == 4'(PARK));
  assign beat_set     = issue_set;
  assign beat_parity  = issue_parity;
  assign beat_held    = entry_sum[group_entry];
  assign beat_tag     = set_tag[issue_set];
  assign beat_present = entry_sum[group_entry] ? 4'd0 : slot_present[group_entry];
  assign beat_value   = slot_value[group_entry];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      beat_operand[k] = slot_bypass[group_entry][k] ? result_value : slot_operand[group_entry][k];
    end
  end

  // Entries leave the queue in order, each once it has issued, so the head
  // moves past every issued entry in front of it
  logic [3:0] head_free;

  always_comb begin
    logic       stop;
    logic [2:0] e;
    head_free = 4'd0;
    stop      = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      e = queue_head + 3'(i);
      if (!stop && (4'(i) < queue_count) && (!entry_valid[{1'b0, e}] || (group_issue && group_entry == {1'b0, e}))) begin
        head_free = head_free + 4'd1;
      end else begin
        stop = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  // Next state of every entry before loads and moves
  logic [3:0]  next_pending [ALL];
  logic [3:0]  next_reading [ALL];
  logic [31:0] next_operand [ALL][4];

  always_comb begin
    for (int e = 0; e < ALL; e++) begin
      next_pending[e] = slot_pending[e];
      next_reading[e] = slot_reading[e];
      for (int k = 0; k < SLOTS; k++) begin
        next_operand[e][k] = slot_operand[e][k];
        if (bus_hit[e][k] || next_hit[e][k]) begin
          next_pending[e][k] = 1'b0;
        end
        if (read_launch && read_hit[e][k]) begin
          next_pending[e][k] = 1'b0;
          next_reading[e][k] = 1'b1;
        end
        if (miss_take && miss_hit[e][k]) begin
          next_pending[e][k] = 1'b0;
        end
        if (return_valid[2] && return_entry[2] == 4'(e) && return_slot[2] == 2'(k)) begin
          next_reading[e][k] = 1'b0;
        end
        if (pair_hit[e][k]) begin
          next_pending[e][k] = 1'b0;
        end
        if (bus_hit[e][k] || slot_bypass[e][k]) begin
          next_operand[e][k] = result_value;
        end
        if (miss_take && miss_hit[e][k]) begin
          next_operand[e][k] = miss_lookup_value;
        end
        if (pair_hit[e][k] || (return_valid[2] && return_entry[2] == 4'(e) && return_slot[2] == 2'(k))) begin
          next_operand[e][k] = slot_ref[e][k][0] ? replay_word[63:32] : replay_word[31:0];
        end
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active   <= 1'b0;
      row_number   <= 8'd0;
      next_set     <= 1'b0;
      queue_head   <= 3'd0;
      queue_tail   <= 3'd0;
      queue_count  <= 4'd0;
      entry_valid  <= '0;
      prev_issue   <= 1'b0;
      slot_pending <= '{default: 4'd0};
      slot_reading <= '{default: 4'd0};
      slot_bypass  <= '{default: 4'd0};
    end else begin
      if (load_state) begin
        row_active <= 1'b1;
        next_set   <= !next_set;
      end
      if ((group_issue && group_entry == 4'(HELD)) || park_move) begin
        row_active <= 1'b0;
        row_number <= row_number + 8'd1;
      end

      if (load_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      queue_head  <= queue_head + head_free[2:0];
      queue_count <= queue_count + {3'd0, load_push} - head_free;
      prev_issue  <= group_issue;

      for (int e = 0; e < ALL; e++) begin
        entry_valid[e]  <= entry_valid[e] & !(group_issue && group_entry == 4'(e));
        slot_pending[e] <= next_pending[e];
        slot_reading[e] <= next_reading[e];
        slot_bypass[e]  <= next_hit[e];
      end

      // The restored held sum stands in entry HELD as an entry without
      // slots
      if (load_state && !entry_valid[HELD]) begin
        entry_valid[HELD]  <= state_held[0];
        slot_pending[HELD] <= 4'd0;
        slot_reading[HELD] <= 4'd0;
        slot_bypass[HELD]  <= 4'd0;
      end

      if (load_push) begin
        entry_valid[tail_entry] <= 1'b1;
        if (load_move) begin
          slot_pending[tail_entry] <= next_pending[HELD];
          slot_reading[tail_entry] <= next_reading[HELD];
          slot_bypass[tail_entry]  <= next_hit[HELD];
        end else begin
          slot_pending[tail_entry] <= word_pending;
          slot_reading[tail_entry] <= 4'd0;
          slot_bypass[tail_entry]  <= 4'd0;
        end
      end
      if (load_held) begin
        entry_valid[HELD]  <= 1'b1;
        slot_pending[HELD] <= word_pending;
        slot_reading[HELD] <= 4'd0;
        slot_bypass[HELD]  <= 4'd0;
      end
      // The group leaves HELD with nothing pending, so that no read or
      // miss lookup is made for it there
      if (park_move) begin
        entry_valid[HELD]  <= 1'b0;
        slot_pending[HELD] <= 4'd0;
        slot_reading[HELD] <= 4'd0;
        slot_bypass[HELD]  <= 4'd0;
        entry_valid[PARK]  <= 1'b1;
        slot_pending[PARK] <= next_pending[HELD];
        slot_reading[PARK] <= next_reading[HELD];
        slot_bypass[PARK]  <= next_hit[HELD];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_state) begin
      state_held_present <= state_held[0];
      entry_set[HELD] <= next_set;
      if (!entry_valid[HELD]) begin
        entry_sum[HELD] <= 1'b1;
      end
      row_set     <= next_set;
      set_tag[next_set] <= state_flags[6:0];
      load_parity <= state_flags[9];
    end
    // A held group read after its row's state is the first parked group of
    // the row's stored part, and load_parity already names the one after it
    if (load_group && !(first_load && !state_held_present)) begin
      load_parity <= !load_parity;
    end
    if (load_state) begin
      first_load <= !entry_valid[HELD];
    end else if (load_group) begin
      first_load <= 1'b0;
    end
    prev_parity <= issue_parity;
    prev_set    <= issue_set;


    for (int e = 0; e < ALL; e++) begin
      slot_operand[e] <= next_operand[e];
    end

    if (load_push) begin
      entry_set[tail_entry]    <= row_set;
      entry_parity[tail_entry] <= !load_parity;
      if (load_move) begin
        entry_sum[tail_entry]    <= entry_sum[HELD];
        slot_present[tail_entry] <= slot_present[HELD];
        slot_miss[tail_entry]    <= slot_miss[HELD];
        slot_ref[tail_entry]     <= slot_ref[HELD];
        slot_value[tail_entry]   <= slot_value[HELD];
        slot_operand[tail_entry] <= next_operand[HELD];
      end else begin
        entry_sum[tail_entry]    <= 1'b0;
        slot_present[tail_entry] <= word_present;
        slot_miss[tail_entry]    <= word_miss;
        slot_value[tail_entry]   <= word_value;
        slot_operand[tail_entry] <= word_operand;
        for (int k = 0; k < SLOTS; k++) begin
          slot_ref[tail_entry][k] <= store_read_word[k][10:0];
        end
      end
    end
    if (load_held) begin
      entry_set[HELD]    <= row_set;
      entry_sum[HELD]    <= 1'b0;
      slot_present[HELD] <= word_present;
      slot_miss[HELD]    <= word_miss;
      slot_value[HELD]   <= word_value;
      slot_operand[HELD] <= word_operand;
      for (int k = 0; k < SLOTS; k++) begin
        slot_ref[HELD][k] <= store_read_word[k][10:0];
      end
    end

    if (park_move) begin
      park_set           <= row_set;
      park_parity        <= !load_parity;
      entry_set[PARK]    <= row_set;
      entry_sum[PARK]    <= entry_sum[HELD];
      slot_present[PARK] <= slot_present[HELD];
      slot_miss[PARK]    <= slot_miss[HELD];
      slot_ref[PARK]     <= slot_ref[HELD];
      slot_value[PARK]   <= slot_value[HELD];
      slot_operand[PARK] <= next_operand[HELD];
    end
  end

endmodule
