// ============================================================================
// trsv_skid_buffer.sv : two-entry input buffer with registered ready
// ============================================================================

module trsv_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic             ready;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             out_valid_next;
  logic             spare_valid_next;

  // The reset is asserted without a clock, so ready is gated with it to
  // refuse a transfer from the first moment of a reset. The flag itself
  // resets to 1, so ready rises in the first cycle after the release.
  assign in_ready = ready & rst_n;
  assign push     = in_valid & in_ready;
  assign pop      = out_take & out_valid;

  always_comb begin
    out_valid_next   = out_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      out_valid_next   = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else if (push) begin
      out_valid_next   = 1'b1;
      spare_valid_next = out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      ready       <= 1'b1;
    end else begin
      out_valid   <= out_valid_next;
      spare_valid <= spare_valid_next;
      ready       <= !(out_valid_next & spare_valid_next);
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= spare_valid ? spare_data : in_data;
    end else if (push & !out_valid) begin
      out_data <= in_data;
    end

    if (push & (pop ? spare_valid : out_valid)) begin
      spare_data <= in_data;
    end
  end

endmodule
