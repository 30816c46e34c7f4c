// ============================================================================
// trsv_repair_tb.sv : throughput, hop and reset-output testbench
// ============================================================================

`timescale 1ns/1ps

module trsv_repair_tb #(
  parameter int LANES = 4
);

  import trsv_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam logic [7:0] REG_SCRATCH   = 8'h01;

  localparam real        RESET_NS       = 40.0;
  localparam real        POWER_ON_NS    = 0.1;
  localparam real        RING_PERIOD_NS = 10.0;
  localparam longint     IDLE_LIMIT     = 20000;
  localparam int         MAX_GROUPS     = 48;

  localparam real        PEAK_PCT       = 85.0;
  localparam int         HOP_LIMIT      = 24;
  localparam int         FIRST_RESULT   = 11;
  localparam int         LAST_RESULT    = 116;
  localparam int         ANSWER_DELAY   = 300;

  localparam int         ASCENDING       = 0;
  localparam int         DESCENDING      = 1;
  localparam int         BAND            = 2;
  localparam int         PRODUCER        = 3;
  localparam int         BAND_DESCENDING = 4;
  localparam int         SLOT            = 6;
  localparam int         PRODUCER_SLOT   = 8;

  // Hop of a row of one stored group, tile specification, section 7.1
  localparam int         HOP_CYCLES     = (LANES == 4) ? 17 : 18;

  function automatic int producer_hop(input int groups);
    return HOP_CYCLES + (groups - 1) * ((LANES == 4) ? 1 : 2);
  endfunction

  // Core reset assertions after a rising edge, in ps
  localparam int         CORE_OFFSETS [5] = '{100, 350, 600, 850, 1100};

  // Ring reset assertions after a rising edge, in ns, and hop counts of the
  // forwarded frame
  localparam real        RING_OFFSETS [3] = '{0.1, 5.0, 9.9};
  localparam int         RING_HOPS    [2] = '{1, 100};

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real    period_ns = 1.25;
  real    ring_phase_ns = 3.3;
  int     core_reset_cycles;
  bit     clocks_running = 0;
  logic   core_clk   = 0;
  logic   ring_clk   = 0;
  logic   core_rst_n = 1;
  logic   ring_rst_n = 1;
  longint cycle      = 0;

  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         nz_valid;
  logic         nz_ready;
  logic [255:0] nz_data;
  logic         sol_valid;
  logic         sol_ready;
  logic [63:0]  sol_data;
  logic         miss_req_valid;
  logic         miss_req_ready;
  logic [31:0]  miss_req_data;
  logic         miss_rsp_valid;
  logic         miss_rsp_ready;
  logic [63:0]  miss_rsp_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en   = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in   = 0;
  logic [7:0]   scan_out;

  int           solutions;
  int           misses_open;

  // ==========================================================================
  // Tile and partner models
  // ==========================================================================

  trsv_tile #(.LANES(LANES)) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .nz_valid       (nz_valid),
    .nz_ready       (nz_ready),
    .nz_data        (nz_data),
    .sol_valid      (sol_valid),
    .sol_ready      (sol_ready),
    .sol_data       (sol_data),
    .miss_req_valid (miss_req_valid),
    .miss_req_ready (miss_req_ready),
    .miss_req_data  (miss_req_data),
    .miss_rsp_valid (miss_rsp_valid),
    .miss_rsp_ready (miss_rsp_ready),
    .miss_rsp_data  (miss_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  trsv_row_driver driver (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cycle       (cycle),
    .solutions   (solutions),
    .misses_open (misses_open),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .nz_valid    (nz_valid),
    .nz_ready    (nz_ready),
    .nz_data     (nz_data)
  );

  trsv_sol_sink sink (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cycle       (cycle),
    .sol_valid   (sol_valid),
    .sol_ready   (sol_ready),
    .sol_data    (sol_data),
    .solutions   (solutions)
  );

  trsv_fabric fabric (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cycle          (cycle),
    .miss_req_valid (miss_req_valid),
    .miss_req_ready (miss_req_ready),
    .miss_req_data  (miss_req_data),
    .miss_rsp_valid (miss_rsp_valid),
    .miss_rsp_ready (miss_rsp_ready),
    .miss_rsp_data  (miss_rsp_data),
    .sol_valid      (sol_valid),
    .sol_ready      (sol_ready),
    .sol_data       (sol_data),
    .misses_open    (misses_open)
  );

  trsv_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  string first_failed = "";
  int    checks_failed = 0;

  // Only the first failures are printed in full, to keep the log short
  function automatic void check_failed(input string check, input string message);
    if (checks_failed < 20)
      $display("FAILED %s: %s", check, message);
    if (checks_failed == 0)
      first_failed = check;
    checks_failed++;
  endfunction

  function automatic void figure(input string name, input string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  task automatic finish_run();
    if (failures > 0 && checks_failed == 0)
      first_failed = "bench";
    if (failures == 0 && checks_failed == 0)
      $display("REPAIR PASS");
    else
      $display("REPAIR FAIL %s", first_failed);
    $finish;
  endtask

  // ==========================================================================
  // Case
  // ==========================================================================

  string       test_name = "stride";
  string       case_name;
  logic [31:0] config_word [MAX_CONFIG];
  logic [31:0] group_word  [4 * MAX_GROUPS + 1];
  int          header_total;
  int          beat_total;
  int          memory_total;
  int          request_total;
  int          group_total;

  // The partner models read from tests/cases, so a generated case is named
  // by its path from there.
  task automatic load_case();
    string path;
    path = {"../../build/repair/cases/", case_name};
    $readmemh({CASE_DIR, path, ".cfg.hex"}, config_word);
    $readmemh({CASE_DIR, path, ".grp.hex"}, group_word);
    header_total  = config_word[0];
    beat_total    = config_word[1];
    memory_total  = config_word[2];
    request_total = config_word[3];
    group_total   = group_word[0];
    if (header_total == 0 || group_total == 0 || group_total > MAX_GROUPS)
      fail("bench", $sformatf("case %s not found or out of the bench limits", case_name));
    driver.load(path, header_total, beat_total);
    sink.load(path, header_total);
    fabric.load(path, memory_total, request_total);
  endtask

  function automatic int group_first(input int group);
    return int'(group_word[1 + 4 * group]);
  endfunction

  function automatic int group_rows(input int group);
    return int'(group_word[2 + 4 * group]);
  endfunction

  function automatic int group_kind(input int group);
    return int'(group_word[3 + 4 * group]);
  endfunction

  function automatic int group_size(input int group);
    return int'(group_word[4 + 4 * group]);
  endfunction

  function automatic bit case_done();
    return sink.received == header_total && driver.finished() && fabric.idle()
           && fabric.request_count == request_total;
  endfunction

  task automatic wait_for_case();
    while (!case_done())
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);
  endtask

  // Edge of a row's first sol_valid, counted in core_clk cycles
  function automatic longint valid_edge(input int ordinal);
    return sink.valid_edge[ordinal];
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint last_progress = 0;
  longint cycle_limit   = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if ((hdr_valid && hdr_ready) || (nz_valid && nz_ready) || (sol_valid && sol_ready)
        || (miss_req_valid && miss_req_ready) || (miss_rsp_valid && miss_rsp_ready)
        || ring_in_valid || ring_out_valid || !core_rst_n || !ring_rst_n || fabric.hold_answers)
      last_progress = cycle;
    if (cycle - last_progress > IDLE_LIMIT || (cycle_limit > 0 && cycle > cycle_limit)) begin
      check_failed("watchdog", $sformatf("stopped at cycle %0d: headers %0d/%0d beats %0d/%0d solutions %0d/%0d",
                                         cycle, driver.header_index, header_total, driver.beat_index,
                                         beat_total, sink.received, header_total));
      finish_run();
    end
  end

  // ==========================================================================
  // Stride throughput
  // ==========================================================================

  // Nonzeros of the results after the 11th up to the 116th of each group,
  // over LANES nonzeros a cycle between those two results
  task automatic run_stride();
    longint cycles;
    real    percent;
    string  name;
    wait_for_case();
    for (int group = 0; group < group_total; group++) begin
      cycles  = valid_edge(group_first(group) + LAST_RESULT - 1)
              - valid_edge(group_first(group) + FIRST_RESULT - 1);
      percent = 100.0 * real'((LAST_RESULT - FIRST_RESULT) * group_size(group))
              / (real'(LANES) * real'(cycles));
      name = $sformatf("stride_%0d_%0d", group_kind(group), group_size(group));
      $display("GROUP %s: %0d rows of %0d nonzeros, results %0d to %0d in %0d cycles at %0d lanes",
               name, group_rows(group), group_size(group), FIRST_RESULT, LAST_RESULT, cycles, LANES);
      figure({name, "_pct"}, $sformatf("%.2f", percent));
      if (percent < PEAK_PCT)
        check_failed(name, $sformatf("%.2f%% of peak, below %.0f%%", percent, PEAK_PCT));
    end
  endtask

  // ==========================================================================
  // Dependency hops
  // ==========================================================================

  // A hop is the distance between the first sol_valid of two rows in
  // sequence, each reading the row before it.
  function automatic string hop_list(input int first, input int last, output longint worst, output longint least);
    string  text;
    longint hop;
    text  = "";
    worst = 0;
    least = 0;
    for (int ordinal = first; ordinal <= last; ordinal++) begin
      hop  = valid_edge(ordinal) - valid_edge(ordinal - 1);
      text = {text, $sformatf(" %0d", hop)};
      if (hop > worst)
        worst = hop;
      if (least == 0 || hop < least)
        least = hop;
    end
    return text;
  endfunction

  // Each chain's miss is held until every beat of the window has been taken
  // and then for ANSWER_DELAY cycles, so all its groups are stored first.
  task automatic run_chain();
    int     last_header;
    longint worst;
    longint least;
    string  name;
    string  hops;
    fabric.hold_answers = 1;
    for (int group = 0; group < group_total; group++) begin
      last_header = group_first(group) + group_rows(group) - 1;
      while (driver.beat_index <= driver.last_beat(last_header))
        @(posedge core_clk);
      repeat (ANSWER_DELAY) @(posedge core_clk);
      fabric.hold_answers = 0;
      while (fabric.answer_count < group + 1)
        @(posedge core_clk);
      fabric.hold_answers = 1;
    end
    fabric.hold_answers = 0;
    wait_for_case();

    for (int group = 0; group < group_total; group++) begin
      case (group_kind(group))
        ASCENDING:  name = $sformatf("hop_ascending_%0d", group_size(group));
        DESCENDING: name = $sformatf("hop_descending_%0d", group_size(group));
        PRODUCER:   name = $sformatf("hop_producer_%0d", group_size(group));
        BAND:       name = $sformatf("hop_held_band_%0d", group_size(group));
        BAND_DESCENDING:
                    name = $sformatf("hop_held_band_descending_%0d", group_size(group));
        SLOT:       name = $sformatf("hop_slot_%0d", group_size(group));
        BAND_DESCENDING + 1:
                    name = $sformatf("hop_held_band_slot2_descending_%0d", group_size(group));
        default:    name = $sformatf("hop_producer_slot%0d_%0d", group_kind(group) - PRODUCER_SLOT,
                                     group_size(group));
      endcase
      hops = hop_list(group_first(group), group_first(group) + group_rows(group) - 1, worst, least);
      $display("GROUP %s: %0d rows, hops%s", name, group_rows(group), hops);
      figure({name, "_cycles"}, $sformatf("%0d", worst));
      if (worst > HOP_LIMIT)
        check_failed(name, $sformatf("worst hop %0d cycles, above %0d", worst, HOP_LIMIT));
      // A row of one stored group takes the specified hop exactly, with its
      // waiting slot in any entry of the replay queue
      if (group_kind(group) == SLOT && (worst != HOP_CYCLES || least != HOP_CYCLES))
        check_failed({name, "_exact"}, $sformatf("hops %0d to %0d cycles, specified %0d", least, worst, HOP_CYCLES));
      // Producer rows of G groups take the hop and one more issue slot for
      // each further group that waits for the producer
      if (group_kind(group) >= PRODUCER_SLOT
          && (worst != producer_hop(group_size(group)) || least != producer_hop(group_size(group))))
        check_failed({name, "_exact"}, $sformatf("hops %0d to %0d cycles, specified %0d", least, worst,
                                                 producer_hop(group_size(group))));
    end
  endtask

  // Banded rows run at full rate. Every hop between two banded rows is
  // judged, and the mean cycles a row are reported with them.
  task automatic run_band();
    longint worst;
    longint least;
    int     first;
    int     last;
    real    per_row;
    string  name;
    string  hops;
    wait_for_case();
    for (int group = 0; group < group_total; group++) begin
      first   = group_first(group);
      last    = first + group_rows(group) - 1;
      if (group_kind(group) == BAND_DESCENDING)
        name  = $sformatf("hop_band_descending_%0d", group_size(group));
      else
        name  = $sformatf("hop_band_%0d", group_size(group));
      hops    = hop_list(first + 1, last, worst, least);
      per_row = real'(valid_edge(last) - valid_edge(first)) / real'(last - first);
      $display("GROUP %s: %0d rows, %.2f cycles a row, hops%s", name, group_rows(group), per_row, hops);
      figure({name, "_row_cycles"}, $sformatf("%.2f", per_row));
      figure({name, "_cycles"}, $sformatf("%0d", worst));
      if (LANES == 2 && group_kind(group) == BAND_DESCENDING)
        check_two_lanes(name, group_size(group), worst, per_row);
      else if (worst > HOP_LIMIT)
        check_failed(name, $sformatf("worst hop %0d cycles, above %0d", worst, HOP_LIMIT));
    end
  endtask

  // The latency bound does not hold at two lanes. Descending banded rows
  // there must be no slower than in release 1.5, in worst hop and in cycles
  // a row.
  task automatic check_two_lanes(input string name, input int width, input longint worst, input real per_row);
    int  hop_limit;
    real row_limit;
    case (width)
      32:      begin hop_limit = 34; row_limit = 33.99; end
      48:      begin hop_limit = 66; row_limit = 52.39; end
      default: begin hop_limit = HOP_LIMIT; row_limit = real'(HOP_LIMIT); end
    endcase
    if (worst > hop_limit || per_row > row_limit)
      check_failed(name, $sformatf("worst hop %0d cycles and %.2f cycles a row, above %0d and %.2f",
                                   worst, per_row, hop_limit, row_limit));
  endtask

  // ==========================================================================
  // Valid and ready outputs in reset
  // ==========================================================================

  // Outputs that the core reset holds low, and how often each was not low
  localparam string CORE_OUTPUTS [5] = '{"hdr_ready", "nz_ready", "miss_rsp_ready", "sol_valid", "miss_req_valid"};

  int core_high [5] = '{default: 0};
  int ring_high = 0;

  function automatic void check_core_outputs(input string when, input int offset);
    logic [4:0] outputs;
    outputs = {hdr_ready, nz_ready, miss_rsp_ready, sol_valid, miss_req_valid};
    for (int index = 0; index < 5; index++)
      if (outputs[4 - index] !== 1'b0) begin
        core_high[index]++;
        check_failed({CORE_OUTPUTS[index], "_in_reset"},
                     offset < 0 ? $sformatf("%b %s core_rst_n is low", outputs[4 - index], when)
                                : $sformatf("%b %s core_rst_n fell %0d ps after a core_clk edge",
                                            outputs[4 - index], when, offset));
      end
  endfunction

  // The same outputs at every edge while their reset is low, from the
  // second edge on, because the first edge samples the values from before
  // it.
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n === 1'b0 ? core_reset_edges + 1 : 0;
    if (test_name == "reset" && core_reset_edges > 1)
      check_core_outputs("at an edge while", -1);
  end

  always @(posedge ring_clk) begin
    ring_reset_edges = ring_rst_n === 1'b0 ? ring_reset_edges + 1 : 0;
    if (test_name == "reset" && ring_reset_edges > 1 && ring_out_valid !== 1'b0) begin
      ring_high++;
      check_failed("ring_out_valid_in_reset", $sformatf("%b at a ring_clk edge while ring_rst_n is low", ring_out_valid));
    end
  end

  // Row s is held on East and row s + 1's request on North. Five cycles
  // after both are offered the core reset falls between two edges.
  task automatic core_reset_at(input int offset);
    realtime asserted;
    while (!(sol_valid === 1'b1 && miss_req_valid === 1'b1))
      @(posedge core_clk);
    repeat (5) @(posedge core_clk);
    #(offset / 1000.0);
    $display("CORE reset %0d ps after an edge: hdr_ready %b nz_ready %b miss_rsp_ready %b sol_valid %b miss_req_valid %b before it",
             offset, hdr_ready, nz_ready, miss_rsp_ready, sol_valid, miss_req_valid);
    core_rst_n = 0;
    asserted   = $realtime;
    #0.001;
    check_core_outputs("1 ps after", offset);
    #(period_ns - offset / 1000.0 - 0.051);
    check_core_outputs("50 ps before the next edge after", offset);
    #(RESET_NS - ($realtime - asserted));
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  // A forwarded command frame is cut by the ring reset after its byte
  // carries ring_out_valid at edge number position.
  task automatic ring_reset_at(input int hop_count, input int position, input real offset);
    frame_t  frame;
    bit      lost;
    int      seen;
    realtime asserted;
    frame = '{{1'b0, 7'(hop_count)}, 8'h00, REG_SCRATCH, 8'h11, 8'h22, 8'h33, 8'h44};
    seen  = 0;
    fork
      ring.send_frame(frame, FRAME_BYTES, 0, lost);
      begin
        while (seen <= position) begin
          @(posedge ring_clk);
          #0.01;
          if (ring_out_valid === 1'b1)
            seen++;
        end
        #(offset - 0.01);
        ring_rst_n = 0;
        asserted   = $realtime;
        #0.001;
        if (ring_out_valid !== 1'b0) begin
          ring_high++;
          check_failed("ring_out_valid_in_reset",
                       $sformatf("%b 1 ps after ring_rst_n fell %.1f ns after the edge of byte %0d, hop count %0d",
                                 ring_out_valid, offset, position, hop_count));
        end
        #(RING_PERIOD_NS - offset - 0.051);
        if (ring_out_valid !== 1'b0) begin
          ring_high++;
          check_failed("ring_out_valid_in_reset",
                       $sformatf("%b 50 ps before the next edge after ring_rst_n fell %.1f ns after the edge of byte %0d, hop count %0d",
                                 ring_out_valid, offset, position, hop_count));
        end
        #(RESET_NS - ($realtime - asserted));
        ring_rst_n = 1;
      end
    join
    ring.read_expect(REG_SCRATCH, 32'h0, "SCRATCH after a ring reset");
  endtask

  task automatic run_reset();
    frame_t frame;

    // East and North held, case started over by each core reset
    sink.ready_percent  = 0;
    fabric.ready_percent = 0;
    foreach (CORE_OFFSETS[index])
      core_reset_at(CORE_OFFSETS[index]);
    foreach (CORE_OUTPUTS[index])
      figure({CORE_OUTPUTS[index], "_high_in_reset"}, $sformatf("%0d", core_high[index]));

    // Frames for other tiles pass on, then are cut by ring resets
    foreach (RING_HOPS[index]) begin
      frame = '{{1'b0, 7'(RING_HOPS[index])}, 8'h00, REG_SCRATCH, 8'h11, 8'h22, 8'h33, 8'h44};
      ring.forward_expect(frame);
    end
    foreach (RING_HOPS[hop])
      for (int position = 0; position < FRAME_BYTES; position++)
        foreach (RING_OFFSETS[offset])
          ring_reset_at(RING_HOPS[hop], position, RING_OFFSETS[offset]);
    figure("ring_out_valid_high_in_reset", $sformatf("%0d", ring_high));

    // The case finishes with both ports open
    sink.ready_percent   = 100;
    fabric.ready_percent = 100;
    wait_for_case();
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

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "stride": case_name = "repair_stride16";
      "chain":  case_name = "repair_chain";
      "band":   case_name = "repair_band";
      "reset":  case_name = "repair_reset";
      default:  fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    core_reset_cycles = int'($ceil(RESET_NS / period_ns));
    load_case();
    $display("REPAIR test %s case %s lanes %0d: %0d rows, %0d beats, %0d misses, %0d groups",
             test_name, case_name, LANES, header_total, beat_total, request_total, group_total);

    // Full rate on every port
    driver.configure(0, 8, 1);
    sink.configure(100, 0, 1);
    fabric.configure(1, 3, 100, 1);
    ring.configure(0, 1);
    cycle_limit = 200000 + 40 * (longint'(header_total) + longint'(beat_total));

    clocks_running = 1;

    // Power-on reset at the minimum length
    #(POWER_ON_NS);
    core_rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    ring_rst_n = 1;

    case (test_name)
      "stride": run_stride();
      "chain":  run_chain();
      "band":   run_band();
      "reset":  run_reset();
      default:  ;
    endcase
    $display("SUMMARY test %s case %s lanes %0d: rows checked %0d of %0d, misses %0d",
             test_name, case_name, LANES, sink.checked_total, header_total, fabric.request_count);
    if (sink.received != header_total)
      check_failed("solutions", $sformatf("%0d of %0d rows received", sink.received, header_total));
    finish_run();
  end

endmodule
