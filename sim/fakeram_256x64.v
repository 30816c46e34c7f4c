// ============================================================================
// fakeram_256x64.v : simulation model of the 256x64 single-port RAM
// ============================================================================

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  integer index;

  // Unknown controls, seen only in four-state simulation
  wire control_unknown = ((ce_in !== 1'b0) && (ce_in !== 1'b1))
                      || ((ce_in === 1'b1) && (we_in !== 1'b0) && (we_in !== 1'b1));
  wire address_unknown = (^addr_in !== 1'b0) && (^addr_in !== 1'b1);

  // A write cycle leaves rd_out unchanged. A write that may hit any word
  // makes all of them unknown.
  always @(posedge clk) begin
    if (control_unknown) begin
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      if (address_unknown) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {64{1'bx}};
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
