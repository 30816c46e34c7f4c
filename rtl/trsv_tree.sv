// ============================================================================
// trsv_tree.sv : two-level group adder tree
// ============================================================================

module trsv_tree (
  input  logic             clk,
  input  logic [3:0][31:0] product,
  input  logic [3:0]       present,
  input  logic             split,
  output logic [31:0]      group0_sum,
  output logic             group0_present,
  output logic [31:0]      group1_sum,
  output logic             group1_present
);

  // ==========================================================================
  // Level one: slot pairs
  // ==========================================================================

  logic [31:0] low_sum;
  logic        low_present;
  logic [31:0] high_sum;
  logic        high_present;

  fp32_add u_low (
    .clk         (clk),
    .a           (product[0]),
    .a_present   (present[0]),
    .b           (product[1]),
    .b_present   (present[1]),
    .sum         (low_sum),
    .sum_present (low_present)
  );

  fp32_add u_high (
    .clk         (clk),
    .a           (product[2]),
    .a_present   (present[2]),
    .b           (product[3]),
    .b_present   (present[3]),
    .sum         (high_sum),
    .sum_present (high_present)
  );

  // Split travels with the level-one adders
  logic [1:0] split_q;

  always_ff @(posedge clk) begin
    split_q <= {split_q[0], split};
  end

  // ==========================================================================
  // Level two: group0, with the high pair held back on a split
  // ==========================================================================

  fp32_add u_top (
    .clk         (clk),
    .a           (low_sum),
    .a_present   (low_present),
    .b           (high_sum),
    .b_present   (high_present & !split_q[1]),
    .sum         (group0_sum),
    .sum_present (group0_present)
  );

  // Group1 waits two cycles to leave beside group0
  logic [31:0] group1_sum_q;
  logic        group1_present_q;

  always_ff @(posedge clk) begin
    group1_sum_q     <= high_sum;
    group1_present_q <= high_present & split_q[1];
    group1_sum       <= group1_sum_q;
    group1_present   <= group1_present_q;
  end

endmodule
