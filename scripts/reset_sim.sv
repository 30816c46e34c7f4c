// ============================================================================
// reset_sim.sv : four-state reset testbench on the netlist
// ============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CORE_HALF_PERIOD = 0.625;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam real START_NS         = 10.0;
  localparam real RESET_NS         = 40.0;
  localparam real WATCH_NS         = 400.0;
  localparam int  REPORT_LIMIT     = 10;

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         hdr_valid;
  logic         nz_valid;
  logic         sol_ready;
  logic         miss_req_ready;
  logic         miss_rsp_valid;
  logic         ring_in_valid;

  wire          hdr_ready;
  wire          nz_ready;
  wire          sol_valid;
  wire  [63:0]  sol_data;
  wire          miss_req_valid;
  wire  [31:0]  miss_req_data;
  wire          miss_rsp_ready;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [7:0]   scan_out;

  // ==========================================================================
  // Netlist in functional mode
  // ==========================================================================

  // Data and scan inputs stay unknown throughout, as a partner leaves its
  // data undefined while its valid is low.
  trsv_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       ('x),
    .nz_valid       (nz_valid),
    .nz_ready       (nz_ready),
    .nz_data        ('x),
    .sol_valid      (sol_valid),
    .sol_ready      (sol_ready),
    .sol_data       (sol_data),
    .miss_req_valid (miss_req_valid),
    .miss_req_ready (miss_req_ready),
    .miss_req_data  (miss_req_data),
    .miss_rsp_valid (miss_rsp_valid),
    .miss_rsp_ready (miss_rsp_ready),
    .miss_rsp_data  ('x),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_PERIOD) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF_PERIOD) ring_clk = !ring_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int OUTPUTS = 14;

  wire [OUTPUTS-1:0] controls = {scan_out, ring_out_valid, miss_rsp_ready, miss_req_valid,
                                 sol_valid, nz_ready, hdr_ready};

  function automatic string output_name(int index);
    case (index)
      0:       return "hdr_ready";
      1:       return "nz_ready";
      2:       return "sol_valid";
      3:       return "miss_req_valid";
      4:       return "miss_rsp_ready";
      5:       return "ring_out_valid";
      default: return $sformatf("scan_out[%0d]", index - 6);
    endcase
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  bit   watching;
  int   unknown_count [OUTPUTS];
  real  first_unknown [OUTPUTS];
  int   reported;

  // Sampled on both edges of both clocks, so that a glitch to X or Z that
  // lasts one phase of either clock is seen.
  always @(core_clk or ring_clk) begin
    if (watching) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = $realtime;
          unknown_count[index]++;
          if (reported < REPORT_LIMIT) begin
            $display("reset_sim: %s is %b at %.3f ns", output_name(index), controls[index], $realtime);
            reported++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failed;

  initial begin
    core_rst_n     = 1'bx;
    ring_rst_n     = 1'bx;
    hdr_valid      = 1'bx;
    nz_valid       = 1'bx;
    sol_ready      = 1'bx;
    miss_req_ready = 1'bx;
    miss_rsp_valid = 1'bx;
    ring_in_valid  = 1'bx;
    watching       = 1'b0;
    failed         = 0;

    // Both resets together at the specification's minimum length. The
    // partners are reset by core_rst_n as well, so their handshakes become
    // known with it.
    #(START_NS);
    core_rst_n     = 1'b0;
    ring_rst_n     = 1'b0;
    hdr_valid      = 1'b0;
    nz_valid       = 1'b0;
    sol_ready      = 1'b1;
    miss_req_ready = 1'b1;
    miss_rsp_valid = 1'b0;
    ring_in_valid  = 1'b0;

    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching   = 1'b1;

    #(WATCH_NS);
    watching = 1'b0;

    $display("reset_sim: output          value  unknown samples  first unknown (ns)");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        failed++;
        $display("reset_sim: %s  %b      %15d  %18.3f", padded(output_name(index), 14), controls[index],
                 unknown_count[index], first_unknown[index]);
      end else begin
        $display("reset_sim: %s  %b      %15d  %18s", padded(output_name(index), 14), controls[index],
                 0, "-");
      end
    end

    if (failed > 0) begin
      $error("reset_sim: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
      $display("RESET SIM FAIL");
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
