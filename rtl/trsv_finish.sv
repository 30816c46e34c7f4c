// ============================================================================
// trsv_finish.sv : row sum, subtract, scale and result bus
// ============================================================================

module trsv_finish
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Completed row sums
  input  logic        row_valid,
  input  logic [6:0]  row_tag,
  input  logic [31:0] row_stream_sum,
  input  logic        row_stream_present,
  input  logic [31:0] row_parked_sum,
  input  logic        row_parked_present,

  // {d, b} word, read two cycles before row_valid
  input  logic [63:0] bd_data,

  // Oldest row not yet sent East, for the row index
  input  logic [10:0] base_row,

  output result_t     result,

  // Row on the result bus in the next cycle
  output logic        result_next_valid,
  output logic [6:0]  result_next_tag
);

  // ==========================================================================
  // Right-hand side and diagonal
  // ==========================================================================

  logic [31:0] b_now;
  logic [31:0] d_now;
  logic [31:0] b_late [2];
  logic [31:0] d_late [2];

  always_ff @(posedge clk) begin
    b_now     <= bd_data[31:0];
    d_now     <= bd_data[63:32];
    b_late[0] <= b_now;
    b_late[1] <= b_late[0];
    d_late[0] <= d_now;
    d_late[1] <= d_late[0];
  end

  // ==========================================================================
  // S = F + P
  // ==========================================================================

  // A row with both sums takes the adder. A row with one sum skips it,
  // unless the adder delivers an earlier row in the same cycle; then it
  // goes through the adder too, where the absent input passes the other.
  logic       use_adder;
  logic [1:0] adder_valid;
  logic [6:0] adder_tag [2];

  assign use_adder = row_valid & ((row_stream_present & row_parked_present) | adder_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adder_valid <= 2'b00;
    end else begin
      adder_valid <= {adder_valid[0], use_adder};
    end
  end

  always_ff @(posedge clk) begin
    adder_tag[0] <= row_tag;
    adder_tag[1] <= adder_tag[0];
  end

  logic [31:0] row_sum;
  logic        row_sum_present;

  fp32_add u_row_sum (
    .clk         (clk),
    .a           (row_stream_sum),
    .a_present   (row_stream_present),
    .b           (row_parked_sum),
    .b_present   (row_parked_present),
    .sum         (row_sum),
    .sum_present (row_sum_present)
  );

  // ==========================================================================
  // t = b + (-S)
  // ==========================================================================

  logic        subtract_valid;
  logic [6:0]  subtract_tag;
  logic [31:0] subtract_b;
  logic [31:0] subtract_d;
  logic [31:0] sum_value;
  logic        sum_present;
  logic [31:0] negated_sum;

  always_comb begin
    if (adder_valid[1]) begin
      subtract_valid = 1'b1;
      subtract_tag   = adder_tag[1];
      subtract_b     = b_late[1];
      subtract_d     = d_late[1];
      sum_value      = row_sum;
      sum_present    = row_sum_present;
    end else begin
      subtract_valid = row_valid & !use_adder;
      subtract_tag   = row_tag;
      subtract_b     = b_now;
      subtract_d     = d_now;
      sum_value      = row_stream_present ? row_stream_sum : row_parked_sum;
      sum_present    = row_stream_present | row_parked_present;
    end
  end

  // A row without nonzeros has S = +0, so t = b + (-0)
  assign negated_sum = sum_present ? {~sum_value[31], sum_value[30:0]} : 32'h8000_0000;

  logic [31:0] difference;

  // Both operands are always present, so the presence output is not needed
  /* verilator lint_off PINCONNECTEMPTY */
  fp32_add u_subtract (
    .clk         (clk),
    .a           (subtract_b),
    .a_present   (1'b1),
    .b           (negated_sum),
    .b_present   (1'b1),
    .sum         (difference),
    .sum_present ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [1:0]  scale_valid;
  logic [6:0]  scale_tag [2];
  logic [31:0] scale_d [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 2'b00;
    end else begin
      scale_valid <= {scale_valid[0], subtract_valid};
    end
  end

  always_ff @(posedge clk) begin
    scale_tag[0] <= subtract_tag;
    scale_tag[1] <= scale_tag[0];
    scale_d[0]   <= subtract_d;
    scale_d[1]   <= scale_d[0];
  end

  // ==========================================================================
  // x = t * d
  // ==========================================================================

  // The multiplier's output register is the result register
  logic [31:0] solution;

  fp32_mul u_scale (
    .clk     (clk),
    .a       (difference),
    .b       (scale_d[1]),
    .product (solution)
  );

  logic [1:0] result_valid;
  logic [6:0] result_tag [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 2'b00;
    end else begin
      result_valid <= {result_valid[0], scale_valid[1]};
    end
  end

  // Rows in flight lie less than 64 rows above the oldest one not yet sent
  // East, so the tag's distance from it gives the row index
  logic [6:0]  row_distance;
  logic [10:0] row_index;

  assign row_distance = result_tag[0] - base_row[6:0];

  always_ff @(posedge clk) begin
    result_tag[0] <= scale_tag[1];
    result_tag[1] <= result_tag[0];
    row_index     <= base_row + {4'd0, row_distance};
  end

  // ==========================================================================
  // Result bus
  // ==========================================================================

  assign result.valid     = result_valid[1];
  assign result.row_tag   = result_tag[1];
  assign result.row_index = row_index;
  assign result.value     = solution;

  assign result_next_valid = result_valid[0];
  assign result_next_tag   = result_tag[0];

endmodule
