// ============================================================================
// trsv_reuse_tb.sv : revision 1.3 testbench of CONTROL reuse_off
// ============================================================================

`timescale 1ns/1ps

module trsv_reuse_tb;

  import trsv_tb_pkg::*;

  // ==========================================================================
  // Registers and limits
  // ==========================================================================

  localparam logic [7:0]  REG_CONTROL  = 8'h10;
  localparam logic [7:0]  REG_STATUS   = 8'h11;
  localparam logic [7:0]  REG_ROWS     = 8'h20;
  localparam logic [7:0]  REG_NONZEROS = 8'h21;
  localparam logic [7:0]  REG_MISSES   = 8'h24;

  localparam logic [31:0] COUNTERS_RUN = 32'h1;
  localparam logic [31:0] CLEAR        = 32'h2;
  localparam logic [31:0] REUSE_OFF    = 32'h4;

  localparam real         RESET_NS       = 40.0;
  localparam real         POWER_ON_NS    = 0.1;
  localparam real         RING_PERIOD_NS = 10.0;
  localparam int          EFFECT_CYCLES  = 8;
  localparam longint      IDLE_LIMIT     = 20000;
  localparam int          LANES          = 4;
  localparam int          BANKS          = 8;
  localparam int          CACHE_ROWS     = 2048;

  // Strides case
  localparam int          LEAD_BEATS     = 192;
  localparam int          REUSE_PHASES   = 25;
  localparam int          MAX_PHASES     = 64;
  localparam int          PASSES         = 3;
  localparam int          TEST_MODE_PASS = 2;
  localparam real         BOUND_MARGIN   = 0.5;

  // The 18 points of the strides table in the tile specification (7.4),
  // and those whose figure with reuse there stands more than BOUND_MARGIN
  // above the phase bound. Only the latter can show a fall and a recovery.
  localparam int          TABLE_POINTS [18] = '{4, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24};
  localparam int          RECOVERING   [15] = '{4, 8, 9, 10, 12, 13, 14, 15, 17, 18, 19, 20, 21, 22, 23};

  // Phases of the test-mode pass that run with test_mode high
  localparam int          TEST_MODE_PHASES [2] = '{21, 23};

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
  // Kept-word probe
  // ==========================================================================

  // An entry taken into a lane's operand buffer with its operand resolved
  // from one of the lane's kept words. The other counts only explain the
  // figures: entries resolved by another entry's returning word, and lane
  // grants merged into one bank read.
  logic [LANES-1:0] kept_take;
  logic [LANES-1:0] entry_take;
  logic [LANES-1:0] return_take;
  int               shared_entries [LANES];
  logic [1:0]       grant          [LANES];
  logic [2:0]       grant_bank     [LANES][2];

  for (genvar k = 0; k < LANES; k++) begin : g_probe
    assign entry_take[k]     = dut.u_fetch.g_lane[k].u_buffer.in_take;
    assign kept_take[k]      = dut.u_fetch.g_lane[k].u_buffer.in_take
                             & dut.u_fetch.g_lane[k].u_buffer.in_reused
                             & (dut.u_fetch.g_lane[k].u_buffer.in_kept_hit != '0);
    assign return_take[k]    = dut.u_fetch.g_lane[k].u_buffer.in_take
                             & dut.u_fetch.g_lane[k].u_buffer.in_reused
                             & (dut.u_fetch.g_lane[k].u_buffer.in_kept_hit == '0);
    assign shared_entries[k] = $countones(dut.u_fetch.g_lane[k].u_buffer.reuse);
    assign grant[k]          = dut.u_fetch.g_lane[k].u_buffer.candidate_grant;
    assign grant_bank[k][0]  = dut.u_fetch.g_lane[k].u_buffer.candidate_bank[0];
    assign grant_bank[k][1]  = dut.u_fetch.g_lane[k].u_buffer.candidate_bank[1];
  end

  // A counting window opens once a CONTROL write has taken effect and
  // closes before the next write or test_mode change.
  bit     window_open = 0;
  bit     window_off  = 0;
  string  window_name = "";
  longint window_kept    [LANES];
  longint window_entries [LANES];
  longint window_shared;
  longint window_merged;
  longint closed_kept    [LANES];
  longint closed_shared;
  longint closed_merged;
  longint total_kept     [LANES] = '{default: 0};
  bit     control_off = 0;

  always @(posedge core_clk) begin
    if (window_open && core_rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        if ($isunknown({kept_take[k], entry_take[k]}))
          fail("probe", $sformatf("lane %0d kept-word probe is unknown in %s", k, window_name));
        if (kept_take[k] === 1'b1)
          window_kept[k]++;
        if (entry_take[k] === 1'b1)
          window_entries[k]++;
        if (return_take[k] === 1'b1)
          window_shared++;
        window_shared += shared_entries[k];
      end
      count_grants();
    end
  end

  function automatic void count_grants();
    bit [BANKS-1:0] banks;
    banks = '0;
    for (int k = 0; k < LANES; k++)
      for (int j = 0; j < 2; j++)
        if (grant[k][j] === 1'b1) begin
          if (banks[grant_bank[k][j]])
            window_merged++;
          banks[grant_bank[k][j]] = 1'b1;
        end
  endfunction

  function automatic void open_window(input string name);
    window_name = name;
    window_off  = control_off & !test_mode;
    for (int k = 0; k < LANES; k++) begin
      window_kept[k]    = 0;
      window_entries[k] = 0;
    end
    window_shared = 0;
    window_merged = 0;
    window_open   = 1;
  endfunction

  // While the effective value is 1 no lane may serve an operand from a kept
  // word.
  function automatic void close_window();
    if (!window_open)
      return;
    window_open   = 0;
    closed_shared = window_shared;
    closed_merged = window_merged;
    for (int k = 0; k < LANES; k++) begin
      closed_kept[k] = window_kept[k];
      total_kept[k] += window_kept[k];
      if (window_off && window_kept[k] != 0)
        fail("probe", $sformatf("%s: lane %0d served %0d of %0d entries from kept words with reuse_off in effect",
                                window_name, k, window_kept[k], window_entries[k]));
    end
  endfunction

  // ==========================================================================
  // CONTROL writes
  // ==========================================================================

  // The window of the new value opens EFFECT_CYCLES ring_clk edges after the
  // edge that takes the command's last byte.
  task automatic write_control(input logic [31:0] value, input string name);
    close_window();
    ring.bytes_sent = 0;
    fork
      ring.write_expect(REG_CONTROL, value, "CONTROL");
      begin
        wait (ring.bytes_sent == FRAME_BYTES);
        repeat (EFFECT_CYCLES) @(posedge ring_clk);
        control_off = (value & REUSE_OFF) != 0;
        open_window(name);
      end
    join
  endtask

  function automatic logic [31:0] control_word(input bit off);
    return COUNTERS_RUN | (off ? REUSE_OFF : 32'h0);
  endfunction

  // ==========================================================================
  // Case settings
  // ==========================================================================

  string       test_name = "strides";
  string       case_name;
  int unsigned seed      = 1;

  logic [31:0] config_word [MAX_CONFIG];
  int          header_total;
  int          beat_total;
  int          memory_total;
  int          request_total;
  int          status_expected;
  int          phase_total;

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
    if (header_total == 0)
      fail("bench", $sformatf("case %s has no headers", case_name));
    if (phase_total > MAX_PHASES)
      fail("bench", $sformatf("case %s has %0d phases, the bench holds %0d", case_name, phase_total, MAX_PHASES));
    driver.load(case_name, header_total, beat_total);
    sink.load(case_name, header_total);
    fabric.load(case_name, memory_total, request_total);
  endtask

  function automatic int phase_first(input int phase);
    return int'(config_word[7 + 2 * phase]);
  endfunction

  function automatic int phase_last(input int phase);
    return int'(config_word[8 + 2 * phase]);
  endfunction

  function automatic int phase_stride(input int phase);
    return int'(config_word[7 + 2 * phase_total + phase]);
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
        || ring_in_valid || ring_out_valid || !core_rst_n || !ring_rst_n)
      last_progress = cycle;
    if (cycle - last_progress > IDLE_LIMIT || (cycle_limit > 0 && cycle > cycle_limit)) begin
      fail("watchdog", $sformatf("stopped at cycle %0d: headers %0d/%0d beats %0d/%0d solutions %0d/%0d misses open %0d",
                                 cycle, driver.header_index, header_total, driver.beat_index, beat_total,
                                 sink.received, header_total, fabric.open_count));
      finish_run();
    end
  end

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  // ==========================================================================
  // Resets and the end of a case
  // ==========================================================================

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (core_reset_cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic hold_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 0;
    #(RESET_NS);
    ring_rst_n = 1;
  endtask

  function automatic bit case_done();
    return sink.received == header_total && driver.finished() && fabric.idle()
           && fabric.request_count == request_total;
  endfunction

  task automatic wait_for_case();
    while (!case_done())
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);
  endtask

  // Counters against the bench's own counts after a case
  task automatic check_counters(input bit counting);
    ring.read_expect(REG_STATUS, status_expected, "STATUS");
    ring.read_expect(REG_ROWS, counting ? sink.received : 0, "ROWS");
    ring.read_expect(REG_NONZEROS, counting ? 32'(driver.nonzeros_accepted) : 0, "NONZEROS");
    ring.read_expect(REG_MISSES, counting ? fabric.request_count : 0, "MISSES");
  endtask

  // ==========================================================================
  // Register read-back
  // ==========================================================================

  task automatic run_registers();
    int status;

    // Reset value and every pattern of bits 2:0
    driver.enable = 0;
    ring.read_expect(REG_CONTROL, COUNTERS_RUN, "CONTROL after power-on reset");
    for (int pattern = 0; pattern < 8; pattern++) begin
      ring.write_expect(REG_CONTROL, pattern, "CONTROL");
      ring.read_expect(REG_CONTROL, pattern & ~CLEAR, $sformatf("CONTROL after a write of %0d", pattern));
    end
    for (int pattern = 7; pattern >= 0; pattern--) begin
      ring.write_expect(REG_CONTROL, pattern, "CONTROL");
      ring.read_expect(REG_CONTROL, pattern & ~CLEAR, $sformatf("CONTROL after a write of %0d", pattern));
    end

    // A ring reset leaves the core-side bit, a core reset clears it
    ring.write_expect(REG_CONTROL, COUNTERS_RUN | REUSE_OFF, "CONTROL");
    hold_ring_reset();
    ring.read_expect(REG_CONTROL, COUNTERS_RUN | REUSE_OFF, "CONTROL after a ring reset");
    pulse_core_reset();
    ring.read_after_core_reset(REG_CONTROL, COUNTERS_RUN, "CONTROL after a core reset", status);

    // Counters run and clear with the bit set
    ring.write_expect(REG_CONTROL, COUNTERS_RUN | REUSE_OFF, "CONTROL");
    driver.enable = 1;
    wait_for_case();
    check_counters(1);
    ring.write_expect(REG_CONTROL, COUNTERS_RUN | CLEAR | REUSE_OFF, "CONTROL");
    ring.read_expect(REG_CONTROL, COUNTERS_RUN | REUSE_OFF, "CONTROL after a clear");
    ring.read_expect(REG_ROWS, 0, "ROWS after a clear");
    ring.read_expect(REG_NONZEROS, 0, "NONZEROS after a clear");

    // Counters stopped with the bit set, over the case once more
    driver.enable = 0;
    pulse_core_reset();
    ring.read_after_core_reset(REG_CONTROL, COUNTERS_RUN, "CONTROL after a core reset", status);
    ring.write_expect(REG_CONTROL, REUSE_OFF, "CONTROL");
    ring.read_expect(REG_CONTROL, REUSE_OFF, "CONTROL");
    driver.enable = 1;
    wait_for_case();
    check_counters(0);
    ring.write_expect(REG_CONTROL, CLEAR | REUSE_OFF, "CONTROL");
    ring.read_expect(REG_CONTROL, REUSE_OFF, "CONTROL after a clear");
    ring.write_expect(REG_CONTROL, COUNTERS_RUN, "CONTROL");
    ring.read_expect(REG_CONTROL, COUNTERS_RUN, "CONTROL");
  endtask

  // ==========================================================================
  // Writes in mid-traffic
  // ==========================================================================

  // With toggle set, bit 2 flips at random times while rows run. Otherwise it
  // is written 1 before the first row and held.
  task automatic run_traffic(input bit toggle);
    bit done;
    int writes;
    writes = 0;
    driver.enable = 0;
    write_control(control_word(1), "whole case");
    driver.enable = 1;
    done = 0;
    fork
      begin
        wait_for_case();
        done = 1;
      end
      while (toggle && !done) begin
        repeat (random_range(STREAM_BENCH, 20, 600)) @(negedge core_clk);
        if (!done) begin
          write_control(control_word(!control_off), $sformatf("write %0d", writes));
          writes++;
        end
      end
    join
    close_window();
    check_counters(1);
    $display("TRAFFIC case %s: %0d rows checked, %0d writes of bit 2 in flight, kept-word entries by lane %0d %0d %0d %0d",
             case_name, sink.checked_total, writes, total_kept[0], total_kept[1], total_kept[2], total_kept[3]);
  endtask

  // ==========================================================================
  // Strides phases
  // ==========================================================================

  real    phase_bound  [MAX_PHASES];
  real    figure       [PASSES][MAX_PHASES];
  bit     phase_off    [PASSES][MAX_PHASES];
  bit     phase_test   [PASSES][MAX_PHASES];
  longint phase_kept   [PASSES][MAX_PHASES][LANES];
  longint phase_shared [PASSES][MAX_PHASES];
  longint phase_merged [PASSES][MAX_PHASES];

  // Bank of a cache word, (c[3:1] + c[8:6]) mod 8 for c = 2 x word
  function automatic int bank_of(input int word);
    return (word + (word >> 5)) % BANKS;
  endfunction

  // A phase takes at least one cycle a beat and one cycle a word read from
  // its busiest bank, with the words of each row counted once.
  function automatic void compute_bounds();
    longint nonzeros [MAX_PHASES];
    int     reads    [MAX_PHASES][BANKS];
    int     words    [64];
    int     word_count;
    int     phase;
    int     beat;
    int     word;
    int     busiest;
    int     cycles;
    bit     seen;
    for (int index = 0; index < phase_total; index++) begin
      nonzeros[index] = 0;
      for (int bank = 0; bank < BANKS; bank++)
        reads[index][bank] = 0;
    end
    for (int header = 0; header < header_total; header++) begin
      if (driver.count_of(header) == 0)
        continue;
      beat  = driver.start_half[header] / 2;
      phase = -1;
      for (int index = 0; index < phase_total; index++)
        if (beat >= phase_first(index) && beat <= phase_last(index))
          phase = index;
      if (phase < 0)
        continue;
      word_count = 0;
      for (int index = 0; index < driver.count_of(header); index++) begin
        beat = (2 * driver.start_half[header] + index) / 4;
        if (beat > phase_last(phase))
          continue;
        nonzeros[phase]++;
        word = (driver.column_of(header, index) % CACHE_ROWS) >> 1;
        seen = 0;
        for (int other = 0; other < word_count; other++)
          if (words[other] == word)
            seen = 1;
        if (!seen && word_count < 64) begin
          words[word_count] = word;
          word_count++;
          reads[phase][bank_of(word)]++;
        end
      end
    end
    for (int index = 0; index < phase_total; index++) begin
      busiest = 0;
      for (int bank = 0; bank < BANKS; bank++)
        if (reads[index][bank] > busiest)
          busiest = reads[index][bank];
      cycles = phase_last(index) - phase_first(index) + 1;
      if (busiest > cycles)
        cycles = busiest;
      phase_bound[index] = 100.0 * real'(nonzeros[index]) / (4.0 * real'(cycles));
    end
  endfunction

  // Same measure as the locked testbench: nonzeros of the phase over four
  // times the cycles from its first to its last beat transfer
  function automatic real measure_phase(input int phase);
    longint nonzeros;
    longint cycles;
    nonzeros = 0;
    for (int beat = phase_first(phase); beat <= phase_last(phase); beat++)
      nonzeros += longint'(driver.beat_used[beat]);
    cycles = driver.beat_edge[phase_last(phase)] - driver.beat_edge[phase_first(phase)] + 1;
    return 100.0 * real'(nonzeros) / (4.0 * real'(cycles));
  endfunction

  function automatic int phase_row_length(input int phase);
    for (int header = 0; header < header_total; header++)
      if (driver.count_of(header) > 0 && driver.start_half[header] / 2 == phase_first(phase))
        return driver.count_of(header);
    return 0;
  endfunction

  function automatic bit recovering(input int phase);
    foreach (RECOVERING[index])
      if (RECOVERING[index] == phase)
        return 1;
    return 0;
  endfunction

  function automatic bit table_point(input int phase);
    foreach (TABLE_POINTS[index])
      if (TABLE_POINTS[index] == phase)
        return 1;
    return 0;
  endfunction

  function automatic bit test_mode_phase(input int phase);
    foreach (TEST_MODE_PHASES[index])
      if (TEST_MODE_PHASES[index] == phase)
        return 1;
    return 0;
  endfunction

  // Passes 0 and 1 alternate the bit phase by phase in opposite order, so
  // that every phase runs once at each value and each 0 follows a 1. Pass 2
  // holds the bit at 1 and raises test_mode in a few phases.
  function automatic bit planned_off(input int pass, input int phase);
    case (pass)
      0:       return phase % 2 == 0;
      1:       return phase % 2 == 1;
      default: return 1;
    endcase
  endfunction

  function automatic bit planned_test(input int pass, input int phase);
    return pass == TEST_MODE_PASS && test_mode_phase(phase);
  endfunction

  function automatic void store_window(input int pass, input int phase);
    for (int k = 0; k < LANES; k++)
      phase_kept[pass][phase][k] = closed_kept[k];
    phase_shared[pass][phase] = closed_shared;
    phase_merged[pass][phase] = closed_merged;
  endfunction

  // Each phase's write is made as the first of its lead beats is taken. The
  // lead fills the lane FIFOs, so the write takes effect before the reads
  // of the first measured beat.
  task automatic run_strides_pass(input int pass);
    for (int phase = 0; phase < phase_total; phase++) begin
      while (driver.beat_index < phase_first(phase) - LEAD_BEATS)
        @(posedge core_clk);

      if (planned_test(pass, phase) != test_mode) begin
        close_window();
        @(negedge core_clk);
        test_mode = planned_test(pass, phase);
      end
      phase_off[pass][phase]  = planned_off(pass, phase);
      phase_test[pass][phase] = test_mode;
      write_control(control_word(phase_off[pass][phase]), $sformatf("pass %0d phase %0d", pass, phase));
      if (phase > 0)
        store_window(pass, phase - 1);
      if (test_mode)
        ring.read_expect(REG_CONTROL, control_word(1), "CONTROL with test_mode high");
    end

    wait_for_case();
    close_window();
    store_window(pass, phase_total - 1);
    if (test_mode) begin
      @(negedge core_clk);
      test_mode = 0;
    end
    check_counters(1);
    for (int phase = 0; phase < phase_total; phase++)
      figure[pass][phase] = measure_phase(phase);
  endtask

  function automatic string kept_text(input int pass, input int phase);
    return $sformatf("kept %0d %0d %0d %0d shared %0d merged %0d",
                     phase_kept[pass][phase][0], phase_kept[pass][phase][1],
                     phase_kept[pass][phase][2], phase_kept[pass][phase][3],
                     phase_shared[pass][phase], phase_merged[pass][phase]);
  endfunction

  // Phases whose fall is a listed miss, from +listed_fall=N,N
  bit listed_fall [int];

  function automatic void read_listed_fall();
    string text;
    int    value;
    int    digits;
    if (!$value$plusargs("listed_fall=%s", text))
      return;
    value  = 0;
    digits = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index < text.len() && text[index] >= "0" && text[index] <= "9") begin
        value = 10 * value + (text[index] - "0");
        digits++;
      end else if (digits > 0) begin
        listed_fall[value] = 1;
        value  = 0;
        digits = 0;
      end
    end
  endfunction

  task automatic judge_strides();
    int on_pass;
    int off_pass;
    int phase;
    for (phase = 0; phase < phase_total; phase++) begin
      on_pass  = phase_off[0][phase] ? 1 : 0;
      off_pass = 1 - on_pass;
      $display("PHASE %0d stride %0d rows of %0d bound %.2f %% | reuse_off 0: %.2f %% %s | reuse_off 1: %.2f %% %s",
               phase, phase_stride(phase), phase_row_length(phase), phase_bound[phase],
               figure[on_pass][phase], kept_text(on_pass, phase),
               figure[off_pass][phase], kept_text(off_pass, phase));

      // Down to the bound with the bit at 1 and test_mode low. A listed
      // phase is reported as a miss, and fails once it no longer misses.
      for (int pass = 0; pass < PASSES; pass++)
        if (phase_off[pass][phase] && !phase_test[pass][phase]) begin
          if (figure[pass][phase] > phase_bound[phase] + BOUND_MARGIN && listed_fall.exists(phase))
            $display("BENCH MISS fall: pass %0d phase %0d (stride %0d, rows of %0d) measures %.2f %% with reuse_off 1, %.2f above its bound %.2f %%, listed",
                     pass, phase, phase_stride(phase), phase_row_length(phase), figure[pass][phase],
                     figure[pass][phase] - phase_bound[phase], phase_bound[phase]);
          else if (figure[pass][phase] > phase_bound[phase] + BOUND_MARGIN)
            fail("fall", $sformatf("pass %0d phase %0d (stride %0d, rows of %0d) measures %.2f %% with reuse_off 1, %.2f above its bound %.2f %%",
                                   pass, phase, phase_stride(phase), phase_row_length(phase), figure[pass][phase],
                                   figure[pass][phase] - phase_bound[phase], phase_bound[phase]));
          else if (listed_fall.exists(phase))
            fail("listed", $sformatf("pass %0d phase %0d is listed as a miss but measures %.2f %%, within %.1f of its bound %.2f %%",
                                     pass, phase, figure[pass][phase], BOUND_MARGIN, phase_bound[phase]));
        end

      // Back above it after the write of 0
      if (recovering(phase) && figure[on_pass][phase] <= phase_bound[phase] + BOUND_MARGIN)
        fail("recovery", $sformatf("phase %0d (stride %0d) measures %.2f %% after a write of 0, not above its bound %.2f %% by more than %.1f",
                                   phase, phase_stride(phase), figure[on_pass][phase], phase_bound[phase], BOUND_MARGIN));

      // Every lane serves from kept words at 0
      if (table_point(phase))
        for (int k = 0; k < LANES; k++)
          if (phase_kept[on_pass][phase][k] == 0)
            fail("lanes", $sformatf("phase %0d (stride %0d) with reuse_off 0: lane %0d served no entry from kept words",
                                    phase, phase_stride(phase), k));
    end

    // test_mode forces the effective value to 0
    foreach (TEST_MODE_PHASES[index]) begin
      phase = TEST_MODE_PHASES[index];
      $display("TEST_MODE phase %0d stride %0d rows of %0d bound %.2f %% | reuse_off 1, test_mode 1: %.2f %% %s",
               phase, phase_stride(phase), phase_row_length(phase), phase_bound[phase],
               figure[TEST_MODE_PASS][phase], kept_text(TEST_MODE_PASS, phase));
      for (int k = 0; k < LANES; k++)
        if (phase_kept[TEST_MODE_PASS][phase][k] == 0)
          fail("test_mode", $sformatf("phase %0d: lane %0d served no entry from kept words with test_mode high", phase, k));
      if (figure[TEST_MODE_PASS][phase] <= phase_bound[phase] + BOUND_MARGIN)
        fail("test_mode", $sformatf("phase %0d measures %.2f %% with test_mode high, not above its bound %.2f %%",
                                    phase, figure[TEST_MODE_PASS][phase], phase_bound[phase]));
    end
  endtask

  task automatic run_strides();
    int status;
    if (phase_total < REUSE_PHASES)
      fail("strides", $sformatf("case %s has %0d phases, expected at least %0d", case_name, phase_total, REUSE_PHASES));
    compute_bounds();
    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass > 0) begin
        pulse_core_reset();
        ring.read_after_core_reset(REG_CONTROL, COUNTERS_RUN, "CONTROL after a core reset", status);
      end
      run_strides_pass(pass);
    end
    judge_strides();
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
    case (test_name)
      "registers":           case_name = "short";
      "steady", "toggle":    case_name = "collide";
      default:               case_name = "strides";
    endcase
    void'($value$plusargs("case=%s", case_name));
    read_listed_fall();
    random_start(STREAM_BENCH, seed);
    core_reset_cycles = int'($ceil(RESET_NS / period_ns));

    // Ring phase never on a core edge
    phase_ps = random_range(STREAM_BENCH, 1, 9999);
    while (phase_ps % 625 == 0)
      phase_ps++;
    ring_phase_ns = phase_ps / 1000.0;

    load_case();
    $display("BENCH test %s case %s seed %0d: %0d rows, %0d beats, %0d misses, ring phase %.3f ns",
             test_name, case_name, seed, header_total, beat_total, request_total, ring_phase_ns);

    // Partner settings of the locked testbench for the same case
    driver.configure(0, 8, seed);
    sink.configure(100, 0, seed);
    fabric.configure(1, 3, 100, seed);
    ring.configure(0, seed);
    case (test_name)
      "strides": ;
      "registers": begin
        driver.configure(15, 8, seed);
        sink.configure(85, 0, seed);
        fabric.configure(1, 12, 80, seed);
      end
      "steady", "toggle": begin
        driver.configure(30, 8, seed);
        sink.configure(70, 0, seed);
        fabric.configure(1, 20, 70, seed);
      end
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    cycle_limit = 400000 + 60 * (longint'(header_total) + longint'(beat_total)) * PASSES;

    clocks_running = 1;

    // Power-on reset at the minimum length
    #(POWER_ON_NS);
    core_rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    ring_rst_n = 1;

    case (test_name)
      "registers": run_registers();
      "steady":    run_traffic(0);
      "toggle":    run_traffic(1);
      "strides":   run_strides();
      default:     ;
    endcase
    $display("SUMMARY test %s case %s seed %0d: rows checked %0d, ring accesses %0d, kept-word entries by lane %0d %0d %0d %0d",
             test_name, case_name, seed, sink.checked_total, ring.accesses,
             total_kept[0], total_kept[1], total_kept[2], total_kept[3]);
    finish_run();
  end

endmodule
