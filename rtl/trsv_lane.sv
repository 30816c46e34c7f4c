// ============================================================================
// trsv_lane.sv : one multiplier lane with presence
// ============================================================================

module trsv_lane (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [31:0] operand,
  input  logic        present,
  output logic [31:0] product,
  output logic        product_present
);

  fp32_mul u_mul (
    .clk     (clk),
    .a       (value),
    .b       (operand),
    .product (product)
  );

  // Presence follows the multiplier's two stages
  logic present_q;

  always_ff @(posedge clk) begin
    present_q       <= present;
    product_present <= present_q;
  end

endmodule
