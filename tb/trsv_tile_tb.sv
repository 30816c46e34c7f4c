// ============================================================================
// trsv_tile_tb.sv : self-checking top-level testbench of trsv_tile
// ============================================================================

`timescale 1ns/1ps

module trsv_tile_tb;

  import trsv_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_SCRATCH     = 8'h01;
  localparam logic [7:0] REG_RING_STATUS = 8'h02;
  localparam logic [7:0] REG_CONTROL     = 8'h10;
  localparam logic [7:0] REG_STATUS      = 8'h11;
  localparam logic [7:0] REG_WINDOW      = 8'h12;
  localparam logic [7:0] REG_ROWS        = 8'h20;
  localparam logic [7:0] REG_NONZEROS    = 8'h21;
  localparam logic [7:0] REG_STALLS      = 8'h22;
  localparam logic [7:0] REG_STORED      = 8'h23;
  localparam logic [7:0] REG_MISSES      = 8'h24;

  localparam logic [31:0] ID_VALUE       = 32'h5452_5356;
  localparam real         RESET_NS       = 40.0;
  localparam real         POWER_ON_NS    = 0.1;
  localparam real         RING_PERIOD_NS = 10.0;
  localparam int          LATENCY_BOUND  = 24;
  localparam int          RESTART_HOLD   = 40;
  localparam longint      IDLE_LIMIT     = 20000;
  localparam int          SLOW_PERCENT   = 25;
  localparam int          STORED_FLOOR   = 380;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real    period_ns = 1.25;
  real    ring_phase_ns;
  int     core_reset_cycles;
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

  trsv_tile dut (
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
  // Case settings
  // ==========================================================================

  string       test_name = "basic";
  string       case_name;
  int unsigned seed      = 1;

  logic [31:0] config_word [MAX_CONFIG];
  int          header_total;
  int          beat_total;
  int          memory_total;
  int          request_total;
  int          status_expected;
  int          phase_total;
  int          latency_kind;
  int          window_last;
  int          phase_low  [MAX_CONFIG];
  int          phase_high [MAX_CONFIG];

  // Nearest and farthest operand of each throughput phase, in rows back
  function automatic void measure_phases();
    int beat;
    int distance;
    for (int phase = 0; phase < phase_total; phase++) begin
      phase_low[phase]  = 1 << 30;
      phase_high[phase] = -(1 << 30);
    end
    for (int header = 0; header < header_total; header++)
      for (int index = 0; index < driver.count_of(header); index++) begin
        beat     = (2 * driver.start_half[header] + index) / 4;
        distance = driver.row_of(header) - driver.column_of(header, index);
        for (int phase = 0; phase < phase_total; phase++)
          if (beat >= config_word[7 + 2 * phase] && beat <= config_word[8 + 2 * phase]) begin
            if (distance < phase_low[phase])
              phase_low[phase] = distance;
            if (distance > phase_high[phase])
              phase_high[phase] = distance;
          end
      end
  endfunction

  task automatic load_case();
    for (int index = 0; index < MAX_CONFIG; index++)
      config_word[index] = 0;
    $readmemh({CASE_DIR, case_name, ".cfg.hex"}, config_word);
    header_total    = config_word[0];
    beat_total      = config_word[1];
    memory_total    = config_word[2];
    request_total   = config_word[3];
    status_expected = config_word[4];
    phase_total     = config_word[5];
    latency_kind    = config_word[6];
    if (header_total == 0)
      fail("bench", $sformatf("case %s has no headers", case_name));
    driver.load(case_name, header_total, beat_total);
    sink.load(case_name, header_total);
    fabric.load(case_name, memory_total, request_total);
    if (header_total > 0 && driver.first_request[header_total - 1] + driver.miss_count[header_total - 1] != request_total)
      fail("bench", $sformatf("the case's nonzeros hold %0d misses, its request list %0d",
                              driver.first_request[header_total - 1] + driver.miss_count[header_total - 1],
                              request_total));
    window_last = 0;
    for (int header = 0; header < header_total; header++) begin
      if (driver.new_window[header])
        window_last = driver.row_of(header);
      sink.before_window[header] = header + 1 < header_total && driver.new_window[header + 1];
    end
    measure_phases();
  endtask

  // ==========================================================================
  // Port monitor and watchdog
  // ==========================================================================

  int     core_reset_edges   = 0;
  int     core_release_edges = 1000;
  int     core_reset_count   = 0;
  int     prompt_transfers   = 0;
  bit     prompt_seen        = 0;
  longint last_progress      = 0;
  longint cycle_limit        = 0;

  // The ports may still hold their old values at the first edge of a core
  // reset, because their flip-flops reset synchronously behind reset_sync.
  function automatic void check_ports_idle(input string when);
    if ({hdr_ready, nz_ready, miss_rsp_ready, sol_valid, miss_req_valid} !== 5'b0)
      fail("bench", $sformatf("%s: hdr_ready %b nz_ready %b miss_rsp_ready %b sol_valid %b miss_req_valid %b",
                              when, hdr_ready, nz_ready, miss_rsp_ready, sol_valid, miss_req_valid));
  endfunction

  // The core reset ends at the second edge after core_rst_n rises. The ready
  // outputs rise in the cycle after that, so they are high by the fourth.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      if (core_reset_edges > 0)
        check_ports_idle("port active during the core reset");
      core_reset_edges++;
      core_release_edges = 0;
      prompt_seen        = 0;
    end else begin
      if (core_release_edges < 1000)
        core_release_edges++;
      if (core_release_edges <= 2)
        check_ports_idle($sformatf("port active at edge %0d after core_rst_n rises, before the reset ends",
                                   core_release_edges));
      if (core_release_edges == 4 && {hdr_ready, nz_ready, miss_rsp_ready} !== 3'b111)
        fail("bench", $sformatf("ready low at edge 4 after core_rst_n rises: hdr_ready %b nz_ready %b miss_rsp_ready %b",
                                hdr_ready, nz_ready, miss_rsp_ready));
      if (core_release_edges <= 4 && hdr_valid && hdr_ready && !prompt_seen) begin
        prompt_transfers++;
        prompt_seen = 1;
      end
      core_reset_edges = 0;
    end
    if ((hdr_valid && hdr_ready) || (nz_valid && nz_ready) || (sol_valid && sol_ready)
        || (miss_req_valid && miss_req_ready) || (miss_rsp_valid && miss_rsp_ready)
        || ring_in_valid || ring_out_valid || !core_rst_n || !ring_rst_n)
      last_progress = cycle;
  end

  always @(negedge core_rst_n)
    core_reset_count++;

  always @(posedge core_clk) begin
    if (cycle - last_progress > IDLE_LIMIT || (cycle_limit > 0 && cycle > cycle_limit)) begin
      fail("watchdog", $sformatf("stopped at cycle %0d: headers %0d/%0d beats %0d/%0d solutions %0d/%0d misses open %0d",
                                 cycle, driver.header_index, header_total, driver.beat_index, beat_total,
                                 sink.received, header_total, fabric.open_count));
      finish_run();
    end
  end

  // ==========================================================================
  // Reset and wait helpers
  // ==========================================================================

  task automatic pulse_resets(input bit core, input bit ring_side);
    @(negedge core_clk);
    if (core)
      core_rst_n = 0;
    if (ring_side)
      ring_rst_n = 0;
    repeat (core_reset_cycles) @(negedge core_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
  endtask

  task automatic hold_ring_reset();
    ring_rst_n = 0;
    #(RESET_NS);
    ring_rst_n = 1;
  endtask

  function automatic bit case_done();
    return sink.received == header_total && driver.finished() && fabric.idle()
           && fabric.request_count == request_total;
  endfunction

  // Extra solutions or requests after the last row show up in the settle time
  task automatic wait_for_case();
    while (!case_done())
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);
  endtask

  task automatic wait_for_headers(input int count);
    while (driver.header_index < count)
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // End-of-run register checks
  // ==========================================================================

  logic [31:0] stalls_read;
  logic [31:0] stored_read;

  task automatic check_registers(input bit counting);
    int status_want;
    status_want = status_expected
                | ((fabric.echo_sent  > 0) ? 2 : 0)
                | ((fabric.stray_sent > 0) ? 4 : 0);
    ring.read_expect(REG_ID, ID_VALUE, "ID");
    ring.read_expect(REG_STATUS, status_want, "STATUS");
    ring.read_expect(REG_WINDOW, window_last, "WINDOW");
    ring.read_expect(REG_ROWS, counting ? sink.received : 0, "ROWS");
    ring.read_expect(REG_NONZEROS, counting ? 32'(driver.nonzeros_accepted) : 0, "NONZEROS");
    ring.read_expect(REG_MISSES, counting ? fabric.request_count : 0, "MISSES");
    ring.read_value(REG_STALLS, "STALLS", stalls_read);
    ring.read_value(REG_STORED, "STORED", stored_read);

    // The STALLS counter misses the cycles before the core reset release
    // reaches it, so it is compared only when nothing was offered then.
    if (!counting) begin
      if (stalls_read != 0 || stored_read != 0)
        fail("bench", $sformatf("stopped counters moved: STALLS %0d STORED %0d", stalls_read, stored_read));
    end else if (driver.stalls_exact && stalls_read != 32'(driver.stalls)) begin
      fail("bench", $sformatf("STALLS reads %0d, the bench counted %0d", stalls_read, driver.stalls));
    end
  endtask

  task automatic print_summary();
    $display("SUMMARY test %s case %s seed %0d: rows checked %0d, misses %0d, stalls %0d (register %0d), STORED %0d, ring accesses %0d",
             test_name, case_name, seed, sink.checked_total, fabric.request_count, driver.stalls,
             stalls_read, stored_read, ring.accesses);
  endtask

  // ==========================================================================
  // Review cases
  // ==========================================================================

  // Each run lists the review findings whose failing case it must reach, and
  // fails when the ports show that it did not. A miss answered more than
  // LATENCY_BOUND cycles after its row arrived was missing when the row's
  // groups reached issue, so those groups were stored.
  string  required [$];
  int     reached [string];
  int     stored_floor     = 0;
  int     reset_misses     = -1;
  bit     reset_mid_row    = 0;
  bit     parity_seen [2]  = '{0, 0};

  function automatic bit reads_row(input int header, input int row);
    for (int index = 0; index < driver.count_of(header); index++)
      if (driver.column_of(header, index) == row)
        return 1;
    return 0;
  endfunction

  // Edge of the answer to the last miss of a row, or -1
  function automatic longint last_answer(input int header);
    int request;
    request = driver.first_request[header] + driver.miss_count[header] - 1;
    if (driver.miss_count[header] == 0 || request >= fabric.answer_count || request >= MAX_REQUESTS)
      return -1;
    return fabric.answer_edge[request];
  endfunction

  // R2: rows r + 1 and r + 2 each read the row before, and r's miss is
  // answered well after r + 2 has arrived
  function automatic int count_chains();
    int total;
    total = 0;
    for (int header = 0; header + 2 < header_total; header++)
      if (driver.miss_count[header] > 0
          && driver.header_of(header, longint'(driver.row_of(header)) + 2) == header + 2
          && reads_row(header + 1, driver.row_of(header))
          && reads_row(header + 2, driver.row_of(header + 1))
          && last_answer(header) > driver.row_arrival(header + 2) + LATENCY_BOUND)
        total++;
    return total;
  endfunction

  // R4: a stored row with a near column c and a miss still waits for the
  // miss when row c + 64 takes the ROB slot of c. Row c + 64 has left the
  // two-entry header skid buffer, and so is allocated, once the header of
  // row c + 67 has been taken.
  function automatic int count_slot_reuse();
    int total;
    int reuser;
    total = 0;
    for (int header = 0; header < header_total; header++) begin
      if (driver.miss_count[header] == 0
          || last_answer(header) <= driver.row_arrival(header) + LATENCY_BOUND)
        continue;
      for (int index = 0; index < driver.count_of(header); index++) begin
        if (driver.class_of(header, index) != driver.NEAR)
          continue;
        reuser = driver.header_of(header, longint'(driver.column_of(header, index)) + 67);
        if (reuser >= 0 && driver.header_edge[reuser] < last_answer(header)) begin
          total++;
          break;
        end
      end
    end
    return total;
  endfunction

  // A row of more than 256 parked groups whose first group reads a producer
  // that still waits for a miss when the row's first beat arrives, so that
  // every group of the row is stored
  function automatic int count_long_rows();
    int total;
    int producer;
    int first_beat;
    total = 0;
    for (int header = 0; header < header_total; header++) begin
      if (driver.parked_groups[header] <= 256)
        continue;
      first_beat = driver.start_half[header] / 2;
      for (int index = 0; index < driver.count_of(header); index++) begin
        if ((2 * driver.start_half[header] + index) / 4 != first_beat)
          break;
        if (driver.class_of(header, index) != driver.NEAR)
          continue;
        producer = driver.header_of(header, longint'(driver.column_of(header, index)));
        if (producer >= 0 && driver.miss_count[producer] > 0
            && last_answer(producer) > driver.beat_edge[first_beat] + LATENCY_BOUND) begin
          total++;
          break;
        end
      end
    end
    return total;
  endfunction

  // S2: the row before a new window waits on East while the window's header
  // is offered
  function automatic int count_held_windows();
    int total;
    total = 0;
    for (int header = 1; header < header_total; header++)
      if (driver.new_window[header]
          && sink.transfer_edge[header - 1] > sink.valid_edge[header - 1]
          && driver.offer_edge[header] < sink.transfer_edge[header - 1])
        total++;
    return total;
  endfunction

  // S3: a throughput phase on the band 2,033 to 2,048 rows back
  function automatic int count_band_phases();
    int total;
    total = 0;
    for (int phase = 0; phase < phase_total; phase++)
      if (phase_low[phase] >= 2033 && phase_high[phase] == 2048)
        total++;
    return total;
  endfunction

  // S4 and T4: throughput phases on the named strides
  function automatic bit has_stride_phase(input int stride);
    for (int phase = 0; phase < phase_total; phase++)
      if (config_word[7 + 2 * phase_total + phase] == stride)
        return 1;
    return 0;
  endfunction

  task automatic check_review_cases();
    reached["R2"]       = count_chains();
    reached["R4"]       = count_slot_reuse();
    reached["long_row"] = count_long_rows();
    reached["R6"]       = (reset_misses > 0) ? 1 : 0;
    reached["R7"]       = (parity_seen[0] && parity_seen[1]) ? 1 : 0;
    reached["R8"]       = fabric.east_requests;
    reached["S1"]       = driver.half_endings();
    reached["S2"]       = count_held_windows();
    reached["S3"]       = count_band_phases();
    reached["S4"]       = (has_stride_phase(14) && has_stride_phase(18)) ? 1 : 0;
    reached["T4"]       = (has_stride_phase(10) && has_stride_phase(12) && has_stride_phase(20)) ? 1 : 0;
    $display("COVER R2 %0d R4 %0d long_row %0d R6 %0d R7 %0d R8 %0d S1 %0d S2 %0d S3 %0d S4 %0d T4 %0d",
             reached["R2"], reached["R4"], reached["long_row"], reached["R6"], reached["R7"],
             reached["R8"], reached["S1"], reached["S2"], reached["S3"], reached["S4"], reached["T4"]);
    if (reset_misses >= 0)
      $display("COVER core reset with %0d misses outstanding, row half taken %0d", reset_misses, reset_mid_row);
    if (fabric.east_requests > 0)
      $display("COVER first miss for a row sent East came %0d cycles after its transfer", fabric.east_gap);
    foreach (required[index])
      if (reached[required[index]] == 0)
        fail("review", $sformatf("the run does not reach the failing case of %s", required[index]));
    if (stored_floor > 0 && stored_read < 32'(stored_floor))
      fail("review", $sformatf("STORED reads %0d, below the floor of %0d groups", stored_read, stored_floor));
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  // ==========================================================================
  // Runs with traffic only
  // ==========================================================================

  task automatic run_traffic();
    wait_for_case();
    check_registers(1);
  endtask

  // Throughput of one phase of the case, from its first to its last beat
  function automatic real measure_phase(input int phase);
    real    throughput;
    longint nonzeros;
    longint cycles;
    int     first;
    int     last;
    first    = config_word[7 + 2 * phase];
    last     = config_word[8 + 2 * phase];
    nonzeros = 0;
    for (int beat = first; beat <= last; beat++)
      nonzeros += longint'(driver.beat_used[beat]);
    cycles     = driver.beat_edge[last] - driver.beat_edge[first] + 1;
    throughput = 100.0 * real'(nonzeros) / (4.0 * real'(cycles));
    $display("PHASE %0d stride %0d rows back %0d to %0d beats %0d to %0d nonzeros %0d cycles %0d throughput %.2f %%",
             phase, config_word[7 + 2 * phase_total + phase], phase_low[phase], phase_high[phase],
             first, last, nonzeros, cycles, throughput);
    return throughput;
  endfunction

  // Nonzeros of the row that starts a phase
  function automatic int phase_row_length(input int phase);
    for (int header = 0; header < header_total; header++)
      if (driver.count_of(header) > 0 && driver.start_half[header] / 2 == config_word[7 + 2 * phase])
        return driver.count_of(header);
    return 0;
  endfunction

  task automatic run_workload();
    real lowest;
    real throughput;
    wait_for_case();
    check_registers(1);
    if (phase_total == 0)
      fail("workload", "the case has no throughput phases");
    lowest = 100.0;
    for (int phase = 0; phase < phase_total; phase++) begin
      throughput = measure_phase(phase);
      if (throughput < lowest)
        lowest = throughput;
    end
    $display("FIGURE throughput_pct %.2f", lowest);
  endtask

  // One figure per phase, named by stride and row length, so that no phase
  // stands in for the workload figure
  task automatic run_strides();
    real throughput;
    wait_for_case();
    check_registers(1);
    if (phase_total == 0)
      fail("strides", "the case has no throughput phases");
    for (int phase = 0; phase < phase_total; phase++) begin
      throughput = measure_phase(phase);
      $display("FIGURE stride_%0d_%0d_pct %.2f", config_word[7 + 2 * phase_total + phase],
               phase_row_length(phase), throughput);
    end
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================

  // A listed ordinal one above the one before it is a dependent row, and that
  // one is its producer. Every other listed row is a stream row.
  int listed [$];
  bit dependent [$];

  task automatic plan_latency();
    int list_size;
    list_size = (latency_kind != 0) ? config_word[7 + 3 * phase_total] : 0;
    for (int entry = 0; entry < list_size; entry++) begin
      listed.push_back(config_word[8 + 3 * phase_total + entry]);
      dependent.push_back(entry > 0 && listed[entry] == listed[entry - 1] + 1);
      if (!dependent[entry])
        driver.add_hold(listed[entry]);
    end
    if (list_size == 0)
      fail("latency", "the case lists no latency rows");
  endtask

  // sol_valid is sampled one edge after the edge that raised it, and the
  // East register adds one cycle after the result register.
  task automatic run_latency();
    int     list_size;
    int     worst;
    int     latency;
    longint raised;
    list_size = listed.size();
    wait_for_case();
    check_registers(1);

    worst = 0;
    for (int entry = 0; entry < list_size; entry++) begin
      if (dependent[entry]) begin
        latency = int'(sink.valid_edge[listed[entry]] - sink.valid_edge[listed[entry - 1]]);
        $display("LATENCY hop from row %0d to row %0d: %0d cycles",
                 driver.row_of(listed[entry - 1]), driver.row_of(listed[entry]), latency);
      end else if (entry + 1 < list_size && dependent[entry + 1]) begin
        continue;
      end else begin
        raised  = sink.valid_edge[listed[entry]] - 1;
        latency = int'(raised - driver.row_arrival(listed[entry])) - 1;
        $display("LATENCY stream row %0d: %0d cycles", driver.row_of(listed[entry]), latency);
      end
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_BOUND)
      fail("latency", $sformatf("worst latency %0d cycles is above %0d", worst, LATENCY_BOUND));
  endtask

  // ==========================================================================
  // Error responses
  // ==========================================================================

  task automatic run_errors();
    int status_want;
    wait_for_case();
    check_registers(1);
    if (fabric.echo_sent == 0 || fabric.stray_sent == 0)
      fail("errors", $sformatf("injected %0d wrong echoes and %0d stray responses, needs one of each",
                               fabric.echo_sent, fabric.stray_sent));

    // Sticky bits, write 1 to clear
    status_want = status_expected | 6;
    ring.read_expect(REG_STATUS, status_want, "STATUS again");
    ring.write_expect(REG_STATUS, 0, "STATUS");
    ring.read_expect(REG_STATUS, status_want, "STATUS after writing 0");
    ring.write_expect(REG_STATUS, 2, "STATUS");
    ring.read_expect(REG_STATUS, status_want & ~2, "STATUS after clearing bit 1");
    ring.write_expect(REG_STATUS, 5, "STATUS");
    ring.read_expect(REG_STATUS, 0, "STATUS after clearing bits 0 and 2");
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic check_core_defaults();
    ring.read_expect(REG_CONTROL, 1, "CONTROL");
    ring.read_expect(REG_STATUS, 0, "STATUS");
    ring.read_expect(REG_WINDOW, 0, "WINDOW");
    ring.read_expect(REG_ROWS, 0, "ROWS");
    ring.read_expect(REG_NONZEROS, 0, "NONZEROS");
    ring.read_expect(REG_STALLS, 0, "STALLS");
    ring.read_expect(REG_STORED, 0, "STORED");
    ring.read_expect(REG_MISSES, 0, "MISSES");
  endtask

  task automatic scratch_round();
    logic [31:0] value;
    value = random_word(STREAM_BENCH);
    ring.write_expect(REG_SCRATCH, value, "SCRATCH");
    ring.read_expect(REG_SCRATCH, value, "SCRATCH");
  endtask

  task automatic ring_during_traffic();
    bit done;
    done = 0;
    fork
      begin
        wait_for_case();
        done = 1;
      end
      while (!done) begin
        scratch_round();
        ring.read_expect(REG_RING_STATUS, 0, "RING_STATUS");
        ring.read_expect(REG_CONTROL, 0, "CONTROL");
      end
    join
  endtask

  // Core cycles from the last command byte to the last response byte
  task automatic measure_core_access(output int span);
    longint start;
    int     frames;
    ring.bytes_sent = 0;
    frames = ring.frames_received;
    fork
      ring.read_expect(REG_CONTROL, 1, "CONTROL");
      begin
        wait (ring.bytes_sent == 7);
        start = cycle;
        wait (ring.frames_received != frames);
        span = int'(cycle - start);
      end
    join
  endtask

  task automatic measure_ring_access(output int span);
    longint start;
    int     frames;
    ring.bytes_sent = 0;
    frames = ring.frames_received;
    fork
      ring.read_expect(REG_ROWS, sink.received, "ROWS");
      begin
        wait (ring.bytes_sent >= 1);
        start = ring.ring_cycle;
        wait (ring.frames_received != frames);
        span = int'(ring.ring_cycle - start);
      end
    join
  endtask

  // A core register access with the core reset asserted at each core cycle
  // of the crossing. A request left over from before the reset must never
  // be executed after it. The count of crossings before each reset takes
  // both parities.
  task automatic core_reset_sweep();
    int          span;
    int          status;
    logic [31:0] value;
    bit          lost;
    measure_core_access(span);
    $display("RING core reset sweep over %0d core cycles", span + 1);
    for (int offset = 0; offset <= span; offset++) begin
      ring.write_expect(REG_CONTROL, 0, "CONTROL");

      ring.bytes_sent = 0;
      fork
        ring.access(0, REG_CONTROL, 0, status, value, lost);
        begin
          wait (ring.bytes_sent == 7);
          repeat (offset) @(negedge core_clk);
          parity_seen[int'(ring.core_accesses % 2)] = 1;
          pulse_resets(1, 0);
        end
      join
      if (lost || !(status == 0 || status == 1) || value !== 0)
        fail("ring", $sformatf("CONTROL read with a core reset %0d cycles after the command: status %0d value %h",
                               offset, status, value));
      ring.read_after_core_reset(REG_STATUS, 0, "STATUS after a core reset", status);

      ring.bytes_sent = 0;
      fork
        ring.access(1, REG_CONTROL, 0, status, value, lost);
        begin
          wait (ring.bytes_sent == 7);
          repeat (offset) @(negedge core_clk);
          parity_seen[int'(ring.core_accesses % 2)] = 1;
          pulse_resets(1, 0);
        end
      join
      if (lost || !(status == 0 || status == 1))
        fail("ring", $sformatf("CONTROL write with a core reset %0d cycles after the command: status %0d",
                               offset, status));
      ring.read_after_core_reset(REG_CONTROL, 1, "CONTROL after a core reset", status);
    end
  endtask

  // The same access with the ring reset asserted at each ring cycle. The
  // core finishes an abandoned write, so CONTROL may hold either value.
  task automatic ring_reset_sweep();
    int          span;
    int          status;
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] written;
    bit          lost;
    measure_ring_access(span);
    $display("RING ring reset sweep over %0d ring cycles", span + 1);
    control = 1;
    for (int offset = 0; offset <= span; offset++) begin
      scratch_round();

      ring.bytes_sent = 0;
      fork
        ring.access(0, REG_ROWS, 0, status, value, lost);
        begin
          wait (ring.bytes_sent >= 1);
          repeat (offset) @(negedge ring_clk);
          hold_ring_reset();
        end
      join
      if (!lost && !(status == 0 && value == sink.received))
        fail("ring", $sformatf("ROWS read with a ring reset at ring cycle %0d: status %0d value %h",
                               offset, status, value));
      ring.read_expect(REG_WINDOW, window_last, "WINDOW after a ring reset");
      ring.read_expect(REG_SCRATCH, 0, "SCRATCH after a ring reset");
      ring.read_expect(REG_RING_STATUS, 0, "RING_STATUS after a ring reset");

      written = control ^ 1;
      ring.bytes_sent = 0;
      fork
        ring.access(1, REG_CONTROL, written, status, value, lost);
        begin
          wait (ring.bytes_sent >= 1);
          repeat (offset) @(negedge ring_clk);
          hold_ring_reset();
        end
      join
      if (!lost && status != 0)
        fail("ring", $sformatf("CONTROL write with a ring reset at ring cycle %0d: status %0d", offset, status));
      ring.read_value(REG_CONTROL, "CONTROL", value);
      if (value !== written && (!lost || value !== control))
        fail("ring", $sformatf("CONTROL reads %h after a write of %h and a ring reset at ring cycle %0d (lost %0d)",
                               value, written, offset, lost));
      control = value;
    end
    ring.write_expect(REG_CONTROL, 1, "CONTROL");
  endtask

  // Bytes are ignored while the ring reset is low, so a frame split by the
  // reset must not shift the framing after it.
  task automatic ring_reset_with_bytes();
    frame_t frame;
    frame = '{8'h00, 8'h01, REG_SCRATCH, 8'h78, 8'h56, 8'h34, 8'h12};
    @(negedge ring_clk);
    ring_rst_n = 0;
    @(negedge ring_clk);
    ring.send_during_reset(frame, FRAME_BYTES);
    ring.send_during_reset(frame, 3);
    ring_rst_n = 1;
    ring.read_expect(REG_SCRATCH, 0, "SCRATCH after bytes sent in reset");
    ring.read_expect(REG_ID, ID_VALUE, "ID after bytes sent in reset");
  endtask

  // ==========================================================================
  // Both resets across the crossing
  // ==========================================================================

  localparam int RELEASE_TOGETHER   = 0;
  localparam int RELEASE_CORE_FIRST = 1;
  localparam int RELEASE_RING_FIRST = 2;

  // Core cycles spent by one sweep step, with its access and five checks,
  // taken at about 1.3 times the measured step
  localparam longint JOINT_STEP_CYCLES = 2000;

  bit joint_sweep = 0;

  // Core cycles from byte 0 of the command to the last byte of the response
  task automatic measure_full_access(output int span);
    longint start;
    int     frames;
    ring.bytes_sent = 0;
    frames = ring.frames_received;
    fork
      ring.read_expect(REG_CONTROL, 1, "CONTROL");
      begin
        wait (ring.bytes_sent >= 1);
        start = cycle;
        wait (ring.frames_received != frames);
        span = int'(cycle - start);
      end
    join
  endtask

  // The later release comes one ring cycle after the other, so the reset
  // released first keeps the minimum length. The task returns at the ring
  // release, so that the next frame can start at the third ring_clk edge.
  task automatic pulse_both_resets(input int order);
    real core_ns;
    real ring_ns;
    core_ns = RESET_NS + ((order == RELEASE_RING_FIRST) ? RING_PERIOD_NS : 0.0);
    ring_ns = RESET_NS + ((order == RELEASE_CORE_FIRST) ? RING_PERIOD_NS : 0.0);
    core_rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        #(core_ns);
        core_rst_n = 1;
      end
    join_none
    #(ring_ns);
    ring_rst_n = 1;
  endtask

  // A CONTROL read and a CONTROL write of 0 with both resets asserted at
  // each core cycle of the access, rows running. Both resets return the
  // tile to its power-on state, so the abandoned write must never reach
  // CONTROL, and the case starts over.
  task automatic joint_reset_sweep();
    string       order_name [3] = '{"together", "core first", "ring first"};
    int          span;
    int          status;
    logic [31:0] value;
    bit          lost;
    int          answered;
    measure_full_access(span);
    $display("RING joint reset sweep over %0d core cycles, releases together, core first and ring first", span + 1);
    answered = 0;
    cycle_limit += 3 * 2 * longint'(span + 1) * JOINT_STEP_CYCLES;
    driver.enable = 1;
    for (int order = RELEASE_TOGETHER; order <= RELEASE_RING_FIRST; order++)
      for (int offset = 0; offset <= span; offset++)
        for (int write = 0; write < 2; write++) begin
          ring.write_expect(REG_SCRATCH, random_word(STREAM_BENCH) | 1, "SCRATCH");
          ring.write_expect(REG_CONTROL, 0, "CONTROL");

          ring.bytes_sent = 0;
          fork
            ring.access(write[0], REG_CONTROL, 0, status, value, lost);
            begin
              wait (ring.bytes_sent >= 1);
              repeat (offset) @(negedge core_clk);
              pulse_both_resets(order);
            end
          join
          if (!lost)
            answered++;
          if (!lost && (status != 0 || value !== 0))
            fail("ring", $sformatf("CONTROL %s with both resets %0d cycles after byte 0, released %s: status %0d value %h",
                                   ring.access_name(write[0]), offset, order_name[order], status, value));

          // Power-on state
          ring.read_after_core_reset(REG_CONTROL, 1, "CONTROL after both resets", status);
          ring.read_expect(REG_SCRATCH, 0, "SCRATCH after both resets");
          ring.read_expect(REG_RING_STATUS, 0, "RING_STATUS after both resets");
          ring.read_expect(REG_STATUS, 0, "STATUS after both resets");
          ring.read_expect(REG_CONTROL, 1, "CONTROL after both resets");
          wait (core_rst_n);
        end
    $display("RING joint reset sweep answered %0d of %0d accesses before the resets", answered, 6 * (span + 1));
  endtask

  // Every ring reset release is followed by byte 0 at the third ring_clk
  // edge, and in the resets run every core reset by a header transfer as
  // soon as hdr_ready rises.
  task automatic check_prompt_accesses(input bit core);
    if (ring.prompt_starts != ring.releases)
      fail("bench", $sformatf("%0d of %0d ring reset releases were followed by an access at the third ring_clk edge",
                              ring.prompt_starts, ring.releases));
    if (core && prompt_transfers != core_reset_count)
      fail("bench", $sformatf("%0d of %0d core resets were followed by a header transfer by the fourth core_clk edge",
                              prompt_transfers, core_reset_count));
  endtask

  task automatic run_ring();
    frame_t      frame;
    logic [31:0] value;

    // Defaults and addresses
    ring.read_expect(REG_ID, ID_VALUE, "ID");
    ring.read_expect(REG_SCRATCH, 0, "SCRATCH");
    ring.read_expect(REG_RING_STATUS, 0, "RING_STATUS");
    check_core_defaults();
    ring.status_expect(0, 8'h03, 2, "address 03");
    ring.status_expect(0, 8'h13, 2, "address 13");
    ring.status_expect(1, 8'h25, 2, "address 25");
    ring.status_expect(0, 8'h7F, 2, "address 7F");
    ring.status_expect(1, 8'hFF, 2, "address FF");
    repeat (3) scratch_round();
    ring.gap_percent = 30;
    repeat (3) scratch_round();

    // Frames for other tiles
    frame = '{8'h01, 8'h01, REG_SCRATCH, 8'hEF, 8'hBE, 8'hAD, 8'hDE};
    ring.forward_expect(frame);
    frame = '{8'h7F, 8'h00, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h00};
    ring.forward_expect(frame);
    frame = '{8'h82, 8'h00, REG_ROWS, 8'h11, 8'h22, 8'h33, 8'h44};
    ring.forward_expect(frame);
    ring.gap_percent = 0;

    // Counters stopped
    ring.write_expect(REG_CONTROL, 0, "CONTROL");
    ring.read_expect(REG_CONTROL, 0, "CONTROL");
    driver.enable = 1;
    ring_during_traffic();
    check_registers(0);

    // Core reset held long enough for ring accesses
    driver.enable = 0;
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    ring.read_expect(REG_RING_STATUS, 1, "RING_STATUS during a core reset");
    ring.status_expect(0, REG_CONTROL, 1, "CONTROL during a core reset");
    ring.status_expect(1, REG_CONTROL, 1, "CONTROL during a core reset");
    ring.status_expect(0, REG_ROWS, 1, "ROWS during a core reset");
    ring.read_expect(REG_ID, ID_VALUE, "ID during a core reset");
    scratch_round();

    // RING_STATUS may still read 1 for the access that starts at the release
    @(negedge core_clk);
    core_rst_n = 1;
    ring.read_value(REG_RING_STATUS, "RING_STATUS", value);
    if (value !== 1 && value !== 0)
      fail("ring", $sformatf("RING_STATUS reads %h right after a core reset", value));
    ring.read_expect(REG_RING_STATUS, 0, "RING_STATUS after a core reset");
    check_core_defaults();

    // Counters running
    driver.enable = 1;
    wait_for_case();
    check_registers(1);
    ring.write_expect(REG_CONTROL, 3, "CONTROL");
    ring.read_expect(REG_CONTROL, 1, "CONTROL after a clear");
    ring.read_expect(REG_ROWS, 0, "ROWS after a clear");
    ring.read_expect(REG_NONZEROS, 0, "NONZEROS after a clear");
    ring.read_expect(REG_STALLS, 0, "STALLS after a clear");
    ring.read_expect(REG_STORED, 0, "STORED after a clear");
    ring.read_expect(REG_MISSES, 0, "MISSES after a clear");
    ring.write_expect(REG_CONTROL, 2, "CONTROL");
    ring.read_expect(REG_CONTROL, 0, "CONTROL");
    ring.write_expect(REG_CONTROL, 1, "CONTROL");

    // Sticky status from a stray response
    fabric.stray_armed = 1;
    while (fabric.stray_sent == 0)
      @(posedge core_clk);
    fabric.stray_armed = 0;
    ring.read_expect(REG_STATUS, status_expected | 4, "STATUS after a stray response");
    ring.write_expect(REG_STATUS, 0, "STATUS");
    ring.read_expect(REG_STATUS, status_expected | 4, "STATUS after writing 0 to bit 2");
    ring.write_expect(REG_STATUS, 7, "STATUS");
    ring.read_expect(REG_STATUS, 0, "STATUS after writing 1s");

    // Resets across the crossing
    driver.enable = 0;
    core_reset_sweep();
    driver.enable = 1;
    wait_for_case();
    ring_reset_sweep();
    ring_reset_with_bytes();
    check_registers(1);
    check_prompt_accesses(0);

    // Both resets across the crossing, only on request
    if (joint_sweep) begin
      joint_reset_sweep();
      wait_for_case();
      check_registers(1);
      check_prompt_accesses(0);
    end
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  bit ring_pause       = 0;
  bit ring_stop        = 0;
  bit ring_idle        = 0;
  int ring_reset_count = 0;

  always @(negedge ring_rst_n)
    ring_reset_count++;

  // Ring traffic beside the rows. An access lost to a ring reset is followed
  // by the next one as soon as the reset ends.
  task automatic ring_background();
    logic [31:0] scratch;
    logic [31:0] value;
    int          status;
    bit          lost;
    int          resets_before;
    int          ring_resets_seen;
    scratch = 0;
    ring_resets_seen = ring_reset_count;
    while (!ring_stop) begin
      if (ring_reset_count != ring_resets_seen) begin
        scratch = 0;
        ring_resets_seen = ring_reset_count;
      end
      if (ring_pause) begin
        ring_idle = 1;
        @(negedge ring_clk);
        continue;
      end
      ring_idle = 0;
      resets_before = core_reset_count;
      case (random_range(STREAM_BENCH, 0, 2))
        0: begin
          value = random_word(STREAM_BENCH);
          ring.access(1, REG_SCRATCH, value, status, value, lost);
          if (!lost && status == 0)
            scratch = value;
        end
        1: begin
          ring.access(0, REG_SCRATCH, 0, status, value, lost);
          if (!lost && (status != 0 || value !== scratch))
            fail("resets", $sformatf("SCRATCH read gives status %0d value %h, expected %h", status, value, scratch));
        end
        default: begin
          ring.access(0, REG_CONTROL, 0, status, value, lost);
          if (!lost && !(status == 0 && value == 1)
              && !(status == 1 && (core_reset_count != resets_before || !core_rst_n)))
            fail("resets", $sformatf("CONTROL read gives status %0d value %h", status, value));
        end
      endcase
      if (lost)
        wait (ring_rst_n);
    end
    ring_idle = 1;
  endtask

  task automatic quiet_ring();
    ring_pause = 1;
    @(negedge ring_clk);
    while (!ring_idle)
      @(negedge ring_clk);
  endtask

  // The fabric holds its answers until the tile stops sending requests, so
  // that the core reset finds the miss table full. Answers that stored
  // groups have not taken yet hold entries too, so fewer than 16 requests
  // may be open.
  task automatic fill_misses();
    longint settled;
    int     open;
    int     row;
    fabric.hold_answers = 1;
    open    = fabric.open_count;
    settled = cycle;
    while (open < 16 && cycle - settled < 1000) begin
      @(posedge core_clk);
      if (fabric.open_count != open) begin
        open    = fabric.open_count;
        settled = cycle;
      end
    end
    @(negedge core_clk);
    reset_misses  = fabric.open_count;
    row           = driver.header_index - 1;
    reset_mid_row = row >= 0 && driver.beat_index <= driver.last_beat(row);
  endtask

  task automatic run_resets();
    int status;
    fork
      ring_background();
      begin
        // Core reset alone, then the case starts over
        wait_for_headers(random_range(STREAM_BENCH, header_total / 4, header_total / 2));
        quiet_ring();
        fill_misses();
        pulse_resets(1, 0);
        fabric.hold_answers = 0;
        ring.read_after_core_reset(REG_CONTROL, 1, "CONTROL", status);
        ring_pause = 0;

        // Both resets
        wait_for_headers(random_range(STREAM_BENCH, header_total / 4, header_total / 2));
        quiet_ring();
        pulse_resets(1, 1);
        ring.read_expect(REG_SCRATCH, 0, "SCRATCH right after both resets");
        ring.read_expect(REG_CONTROL, 1, "CONTROL right after both resets");
        ring_pause = 0;

        // Ring reset alone, rows carry on
        wait_for_headers(random_range(STREAM_BENCH, header_total / 4, header_total / 2));
        @(negedge core_clk);
        hold_ring_reset();
        wait_for_case();
        ring_stop = 1;
        wait (ring_idle);
        check_registers(1);
        check_prompt_accesses(1);
      end
    join
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit clocks_running = 0;

  initial begin
    wait (clocks_running);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_running);
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    int phase_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    case_name = test_name;
    if (test_name == "ring" || test_name == "resets")
      case_name = "reset";
    void'($value$plusargs("case=%s", case_name));
    joint_sweep = $test$plusargs("joint_sweep");
    if (joint_sweep && test_name != "ring")
      fail("bench", $sformatf("+joint_sweep runs with test=ring only, not test=%s", test_name));
    random_start(STREAM_BENCH, seed);
    core_reset_cycles = int'($ceil(RESET_NS / period_ns));

    // Ring phase never on a core edge, so neither clock sees the other's
    // edge in the same time step.
    phase_ps = random_range(STREAM_BENCH, 1, 9999);
    while (phase_ps % 625 == 0)
      phase_ps++;
    ring_phase_ns = phase_ps / 1000.0;

    load_case();
    $display("BENCH test %s case %s seed %0d: %0d rows, %0d beats, %0d misses, ring phase %.3f ns",
             test_name, case_name, seed, header_total, beat_total, request_total, ring_phase_ns);

    // Partner settings
    driver.configure(0, 8, seed);
    sink.configure(100, 0, seed);
    fabric.configure(1, 3, 100, seed);
    ring.configure(0, seed);
    case (test_name)
      "workload", "latency", "strides": ;
      "basic", "collide": begin
        driver.configure(30, 8, seed);
        sink.configure(70, 0, seed);
        fabric.configure(1, 20, 70, seed);
      end
      "short", "numerics": begin
        driver.configure(15, 8, seed);
        sink.configure(85, 0, seed);
        fabric.configure(1, 12, 80, seed);
      end
      "replay": begin
        driver.configure(15, 8, seed);
        sink.configure(85, 0, seed);
        fabric.configure(1, 12, 80, seed);
        fabric.configure_slow(SLOW_PERCENT, 100, 300, 1);
        stored_floor = STORED_FLOOR;
      end
      "misses": begin
        driver.configure(10, 8, seed);
        sink.configure(90, 0, seed);
        fabric.configure(1, 60, 50, seed);
      end
      "restart": begin
        driver.configure(10, 8, seed);
        sink.configure(90, RESTART_HOLD, seed);
        fabric.configure(1, 8, 90, seed);
      end
      "errors": begin
        driver.configure(20, 8, seed);
        sink.configure(80, 0, seed);
        fabric.configure(1, 20, 80, seed);
        fabric.echo_percent = 25;
        fabric.stray_armed  = 1;
      end
      "ring": begin
        driver.configure(20, 8, seed);
        sink.configure(80, 0, seed);
        fabric.configure(1, 20, 80, seed);
        driver.enable = 0;
      end
      "resets": begin
        driver.configure(20, 0, seed);
        sink.configure(80, 0, seed);
        fabric.configure(1, 20, 80, seed);
      end
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "latency")
      plan_latency();
    case (test_name)
      "workload": required = '{"S3", "S4"};
      "strides":  required = '{"T4"};
      "replay":   required = '{"R2", "R4", "long_row"};
      "restart":  required = '{"R8", "S1", "S2"};
      "short":    required = '{"S1"};
      "ring":     required = '{"R7"};
      "resets":   required = '{"R6"};
      default:    ;
    endcase
    cycle_limit = 400000 + 60 * (longint'(header_total) + longint'(beat_total)) * ((test_name == "ring" || test_name == "resets") ? 4 : 1);

    clocks_running = 1;

    // Power-on reset at the minimum length. Both resets start high for a
    // moment so that their asynchronous assertion sees an edge in every
    // simulator, two-state or four-state.
    #(POWER_ON_NS);
    core_rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    ring_rst_n = 1;

    case (test_name)
      "workload": run_workload();
      "strides":  run_strides();
      "latency":  run_latency();
      "errors":   run_errors();
      "ring":     run_ring();
      "resets":   run_resets();
      default:    run_traffic();
    endcase
    check_review_cases();
    print_summary();
    finish_run();
  end

endmodule
