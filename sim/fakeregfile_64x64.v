// ============================================================================
// fakeregfile_64x64.v : simulation model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  integer index;

  // Unknown controls, seen only in four-state simulation
  wire read_unknown  = (ren_in !== 1'b0) && (ren_in !== 1'b1);
  wire write_unknown = ((wen_in !== 1'b0) && (wen_in !== 1'b1))
                    || ((wen_in === 1'b1) && (^waddr_in !== 1'b0) && (^waddr_in !== 1'b1));

  // Write port
  // A write to an unknown word may hit any word, so all of them become
  // unknown.
  always @(posedge wclk) begin
    if (write_unknown) begin
      for (index = 0; index < 64; index = index + 1)
        memory[index] <= {64{1'bx}};
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written returns an undefined word, as a real
  // two-port memory may. Four-state simulators see x, two-state ones a
  // random word, so no result can depend on it unnoticed.
  reg four_state;
  initial four_state = 1'bx;

  wire collision = (ren_in === 1'b1) && (wen_in === 1'b1) && (raddr_in === waddr_in);

  // Read port
  always @(posedge rclk) begin
    if (read_unknown)
      rdata_out <= {64{1'bx}};
    else if (collision)
      rdata_out <= (four_state === 1'bx) ? {64{1'bx}} : {$urandom, $urandom};
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
