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
  output logic        store_read_request,
  input  logic        store_read_grant,
  output logic        store_read_refused,
  input  logic [63:0] store_read_word [4],
  input  logic        store_read_state,
  input  logic [1:0]  store_read_halves,
  input  logic [3:0]  store_read_resolved,

  // Replay sets of the parked loop
  input  logic [1:0]  replay_set_busy,
  output logic        restore_valid,
  output logic        restore_set,
  output logic [31:0] restore_a0,
  output logic [31:0] restore_a1,
  output logic        restore_a0_present,
  output logic        restore_a1_present,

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
  logic [6:0] row_tag;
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
  // queue holds the eight groups of a row of 32 nonzeros.
  localparam int QUEUE = 8;

  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic       read_pending;
  logic       want_state;
  logic       want_group;

  // A read is started only while the queue has room for it and for the
  // read before it, whatever issues, so that the request does not wait
  // for the issue stage
  assign want_state         = !row_active & !read_pending & store_head_state & !replay_set_busy[next_set];
  assign want_group         = row_active & store_head_group
                            & ({1'b0, queue_count} + {4'd0, read_pending} < 5'(QUEUE));
  assign store_read_request = want_state | want_group;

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

  // ==========================================================================
  // Group queue
  // ==========================================================================

  logic [QUEUE-1:0] entry_valid;
  logic [QUEUE-1:0] entry_parity;
  logic [3:0]       slot_present [QUEUE];
  logic [3:0]       slot_pending [QUEUE];
  logic [3:0]       slot_reading [QUEUE];
  logic [3:0]       slot_miss [QUEUE];
  logic [10:0]      slot_ref [QUEUE][4];
  logic [31:0]      slot_value [QUEUE][4];
  logic [31:0]      slot_operand [QUEUE][4];

  // Decode of the words coming out of the store
  logic [3:0]  word_present;
  logic [3:0]  word_pending;
  logic [3:0]  word_miss;
  logic [31:0] word_value [4];
  logic [31:0] word_operand [4];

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

  // ==========================================================================
  // Operand resolution
  // ==========================================================================

  // A producer on the result bus is not yet done, so a slot never takes
  // the bus and a cache read in the same cycle. A slot whose producer is
  // announced for the next cycle takes the bus value then, and its group
  // may issue with it in that cycle. Rows in flight span fewer than 64
  // rows, so the tag names the producer of a pending near slot.
  logic [3:0] bus_hit [QUEUE];
  logic [3:0] next_hit [QUEUE];
  logic [3:0] slot_bypass [QUEUE];
  logic [3:0] producer_ready [QUEUE];
  logic [2:0] return_valid;
  logic [3:0] miss_wait [QUEUE];

  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      for (int k = 0; k < SLOTS; k++) begin
        bus_hit[e][k]        = slot_pending[e][k] & !slot_miss[e][k] & result_valid & (result_row_index == slot_ref[e][k]);
        next_hit[e][k]       = slot_pending[e][k] & !slot_miss[e][k] & result_next_valid
                             & (result_next_tag == slot_ref[e][k][6:0]);
        producer_ready[e][k] = slot_pending[e][k] & !slot_miss[e][k]
                             & producer_done(slot_ref[e][k][6:0], oldest_tag, done_bits);
        miss_wait[e][k]      = slot_pending[e][k] & slot_miss[e][k];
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
  logic [3:0]  pair_hit [QUEUE];
  logic [3:0]  read_wanted [QUEUE];

  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      for (int k = 0; k < SLOTS; k++) begin
        pair_hit[e][k]    = return_valid[2] & !pair_block & producer_ready[e][k]
                          & (slot_ref[e][k][10:1] == return_column[2][10:1]);
        read_wanted[e][k] = producer_ready[e][k] & !pair_hit[e][k]
                          & !(return_valid[0] & (slot_ref[e][k][10:1] == replay_read_column[10:1]))
                          & !(return_valid[1] & (slot_ref[e][k][10:1] == return_column[1][10:1]));
      end
    end
  end

  assign replay_word_bank = return_bank[2];

  // One cache read and one miss lookup a cycle, oldest group and lowest
  // slot first
  logic       read_choice;
  logic [2:0] read_entry;
  logic [1:0] read_slot;
  logic       miss_choice;
  logic [2:0] miss_entry;
  logic [1:0] miss_slot;

  always_comb begin
    read_choice = 1'b0;
    read_entry  = queue_head;
    read_slot   = 2'd0;
    miss_choice = 1'b0;
    miss_entry  = queue_head;
    miss_slot   = 2'd0;
    for (int i = 0; i < QUEUE; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (!read_choice && read_wanted[queue_head + 3'(i)][k]) begin
          read_choice = 1'b1;
          read_entry  = queue_head + 3'(i);
          read_slot   = 2'(k);
        end
        if (!miss_choice && miss_wait[queue_head + 3'(i)][k]) begin
          miss_choice = 1'b1;
          miss_entry  = queue_head + 3'(i);
          miss_slot   = 2'(k);
        end
      end
    end
  end

  // The cache read leaves from a register, so the bank arbiter sees it
  // early in the cycle. Its data returns three cycles after the choice, or
  // four when the read is held.
  logic       read_launch;
  logic       read_hold;
  logic [2:0] return_entry [3];
  logic [1:0] return_slot [3];

  assign miss_lookup_index = slot_ref[miss_entry][miss_slot][3:0];
  assign miss_take         = miss_choice & miss_lookup_present;
  assign miss_take_index   = slot_ref[miss_entry][miss_slot][3:0];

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

  always_ff @(posedge clk) begin
    if (!read_hold) begin
      replay_read_column <= slot_ref[read_entry][read_slot];
      return_entry[0]    <= read_entry;
      return_slot[0]     <= read_slot;
    end
    return_entry[1] <= return_entry[0];
    return_entry[2] <= return_entry[1];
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

  // Each accumulator of the row takes its groups in stream order, so the
  // sums do not change, but a group may pass a waiting group of the other
  // accumulator. The loop adder needs two cycles between two groups of one
  // accumulator.
  logic             group_choice;
  logic [2:0]       group_entry;
  logic             group_issue;
  logic             prev_issue;
  logic             prev_parity;
  logic             others_waiting;
  logic             row_done;
  logic             marker_ready;
  logic             marker_next;

  always_comb begin
    logic [1:0] parity_waiting;
    logic       ready;
    logic [2:0] e;
    group_choice   = 1'b0;
    group_entry    = queue_head;
    parity_waiting = 2'b00;
    for (int i = 0; i < QUEUE; i++) begin
      e     = queue_head + 3'(i);
      ready = entry_valid[e] & (slot_pending[e] == 4'd0) & (slot_reading[e] == 4'd0)
            & !parity_waiting[entry_parity[e]]
            & !(prev_issue & (prev_parity == entry_parity[e]));
      if (!group_choice && ready) begin
        group_choice = 1'b1;
        group_entry  = e;
      end
      if (entry_valid[e]) begin
        parity_waiting[entry_parity[e]] = 1'b1;
      end
    end
  end

  assign others_waiting = |(entry_valid & ~(QUEUE'(1) << group_entry));

  // The row ends when nothing of it is left in the queue or the store and
  // its stream part has ended. Any later entry starts another row with its
  // state. A row without a group left ends with an empty marker beat,
  // offered from a register because the condition looks at the store's
  // flags.
  assign group_issue = beat_issue & group_choice;
  assign row_done    = stream_ended & (store_empty | !store_head_group);
  assign marker_next = row_active & (entry_valid == '0) & !read_pending & row_done & !beat_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_ready <= 1'b0;
    end else begin
      marker_ready <= marker_next;
    end
  end

  assign beat_valid   = group_choice | marker_ready;
  assign beat_end     = group_choice ? (row_done & !others_waiting & !read_pending) : 1'b1;
  assign beat_set     = row_set;
  assign beat_parity  = entry_parity[group_entry];
  assign beat_tag     = row_tag;
  assign beat_present = group_choice ? slot_present[group_entry] : 4'd0;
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
      if (!stop && (4'(i) < queue_count) && (!entry_valid[e] || (group_issue && group_entry == e))) begin
        head_free = head_free + 4'd1;
      end else begin
        stop = 1'b1;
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
      if (beat_issue && beat_end) begin
        row_active <= 1'b0;
        row_number <= row_number + 8'd1;
      end

      if (load_group) begin
        queue_tail <= queue_tail + 3'd1;
      end
      queue_head  <= queue_head + head_free[2:0];
      queue_count <= queue_count + {3'd0, load_group} - head_free;
      prev_issue  <= group_issue & !beat_end;

      for (int e = 0; e < QUEUE; e++) begin
        if (group_issue && group_entry == 3'(e)) begin
          entry_valid[e] <= 1'b0;
        end
        if (load_group && queue_tail == 3'(e)) begin
          entry_valid[e]  <= 1'b1;
          slot_pending[e] <= word_pending;
          slot_reading[e] <= 4'd0;
          slot_bypass[e]  <= 4'd0;
        end else begin
          slot_bypass[e] <= next_hit[e];
          for (int k = 0; k < SLOTS; k++) begin
            if (bus_hit[e][k] || next_hit[e][k]) begin
              slot_pending[e][k] <= 1'b0;
            end
            if (read_launch && read_entry == 3'(e) && read_slot == 2'(k)) begin
              slot_pending[e][k] <= 1'b0;
              slot_reading[e][k] <= 1'b1;
            end
            if (miss_take && miss_entry == 3'(e) && miss_slot == 2'(k)) begin
              slot_pending[e][k] <= 1'b0;
            end
            if (return_valid[2] && return_entry[2] == 3'(e) && return_slot[2] == 2'(k)) begin
              slot_reading[e][k] <= 1'b0;
            end
            if (pair_hit[e][k]) begin
              slot_pending[e][k] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_state) begin
      row_set     <= next_set;
      row_tag     <= state_flags[6:0];
      load_parity <= state_flags[9];
    end
    if (load_group) begin
      load_parity <= !load_parity;
    end
    prev_parity <= entry_parity[group_entry];

    for (int e = 0; e < QUEUE; e++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (load_group && queue_tail == 3'(e)) begin
          entry_parity[e]    <= load_parity;
          slot_present[e][k] <= word_present[k];
          slot_miss[e][k]    <= word_miss[k];
          slot_ref[e][k]     <= store_read_word[k][10:0];
          slot_value[e][k]   <= word_value[k];
          slot_operand[e][k] <= word_operand[k];
        end else begin
          if (bus_hit[e][k] || slot_bypass[e][k]) begin
            slot_operand[e][k] <= result_value;
          end
          if (miss_take && miss_entry == 3'(e) && miss_slot == 2'(k)) begin
            slot_operand[e][k] <= miss_lookup_value;
          end
          if (pair_hit[e][k] || (return_valid[2] && return_entry[2] == 3'(e) && return_slot[2] == 2'(k))) begin
            slot_operand[e][k] <= slot_ref[e][k][0] ? replay_word[63:32] : replay_word[31:0];
          end
        end
      end
    end
  end

endmodule
