// ============================================================================
// two_lanes_tb.sv : the testbench with the tile at two lanes
// ============================================================================

`timescale 1ns/1ps

module two_lanes_tb;

  trsv_tile_tb bench ();

  defparam bench.dut.LANES = 2;

  initial begin
    $display("LANES %0d", bench.dut.LANES);
  end

endmodule
