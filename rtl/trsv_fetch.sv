// ============================================================================
// trsv_fetch.sv : lane FIFOs, operand buffers and cache reads
// ============================================================================

module trsv_fetch
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Kept words hidden from every reader
  input  logic        kept_words_off,

  // Lane writes from the ingress
  input  logic        lane_write_valid,
  input  lane_entry_t lane_write_entry [4],
  output logic        lane_ready,

  // Done rule and result bus
  input  logic [6:0]  oldest_tag,
  input  logic [63:0] done_bits,
  input  result_t     result,

  // Lane heads
  output logic [3:0]  head_valid,
  output lane_head_t  head [4],
  input  logic        head_pop,

  // Replay read port
  input  logic        replay_read_valid,
  input  logic [10:0] replay_read_column,

  // Cache banks
  output logic [7:0]  cache_read_enable,
  output logic [6:0]  cache_read_word [8],
  input  logic [63:0] cache_read_data [8],

  // Miss table, lanes 0 to 3
  output logic [3:0]  miss_lookup_index   [4],
  input  logic        miss_lookup_present [4],
  input  logic [31:0] miss_lookup_value   [4],
  output logic        miss_take           [4],
  output logic [3:0]  miss_take_index     [4],
  input  logic        miss_fill_valid,
  input  logic [3:0]  miss_fill_index,
  input  logic [31:0] miss_fill_value
);

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]  write_space;
  logic [3:0]  stage_valid;
  lane_entry_t stage_entry [4];
  logic [3:0]  stage_take;

  logic [1:0]  candidate_valid [4];
  logic [7:0]  candidate_age   [4][2];
  logic [2:0]  candidate_bank  [4][2];
  logic [6:0]  candidate_word  [4][2];
  logic [1:0]  candidate_grant [4];

  // Result of the previous cycle, which a returning cache word lacks
  logic        last_valid;
  logic [10:0] last_row_index;
  logic [31:0] last_value;
  result_t     result_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= result.valid;
    end
    last_row_index <= result.row_index;
    last_value     <= result.value;
  end

  always_comb begin
    result_last.valid     = last_valid;
    result_last.row_tag   = 7'd0;
    result_last.row_index = last_row_index;
    result_last.value     = last_value;
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    trsv_lane_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .write_valid (lane_write_valid),
      .write_entry (lane_write_entry[k]),
      .write_space (write_space[k]),
      .out_valid   (stage_valid[k]),
      .out_entry   (stage_entry[k]),
      .out_take    (stage_take[k])
    );

    trsv_operand_buffer u_buffer (
      .clk                 (clk),
      .rst_n               (rst_n),
      .kept_words_off      (kept_words_off),
      .in_valid            (stage_valid[k]),
      .in_entry            (stage_entry[k]),
      .in_take             (stage_take[k]),
      .oldest_tag          (oldest_tag),
      .done_bits           (done_bits),
      .result              (result),
      .result_last         (result_last),
      .candidate_valid     (candidate_valid[k]),
      .candidate_age       (candidate_age[k]),
      .candidate_bank      (candidate_bank[k]),
      .candidate_word      (candidate_word[k]),
      .candidate_grant     (candidate_grant[k]),
      .cache_read_data     (cache_read_data),
      .miss_lookup_index   (miss_lookup_index[k]),
      .miss_lookup_present (miss_lookup_present[k]),
      .miss_lookup_value   (miss_lookup_value[k]),
      .miss_take           (miss_take[k]),
      .miss_take_index     (miss_take_index[k]),
      .miss_fill_valid     (miss_fill_valid),
      .miss_fill_index     (miss_fill_index),
      .miss_fill_value     (miss_fill_value),
      .head_valid          (head_valid[k]),
      .head                (head[k]),
      .head_pop            (head_pop)
    );
  end

  // Each macro keeps room for the write that may be under way while this
  // flag is registered, so the ingress never overruns a lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= &write_space;
    end
  end

  // ==========================================================================
  // Bank arbiter
  // ==========================================================================

  trsv_bank_arbiter u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .candidate_valid    (candidate_valid),
    .candidate_age      (candidate_age),
    .candidate_bank     (candidate_bank),
    .candidate_word     (candidate_word),
    .candidate_grant    (candidate_grant),
    .replay_read_valid  (replay_read_valid),
    .replay_read_column (replay_read_column),
    .cache_read_enable  (cache_read_enable),
    .cache_read_word    (cache_read_word)
  );

endmodule
