// ============================================================================
// trsv_tile.sv : Hapuku-TRSV tile top level
// ============================================================================

module trsv_tile
  import trsv_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // West
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,
  input  logic         nz_valid,
  output logic         nz_ready,
  input  logic [255:0] nz_data,

  // East
  output logic         sol_valid,
  input  logic         sol_ready,
  output logic [63:0]  sol_data,

  // North
  output logic         miss_req_valid,
  input  logic         miss_req_ready,
  output logic [31:0]  miss_req_data,
  input  logic         miss_rsp_valid,
  output logic         miss_rsp_ready,
  input  logic [63:0]  miss_rsp_data,

  // South
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Tied low until the chains are stitched after the floorplan
  assign scan_out = 8'd0;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic         alloc_valid;
  logic [31:0]  alloc_row;
  logic [31:0]  alloc_b;
  logic [31:0]  alloc_d;
  logic         alloc_new_window;
  logic         rob_can_alloc;
  logic         rob_empty;

  logic [2:0]   miss_space;
  logic [3:0]   miss_next_index;
  logic [2:0]   miss_alloc_count;
  logic [31:0]  miss_alloc_column [4];

  logic         lane_write_valid;
  lane_entry_t  lane_write_entry [4];
  logic         lane_ready;

  logic         err_column;
  logic [2:0]   ev_nonzeros;
  logic         ev_stall;
  logic [31:0]  window_start;

  trsv_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_data          (hdr_data),
    .nz_valid          (nz_valid),
    .nz_ready          (nz_ready),
    .nz_data           (nz_data),
    .alloc_valid       (alloc_valid),
    .alloc_row         (alloc_row),
    .alloc_b           (alloc_b),
    .alloc_d           (alloc_d),
    .alloc_new_window  (alloc_new_window),
    .rob_can_alloc     (rob_can_alloc),
    .rob_empty         (rob_empty),
    .miss_space        (miss_space),
    .miss_next_index   (miss_next_index),
    .miss_alloc_count  (miss_alloc_count),
    .miss_alloc_column (miss_alloc_column),
    .lane_write_valid  (lane_write_valid),
    .lane_write_entry  (lane_write_entry),
    .lane_ready        (lane_ready),
    .err_column        (err_column),
    .ev_nonzeros       (ev_nonzeros),
    .ev_stall          (ev_stall),
    .window_start      (window_start)
  );

  // ==========================================================================
  // Fetch, cache and miss table
  // ==========================================================================

  logic [6:0]   oldest_tag;
  logic [63:0]  done_bits;
  result_t      result;
  logic         result_next_valid;
  logic [6:0]   result_next_tag;

  logic [3:0]   head_valid;
  lane_head_t   head [4];
  logic         head_pop;

  logic         replay_read_valid;
  logic [10:0]  replay_read_column;
  logic [2:0]   replay_word_bank;
  logic [63:0]  replay_word;

  logic [7:0]   cache_read_enable;
  logic [6:0]   cache_read_word [8];
  logic [63:0]  cache_read_data [8];

  // Miss table ports 0 to 3 serve the lanes, port 4 the replay sequencer
  logic [3:0]   miss_lookup_index   [5];
  logic         miss_lookup_present [5];
  logic [31:0]  miss_lookup_value   [5];
  logic         miss_take           [5];
  logic [3:0]   miss_take_index     [5];
  logic         miss_fill_valid;
  logic [3:0]   miss_fill_index;
  logic [31:0]  miss_fill_value;

  logic         ev_misses;
  logic         err_miss_echo;
  logic         err_miss_stray;
  logic         kept_words_off;

  // The replay sequencer takes whole words from the cache instead of the
  // value that the fetch unit selects
  /* verilator lint_off PINCONNECTEMPTY */
  trsv_fetch u_fetch (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .kept_words_off      (kept_words_off),
    .lane_write_valid    (lane_write_valid),
    .lane_write_entry    (lane_write_entry),
    .lane_ready          (lane_ready),
    .oldest_tag          (oldest_tag),
    .done_bits           (done_bits),
    .result              (result),
    .head_valid          (head_valid),
    .head                (head),
    .head_pop            (head_pop),
    .replay_read_valid   (replay_read_valid),
    .replay_read_column  (replay_read_column),
    .cache_read_enable   (cache_read_enable),
    .cache_read_word     (cache_read_word),
    .cache_read_data     (cache_read_data),
    .miss_lookup_index   (miss_lookup_index[0:3]),
    .miss_lookup_present (miss_lookup_present[0:3]),
    .miss_lookup_value   (miss_lookup_value[0:3]),
    .miss_take           (miss_take[0:3]),
    .miss_take_index     (miss_take_index[0:3]),
    .miss_fill_valid     (miss_fill_valid),
    .miss_fill_index     (miss_fill_index),
    .miss_fill_value     (miss_fill_value)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  trsv_cache u_cache (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .cache_read_enable (cache_read_enable),
    .cache_read_word   (cache_read_word),
    .cache_read_data   (cache_read_data),
    .replay_word_bank  (replay_word_bank),
    .replay_word       (replay_word),
    .result            (result),
    .alloc_valid       (alloc_valid),
    .alloc_row         (alloc_row),
    .done_bits         (done_bits)
  );

  trsv_miss u_miss (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (test_mode | scan_en),
    .miss_space          (miss_space),
    .miss_next_index     (miss_next_index),
    .miss_alloc_count    (miss_alloc_count),
    .miss_alloc_column   (miss_alloc_column),
    .miss_lookup_index   (miss_lookup_index),
    .miss_lookup_present (miss_lookup_present),
    .miss_lookup_value   (miss_lookup_value),
    .miss_take           (miss_take),
    .miss_take_index     (miss_take_index),
    .miss_fill_valid     (miss_fill_valid),
    .miss_fill_index     (miss_fill_index),
    .miss_fill_value     (miss_fill_value),
    .miss_req_valid      (miss_req_valid),
    .miss_req_ready      (miss_req_ready),
    .miss_req_data       (miss_req_data),
    .miss_rsp_valid      (miss_rsp_valid),
    .miss_rsp_ready      (miss_rsp_ready),
    .miss_rsp_data       (miss_rsp_data),
    .ev_misses           (ev_misses),
    .err_miss_echo       (err_miss_echo),
    .err_miss_stray      (err_miss_stray)
  );

  // ==========================================================================
  // Reorder buffer, issue, parked store and replay
  // ==========================================================================

  logic [31:0]      lane_value [LANES];
  logic [31:0]      lane_operand [LANES];
  logic [LANES-1:0] lane_present;
  logic             tree_split;

  logic             group0_stream;
  logic             group0_parked;
  logic             group0_replay;
  logic [1:0]       group0_set;
  logic             group0_parity;
  logic             group0_displace;
  logic             group0_first;
  logic             group0_held;
  logic             group1_stream;
  logic             group1_parked;
  logic [1:0]       group1_set;
  logic             group1_parity;
  logic             group1_displace;
  logic             beat_replay_set;
  logic             end_valid;
  logic             end_replay;
  logic             end_storing;
  logic [6:0]       end_tag;
  logic [1:0]       save_valid;
  logic [6:0]       save_tag [2];
  logic [1:0]       save_parity;
  logic [7:0]       save_address [2];

  logic [1:0]       state_write_soon;
  logic [1:0]       state_write_valid;
  logic [7:0]       state_write_address [2];
  logic [63:0]      state_write_sums [2];
  logic [63:0]      state_write_flags [2];
  logic [1:0]       replay_set_busy;
  logic             restore_valid;
  logic             restore_set;
  logic [31:0]      restore_a0;
  logic [31:0]      restore_a1;
  logic             restore_a0_present;
  logic             restore_a1_present;
  logic [31:0]      restore_held;
  logic             restore_held_present;

  logic             bd_read_valid;
  logic [5:0]       bd_read_slot;
  logic [63:0]      bd_read_data;
  logic             f_read_valid;
  logic [5:0]       f_read_slot;
  logic [31:0]      f_read_data;
  logic             f_write_valid;
  logic [5:0]       f_write_slot;
  logic [31:0]      f_write_value;
  logic [10:0]      base_row;

  logic             ev_rows_retired;
  logic [1:0]       ev_stored;

  trsv_rob #(
    .LANES (LANES)
  ) u_rob (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .alloc_valid         (alloc_valid),
    .alloc_row           (alloc_row),
    .alloc_b             (alloc_b),
    .alloc_d             (alloc_d),
    .alloc_new_window    (alloc_new_window),
    .rob_can_alloc       (rob_can_alloc),
    .rob_empty           (rob_empty),
    .oldest_tag          (oldest_tag),
    .done_bits           (done_bits),
    .head_valid          (head_valid),
    .head                (head),
    .head_pop            (head_pop),
    .replay_read_valid   (replay_read_valid),
    .replay_read_column  (replay_read_column),
    .replay_word_bank    (replay_word_bank),
    .replay_word         (replay_word),
    .miss_lookup_index   (miss_lookup_index[4]),
    .miss_lookup_present (miss_lookup_present[4]),
    .miss_lookup_value   (miss_lookup_value[4]),
    .miss_take           (miss_take[4]),
    .miss_take_index     (miss_take_index[4]),
    .result              (result),
    .result_next_valid   (result_next_valid),
    .result_next_tag     (result_next_tag),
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
    .save_address        (save_address),
    .state_write_soon    (state_write_soon),
    .state_write_valid   (state_write_valid),
    .state_write_address (state_write_address),
    .state_write_sums    (state_write_sums),
    .state_write_flags   (state_write_flags),
    .replay_set_busy     (replay_set_busy),
    .restore_valid       (restore_valid),
    .restore_set         (restore_set),
    .restore_a0          (restore_a0),
    .restore_a1          (restore_a1),
    .restore_a0_present  (restore_a0_present),
    .restore_a1_present  (restore_a1_present),
    .restore_held        (restore_held),
    .restore_held_present (restore_held_present),
    .bd_read_valid       (bd_read_valid),
    .bd_read_slot        (bd_read_slot),
    .bd_read_data        (bd_read_data),
    .f_read_valid        (f_read_valid),
    .f_read_slot         (f_read_slot),
    .f_read_data         (f_read_data),
    .f_write_valid       (f_write_valid),
    .f_write_slot        (f_write_slot),
    .f_write_value       (f_write_value),
    .base_row            (base_row),
    .sol_valid           (sol_valid),
    .sol_ready           (sol_ready),
    .sol_data            (sol_data),
    .ev_rows_retired     (ev_rows_retired),
    .ev_stored           (ev_stored)
  );

  // ==========================================================================
  // Multipliers and group tree
  // ==========================================================================

  logic [3:0][31:0] tree_product;
  logic [3:0]       tree_present;

  if (LANES == 4) begin : g_four_lanes

    for (genvar k = 0; k < 4; k++) begin : g_lane
      trsv_lane u_lane (
        .clk             (core_clk),
        .value           (lane_value[k]),
        .operand         (lane_operand[k]),
        .present         (lane_present[k]),
        .product         (tree_product[k]),
        .product_present (tree_present[k])
      );
    end

  end else begin : g_two_lanes

    // Slots 0 and 1 are multiplied one cycle before slots 2 and 3, so their
    // products wait one cycle to meet them at the tree
    logic [31:0] lane_product [2];
    logic [1:0]  lane_product_present;

    for (genvar j = 0; j < 2; j++) begin : g_lane
      trsv_lane u_lane (
        .clk             (core_clk),
        .value           (lane_value[j]),
        .operand         (lane_operand[j]),
        .present         (lane_present[j]),
        .product         (lane_product[j]),
        .product_present (lane_product_present[j])
      );
    end

    always_ff @(posedge core_clk) begin
      tree_product[0] <= lane_product[0];
      tree_product[1] <= lane_product[1];
      tree_present[0] <= lane_product_present[0];
      tree_present[1] <= lane_product_present[1];
    end

    assign tree_product[2] = lane_product[0];
    assign tree_product[3] = lane_product[1];
    assign tree_present[2] = lane_product_present[0];
    assign tree_present[3] = lane_product_present[1];

  end

  logic [31:0] group0_sum;
  logic        group0_present;
  logic [31:0] group1_sum;
  logic        group1_present;

  trsv_tree u_tree (
    .clk            (core_clk),
    .product        (tree_product),
    .present        (tree_present),
    .split          (tree_split),
    .group0_sum     (group0_sum),
    .group0_present (group0_present),
    .group1_sum     (group1_sum),
    .group1_present (group1_present)
  );

  // ==========================================================================
  // Accumulate and finish
  // ==========================================================================

  logic        row_valid;
  logic [6:0]  row_tag;
  logic [31:0] row_stream_sum;
  logic        row_stream_present;
  logic [31:0] row_parked_sum;
  logic        row_parked_present;

  trsv_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .issue_group0_stream (group0_stream),
    .issue_group0_parked (group0_parked),
    .issue_group0_replay (group0_replay),
    .issue_group0_set    (group0_set),
    .issue_group0_parity (group0_parity),
    .issue_group0_displace (group0_displace),
    .issue_group0_first  (group0_first),
    .issue_group0_held   (group0_held),
    .issue_group1_stream (group1_stream),
    .issue_group1_parked (group1_parked),
    .issue_group1_set    (group1_set),
    .issue_group1_parity (group1_parity),
    .issue_group1_displace (group1_displace),
    .issue_replay_set    (beat_replay_set),
    .issue_end_valid     (end_valid),
    .issue_end_replay    (end_replay),
    .issue_end_storing   (end_storing),
    .issue_end_tag       (end_tag),
    .issue_save_valid    (save_valid),
    .issue_save_tag      (save_tag),
    .issue_save_parity   (save_parity),
    .issue_save_address  (save_address),
    .group0_sum          (group0_sum),
    .group0_present      (group0_present),
    .group1_sum          (group1_sum),
    .group1_present      (group1_present),
    .restore_valid       (restore_valid),
    .restore_set         (restore_set),
    .restore_a0          (restore_a0),
    .restore_a1          (restore_a1),
    .restore_a0_present  (restore_a0_present),
    .restore_a1_present  (restore_a1_present),
    .restore_held        (restore_held),
    .restore_held_present (restore_held_present),
    .replay_set_busy     (replay_set_busy),
    .state_write_soon    (state_write_soon),
    .state_write_valid   (state_write_valid),
    .state_write_address (state_write_address),
    .state_write_sums    (state_write_sums),
    .state_write_flags   (state_write_flags),
    .bd_read_valid       (bd_read_valid),
    .bd_read_slot        (bd_read_slot),
    .f_read_valid        (f_read_valid),
    .f_read_slot         (f_read_slot),
    .f_read_data         (f_read_data),
    .f_write_valid       (f_write_valid),
    .f_write_slot        (f_write_slot),
    .f_write_value       (f_write_value),
    .row_valid           (row_valid),
    .row_tag             (row_tag),
    .row_stream_sum      (row_stream_sum),
    .row_stream_present  (row_stream_present),
    .row_parked_sum      (row_parked_sum),
    .row_parked_present  (row_parked_present)
  );

  trsv_finish u_finish (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .row_valid          (row_valid),
    .row_tag            (row_tag),
    .row_stream_sum     (row_stream_sum),
    .row_stream_present (row_stream_present),
    .row_parked_sum     (row_parked_sum),
    .row_parked_present (row_parked_present),
    .bd_data            (bd_read_data),
    .base_row           (base_row),
    .result             (result),
    .result_next_valid  (result_next_valid),
    .result_next_tag    (result_next_tag)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;
  logic        core_in_reset;

  logic        core_access;
  logic        core_write;
  logic [7:0]  core_address;
  logic [31:0] core_write_data;
  logic [31:0] core_read_data;

  trsv_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_status     (access_status),
    .access_read_data  (access_read_data),
    .core_in_reset     (core_in_reset)
  );

  cdc_handshake u_cdc (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .request         (access_request),
    .write           (access_write),
    .address         (access_address),
    .write_data      (access_write_data),
    .done            (access_done),
    .status          (access_status),
    .read_data       (access_read_data),
    .core_in_reset   (core_in_reset),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_access     (core_access),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_read_data  (core_read_data)
  );

  trsv_csr u_csr (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .test_mode       (test_mode),
    .access          (core_access),
    .write           (core_write),
    .address         (core_address),
    .write_data      (core_write_data),
    .read_data       (core_read_data),
    .ev_rows_retired (ev_rows_retired),
    .ev_nonzeros     (ev_nonzeros),
    .ev_stall        (ev_stall),
    .ev_stored       (ev_stored),
    .ev_misses       (ev_misses),
    .err_column      (err_column),
    .err_miss_echo   (err_miss_echo),
    .err_miss_stray  (err_miss_stray),
    .window_start    (window_start),
    .kept_words_off  (kept_words_off)
  );

endmodule
