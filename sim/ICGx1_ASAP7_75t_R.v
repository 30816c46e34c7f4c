// ============================================================================
// ICGx1_ASAP7_75t_R.v : simulation model of the kit clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  // Latch is transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
