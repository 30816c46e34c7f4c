// ============================================================================
// scan_shift.sv : scan shift testbench on the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_map::*;

  localparam int  PATTERN_BITS = 64;
  localparam real HALF_PERIOD  = 5.0;
  localparam int  REPORT_LIMIT = 5;

  logic       core_clk;
  logic       ring_clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  wire  [7:0] first_qn;
  wire  [7:0] last_qn;

  // Unused functional outputs
  wire         hdr_ready;
  wire         nz_ready;
  wire         sol_valid;
  wire  [63:0] sol_data;
  wire         miss_req_valid;
  wire  [31:0] miss_req_data;
  wire         miss_rsp_ready;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================

  // Resets stay released: in test mode reset_sync passes the pin straight
  // through, and a scan flop ignores its D input while scan_en is high.
  trsv_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .hdr_valid      (1'b0),
    .hdr_ready      (hdr_ready),
    .hdr_data       (128'd0),
    .nz_valid       (1'b0),
    .nz_ready       (nz_ready),
    .nz_data        (256'd0),
    .sol_valid      (sol_valid),
    .sol_ready      (1'b0),
    .sol_data       (sol_data),
    .miss_req_valid (miss_req_valid),
    .miss_req_ready (1'b0),
    .miss_req_data  (miss_req_data),
    .miss_rsp_valid (1'b0),
    .miss_rsp_ready (miss_rsp_ready),
    .miss_rsp_data  (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_chain_probes u_probes (
    .first_qn (first_qn),
    .last_qn  (last_qn)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  bit pattern [CHAINS][$];
  int faults  [CHAINS];
  int edges   [CHAINS];

  function automatic void fault(int chain, string text);
    faults[chain]++;
    if (faults[chain] <= REPORT_LIMIT)
      $display("scan_shift: chain %0d after %0d edges: %s", chain, edges[chain], text);
  endfunction

  // After e edges the first flop holds bit e-1 and scan_out shows bit
  // e-LENGTH. Every flop passes on its QN, so a chain of odd length inverts.
  // Before the first bit arrives the output must still be unknown, which
  // fixes the length from below as well as from above.
  function automatic void check_chain(int chain);
    int  length = LENGTH[chain];
    int  count  = edges[chain];
    bit  invert = length % 2;
    logic expected;

    if (first_qn[chain] !== !pattern[chain][count - 1])
      fault(chain, $sformatf("first flop QN is %b, expected %b", first_qn[chain], !pattern[chain][count - 1]));

    expected = (count < length) ? 1'bx : (pattern[chain][count - length] ^ invert);
    if (scan_out[chain] !== expected)
      fault(chain, $sformatf("scan_out is %b, expected %b", scan_out[chain], expected));
    if (last_qn[chain] !== expected)
      fault(chain, $sformatf("last flop QN is %b, expected %b", last_qn[chain], expected));
  endfunction

  // One clock domain shifts while the other clock stays low, so a chain
  // that moves on the wrong clock is caught too.
  task automatic shift_domain(bit ring);
    int   cycles = 0;
    logic held [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      held[chain] = scan_out[chain];
      if (ON_RING[chain] == ring && LENGTH[chain] + PATTERN_BITS > cycles)
        cycles = LENGTH[chain] + PATTERN_BITS;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_RING[chain] == ring) begin
          pattern[chain].push_back($urandom_range(1));
          scan_in[chain] = pattern[chain][cycle];
        end
      end

      #(HALF_PERIOD);
      if (ring)
        ring_clk = 1'b1;
      else
        core_clk = 1'b1;

      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_RING[chain] == ring) begin
          edges[chain]++;
          check_chain(chain);
        end else if (scan_out[chain] !== held[chain]) begin
          fault(chain, $sformatf("scan_out moved from %b to %b on the other clock", held[chain], scan_out[chain]));
        end
      end

      #(HALF_PERIOD / 2);
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failed;

  initial begin
    failed   = 0;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_in  = '0;
    #(2 * HALF_PERIOD);

    shift_domain(1'b0);
    shift_domain(1'b1);

    $display("scan_shift: chain  clock     length  polarity  faults");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: %5d  %s  %6d  %s  %6d", chain, ON_RING[chain] ? "ring_clk" : "core_clk",
               LENGTH[chain], LENGTH[chain] % 2 ? "inverted" : "true    ", faults[chain]);
      if (faults[chain] > 0)
        failed++;
    end

    if (failed > 0) begin
      $error("scan_shift: %0d of %0d chains broken", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
