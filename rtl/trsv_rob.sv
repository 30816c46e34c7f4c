// ============================================================================
// trsv_rob.sv : reorder buffer, parked store, replay and East port
// ============================================================================

module trsv_rob
  import trsv_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // Row allocation
  input  logic             alloc_valid,
  input  logic [31:0]      alloc_row,
  input  logic [31:0]      alloc_b,
  input  logic [31:0]      alloc_d,
  input  logic             alloc_new_window,
  output logic             rob_can_alloc,
  output logic             rob_empty,
  output logic [6:0]       oldest_tag,
  input  logic [63:0]      done_bits,

  // Lane heads
  input  logic [3:0]       head_valid,
  input  lane_head_t       head [4],
  output logic             head_pop,

  // Replay operand sources
  output logic             replay_read_valid,
  output logic [10:0]      replay_read_column,
  output logic [2:0]       replay_word_bank,
  input  logic [63:0]      replay_word,
  output logic [3:0]       miss_lookup_index,
  input  logic             miss_lookup_present,
  input  logic [31:0]      miss_lookup_value,
  output logic             miss_take,
  output logic [3:0]       miss_take_index,

  input  result_t          result,
  input  logic             result_next_valid,
  input  logic [6:0]       result_next_tag,

  // Multipliers and tree
  output logic [31:0]      lane_value [LANES],
  output logic [31:0]      lane_operand [LANES],
  output logic [LANES-1:0] lane_present,
  output logic             tree_split,

  // Beat description for the accumulate stage
  output logic             group0_stream,
  output logic             group0_parked,
  output logic             group0_replay,
  output logic [1:0]       group0_set,
  output logic             group0_parity,
  output logic             group0_displace,
  output logic             group0_first,
  output logic             group0_held,
  output logic             group1_stream,
  output logic             group1_parked,
  output logic [1:0]       group1_set,
  output logic             group1_parity,
  output logic             group1_displace,
  output logic             beat_replay_set,
  output logic             end_valid,
  output logic             end_replay,
  output logic             end_storing,
  output logic [6:0]       end_tag,
  output logic [1:0]       save_valid,
  output logic [6:0]       save_tag [2],
  output logic [1:0]       save_parity,
  output logic [7:0]       save_address [2],

  // Parked-loop state to and from the accumulate stage
  input  logic [1:0]       state_write_soon,
  input  logic [1:0]       state_write_valid,
  input  logic [7:0]       state_write_address [2],
  input  logic [63:0]      state_write_sums [2],
  input  logic [63:0]      state_write_flags [2],
  input  logic [1:0]       replay_set_busy,
  output logic             restore_valid,
  output logic             restore_set,
  output logic [31:0]      restore_a0,
  output logic [31:0]      restore_a1,
  output logic             restore_a0_present,
  output logic             restore_a1_present,
  output logic [31:0]      restore_held,
  output logic             restore_held_present,

  // Row words for finishing rows
  input  logic             bd_read_valid,
  input  logic [5:0]       bd_read_slot,
  output logic [63:0]      bd_read_data,
  input  logic             f_read_valid,
  input  logic [5:0]       f_read_slot,
  output logic [31:0]      f_read_data,
  input  logic             f_write_valid,
  input  logic [5:0]       f_write_slot,
  input  logic [31:0]      f_write_value,
  output logic [10:0]      base_row,

  // East
  output logic             sol_valid,
  input  logic             sol_ready,
  output logic [63:0]      sol_data,

  output logic             ev_rows_retired,
  output logic [1:0]       ev_stored
);

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic        replay_valid;
  logic        replay_end;
  logic        replay_set;
  logic        replay_parity;
  logic        replay_held;
  logic [6:0]  replay_tag;
  logic [3:0]  replay_present;
  logic [31:0] replay_value [4];
  logic [31:0] replay_operand [4];
  logic        replay_issue;

  logic [1:0]  store_state;
  logic [1:0]  store_group;
  logic        store_merged;
  logic [1:0]  store_displace;
  logic [63:0] store_word [4];
  logic [3:0]  store_resolved;
  logic [7:0]  store_state_address [2];
  logic        store_space;

  logic        stream_sum_full;
  logic        stream_sum_owed;
  logic        store_read_refused;

  trsv_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .head_valid          (head_valid),
    .head                (head),
    .head_pop            (head_pop),
    .replay_valid        (replay_valid),
    .replay_end          (replay_end),
    .replay_set          (replay_set),
    .replay_parity       (replay_parity),
    .replay_held         (replay_held),
    .replay_tag          (replay_tag),
    .replay_present      (replay_present),
    .replay_value        (replay_value),
    .replay_operand      (replay_operand),
    .replay_issue        (replay_issue),
    .store_state         (store_state),
    .store_group         (store_group),
    .store_merged        (store_merged),
    .store_displace      (store_displace),
    .store_word          (store_word),
    .store_resolved      (store_resolved),
    .store_state_address (store_state_address),
    .store_space         (store_space),
    .state_write_soon    (state_write_soon),
    .replay_store_wait   (store_read_refused),
    .stream_sum_full     (stream_sum_full),
    .stream_sum_owed     (stream_sum_owed),
    .lane_value          (lane_value),
    .lane_operand        (lane_operand),
    .lane_present        (lane_present),
    .tree_split          (tree_split),
    .group0_stream       (group0_stream),
    .group0_parked       (group0_parked),
    .group0_replay       (group0_replay),
    .group0_set          (group0_set),
    .group0_parity       (group0_parity),
    .group0_displace     (group0_displace),
    .group0_first        (group0_first),
    .group0_held         (group0_held),
    .group1_stream       (group1_stream),
    .group1_parked       (group1_parked),
    .group1_set          (group1_set),
    .group1_parity       (group1_parity),
    .group1_displace     (group1_displace),
    .beat_replay_set     (beat_replay_set),
    .end_valid           (end_valid),
    .end_replay          (end_replay),
    .end_storing         (end_storing),
    .end_tag             (end_tag),
    .save_valid          (save_valid),
    .save_tag            (save_tag),
    .save_parity         (save_parity),
    .save_address        (save_address)
  );

  // ==========================================================================
  // Parked store and replay
  // ==========================================================================

  logic        store_empty;
  logic        store_head_state;
  logic        store_head_group;
  logic        store_head_held_next;
  logic        store_read_next;
  logic        store_read_request;
  logic        store_read_grant;
  logic [63:0] store_read_word [4];
  logic        store_read_state;
  logic [1:0]  store_read_halves;
  logic [3:0]  store_read_resolved;
  logic [1:0]  store_read_displace;
  logic [7:0]  stream_sums_written;

  trsv_store u_store (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reserve_state         (store_state),
    .reserve_group         (store_group),
    .reserve_merged        (store_merged),
    .reserve_displace      (store_displace),
    .reserve_word          (store_word),
    .reserve_resolved      (store_resolved),
    .reserve_state_address (store_state_address),
    .space                 (store_space),
    .state_write_valid     (state_write_valid),
    .state_write_address   (state_write_address),
    .state_write_sums      (state_write_sums),
    .state_write_flags     (state_write_flags),
    .empty                 (store_empty),
    .head_state            (store_head_state),
    .head_group            (store_head_group),
    .head_held_next        (store_head_held_next),
    .read_request          (store_read_request),
    .read_next             (store_read_next),
    .read_grant            (store_read_grant),
    .read_word             (store_read_word),
    .read_state            (store_read_state),
    .read_halves           (store_read_halves),
    .read_resolved         (store_read_resolved),
    .read_displace         (store_read_displace),
    .ev_stored             (ev_stored)
  );

  trsv_replay u_replay (
    .clk                 (clk),
    .rst_n               (rst_n),
    .store_empty         (store_empty),
    .store_head_state    (store_head_state),
    .store_head_group    (store_head_group),
    .store_head_held_next (store_head_held_next),
    .store_read_request  (store_read_request),
    .store_read_next     (store_read_next),
    .store_read_grant    (store_read_grant),
    .store_read_refused  (store_read_refused),
    .store_read_word     (store_read_word),
    .store_read_state    (store_read_state),
    .store_read_halves   (store_read_halves),
    .store_read_resolved (store_read_resolved),
    .store_read_displace (store_read_displace),
    .replay_set_busy     (replay_set_busy),
    .restore_valid       (restore_valid),
    .restore_set         (restore_set),
    .restore_a0          (restore_a0),
    .restore_a1          (restore_a1),
    .restore_a0_present  (restore_a0_present),
    .restore_a1_present  (restore_a1_present),
    .restore_held        (restore_held),
    .restore_held_present (restore_held_present),
    .stream_sums_written (stream_sums_written),
    .oldest_tag          (oldest_tag),
    .done_bits           (done_bits),
    .result_valid        (result.valid),
    .result_row_index    (result.row_index),
    .result_value        (result.value),
    .result_next_valid   (result_next_valid),
    .result_next_tag     (result_next_tag),
    .replay_read_valid   (replay_read_valid),
    .replay_read_column  (replay_read_column),
    .replay_word_bank    (replay_word_bank),
    .replay_word         (replay_word),
    .miss_lookup_index   (miss_lookup_index),
    .miss_lookup_present (miss_lookup_present),
    .miss_lookup_value   (miss_lookup_value),
    .miss_take           (miss_take),
    .miss_take_index     (miss_take_index),
    .beat_valid          (replay_valid),
    .beat_end            (replay_end),
    .beat_set            (replay_set),
    .beat_parity         (replay_parity),
    .beat_held           (replay_held),
    .beat_tag            (replay_tag),
    .beat_present        (replay_present),
    .beat_value          (replay_value),
    .beat_operand        (replay_operand),
    .beat_issue          (replay_issue)
  );

  // ==========================================================================
  // Stream sums of rows with stored groups
  // ==========================================================================

  // The result bus owns the {F, x} write port. Stream sums wait in a
  // two-entry queue, and the issue stage holds back a further row end of a
  // storing row while two are owed.
  logic [1:0]  sum_owed;
  logic [1:0]  sum_queued;
  logic [5:0]  sum_slot [2];
  logic [31:0] sum_value [2];
  logic        sum_write;

  assign sum_write       = (sum_queued != 2'd0) & !result.valid;
  assign stream_sum_full = sum_owed == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_owed            <= 2'd0;
      sum_queued          <= 2'd0;
      stream_sums_written <= 8'd0;
    end else begin
      sum_owed            <= sum_owed + {1'b0, stream_sum_owed} - {1'b0, sum_write};
      sum_queued          <= sum_queued + {1'b0, f_write_valid} - {1'b0, sum_write};
      stream_sums_written <= stream_sums_written + {7'd0, sum_write};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_write) begin
      sum_slot[0]  <= sum_slot[1];
      sum_value[0] <= sum_value[1];
    end
    if (f_write_valid) begin
      if (sum_write ? (sum_queued == 2'd2) : (sum_queued == 2'd1)) begin
        sum_slot[1]  <= f_write_slot;
        sum_value[1] <= f_write_value;
      end else begin
        sum_slot[0]  <= f_write_slot;
        sum_value[0] <= f_write_value;
      end
    end
  end

  // ==========================================================================
  // Rows in flight
  // ==========================================================================

  logic        east_valid;
  logic [31:0] east_row;
  logic [31:0] east_x;
  logic [31:0] load_row;
  logic [31:0] load_row_after;
  logic [6:0]  rows;
  logic [6:0]  rows_allocated;
  logic [6:0]  waiting;
  logic        have_one;
  logic        have_two;
  logic        retire;
  logic        east_free;
  logic        bus_hit;
  logic        prefetch_valid;
  logic        load;

  // Everything that sol_ready selects is prepared from registers, because
  // the East budget leaves little of the cycle after it
  assign load_row_after = load_row + 32'd1;
  assign rows_allocated = rows + {6'd0, alloc_valid};
  assign waiting        = rows - {6'd0, east_valid};
  assign have_one       = waiting != 7'd0;
  assign have_two       = waiting > 7'd1;

  assign retire    = east_valid & sol_ready;
  assign east_free = !east_valid | sol_ready;

  // The next row goes East straight from the result bus, or from the
  // {F, x} word read in the previous cycle
  assign bus_hit = result.valid & (result.row_tag == load_row[6:0]) & have_one;
  assign load    = east_free & have_one & (bus_hit | prefetch_valid);

  logic [31:0] next_load_row;
  logic [6:0]  next_rows;
  logic        next_east_valid;
  logic [6:0]  next_oldest;
  logic        next_empty;
  logic        next_can_alloc;

  // A new window is allocated only into an empty ROB
  logic [6:0] window_row;

  assign window_row = (alloc_valid & alloc_new_window) ? alloc_row[6:0] : load_row[6:0];

  always_comb begin
    next_load_row = load ? load_row_after : load_row;
    if (alloc_valid && alloc_new_window) begin
      next_load_row = alloc_row;
    end
  end

  assign next_rows       = retire ? rows_allocated - 7'd1 : rows_allocated;
  assign next_empty      = retire ? (rows_allocated == 7'd1) : (rows_allocated == 7'd0);
  assign next_can_alloc  = retire ? (rows_allocated <= 7'(ROB_ROWS)) : (rows_allocated < 7'(ROB_ROWS));
  assign next_east_valid = load | (east_valid & !sol_ready);
  assign next_oldest     = load ? load_row[6:0] : ((east_valid & !sol_ready) ? east_row[6:0] : window_row[6:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid    <= 1'b0;
      load_row      <= 32'd0;
      rows          <= 7'd0;
      rob_empty     <= 1'b1;
      rob_can_alloc <= 1'b1;
      oldest_tag    <= 7'd0;
    end else begin
      east_valid    <= next_east_valid;
      load_row      <= next_load_row;
      rows          <= next_rows;
      rob_empty     <= next_empty;
      rob_can_alloc <= next_can_alloc;
      oldest_tag    <= next_oldest;
    end
  end

  assign base_row = load_row[10:0];

  // ==========================================================================
  // {b, d} and {F, x} words
  // ==========================================================================

  sram_2p_64x64 u_bd (
    .clk           (clk),
    .read_enable   (bd_read_valid),
    .read_address  (bd_read_slot),
    .read_data     (bd_read_data),
    .write_enable  (alloc_valid),
    .write_address (alloc_row[5:0]),
    .write_data    ({alloc_d, alloc_b}),
    .write_mask    ({64{1'b1}})
  );

  // A replayed row's stream sum read takes the port from the East
  // prefetch, which then tries again in the next cycle
  logic [5:0]  prefetch_slot;
  logic        prefetch_read;
  logic [5:0]  fx_read_slot;
  logic [5:0]  fx_write_slot;
  logic [63:0] fx_write_data;
  logic [63:0] fx_write_mask;
  logic [63:0] fx_read_data;

  // The done bit of a row in flight shows that its x was written at least
  // one cycle ago, so the word read now holds it
  logic done_now;
  logic done_after;

  assign done_now      = done_bits[load_row[5:0]];
  assign done_after    = done_bits[load_row_after[5:0]];
  assign prefetch_slot = load ? load_row_after[5:0] : load_row[5:0];
  assign prefetch_read = !f_read_valid & (load ? (have_two & done_after) : (have_one & done_now));
  assign fx_read_slot  = f_read_valid ? f_read_slot : prefetch_slot;
  assign fx_write_slot = result.valid ? result.row_tag[5:0] : sum_slot[0];
  assign fx_write_data = result.valid ? {result.value, 32'd0} : {32'd0, sum_value[0]};
  assign fx_write_mask = result.valid ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign f_read_data   = fx_read_data[31:0];

  sram_2p_64x64 u_fx (
    .clk           (clk),
    .read_enable   (f_read_valid | prefetch_read),
    .read_address  (fx_read_slot),
    .read_data     (fx_read_data),
    .write_enable  (result.valid | sum_write),
    .write_address (fx_write_slot),
    .write_data    (fx_write_data),
    .write_mask    (fx_write_mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else begin
      prefetch_valid <= prefetch_read;
    end
  end

  // ==========================================================================
  // East output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load) begin
      east_row <= load_row;
      east_x   <= bus_hit ? result.value : fx_read_data[63:32];
    end
  end

  // The synchronized reset asserts without a clock edge, so the gate holds
  // the valid low from the assertion of core_rst_n.
  assign sol_valid       = east_valid & rst_n;
  assign sol_data        = {east_x, east_row};
  assign ev_rows_retired = retire;

endmodule
