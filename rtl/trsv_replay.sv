// ============================================================================
// trsv_replay.sv : replay sequencer and staging register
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
  output logic        replay_read_valid,
  output logic [10:0] replay_read_column,
  input  logic [31:0] replay_read_data,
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
  logic       row_parity;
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

  logic staging_valid;
  logic staging_ready;
  logic read_pending;
  logic want_state;
  logic want_group;

  // The next group is read while the staged one issues
  assign want_state         = !row_active & !read_pending & store_head_state & !replay_set_busy[next_set];
  assign want_group         = row_active & (!staging_valid | (staging_ready & beat_issue)) & !read_pending & store_head_group;
  assign store_read_request = want_state | want_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= store_read_grant;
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
  // Staging register
  // ==========================================================================

  logic [3:0]  slot_present;
  logic [3:0]  slot_pending;
  logic [3:0]  slot_reading;
  logic [3:0]  slot_miss;
  logic [10:0] slot_ref [4];
  logic [31:0] slot_value [4];
  logic [31:0] slot_operand [4];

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
  // the bus and a cache read in the same cycle
  logic [3:0] bus_hit;
  logic [3:0] producer_ready;
  logic [3:0] miss_wait;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      bus_hit[k]        = slot_pending[k] & !slot_miss[k] & result_valid & (result_row_index == slot_ref[k]);
      producer_ready[k] = slot_pending[k] & !slot_miss[k] & producer_done(slot_ref[k][6:0], oldest_tag, done_bits);
      miss_wait[k]      = slot_pending[k] & slot_miss[k];
    end
  end

  // One cache read and one miss lookup a cycle, lowest slot first
  logic [1:0] read_slot;
  logic [1:0] miss_slot;

  always_comb begin
    read_slot = 2'd0;
    miss_slot = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (producer_ready[k]) begin
        read_slot = 2'(k);
      end
      if (miss_wait[k]) begin
        miss_slot = 2'(k);
      end
    end
  end

  // The cache read leaves from a register, so the bank arbiter sees it
  // early in the cycle. Its data returns three cycles after the choice, or
  // four when the read is held.
  logic       read_choice;
  logic       read_launch;
  logic       read_hold;
  logic [1:0] return_slot [3];
  logic [2:0] return_valid;

  assign read_choice       = |producer_ready;
  assign miss_lookup_index = slot_ref[miss_slot][3:0];
  assign miss_take         = (|miss_wait) & miss_lookup_present;
  assign miss_take_index   = slot_ref[miss_slot][3:0];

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
      replay_read_column <= slot_ref[read_slot];
      return_slot[0]     <= read_slot;
    end
    return_slot[1] <= return_slot[0];
    return_slot[2] <= return_slot[1];
  end

  // ==========================================================================
  // Replay beat
  // ==========================================================================

  logic row_done;
  logic marker_ready;
  logic marker_next;

  // The row ends when nothing of it is left in the store and its stream
  // part has ended. Any later entry starts another row with its state.
  // A row without a group left ends with an empty marker beat, offered
  // from a register because the condition looks at the store's flags.
  assign staging_ready = staging_valid & (slot_pending == 4'd0) & (slot_reading == 4'd0);
  assign row_done      = stream_ended & (store_empty | !store_head_group);
  assign marker_next   = row_active & !staging_valid & !read_pending & row_done & !beat_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_ready <= 1'b0;
    end else begin
      marker_ready <= marker_next;
    end
  end

  assign beat_valid   = staging_ready | marker_ready;
  assign beat_end     = staging_ready ? row_done : 1'b1;
  assign beat_set     = row_set;
  assign beat_parity  = row_parity;
  assign beat_tag     = row_tag;
  assign beat_present = staging_ready ? slot_present : 4'd0;
  assign beat_value   = slot_value;
  assign beat_operand = slot_operand;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active     <= 1'b0;
      row_number     <= 8'd0;
      next_set       <= 1'b0;
      staging_valid  <= 1'b0;
      slot_pending   <= 4'd0;
      slot_reading   <= 4'd0;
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
        staging_valid <= 1'b1;
      end
      if (beat_issue && staging_ready) begin
        staging_valid <= 1'b0;
      end

      for (int k = 0; k < SLOTS; k++) begin
        if (load_group) begin
          slot_pending[k] <= word_pending[k];
          slot_reading[k] <= 1'b0;
        end else begin
          if (bus_hit[k]) begin
            slot_pending[k] <= 1'b0;
          end
          if (read_launch && read_slot == 2'(k)) begin
            slot_pending[k] <= 1'b0;
            slot_reading[k] <= 1'b1;
          end
          if (miss_take && miss_slot == 2'(k)) begin
            slot_pending[k] <= 1'b0;
          end
          if (return_valid[2] && return_slot[2] == 2'(k)) begin
            slot_reading[k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_state) begin
      row_set    <= next_set;
      row_tag    <= state_flags[6:0];
      row_parity <= state_flags[9];
    end
    if (beat_issue && staging_ready) begin
      row_parity <= !row_parity;
    end

    for (int k = 0; k < SLOTS; k++) begin
      if (load_group) begin
        slot_present[k] <= word_present[k];
        slot_miss[k]    <= word_miss[k];
        slot_ref[k]     <= store_read_word[k][10:0];
        slot_value[k]   <= word_value[k];
        slot_operand[k] <= word_operand[k];
      end else begin
        if (bus_hit[k]) begin
          slot_operand[k] <= result_value;
        end
        if (miss_take && miss_slot == 2'(k)) begin
          slot_operand[k] <= miss_lookup_value;
        end
        if (return_valid[2] && return_slot[2] == 2'(k)) begin
          slot_operand[k] <= replay_read_data;
        end
      end
    end
  end

endmodule
