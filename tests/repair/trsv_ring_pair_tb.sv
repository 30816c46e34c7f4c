// ============================================================================
// trsv_ring_pair_tb.sv : ring reset release across two tiles
// ============================================================================

`timescale 1ns/1ps

module trsv_ring_pair_tb;

  import trsv_tb_pkg::*;

  // ==========================================================================
  // Registers and limits
  // ==========================================================================

  localparam logic [7:0]  REG_ID      = 8'h00;
  localparam logic [7:0]  REG_SCRATCH = 8'h01;
  localparam logic [7:0]  REG_CONTROL = 8'h10;
  localparam logic [7:0]  REG_STATUS  = 8'h11;

  localparam logic [31:0] ID_VALUE      = 32'h5452_5356;
  localparam logic [31:0] CONTROL_RESET = 32'h1;

  localparam real         RESET_NS       = 40.0;
  localparam real         POWER_ON_NS    = 0.1;
  localparam real         RING_PERIOD_NS = 10.0;
  localparam int          RESPONSE_LIMIT = 40;

  // The first frame after the release: a read of B's SCRATCH, a read of
  // B's ID twenty cycles later and the same read thirty cycles after that
  localparam int          ID_GAP    = 20;
  localparam int          RETRY_GAP = 30;

  // Ring resets start this many ring_clk edges before the release edge E
  localparam int          RESET_EDGES = 6;

  // ==========================================================================
  // Release relations
  // ==========================================================================

  // Each tile's release against the master's release m, where E is the
  // ring_clk edge 50 ps from m. sync_late stands for a synchronizer that
  // resolves late, as a release 1 ps after E.
  typedef enum int {EARLY_SMALL, EARLY_LARGE, TOGETHER, LATE_SMALL, LATE_LARGE, SYNC_LATE} relation_t;

  localparam int          RELATIONS   = 6;
  localparam real         EDGE_GAP_NS = 0.05;

  function automatic string relation_name(input int relation);
    case (relation)
      EARLY_SMALL: return "early_small";
      EARLY_LARGE: return "early_large";
      TOGETHER:    return "together";
      LATE_SMALL:  return "late_small";
      LATE_LARGE:  return "late_large";
      default:     return "sync_late";
    endcase
  endfunction

  // Release time from E, in ns
  function automatic real release_time(input int relation, input real master);
    case (relation)
      EARLY_SMALL: return master - 0.1;
      EARLY_LARGE: return master - 9.9;
      TOGETHER:    return master;
      LATE_SMALL:  return master + 0.1;
      LATE_LARGE:  return master + 5.0;
      default:     return 0.001;
    endcase
  endfunction

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real  period_ns     = 1.25;
  real  ring_phase_ns = 3.3;
  bit   clocks_running = 0;
  logic core_clk    = 0;
  logic ring_clk    = 0;
  logic core_rst_n  = 1;
  logic master_rst_n = 1;
  logic ring_rst_a  = 1;
  logic ring_rst_b  = 1;

  logic       master_valid = 0;
  logic [7:0] master_data  = 0;
  logic       a_out_valid;
  logic [7:0] a_out_data;
  logic       b_out_valid;
  logic [7:0] b_out_data;

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Both cores idle, with East and North always ready
  logic         a_hdr_ready,  b_hdr_ready;
  logic         a_nz_ready,   b_nz_ready;
  logic         a_sol_valid,  b_sol_valid;
  logic [63:0]  a_sol_data,   b_sol_data;
  logic         a_req_valid,  b_req_valid;
  logic [31:0]  a_req_data,   b_req_data;
  logic         a_rsp_ready,  b_rsp_ready;
  logic [7:0]   a_scan_out,   b_scan_out;

  trsv_tile tile_a (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_a),
    .hdr_valid      (1'b0),
    .hdr_ready      (a_hdr_ready),
    .hdr_data       (128'h0),
    .nz_valid       (1'b0),
    .nz_ready       (a_nz_ready),
    .nz_data        (256'h0),
    .sol_valid      (a_sol_valid),
    .sol_ready      (1'b1),
    .sol_data       (a_sol_data),
    .miss_req_valid (a_req_valid),
    .miss_req_ready (1'b1),
    .miss_req_data  (a_req_data),
    .miss_rsp_valid (1'b0),
    .miss_rsp_ready (a_rsp_ready),
    .miss_rsp_data  (64'h0),
    .ring_in_valid  (master_valid),
    .ring_in_data   (master_data),
    .ring_out_valid (a_out_valid),
    .ring_out_data  (a_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (a_scan_out)
  );

  trsv_tile tile_b (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_b),
    .hdr_valid      (1'b0),
    .hdr_ready      (b_hdr_ready),
    .hdr_data       (128'h0),
    .nz_valid       (1'b0),
    .nz_ready       (b_nz_ready),
    .nz_data        (256'h0),
    .sol_valid      (b_sol_valid),
    .sol_ready      (1'b1),
    .sol_data       (b_sol_data),
    .miss_req_valid (b_req_valid),
    .miss_req_ready (1'b1),
    .miss_req_data  (b_req_data),
    .miss_rsp_valid (1'b0),
    .miss_rsp_ready (b_rsp_ready),
    .miss_rsp_data  (64'h0),
    .ring_in_valid  (a_out_valid),
    .ring_in_data   (a_out_data),
    .ring_out_valid (b_out_valid),
    .ring_out_data  (b_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (b_scan_out)
  );

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Rising edges since ring_rst_n rose at the master, and the frames that
  // came back from B, assembled from the master's own reset on
  int     master_edges = 0;
  frame_t assembling;
  int     byte_count = 0;
  frame_t received [$];

  always @(posedge ring_clk) begin
    if (!master_rst_n) begin
      master_edges = 0;
      byte_count   = 0;
    end else begin
      master_edges++;
      if ($isunknown(b_out_valid)) begin
        fail("ring master", "ring_out_valid of B is unknown out of reset");
      end else if (b_out_valid) begin
        assembling[byte_count] = b_out_data;
        byte_count++;
        if (byte_count == FRAME_BYTES) begin
          received.push_back(assembling);
          byte_count = 0;
        end
      end
    end
  end

  function automatic frame_t command(input int hop_count, input bit write, input logic [7:0] address,
                                     input logic [31:0] data);
    return '{{1'b0, 7'(hop_count)}, {7'd0, write}, address,
             data[7:0], data[15:8], data[23:16], data[31:24]};
  endfunction

  // Bytes change in the low phase of ring_clk, so byte 0 is taken at the
  // first rising edge after the call.
  task automatic send(input frame_t frame);
    if (ring_clk !== 1'b0)
      @(negedge ring_clk);
    for (int index = 0; index < FRAME_BYTES; index++) begin
      master_valid = 1;
      master_data  = frame[index];
      @(posedge ring_clk);
      @(negedge ring_clk);
    end
    master_valid = 0;
    master_data  = 0;
  endtask

  // Byte 0 taken at rising edge number edge after the master's release
  task automatic send_at(input frame_t frame, input int edge_number);
    while (master_edges < edge_number - 1)
      @(negedge ring_clk);
    send(frame);
  endtask

  function automatic string frame_text(input frame_t frame);
    return $sformatf("%h %h %h %h %h %h %h", frame[0], frame[1], frame[2], frame[3], frame[4], frame[5], frame[6]);
  endfunction

  // A response of status 0 to command and address, with the data given
  function automatic string response_error(input frame_t frame, input bit write, input logic [7:0] address,
                                           input logic [31:0] data);
    frame_t expected;
    expected = '{8'h80, {7'd0, write}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int index = 0; index < FRAME_BYTES; index++)
      if (frame[index] !== expected[index])
        return $sformatf("response %s, expected %s", frame_text(frame), frame_text(expected));
    return "";
  endfunction

  // One command outstanding at a time. The answer must come back within
  // RESPONSE_LIMIT ring_clk cycles of the command's last byte.
  task automatic access(input int hop_count, input bit write, input logic [7:0] address,
                        input logic [31:0] data, input logic [31:0] expected, output string error);
    received.delete();
    send(command(hop_count, write, address, data));
    for (int waited = 0; waited < RESPONSE_LIMIT && received.size() == 0; waited++)
      @(negedge ring_clk);
    if (received.size() == 0)
      error = $sformatf("no response to the %s of %h at hop count %0d", write ? "write" : "read",
                        address, hop_count);
    else
      error = response_error(received[0], write, address, expected);
  endtask

  // ==========================================================================
  // One release
  // ==========================================================================

  int    first_edge = 4;
  int    runs_failed = 0;
  int    runs_total  = 0;
  string first_failed = "";

  // All three ring resets fall together and rise as the relations give,
  // the master's 50 ps before or after the edge E.
  task automatic release_resets(input int relation_a, input int relation_b, input bit master_after);
    real master;
    master = master_after ? EDGE_GAP_NS : -EDGE_GAP_NS;
    @(posedge ring_clk);
    #1.0;
    master_rst_n = 0;
    ring_rst_a   = 0;
    ring_rst_b   = 0;
    fork
      #(RESET_EDGES * RING_PERIOD_NS - 1.0 + master) master_rst_n = 1;
      #(RESET_EDGES * RING_PERIOD_NS - 1.0 + release_time(relation_a, master)) ring_rst_a = 1;
      #(RESET_EDGES * RING_PERIOD_NS - 1.0 + release_time(relation_b, master)) ring_rst_b = 1;
    join
  endtask

  task automatic run_release(input int relation_a, input int relation_b, input bit master_after,
                             input logic [31:0] pattern);
    string name;
    string error;
    frame_t answers [$];

    name = $sformatf("master %s, A %s, B %s", master_after ? "after" : "before",
                     relation_name(relation_a), relation_name(relation_b));
    release_resets(relation_a, relation_b, master_after);

    // First frame at first_edge, then the ID read and its retry
    received.delete();
    send_at(command(1, 0, REG_SCRATCH, 0), first_edge);
    send_at(command(1, 0, REG_ID, 0), first_edge + ID_GAP);
    send_at(command(1, 0, REG_ID, 0), first_edge + ID_GAP + RETRY_GAP);
    while (master_edges < first_edge + ID_GAP + RETRY_GAP + RESPONSE_LIMIT)
      @(negedge ring_clk);
    answers = received;
    error   = "";
    if (answers.size() != 3)
      error = $sformatf("%0d responses to the three reads after the release", answers.size());
    else
      error = response_error(answers[0], 0, REG_SCRATCH, 0);
    if (error == "")
      error = response_error(answers[1], 0, REG_ID, ID_VALUE);
    if (error == "")
      error = response_error(answers[2], 0, REG_ID, ID_VALUE);

    // A write of B's SCRATCH lands there and nowhere else
    if (error == "")
      access(1, 1, REG_SCRATCH, pattern, pattern, error);
    if (error == "")
      access(1, 0, REG_SCRATCH, 0, pattern, error);
    if (error == "")
      access(0, 0, REG_SCRATCH, 0, 0, error);
    if (error == "")
      access(1, 0, REG_CONTROL, 0, CONTROL_RESET, error);
    if (error == "")
      access(0, 0, REG_CONTROL, 0, CONTROL_RESET, error);
    if (error == "")
      access(1, 0, REG_STATUS, 0, 0, error);
    if (error == "")
      access(0, 0, REG_STATUS, 0, 0, error);

    runs_total++;
    if (error == "") begin
      $display("RELEASE %s: pass", name);
    end else begin
      $display("FAILED ring_release: %s: %s", name, error);
      if (runs_failed == 0)
        first_failed = name;
      runs_failed++;
    end
    repeat (RESPONSE_LIMIT) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    wait (clocks_running);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_running);
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // A watchdog for the whole sweep, which needs about 200 us
  initial begin
    #2ms;
    $display("FAILED watchdog: the sweep did not end");
    $display("REPAIR FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("first_edge=%d", first_edge));
    $display("REPAIR test ring_pair: byte 0 of the first frame at edge %0d after the master's release", first_edge);
    clocks_running = 1;

    // Power-on reset of both tiles at the minimum length
    #(POWER_ON_NS);
    core_rst_n   = 0;
    master_rst_n = 0;
    ring_rst_a   = 0;
    ring_rst_b   = 0;
    #(RESET_NS);
    core_rst_n   = 1;
    master_rst_n = 1;
    ring_rst_a   = 1;
    ring_rst_b   = 1;
    repeat (4) @(posedge ring_clk);

    for (int master_after = 0; master_after < 2; master_after++)
      for (int relation_a = 0; relation_a < RELATIONS; relation_a++)
        for (int relation_b = 0; relation_b < RELATIONS; relation_b++)
          run_release(relation_a, relation_b, master_after,
                      {8'hA5, 8'(relation_a), 8'(relation_b), 8'(master_after) ^ 8'h3C});

    $display("FIGURE ring_releases_run %0d", runs_total);
    $display("FIGURE ring_releases_failed %0d", runs_failed);
    if (failures > 0)
      $display("REPAIR FAIL bench");
    else if (runs_failed > 0)
      $display("REPAIR FAIL ring_release");
    else
      $display("REPAIR PASS");
    $finish;
  end

endmodule
