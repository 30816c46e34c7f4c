// ============================================================================
// trsv_operand_buffer.sv : eight in-order entries of one lane
// ============================================================================

module trsv_operand_buffer
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Kept words hidden from every reader
  input  logic        kept_words_off,

  // Lane FIFO. The spare bits of an entry are always zero and not stored.
  input  logic        in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_entry_t in_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        in_take,

  // Done rule and result bus. Waiting entries match the bus on row_index.
  input  logic [6:0]  oldest_tag,
  input  logic [63:0] done_bits,
  /* verilator lint_off UNUSEDSIGNAL */
  input  result_t     result,
  input  result_t     result_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // Cache reads. Bit L of candidate_age is set when the candidate is at
  // most L entries behind the head.
  output logic [1:0]  candidate_valid,
  output logic [2:0]  candidate_bank [2],
  output logic [6:0]  candidate_word [2],
  output logic [7:0]  candidate_age  [2],
  input  logic [1:0]  candidate_grant,
  input  logic [63:0] cache_read_data [8],

  // Miss table
  output logic [3:0]  miss_lookup_index,
  input  logic        miss_lookup_present,
  input  logic [31:0] miss_lookup_value,
  output logic        miss_take,
  output logic [3:0]  miss_take_index,
  input  logic        miss_fill_valid,
  input  logic [3:0]  miss_fill_index,
  input  logic [31:0] miss_fill_value,

  // Issue stage
  output logic        head_valid,
  output lane_head_t  head,
  input  logic        head_pop
);

  localparam int DEPTH     = 8;
  localparam int KEPT      = 8;
  localparam int KEPT_BITS = $clog2(KEPT);

  typedef enum logic [2:0] {
    READY       = 3'd0,
    FETCH       = 3'd1,
    WAIT_READ   = 3'd2,
    WAIT_RESULT = 3'd3,
    WAIT_MISS   = 3'd4
  } entry_state_t;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Control fields are kept in age order and shift down on every pop, so
  // the arbiter sees the entries without a rotation. The wide fields stay in
  // place in a ring of slots, and position p lives in slot head_slot + p.
  entry_state_t state     [DEPTH];
  logic [10:0]  ref_index [DEPTH];
  logic [2:0]   bank      [DEPTH];

  half_meta_t   slot_meta    [DEPTH];
  slot_class_t  slot_class   [DEPTH];
  logic [31:0]  slot_value   [DEPTH];
  logic [31:0]  slot_operand [DEPTH];
  logic         slot_half    [DEPTH];

  logic [2:0] head_slot;
  logic [3:0] count;
  logic       pop;
  logic [2:0] slot_of [DEPTH];

  function automatic logic [2:0] wrap(input logic [3:0] position);
    wrap = (position >= 4'(DEPTH)) ? 3'(position - 4'(DEPTH)) : position[2:0];
  endfunction

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      slot_of[p] = wrap({1'b0, head_slot} + 4'(p));
    end
  end

  assign pop     = head_pop & head_valid;
  assign in_take = in_valid & ((count != 4'(DEPTH)) | pop);

  // ==========================================================================
  // Cache read candidates
  // ==========================================================================

  logic [DEPTH-1:0] fetch;
  logic [DEPTH-1:0] write_hit;
  logic [2:0]       candidate_position [2];

  // The cache writes the word of the result on the bus at the edge where a
  // read granted now reaches the macro, so a candidate of that word is held
  // back for a cycle. Columns that differ only in bit 0 share a word.
  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      write_hit[p] = result.valid & (ref_index[p][10:1] == result.row_index[10:1]);
    end
  end

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      fetch[p] = state[p] == FETCH;
    end

    candidate_valid = 2'b00;
    for (int j = 0; j < 2; j++) begin
      candidate_position[j] = 3'd0;
    end
    for (int p = DEPTH - 1; p >= 0; p--) begin
      if (fetch[p]) begin
        candidate_valid[1]    = candidate_valid[0];
        candidate_position[1] = candidate_position[0];
        candidate_valid[0]    = 1'b1;
        candidate_position[0] = 3'(p);
      end
    end

    for (int level = 0; level < DEPTH; level++) begin
      logic [1:0] seen;
      seen = 2'd0;
      for (int p = 0; p <= level; p++) begin
        seen = (seen == 2'd2) ? seen : seen + {1'b0, fetch[p]};
      end
      candidate_age[0][level] = seen != 2'd0;
      candidate_age[1][level] = seen == 2'd2;
    end

    for (int j = 0; j < 2; j++) begin
      candidate_bank[j]  = bank[candidate_position[j]];
      candidate_word[j]  = cache_word(ref_index[candidate_position[j]]);
      candidate_valid[j] = candidate_valid[j] & !write_hit[candidate_position[j]];
    end
  end

  // ==========================================================================
  // Cache return
  // ==========================================================================

  // Data arrives two cycles after the grant: one cycle in the bank address
  // register and one in the macro. The position follows the pops meanwhile.
  logic [1:0]      return_valid    [2];
  logic [1:0][2:0] return_position [2];
  logic [1:0][2:0] return_slot     [2];
  logic [1:0][2:0] return_bank     [2];
  logic [1:0][9:0] return_tag      [2];
  logic [63:0]     return_word     [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        return_valid[0][j] <= 1'b0;
        return_valid[1][j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        return_valid[0][j] <= candidate_grant[j];
        return_valid[1][j] <= return_valid[0][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      return_position[0][j] <= candidate_position[j] - {2'd0, pop};
      return_slot[0][j]     <= slot_of[candidate_position[j]];
      return_bank[0][j]     <= candidate_bank[j];
      return_tag[0][j]      <= ref_index[candidate_position[j]][10:1];
      return_position[1][j] <= return_position[0][j] - {2'd0, pop};
      return_slot[1][j]     <= return_slot[0][j];
      return_bank[1][j]     <= return_bank[0][j];
      return_tag[1][j]      <= return_tag[0][j];
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      return_word[j] = cache_read_data[return_bank[1][j]];
    end
  end

  // ==========================================================================
  // Kept words
  // ==========================================================================

  // The lane keeps the last cache words that it read, so that a later
  // entry of a kept word (the next row at a stride, or the other half of the
  // word) needs no bank read. Every result is written into a kept word of its
  // slot, as into the cache, so a kept word always equals the bank's. A
  // returning word was read before the results of the last two cycles were
  // written, and those are merged into it as it is kept.
  logic             kept_valid [KEPT];
  logic [9:0]       kept_tag   [KEPT];
  logic [63:0]      kept_word  [KEPT];
  logic [KEPT_BITS-1:0] kept_next;
  logic [1:0]           return_kept;
  logic [1:0]           fill;
  logic [KEPT_BITS-1:0] fill_place [2];
  logic [63:0]      fill_word  [2];
  logic [KEPT-1:0]  kept_live;

  // While kept_words_off is high every valid bit reads as 0, to the return
  // test and to an entering entry alike. The places still fill and follow
  // the result bus, so they hold their banks' words when the bit falls,
  // and one word may then be kept in two places.
  always_comb begin
    for (int k = 0; k < KEPT; k++) begin
      kept_live[k] = kept_valid[k] & !kept_words_off;
    end
  end

  function automatic logic [63:0] written(input logic [63:0] word,
                                          input logic [9:0]  tag,
                                          input result_t     write);
    written = word;
    if (write.valid & (write.row_index[10:1] == tag)) begin
      if (write.row_index[0]) begin
        written[63:32] = write.value;
      end else begin
        written[31:0] = write.value;
      end
    end
  endfunction

  function automatic logic [31:0] half_of(input logic [63:0] word, input logic half);
    half_of = half ? word[63:32] : word[31:0];
  endfunction

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      return_kept[j] = 1'b0;
      for (int k = 0; k < KEPT; k++) begin
        return_kept[j] = return_kept[j] | (kept_live[k] & (kept_tag[k] == return_tag[1][j]));
      end
      fill[j]      = return_valid[1][j] & !return_kept[j];
      fill_word[j] = written(written(return_word[j], return_tag[1][j], result_last),
                             return_tag[1][j], result);
    end
    fill[1]       = fill[1] & !(fill[0] & (return_tag[1][0] == return_tag[1][1]));
    fill_place[0] = kept_next;
    fill_place[1] = kept_next + KEPT_BITS'(fill[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_next <= '0;
      for (int k = 0; k < KEPT; k++) begin
        kept_valid[k] <= 1'b0;
      end
    end else begin
      kept_next <= kept_next + KEPT_BITS'(fill[0]) + KEPT_BITS'(fill[1]);
      for (int k = 0; k < KEPT; k++) begin
        if ((fill[0] & (fill_place[0] == KEPT_BITS'(k)))
            | (fill[1] & (fill_place[1] == KEPT_BITS'(k)))) begin
          kept_valid[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < KEPT; k++) begin
      if (fill[0] & (fill_place[0] == KEPT_BITS'(k))) begin
        kept_tag[k]  <= return_tag[1][0];
        kept_word[k] <= fill_word[0];
      end else if (fill[1] & (fill_place[1] == KEPT_BITS'(k))) begin
        kept_tag[k]  <= return_tag[1][1];
        kept_word[k] <= fill_word[1];
      end else begin
        kept_word[k] <= written(kept_word[k], kept_tag[k], result);
      end
    end
  end

  // A waiting entry of a returning word takes its half as the word goes by,
  // unless it is granted a read of its own in that cycle. Its own half is
  // in the word as read, since its producer was done before the read was
  // granted. An entry that arrives in the cycle of the return may have a
  // producer on the result bus one cycle before, so it takes the merged
  // word instead.
  logic [DEPTH-1:0] reuse_hit [2];
  logic [DEPTH-1:0] reuse;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      for (int j = 0; j < 2; j++) begin
        reuse_hit[j][p] = return_valid[1][j] & (state[p] == FETCH)
                        & (ref_index[p][10:1] == return_tag[1][j]);
      end
      reuse[p] = reuse_hit[0][p] | reuse_hit[1][p];
    end
  end

  // ==========================================================================
  // Miss value
  // ==========================================================================

  // Only the oldest waiting miss entry uses the lookup port, so one take at
  // most leaves the lane a cycle. An entry popped unresolved is left for
  // replay and must not take.
  logic        miss_waiting;
  logic [2:0]  miss_position;
  logic        miss_capture;
  logic [31:0] miss_value;

  always_comb begin
    miss_waiting  = 1'b0;
    miss_position = 3'd0;
    for (int p = DEPTH - 1; p >= 0; p--) begin
      if (state[p] == WAIT_MISS) begin
        miss_waiting  = 1'b1;
        miss_position = 3'(p);
      end
    end
  end

  assign miss_lookup_index = ref_index[miss_position][3:0];
  assign miss_capture = miss_waiting
                      & (miss_lookup_present
                         | (miss_fill_valid & (miss_fill_index == miss_lookup_index)))
                      & !(pop & (miss_position == 3'd0));
  assign miss_value      = miss_lookup_present ? miss_lookup_value : miss_fill_value;
  assign miss_take       = miss_capture;
  assign miss_take_index = miss_lookup_index;

  // ==========================================================================
  // Entry from the lane FIFO
  // ==========================================================================

  // A near entry checks the done rule once, on its way in, and watches the
  // result bus in that cycle too. Its producer can become done later only
  // through the result bus, which the waiting entry watches.
  entry_state_t    in_state;
  logic            in_result;
  logic [2:0]      in_position;
  logic [2:0]      in_slot;
  logic [KEPT-1:0] in_kept_hit;
  logic [1:0]      in_return_hit;
  logic            in_reuse;
  logic            in_reused;
  logic [31:0]     in_reuse_value;

  always_comb begin
    in_reuse_value = 32'd0;
    for (int k = 0; k < KEPT; k++) begin
      in_kept_hit[k] = kept_live[k] & (kept_tag[k] == in_entry.ref_index[10:1]);
      in_reuse_value = in_reuse_value
                     | ({32{in_kept_hit[k]}} & half_of(kept_word[k], in_entry.ref_index[0]));
    end
    for (int j = 0; j < 2; j++) begin
      in_return_hit[j] = return_valid[1][j] & (return_tag[1][j] == in_entry.ref_index[10:1]);
      in_reuse_value   = in_reuse_value
                       | ({32{in_return_hit[j]}} & half_of(fill_word[j], in_entry.ref_index[0]));
    end
    in_reuse = (in_kept_hit != '0) | (in_return_hit != 2'd0);
  end

  assign in_result   = (in_entry.cls == CLASS_NEAR) & result.valid
                     & (result.row_index == in_entry.ref_index);
  assign in_position = 3'(count - {3'd0, pop});
  assign in_slot     = wrap({1'b0, head_slot} + count);

  always_comb begin
    case (in_entry.cls)
      CLASS_FAR: begin
        in_state = in_reuse ? READY : FETCH;
      end
      CLASS_NEAR: begin
        if (in_result) begin
          in_state = READY;
        end else if (producer_done(in_entry.ref_index[6:0], oldest_tag, done_bits)) begin
          in_state = in_reuse ? READY : FETCH;
        end else begin
          in_state = WAIT_RESULT;
        end
      end
      CLASS_MISS: begin
        in_state = WAIT_MISS;
      end
      default: begin
        in_state = READY;
      end
    endcase
  end

  assign in_reused = in_reuse & (in_state == READY) & !in_result
                   & ((in_entry.cls == CLASS_FAR) | (in_entry.cls == CLASS_NEAR));

  // ==========================================================================
  // Control update
  // ==========================================================================

  entry_state_t     updated_state [DEPTH];
  logic [DEPTH-1:0] result_hit;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      result_hit[p]    = (state[p] == WAIT_RESULT) & result.valid
                       & (result.row_index == ref_index[p]);
      updated_state[p] = reuse[p] ? READY : state[p];
      for (int j = 0; j < 2; j++) begin
        if (candidate_grant[j] & (candidate_position[j] == 3'(p))) begin
          updated_state[p] = WAIT_READ;
        end
        if (return_valid[1][j] & (return_position[1][j] == 3'(p))) begin
          updated_state[p] = READY;
        end
      end
      if (result_hit[p] | (miss_capture & (miss_position == 3'(p)))) begin
        updated_state[p] = READY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= 3'd0;
      count     <= 4'd0;
      for (int p = 0; p < DEPTH; p++) begin
        state[p] <= READY;
      end
    end else begin
      count <= count + {3'd0, in_take} - {3'd0, pop};
      if (pop) begin
        head_slot <= wrap({1'b0, head_slot} + 4'd1);
      end
      for (int p = 0; p < DEPTH; p++) begin
        if (in_take & (in_position == 3'(p))) begin
          state[p] <= in_state;
        end else if (!pop) begin
          state[p] <= updated_state[p];
        end else if (p < DEPTH - 1) begin
          state[p] <= updated_state[p+1];
        end else begin
          state[p] <= READY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      if (in_take & (in_position == 3'(p))) begin
        ref_index[p] <= in_entry.ref_index;
        bank[p]      <= cache_bank(in_entry.ref_index);
      end else if (pop & (p < DEPTH - 1)) begin
        ref_index[p] <= ref_index[p+1];
        bank[p]      <= bank[p+1];
      end
    end
  end

  // ==========================================================================
  // Slot data
  // ==========================================================================

  // Each slot takes its operand from one of four sources: the two cache
  // return channels, the result bus or the miss table. A loaded entry takes
  // zero, or the result bus value when it resolves on the way in. A slot
  // freed by a pop can be loaded in the same cycle, and the load then wins
  // over a capture for the entry that leaves.
  // Each slot takes its operand from one of four sources: a returning cache
  // word, the result bus, the miss table or a kept word on the way in. A
  // returning word reaches both the entry that read it and the waiting
  // entries of the same word, each taking its own half. A loaded entry takes
  // zero, or the result bus value or a kept value when it resolves on the way
  // in. A slot freed by a pop can be loaded in the same cycle, and the load
  // then wins over a capture for the entry that leaves.
  logic [DEPTH-1:0] take_word [2];
  logic [DEPTH-1:0] take_result;
  logic [DEPTH-1:0] take_miss;
  logic [DEPTH-1:0] load;
  logic [31:0]      word_value [DEPTH];

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      load[s] = in_take & (in_slot == 3'(s));
      for (int j = 0; j < 2; j++) begin
        take_word[j][s] = return_valid[1][j] & (return_slot[1][j] == 3'(s));
        for (int p = 0; p < DEPTH; p++) begin
          take_word[j][s] = take_word[j][s] | (reuse_hit[j][p] & (slot_of[p] == 3'(s)));
        end
      end
      take_result[s] = 1'b0;
      for (int p = 0; p < DEPTH; p++) begin
        take_result[s] = take_result[s] | (result_hit[p] & (slot_of[p] == 3'(s)));
      end
      take_result[s] = load[s] ? in_result : take_result[s];
      take_miss[s]   = miss_capture & (slot_of[miss_position] == 3'(s));
      word_value[s]  = half_of(take_word[1][s] ? return_word[1] : return_word[0], slot_half[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (load[s]) begin
        slot_meta[s]  <= in_entry.meta;
        slot_class[s] <= in_entry.cls;
        slot_value[s] <= in_entry.value;
        slot_half[s]  <= in_entry.ref_index[0];
      end
      if (load[s] | take_word[0][s] | take_word[1][s] | take_result[s] | take_miss[s]) begin
        slot_operand[s] <= ({32{load[s] & in_reused}}             & in_reuse_value)
                         | ({32{take_word[0][s] | take_word[1][s]}} & word_value[s])
                         | ({32{take_result[s]}}                  & result.value)
                         | ({32{take_miss[s]}}                    & miss_value);
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  assign head_valid = (count != 4'd0)
                    & ((state[0] == READY) | (state[0] == WAIT_RESULT)
                       | (state[0] == WAIT_MISS));

  assign head.entry.spare     = '0;
  assign head.entry.meta      = slot_meta[head_slot];
  assign head.entry.cls       = slot_class[head_slot];
  assign head.entry.ref_index = ref_index[0];
  assign head.entry.value     = slot_value[head_slot];
  assign head.resolved        = state[0] == READY;
  assign head.operand         = slot_operand[head_slot];

endmodule
