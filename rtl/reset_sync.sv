// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  // These are the only flip-flops in the tile with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan takes the reset straight from the pin. The bypass is a kit cell,
  // because a mapped mux can carry a consensus term that keeps the raw pin
  // on every register's reset with test_mode held at 0.
  assign functional_mode = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
