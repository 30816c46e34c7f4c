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

  // Each model draws from its own xorshift stream, so a seed gives the same
  // run in every simulator. The states are kept here in one array. Kept in
  // each model, some of them were made function locals by the 5.046 release
  // of Verilator, at -O1 with split functions, and lost their value between
  // calls. A write to one element is never taken for a write of the whole
  // array, so the array keeps its values.
  localparam int STREAM_DRIVER  = 1;
  localparam int STREAM_SINK    = 2;
  localparam int STREAM_FABRIC  = 3;
  localparam int STREAM_RING    = 4;
  localparam int STREAM_BENCH   = 5;
  localparam int STREAM_LATENCY = 6;

  int unsigned random_states [8];

  function automatic void random_start(input int stream, input int unsigned seed);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 32'h2545_F491;
    random_states[stream] = (state == 0) ? 32'h1234_5678 : state;
  endfunction

  function automatic int unsigned random_word(input int stream);
    int unsigned state;
    state = random_states[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_states[stream] = state;
    return state;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_word(stream) % int'(high - low + 1));
  endfunction

  function automatic bit random_percent(input int stream, input int percent);
    return int'(random_word(stream) % 100) < percent;
  endfunction

endpackage
