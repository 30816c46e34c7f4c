// ============================================================================
// trsv_ingress.sv : row sequencer, slot classification and lane writes
// ============================================================================

module trsv_ingress
  import trsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // West
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,
  input  logic         nz_valid,
  output logic         nz_ready,
  input  logic [255:0] nz_data,

  // Row allocation
  output logic         alloc_valid,
  output logic [31:0]  alloc_row,
  output logic [31:0]  alloc_b,
  output logic [31:0]  alloc_d,
  output logic         alloc_new_window,
  input  logic         rob_can_alloc,
  input  logic         rob_empty,

  // Miss table
  input  logic [2:0]   miss_space,
  input  logic [3:0]   miss_next_index,
  output logic [2:0]   miss_alloc_count,
  output logic [31:0]  miss_alloc_column [4],

  // Lane FIFOs
  output logic         lane_write_valid,
  output lane_entry_t  lane_write_entry [4],
  input  logic         lane_ready,

  // Events
  output logic         err_column,
  output logic [2:0]   ev_nonzeros,
  output logic         ev_stall,
  output logic [31:0]  window_start
);

  // ==========================================================================
  // Input buffers
  // ==========================================================================

  logic         header_valid;
  logic [127:0] header;
  logic         header_take;
  logic         beat_valid;
  logic [255:0] beat;
  logic         beat_take;

  trsv_skid_buffer #(.WIDTH(128)) u_header_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (hdr_valid),
    .in_ready  (hdr_ready),
    .in_data   (hdr_data),
    .out_valid (header_valid),
    .out_data  (header),
    .out_take  (header_take)
  );

  trsv_skid_buffer #(.WIDTH(256)) u_beat_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (nz_valid),
    .in_ready  (nz_ready),
    .in_data   (nz_data),
    .out_valid (beat_valid),
    .out_data  (beat),
    .out_take  (beat_take)
  );

  // ==========================================================================
  // Row queue: the current row and the next allocated row
  // ==========================================================================

  logic        current_valid;
  logic [31:0] current_row;
  logic [31:0] current_left;
  logic        current_new_window;
  logic [1:0]  current_any;
  logic [1:0]  current_parity;
  logic [6:0]  current_held_key;

  logic        next_valid;
  logic [31:0] next_row;
  logic [31:0] next_left;

  logic        first_header;
  logic [31:0] expected_row;
  logic        half_taken;

  // ==========================================================================
  // Header allocation
  // ==========================================================================

  // A new window waits for an empty ROB and an empty row queue. A row
  // allocated in the previous cycle is still in the queue, which covers a
  // rob_empty that does not yet show it.
  logic [31:0] header_row;
  logic [31:0] header_count;
  logic        header_new_window;
  logic        window_clear;

  assign header_row        = header[31:0];
  assign header_count      = header[127:96];
  assign header_new_window = first_header | (header_row != expected_row);
  assign window_clear      = rob_empty & !current_valid;

  assign alloc_valid      = header_valid & !next_valid & rob_can_alloc
                          & (!header_new_window | window_clear);
  assign alloc_row        = header_row;
  assign alloc_b          = header[63:32];
  assign alloc_d          = header[95:64];
  assign alloc_new_window = header_new_window;
  assign header_take      = alloc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_header <= 1'b1;
      window_start <= 32'd0;
    end else begin
      if (alloc_valid) begin
        first_header <= 1'b0;
      end
      if (alloc_valid & header_new_window) begin
        window_start <= header_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      expected_row <= header_row + 32'd1;
    end
  end

  // ==========================================================================
  // Slot classification
  // ==========================================================================

  function automatic slot_class_t classify(input logic [31:0] row,
                                           input logic [31:0] column,
                                           input logic [31:0] start);
    logic [32:0] distance;
    distance = {1'b0, row} - {1'b0, column};
    if (distance[32] | (distance == 33'd0)) begin
      classify = CLASS_ERROR;
    end else if (column < start) begin
      classify = CLASS_MISS;
    end else if (distance[31:6] == 26'd0) begin
      classify = CLASS_NEAR;
    end else if ((distance[31:12] == 20'd0)
               & (!distance[11] | (distance[10:0] == 11'd0))) begin
      classify = CLASS_FAR;
    end else begin
      classify = CLASS_MISS;
    end
  endfunction

  logic [31:0] slot_value  [4];
  logic [31:0] slot_column [4];
  slot_class_t class_current [4];
  slot_class_t class_next    [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_value[k]    = beat[64*k +: 32];
      slot_column[k]   = beat[64*k+32 +: 32];
      class_current[k] = classify(current_row, slot_column[k], window_start);
    end
    for (int k = 0; k < 2; k++) begin
      class_next[k] = classify(next_row, slot_column[k+2], window_start);
    end
  end

  // ==========================================================================
  // Beat sequencing
  // ==========================================================================

  logic current_left_zero;
  logic current_left_two;
  logic current_left_three;
  logic current_left_four;
  logic current_left_five;
  logic next_left_zero;
  logic next_left_two;

  assign current_left_zero  = current_left == 32'd0;
  assign current_left_two   = current_left >= 32'd2;
  assign current_left_three = current_left >= 32'd3;
  assign current_left_four  = current_left >= 32'd4;
  assign current_left_five  = current_left >= 32'd5;
  assign next_left_zero     = next_left == 32'd0;
  assign next_left_two      = next_left >= 32'd2;

  // One action a cycle: an end marker, dropping a held second half, the held
  // second half alone, or a whole beat. A held second half stays at the head
  // of the beat buffer, so half_taken implies beat_valid.
  logic act_marker;
  logic act_drop;
  logic act_second;
  logic act_beat;

  assign act_marker = current_valid & current_left_zero;
  assign act_drop   = current_valid & !current_left_zero & half_taken
                    & current_new_window;
  assign act_second = current_valid & !current_left_zero & half_taken
                    & !current_new_window;
  assign act_beat   = current_valid & !current_left_zero & beat_valid
                    & !half_taken;

  // Owner of the second half
  logic first_used;
  logic second_current;
  logic second_next;
  logic second_used;
  logic current_ends_first;
  logic next_takes_second;

  // A new-window header is only allocated into an empty queue, so the next
  // row never starts a window.
  assign current_ends_first = !current_left_three;
  assign next_takes_second  = next_valid & !next_left_zero;

  assign first_used     = act_beat;
  assign second_current = act_second | (act_beat & !current_ends_first);
  assign second_next    = act_beat & current_ends_first & next_takes_second;
  assign second_used    = second_current | second_next;

  // Used slots
  logic [3:0]  used;
  slot_class_t slot_class [4];

  always_comb begin
    used[0] = first_used;
    used[1] = first_used & current_left_two;
    used[2] = second_used;
    used[3] = (act_second & current_left_two)
            | (act_beat & current_left_four)
            | (second_next & next_left_two);
    for (int k = 0; k < 4; k++) begin
      if (!used[k]) begin
        slot_class[k] = CLASS_ABSENT;
      end else if (k >= 2 && second_next) begin
        slot_class[k] = class_next[k-2];
      end else begin
        slot_class[k] = class_current[k];
      end
    end
  end

  // ==========================================================================
  // Groups
  // ==========================================================================

  // Kind 0 is streamed and kind 1 parked; any and parity count the groups of
  // each kind already written for the current row.
  logic first_parked;
  logic second_parked;
  logic same_row;
  logic first_end;
  logic second_end;

  function automatic logic parks(input slot_class_t cls);
    parks = (cls == CLASS_NEAR) | (cls == CLASS_MISS);
  endfunction

  // Both halves of one row's beat are one group, parked if any slot parks
  assign same_row      = act_beat & !current_ends_first;
  assign second_parked = parks(slot_class[2]) | parks(slot_class[3]);
  assign first_parked  = parks(slot_class[0]) | parks(slot_class[1])
                       | (same_row & second_parked);

  assign first_end  = act_beat & current_ends_first;
  assign second_end = (act_second & !current_left_three)
                    | (act_beat & current_left_three & !current_left_five);

  // Parked-group keys
  // A parked group's key is the distance to its nearest producer, or 64
  // without a near slot. The held group is the row's first parked group or
  // the latest one whose key is at most the held key (specification 2.2).
  localparam logic [6:0] KEY_NONE = 7'd64;

  logic [6:0] slot_key [4];
  logic [6:0] first_key;
  logic [6:0] second_key;
  logic [6:0] low_key;
  logic       first_displace;
  logic       second_displace;

  function automatic logic [6:0] lower_key(input logic [6:0] a, input logic [6:0] b);
    lower_key = (a < b) ? a : b;
  endfunction

  always_comb begin
    logic [31:0] row;
    for (int k = 0; k < 4; k++) begin
      row = ((k >= 2) && second_next) ? next_row : current_row;
      slot_key[k] = (slot_class[k] == CLASS_NEAR) ? {1'b0, 6'(row - slot_column[k])} : KEY_NONE;
    end
  end

  assign low_key    = lower_key(slot_key[0], slot_key[1]);
  assign second_key = lower_key(slot_key[2], slot_key[3]);
  assign first_key  = same_row ? lower_key(low_key, second_key) : low_key;

  assign first_displace  = !current_any[1] | (first_key <= current_held_key);
  assign second_displace = second_next | !current_any[1] | (second_key <= current_held_key);

  half_meta_t first_meta;
  half_meta_t second_meta;

  always_comb begin
    first_meta.valid   = first_used;
    first_meta.row_end = first_end | act_marker;
    first_meta.parked  = first_used & first_parked;
    first_meta.first   = first_used & !current_any[first_parked];
    first_meta.parity  = first_used & current_parity[first_parked];
    first_meta.displace = first_used & first_parked & first_displace;
    first_meta.row_tag = current_row[6:0];

    second_meta.valid   = second_used;
    second_meta.row_end = second_end;
    second_meta.parked  = second_used & (same_row ? first_parked : second_parked);
    if (second_next) begin
      second_meta.first    = 1'b1;
      second_meta.parity   = 1'b0;
      second_meta.displace = second_parked;
      second_meta.row_tag  = next_row[6:0];
    end else if (same_row) begin
      second_meta.first    = first_meta.first;
      second_meta.parity   = first_meta.parity;
      second_meta.displace = first_meta.displace;
      second_meta.row_tag  = current_row[6:0];
    end else begin
      second_meta.first    = second_current & !current_any[second_parked];
      second_meta.parity   = second_current & current_parity[second_parked];
      second_meta.displace = second_current & second_parked & second_displace;
      second_meta.row_tag  = current_row[6:0];
    end
  end

  // ==========================================================================
  // Miss slots
  // ==========================================================================

  logic [3:0] miss_slot;
  logic [1:0] miss_rank [4];
  logic [2:0] miss_count;

  always_comb begin
    miss_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      miss_slot[k] = slot_class[k] == CLASS_MISS;
      miss_rank[k] = miss_count[1:0];
      miss_count   = miss_count + {2'd0, miss_slot[k]};
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      miss_alloc_column[j] = 32'd0;
    end
    for (int k = 3; k >= 0; k--) begin
      if (miss_slot[k]) begin
        miss_alloc_column[miss_rank[k]] = slot_column[k];
      end
    end
  end

  // ==========================================================================
  // Progress
  // ==========================================================================

  logic write_needed;
  logic go;
  logic retire_current;
  logic hold_second;

  assign write_needed = act_marker | act_second | act_beat;
  assign go = write_needed ? (lane_ready & (miss_count <= miss_space)) : act_drop;

  assign retire_current = go & (act_marker
                              | (act_second & !current_left_three)
                              | (act_beat & !current_left_five));

  assign hold_second = act_beat & current_ends_first & !second_next;

  assign beat_take = go & (act_drop | act_second | (act_beat & !hold_second)
                         | (act_marker & current_new_window & half_taken));

  assign lane_write_valid = go & write_needed;
  assign miss_alloc_count = go ? miss_count : 3'd0;

  // Unused slots carry zeros. An error slot carries L = +0 and gets the
  // operand +0 in its lane, so its product is +0.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_write_entry[k].spare = '0;
      lane_write_entry[k].meta  = (k < 2) ? first_meta : second_meta;
      lane_write_entry[k].cls   = slot_class[k];
      if (miss_slot[k]) begin
        lane_write_entry[k].ref_index = {7'd0, miss_next_index + {2'd0, miss_rank[k]}};
      end else if (used[k]) begin
        lane_write_entry[k].ref_index = slot_column[k][10:0];
      end else begin
        lane_write_entry[k].ref_index = 11'd0;
      end
      lane_write_entry[k].value = (used[k] & (slot_class[k] != CLASS_ERROR))
                                ? slot_value[k] : 32'd0;
    end
  end

  // ==========================================================================
  // Row queue update
  // ==========================================================================

  logic [1:0] group_count [2];

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      group_count[kind] = {1'b0, first_used & (first_parked == kind[0])}
                        + {1'b0, second_current & !same_row & (second_parked == kind[0])};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
      half_taken    <= 1'b0;
    end else begin
      if (beat_take) begin
        half_taken <= 1'b0;
      end else if (go & hold_second) begin
        half_taken <= 1'b1;
      end

      if (retire_current | !current_valid) begin
        current_valid <= next_valid | alloc_valid;
        next_valid    <= 1'b0;
      end else if (alloc_valid) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_current | !current_valid) begin
      if (next_valid) begin
        current_row        <= next_row;
        current_new_window <= 1'b0;
        if (second_next) begin
          current_left     <= next_left_two ? next_left - 32'd2 : 32'd0;
          current_any      <= second_parked ? 2'b10 : 2'b01;
          current_parity   <= second_parked ? 2'b10 : 2'b01;
          current_held_key <= second_key;
        end else begin
          current_left   <= next_left;
          current_any    <= 2'b00;
          current_parity <= 2'b00;
        end
      end else begin
        current_row        <= header_row;
        current_left       <= header_count;
        current_new_window <= header_new_window;
        current_any        <= 2'b00;
        current_parity     <= 2'b00;
      end
    end else if (go & !act_drop) begin
      current_left <= act_second ? current_left - 32'd2 : current_left - 32'd4;
      for (int kind = 0; kind < 2; kind++) begin
        current_any[kind]    <= current_any[kind] | (group_count[kind] != 2'd0);
        current_parity[kind] <= current_parity[kind] ^ group_count[kind][0];
      end
      if (first_meta.displace) begin
        current_held_key <= first_key;
      end else if (second_current && !same_row && second_meta.displace) begin
        current_held_key <= second_key;
      end
    end

    if (alloc_valid) begin
      next_row  <= header_row;
      next_left <= header_count;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic [3:0] error_slot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      error_slot[k] = slot_class[k] == CLASS_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_column  <= 1'b0;
      ev_nonzeros <= 3'd0;
      ev_stall    <= 1'b0;
    end else begin
      err_column  <= go & (error_slot != 4'd0);
      ev_nonzeros <= go ? {2'd0, used[0]} + {2'd0, used[1]} + {2'd0, used[2]} + {2'd0, used[3]}
                        : 3'd0;
      ev_stall    <= nz_valid & !nz_ready;
    end
  end

endmodule
