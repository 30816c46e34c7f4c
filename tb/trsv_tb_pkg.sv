// ============================================================================
// trsv_tb_pkg.sv : testbench sizes, random numbers and failure reports
// ============================================================================

`timescale 1ns/1ps

package trsv_tb_pkg;

  // ==========================================================================
  // Case limits
  // ==========================================================================

  localparam int MAX_HEADERS  = 16384;
  localparam int MAX_BEATS    = 65536;
  localparam int MAX_MEMORY   = 65536;
  localparam int MAX_REQUESTS = 16384;
  localparam int MAX_CONFIG   = 256;

  localparam string CASE_DIR = "tests/cases/";

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  localparam int FRAME_BYTES = 7;

  typedef logic [7:0] frame_t [FRAME_BYTES];

  // ==========================================================================
  // Failure reports
  // ==========================================================================

  int failures = 0;

  // Every failure goes through $error. A simulator that carries on after it
  // is stopped here, to keep the log short.
  function automatic void fail(input string source, input string message);
    failures++;
    $error("BENCH FAIL %s: %s", source, message);
    if (failures >= 20) begin
      $display("BENCH FAIL after %0d failures", failures);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each model keeps its own xorshift state, so a seed gives the same run in
  // every simulator.
  function automatic int unsigned random_seed(input int unsigned seed, input int unsigned salt);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + salt * 32'h85EB_CA6B + 32'h2545_F491;
    return (state == 0) ? 32'h1234_5678 : state;
  endfunction

  function automatic int unsigned random_word(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    return low + int'(random_word(state) % int'(high - low + 1));
  endfunction

  function automatic bit random_percent(inout int unsigned state, input int percent);
    return int'(random_word(state) % 100) < percent;
  endfunction

endpackage
