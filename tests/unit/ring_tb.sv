// ============================================================================
// ring_tb.sv : unit bench of ring, crossing and core registers
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

  localparam int      ACCESS_TIMEOUT = 200;
  localparam realtime RESET_LENGTH   = 40.0;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h01;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CONTROL     = 8'h10;
  localparam logic [7:0] ADDR_STATUS      = 8'h11;
  localparam logic [7:0] ADDR_WINDOW      = 8'h12;
  localparam logic [7:0] ADDR_ROWS        = 8'h20;
  localparam logic [7:0] ADDR_MISSES      = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h5452_5356;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic ring_clk       = 1'b0;
  logic core_clk       = 1'b0;
  logic ring_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic ring_rst_n;
  logic core_rst_n;

  int unsigned seed;
  int unsigned core_phase_ps;
  bit          core_clock_held = 1'b0;
  bit          measure_mode;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    measure_mode = $test$plusargs("measure");
    void'($urandom(seed));
    core_phase_ps = $urandom_range(1249, 0);
    $timeformat(-9, 3, " ns", 0);
    $display("seed %0d, core_clk phase %0d ps", seed, core_phase_ps);
    fork
      forever #5.0 ring_clk = ~ring_clk;
      begin
        #(core_phase_ps * 0.001);
        forever begin
          #0.625;
          if (!core_clock_held || core_clk) begin
            core_clk = ~core_clk;
          end
        end
      end
    join_none
  end

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = 8'h00;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;
  logic        core_in_reset;

  logic        core_access;
  logic        core_write;
  logic [7:0]  core_address;
  logic [31:0] core_write_data;
  logic [31:0] core_read_data;

  logic        ev_rows_retired = 1'b0;
  logic [2:0]  ev_nonzeros     = 3'd0;
  logic        ev_stall        = 1'b0;
  logic [1:0]  ev_stored       = 2'd0;
  logic        ev_misses       = 1'b0;
  logic        err_column      = 1'b0;
  logic        err_miss_echo   = 1'b0;
  logic        err_miss_stray  = 1'b0;
  logic [31:0] window_start    = 32'd0;

  trsv_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_status     (access_status),
    .access_read_data  (access_read_data),
    .core_in_reset     (core_in_reset)
  );

  cdc_handshake u_cdc (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .request         (access_request),
    .write           (access_write),
    .address         (access_address),
    .write_data      (access_write_data),
    .done            (access_done),
    .status          (access_status),
    .read_data       (access_read_data),
    .core_in_reset   (core_in_reset),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_access     (core_access),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_read_data  (core_read_data)
  );

  trsv_csr u_csr (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .access          (core_access),
    .write           (core_write),
    .address         (core_address),
    .write_data      (core_write_data),
    .read_data       (core_read_data),
    .ev_rows_retired (ev_rows_retired),
    .ev_nonzeros     (ev_nonzeros),
    .ev_stall        (ev_stall),
    .ev_stored       (ev_stored),
    .ev_misses       (ev_misses),
    .err_column      (err_column),
    .err_miss_echo   (err_miss_echo),
    .err_miss_stray  (err_miss_stray),
    .window_start    (window_start)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    errors = 0;
  bit    quiet  = 1'b0;
  string first_message;

  task automatic fail(input string message);
    if (errors == 0) begin
      first_message = message;
    end
    errors++;
    if (!quiet) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Ring byte monitor
  // ==========================================================================

  // Entries are {ring cycle, byte}
  int          ring_cycle = 0;
  logic [39:0] in_queue[$];
  logic [39:0] out_queue[$];

  always @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_queue.push_back({ring_cycle, ring_in_data});
    end
    if (ring_out_valid) begin
      out_queue.push_back({ring_cycle, ring_out_data});
    end
    ring_cycle <= ring_cycle + 1;
  end

  // Output is low once an edge has seen the ring reset
  logic reset_at_last_edge = 1'b0;

  always @(posedge ring_clk) begin
    if (reset_at_last_edge === 1'b1 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high during ring reset");
    end
    reset_at_last_edge <= !ring_rst_n;
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  int min_gap = 0;
  int max_gap = 0;

  function automatic logic [55:0] make_frame(input logic [7:0]  first,
                                             input logic [7:0]  command,
                                             input logic [7:0]  address,
                                             input logic [31:0] data);
    return {data, address, command, first};
  endfunction

  // Bytes change on the falling edge. With now set the first byte goes out
  // at once, so the caller must call while the ring clock is low.
  task automatic send_frame(input logic [55:0] frame, input bit now);
    int gap;
    for (int i = 0; i < 7; i++) begin
      if (!(now && i == 0)) begin
        gap = int'($urandom_range(max_gap, min_gap));
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (gap) @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic collect_frame(output logic [55:0] frame, output bit found);
    logic [39:0] entry;
    int          waited;
    waited = 0;
    while (out_queue.size() < 7 && waited < ACCESS_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    found = out_queue.size() >= 7;
    frame = '0;
    if (found) begin
      for (int i = 0; i < 7; i++) begin
        entry            = out_queue.pop_front();
        frame[8*i +: 8]  = entry[7:0];
      end
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic flush_queues;
    in_queue.delete();
    out_queue.delete();
  endtask

  // Forwarded frame: hop count down by one, every byte one cycle later
  task automatic check_forward(input string what);
    logic [39:0] in_entry;
    logic [39:0] out_entry;
    logic [7:0]  expected;
    int          waited;
    waited = 0;
    while (out_queue.size() < 7 && waited < ACCESS_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (out_queue.size() < 7 || in_queue.size() < 7) begin
      fail($sformatf("%s: frame not forwarded", what));
      flush_queues();
      return;
    end
    for (int i = 0; i < 7; i++) begin
      in_entry  = in_queue.pop_front();
      out_entry = out_queue.pop_front();
      expected  = in_entry[7:0];
      if (i == 0 && !expected[7]) begin
        expected[6:0] = expected[6:0] - 7'd1;
      end
      if (out_entry[7:0] !== expected) begin
        fail($sformatf("%s: byte %0d is %h, expected %h", what, i, out_entry[7:0], expected));
      end
      if (out_entry[39:8] != in_entry[39:8] + 1) begin
        fail($sformatf("%s: byte %0d forwarded after %0d cycles", what, i,
                       out_entry[39:8] - in_entry[39:8]));
      end
    end
  endtask

  // ==========================================================================
  // Core-side reference
  // ==========================================================================

  // Expected command at the core side of the crossing
  bit          powered      = 1'b0;
  bit          expect_valid = 1'b0;
  logic        expect_write;
  logic [7:0]  expect_address;
  logic [31:0] expect_data;
  int          expect_core_resets;
  int          core_reset_count = 0;
  int          executions       = 0;

  // A request is tied to the core resets asserted before it rose
  always @(posedge u_cdc.req) begin
    expect_core_resets = core_reset_count;
  end

  // Register state, cycle by cycle at the register block's pins
  logic        model_run;
  logic [2:0]  model_status;
  logic [31:0] model_count [5];
  logic [8:0]  model_events;
  logic [31:0] model_read;

  function automatic logic [31:0] model_value(input logic [7:0] address);
    case (address)
      ADDR_CONTROL: return {31'd0, model_run};
      ADDR_STATUS:  return {29'd0, model_status};
      ADDR_WINDOW:  return window_start;
      8'h20:        return model_count[0];
      8'h21:        return model_count[1];
      8'h22:        return model_count[2];
      8'h23:        return model_count[3];
      8'h24:        return model_count[4];
      default:      return 32'hDEAD_BEEF;
    endcase
  endfunction

  always @(posedge core_clk) begin
    logic clear;
    logic [2:0] status_clear;

    // Command check, once the power-on reset has acted
    if (powered && core_rst_n && core_access) begin
      if (!expect_valid) begin
        fail($sformatf("core access to %h that no frame asked for", core_address));
      end else if (core_write !== expect_write || core_address !== expect_address
                   || (expect_write && core_write_data !== expect_data)) begin
        fail($sformatf("core access %0d %h %h, expected %0d %h %h", core_write, core_address,
                       core_write_data, expect_write, expect_address, expect_data));
      end else if (expect_core_resets != core_reset_count) begin
        fail("request from before a core reset was executed");
      end
      expect_valid = 1'b0;
      executions++;
      model_read = model_value(core_address);
      if (core_read_data !== model_read) begin
        fail($sformatf("register %h reads %h, expected %h", core_address, core_read_data,
                       model_read));
      end
    end

    // Register update
    clear        = core_access && core_write && core_address == ADDR_CONTROL && core_write_data[1];
    status_clear = (core_access && core_write && core_address == ADDR_STATUS)
                 ? core_write_data[2:0] : 3'b000;
    if (!core_rst_n) begin
      model_run    = 1'b1;
      model_status = 3'b000;
      for (int i = 0; i < 5; i++) begin
        model_count[i] = 32'd0;
      end
    end else begin
      if (clear) begin
        for (int i = 0; i < 5; i++) begin
          model_count[i] = 32'd0;
        end
      end else if (model_run) begin
        model_count[0] = model_count[0] + 32'(model_events[0]);
        model_count[1] = model_count[1] + 32'(model_events[3:1]);
        model_count[2] = model_count[2] + 32'(model_events[4]);
        model_count[3] = model_count[3] + 32'(model_events[6:5]);
        model_count[4] = model_count[4] + 32'(model_events[7]);
      end
      if (core_access && core_write && core_address == ADDR_CONTROL) begin
        model_run = core_write_data[0];
      end
      model_status = (model_status & ~status_clear)
                   | {err_miss_stray, err_miss_echo, err_column};
    end
    model_events = {1'b0, ev_misses, ev_stored, ev_stall, ev_nonzeros, ev_rows_retired};
  end

  // ==========================================================================
  // Core event sources
  // ==========================================================================

  bit events_on = 1'b0;
  int event_sum [5];

  always @(negedge core_clk) begin
    if (events_on) begin
      ev_rows_retired = 1'($urandom_range(1, 0));
      ev_nonzeros     = 3'($urandom_range(4, 0));
      ev_stall        = 1'($urandom_range(1, 0));
      ev_stored       = 2'($urandom_range(2, 0));
      ev_misses       = 1'($urandom_range(1, 0));
      event_sum[0] += ev_rows_retired;
      event_sum[1] += ev_nonzeros;
      event_sum[2] += ev_stall;
      event_sum[3] += ev_stored;
      event_sum[4] += ev_misses;
    end else begin
      ev_rows_retired = 1'b0;
      ev_nonzeros     = 3'd0;
      ev_stall        = 1'b0;
      ev_stored       = 2'd0;
      ev_misses       = 1'b0;
    end
  end

  task automatic pulse_errors(input logic [2:0] bits);
    @(negedge core_clk);
    {err_miss_stray, err_miss_echo, err_column} = bits;
    @(negedge core_clk);
    {err_miss_stray, err_miss_echo, err_column} = 3'b000;
  endtask

  // A set in the cycle of a clear; the error rises in the access cycle
  bit   collide_on = 1'b0;
  logic [2:0] collide_bits;

  always @(negedge core_clk) begin
    if (collide_on && core_access && core_write && core_address == ADDR_STATUS) begin
      {err_miss_stray, err_miss_echo, err_column} = collide_bits;
      collide_on = 1'b0;
      @(negedge core_clk);
      {err_miss_stray, err_miss_echo, err_column} = 3'b000;
    end
  end

  // ==========================================================================
  // Register access through the ring
  // ==========================================================================

  bit          answered;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;
  logic [31:0] scratch_model = 32'd0;

  function automatic bit core_side(input logic [7:0] address);
    return (address >= 8'h10 && address <= 8'h12) || (address >= 8'h20 && address <= 8'h24);
  endfunction

  task automatic ring_access(input logic write, input logic [7:0] address,
                             input logic [31:0] data, input bit now);
    logic [55:0] reply;
    logic [7:0]  command;
    command = {7'd0, write};
    if (core_side(address)) begin
      expect_valid       = 1'b1;
      expect_write       = write;
      expect_address     = address;
      expect_data        = data;
    end
    executions = 0;
    send_frame(make_frame(8'h00, command, address, data), now);
    collect_frame(reply, answered);
    reply_status = reply[1:0];
    reply_data   = reply[55:24];
    if (!answered) begin
      return;
    end
    if (reply[7:0] !== {6'b100000, reply_status} || reply_status == 2'd3) begin
      fail($sformatf("response byte 0 is %h", reply[7:0]));
    end
    if (reply[15:8] !== command || reply[23:16] !== address) begin
      fail($sformatf("response echoes %h %h for %h %h", reply[15:8], reply[23:16], command,
                     address));
    end
    if (write && reply_data !== data) begin
      fail($sformatf("write to %h echoes %h, expected %h", address, reply_data, data));
    end
    if (!write && reply_status != 2'd0 && reply_data !== 32'd0) begin
      fail($sformatf("read of %h with status %0d returns %h", address, reply_status,
                     reply_data));
    end
    if (!core_side(address) && executions != 0) begin
      fail($sformatf("address %h reached the core", address));
    end
    if (core_side(address) && reply_status == 2'd0 && executions != 1) begin
      fail($sformatf("access to %h done after %0d core accesses", address, executions));
    end
    if (core_side(address) && !write && reply_status == 2'd0 && reply_data !== model_read) begin
      fail($sformatf("read of %h returns %h, core gave %h", address, reply_data, model_read));
    end
    expect_valid = 1'b0;
  endtask

  // Access that must be answered with the given status
  task automatic access_expect(input logic write, input logic [7:0] address,
                               input logic [31:0] data, input logic [1:0] status);
    ring_access(write, address, data, 1'b0);
    if (!answered) begin
      fail($sformatf("no response to %s of %h", write ? "write" : "read", address));
    end else if (reply_status != status) begin
      fail($sformatf("%s of %h gives status %0d, expected %0d", write ? "write" : "read",
                     address, reply_status, status));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] value);
    access_expect(1'b0, address, 32'd0, 2'd0);
    if (answered && reply_data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, reply_data, value));
    end
  endtask

  // Core registers against the reference, ring registers against their model
  task automatic read_all;
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SCRATCH, scratch_model);
    read_expect(ADDR_RING_STATUS, 32'd0);
    for (int address = ADDR_CONTROL; address <= ADDR_WINDOW; address++) begin
      access_expect(1'b0, 8'(address), 32'd0, 2'd0);
    end
    for (int address = ADDR_ROWS; address <= ADDR_MISSES; address++) begin
      access_expect(1'b0, 8'(address), 32'd0, 2'd0);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(input realtime length);
    core_reset_count++;
    core_rst_pin_n = 1'b0;
    #(length);
    core_rst_pin_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input realtime length);
    ring_rst_pin_n = 1'b0;
    #(length);
    ring_rst_pin_n  = 1'b1;
  endtask

  // Wait until the ring sees the core out of reset, then drop stale bytes
  task automatic settle;
    int waited;
    waited = 0;
    while ((!ring_rst_n || !core_rst_n || core_in_reset) && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 100) begin
      fail("resets never released");
    end
    ring_idle(4);
    flush_queues();
  endtask

  // ==========================================================================
  // Clearing time after each reset
  // ==========================================================================

  // Counted from the pin's fall until the state that the reset must clear
  // is gone in both domains
  bit measuring = 1'b0;
  int clear_ring_edges;
  int clear_core_edges;
  int worst_ring_reset_ring = 0;
  int worst_ring_reset_core = 0;
  int worst_core_reset_ring = 0;
  int worst_core_reset_core = 0;

  function automatic bit ring_reset_cleared;
    return u_ring.command_state == 0 && !u_cdc.req && !ring_out_valid && !u_cdc.ack
        && !core_access;
  endfunction

  function automatic bit core_reset_cleared;
    return !u_cdc.ack && !u_cdc.armed && !core_access && core_in_reset && !u_cdc.req;
  endfunction

  always @(posedge ring_clk) begin
    if (measuring) begin
      clear_ring_edges++;
    end
  end

  always @(posedge core_clk) begin
    if (measuring) begin
      clear_core_edges++;
    end
  end

  task automatic measure_clear(input bit core_reset);
    clear_ring_edges = 0;
    clear_core_edges = 0;
    measuring        = 1'b1;
    while ((core_reset ? !core_reset_cleared() : !ring_reset_cleared())
           && clear_ring_edges < 20) begin
      @(posedge ring_clk or posedge core_clk);
      #0.01;
    end
    measuring = 1'b0;
    if (clear_ring_edges >= 20) begin
      fail($sformatf("%s reset did not clear its state", core_reset ? "core" : "ring"));
    end
    if (core_reset) begin
      worst_core_reset_ring = (clear_ring_edges > worst_core_reset_ring) ? clear_ring_edges
                                                                        : worst_core_reset_ring;
      worst_core_reset_core = (clear_core_edges > worst_core_reset_core) ? clear_core_edges
                                                                        : worst_core_reset_core;
    end else begin
      worst_ring_reset_ring = (clear_ring_edges > worst_ring_reset_ring) ? clear_ring_edges
                                                                        : worst_ring_reset_ring;
      worst_ring_reset_core = (clear_core_edges > worst_ring_reset_core) ? clear_core_edges
                                                                        : worst_ring_reset_core;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Basic register map, both domains
  task automatic test_registers;
    logic [31:0] value;
    read_all();

    value = $urandom();
    access_expect(1'b1, ADDR_SCRATCH, value, 2'd0);
    scratch_model = value;
    read_expect(ADDR_SCRATCH, value);

    access_expect(1'b1, ADDR_ID, 32'h0123_4567, 2'd0);
    access_expect(1'b1, ADDR_RING_STATUS, 32'hFFFF_FFFF, 2'd0);
    access_expect(1'b1, ADDR_WINDOW, 32'hFFFF_FFFF, 2'd0);
    for (int address = ADDR_ROWS; address <= ADDR_MISSES; address++) begin
      access_expect(1'b1, 8'(address), 32'hFFFF_FFFF, 2'd0);
    end
    read_all();

    window_start = $urandom();
    read_expect(ADDR_WINDOW, window_start);
  endtask

  task automatic test_bad_addresses;
    logic [7:0] bad [8] = '{8'h03, 8'h0F, 8'h13, 8'h1F, 8'h25, 8'h40, 8'h80, 8'hFF};
    foreach (bad[i]) begin
      access_expect(1'b0, bad[i], 32'd0, 2'd2);
      access_expect(1'b1, bad[i], $urandom(), 2'd2);
    end
  endtask

  // Counters while events run, stop, clear and run again
  task automatic test_counters;
    int start_sum [5];
    logic [31:0] start_count [5];

    events_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      access_expect(1'b0, 8'(ADDR_ROWS + i % 5), 32'd0, 2'd0);
    end
    events_on = 1'b0;
    ring_idle(2);

    start_sum   = event_sum;
    start_count = model_count;
    events_on   = 1'b1;
    repeat (300) @(negedge core_clk);
    events_on   = 1'b0;
    ring_idle(2);
    for (int i = 0; i < 5; i++) begin
      read_expect(8'(ADDR_ROWS + i), start_count[i] + 32'(event_sum[i] - start_sum[i]));
    end

    access_expect(1'b1, ADDR_CONTROL, 32'd0, 2'd0);
    read_expect(ADDR_CONTROL, 32'd0);
    start_count = model_count;
    events_on   = 1'b1;
    repeat (200) @(negedge core_clk);
    events_on   = 1'b0;
    ring_idle(2);
    for (int i = 0; i < 5; i++) begin
      read_expect(8'(ADDR_ROWS + i), start_count[i]);
    end

    // Clear while events keep arriving
    access_expect(1'b1, ADDR_CONTROL, 32'd1, 2'd0);
    events_on = 1'b1;
    access_expect(1'b1, ADDR_CONTROL, 32'd3, 2'd0);
    repeat (20) @(negedge core_clk);
    events_on = 1'b0;
    ring_idle(2);
    read_expect(ADDR_CONTROL, 32'd1);
    read_all();

    // Stop and clear in one write
    access_expect(1'b1, ADDR_CONTROL, 32'd2, 2'd0);
    for (int i = 0; i < 5; i++) begin
      read_expect(8'(ADDR_ROWS + i), 32'd0);
    end
    access_expect(1'b1, ADDR_CONTROL, 32'd1, 2'd0);
  endtask

  task automatic test_status;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      pulse_errors(3'(1 << bit_index));
      ring_idle(1);
      read_expect(ADDR_STATUS, 32'(1 << bit_index));
      access_expect(1'b1, ADDR_STATUS, 32'(1 << bit_index), 2'd0);
      read_expect(ADDR_STATUS, 32'd0);
    end

    pulse_errors(3'b111);
    ring_idle(1);
    access_expect(1'b1, ADDR_STATUS, 32'h0000_0005, 2'd0);
    read_expect(ADDR_STATUS, 32'd2);
    access_expect(1'b1, ADDR_STATUS, 32'h0000_0000, 2'd0);
    read_expect(ADDR_STATUS, 32'd2);

    // Set and clear in one cycle: the set wins
    pulse_errors(3'b101);
    ring_idle(1);
    collide_bits = 3'b001;
    collide_on   = 1'b1;
    access_expect(1'b1, ADDR_STATUS, 32'h0000_0007, 2'd0);
    if (collide_on) begin
      fail("error pulse did not meet the clear");
    end
    read_expect(ADDR_STATUS, 32'd1);
    access_expect(1'b1, ADDR_STATUS, 32'h0000_0001, 2'd0);
    read_expect(ADDR_STATUS, 32'd0);
  endtask

  task automatic test_forwarding;
    logic [55:0] frame;
    logic [6:0]  hops [4] = '{7'd1, 7'd3, 7'd1, 7'd127};
    foreach (hops[i]) begin
      flush_queues();
      frame = make_frame({1'b0, hops[i]}, 8'(i), 8'($urandom()), $urandom());
      send_frame(frame, 1'b0);
      check_forward($sformatf("command with hop %0d", hops[i]));
    end

    // Responses of other tiles, status 0 and 2
    for (int i = 0; i < 2; i++) begin
      flush_queues();
      frame = make_frame(8'h80 | 8'(2 * i), 8'h01, 8'($urandom()), $urandom());
      send_frame(frame, 1'b0);
      check_forward("response frame");
    end

    if (in_queue.size() != 0 || out_queue.size() != 0) begin
      fail("stray ring bytes");
    end
  endtask

  // The response waits for a frame that passes through
  task automatic test_response_order;
    logic [55:0] reply;
    logic [39:0] command_entry;
    bit          found;

    flush_queues();
    expect_valid       = 1'b1;
    expect_write       = 1'b0;
    expect_address     = ADDR_WINDOW;
    send_frame(make_frame(8'h00, 8'h00, ADDR_WINDOW, 32'd0), 1'b0);
    min_gap = 3;
    max_gap = 3;
    send_frame(make_frame(8'h02, 8'h00, 8'h33, 32'hA5A5_5A5A), 1'b0);
    min_gap = 0;
    max_gap = 0;
    // The command itself is not forwarded
    for (int i = 0; i < 7; i++) begin
      command_entry = in_queue.pop_front();
    end
    check_forward("frame ahead of a response");
    collect_frame(reply, found);
    if (!found || reply !== make_frame(8'h80, 8'h00, ADDR_WINDOW, window_start)) begin
      fail($sformatf("response after forwarded frame is %h", reply));
    end
    expect_valid = 1'b0;

    // Frames that arrive while a response is sent, or while busy, are dropped
    flush_queues();
    expect_valid       = 1'b1;
    expect_write       = 1'b0;
    expect_address     = ADDR_WINDOW;
    send_frame(make_frame(8'h00, 8'h00, ADDR_WINDOW, 32'd0), 1'b0);
    send_frame(make_frame(8'h00, 8'h01, ADDR_CONTROL, 32'd0), 1'b0);
    while (out_queue.size() == 0) begin
      @(posedge ring_clk);
    end
    send_frame(make_frame(8'h01, 8'h00, 8'h44, 32'h1234_5678), 1'b0);
    collect_frame(reply, found);
    if (!found || reply !== make_frame(8'h80, 8'h00, ADDR_WINDOW, window_start)) begin
      fail($sformatf("response is %h", reply));
    end
    ring_idle(20);
    if (out_queue.size() != 0) begin
      fail("a frame sent during a response or a busy command was not dropped");
    end
    expect_valid = 1'b0;
    read_expect(ADDR_CONTROL, 32'd1);
    flush_queues();
  endtask

  // Held core reset: not ready for core registers, ring side unaffected
  task automatic test_core_reset_held;
    logic [31:0] value;
    pulse_errors(3'b110);
    access_expect(1'b1, ADDR_CONTROL, 32'd0, 2'd0);
    core_reset_count++;
    core_rst_pin_n = 1'b0;
    ring_idle(4);
    read_expect(ADDR_RING_STATUS, 32'd1);
    for (int address = ADDR_CONTROL; address <= ADDR_WINDOW; address++) begin
      access_expect(1'b0, 8'(address), 32'd0, 2'd1);
      access_expect(1'b1, 8'(address), $urandom(), 2'd1);
    end
    for (int address = ADDR_ROWS; address <= ADDR_MISSES; address++) begin
      access_expect(1'b0, 8'(address), 32'd0, 2'd1);
    end
    value = $urandom();
    access_expect(1'b1, ADDR_SCRATCH, value, 2'd0);
    scratch_model = value;
    read_expect(ADDR_SCRATCH, value);
    read_expect(ADDR_ID, ID_VALUE);
    access_expect(1'b0, 8'h05, 32'd0, 2'd2);
    core_rst_pin_n = 1'b1;
    settle();
    read_expect(ADDR_CONTROL, 32'd1);
    read_expect(ADDR_STATUS, 32'd0);
    read_all();
  endtask

  // One reset in each core cycle of a transfer. The offset counts core
  // cycles from the edge that samples the command's sixth byte.
  task automatic sweep_reset(input bit core_reset, input bit write_access,
                             input realtime length, input int step);
    realtime     fine;
    logic [31:0] value;
    for (int offset = 0; offset <= 88; offset += step) begin
      settle();
      pulse_errors(3'b011);
      value = $urandom();
      access_expect(1'b1, ADDR_SCRATCH, value, 2'd0);
      scratch_model = value;
      access_expect(1'b1, ADDR_CONTROL, 32'd1, 2'd0);
      fine = ($urandom_range(1249, 0)) * 0.001;
      fork
        begin
          if (write_access) begin
            ring_access(1'b1, ADDR_CONTROL, 32'd0, 1'b0);
          end else begin
            ring_access(1'b0, ADDR_STATUS, 32'd0, 1'b0);
          end
        end
        begin
          repeat (6) @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (offset) @(posedge core_clk);
          #(fine);
          fork
            if (core_reset) core_reset_pulse(length);
            else            ring_reset_pulse(length);
            if (!quiet) measure_clear(core_reset);
          join
        end
      join
      expect_valid = 1'b0;
      if (executions > 1) begin
        fail($sformatf("offset %0d: command executed %0d times", offset, executions));
      end
      if (core_reset && !answered) begin
        fail($sformatf("offset %0d: no response across a core reset", offset));
      end
      if (answered && reply_status == 2'd0 && executions != 1) begin
        fail($sformatf("offset %0d: done without a core access", offset));
      end
      settle();
      if (core_reset) begin
        // A shorter reset can end before the ring raises its request, which
        // the core then serves
        if (length >= RESET_LENGTH) begin
          read_expect(ADDR_CONTROL, 32'd1);
        end else begin
          access_expect(1'b0, ADDR_CONTROL, 32'd0, 2'd0);
        end
        read_expect(ADDR_STATUS, 32'd0);
        read_expect(ADDR_SCRATCH, scratch_model);
      end else begin
        scratch_model = 32'd0;
        read_expect(ADDR_SCRATCH, 32'd0);
        access_expect(1'b0, ADDR_CONTROL, 32'd0, 2'd0);
        read_expect(ADDR_STATUS, {29'd0, model_status});
        if (model_status != 3'b011) begin
          fail("ring reset changed STATUS");
        end
      end
    end
    read_all();
  endtask

  // What the crossing saw with each request
  logic request_saw_reset;
  logic request_first_ready;
  logic request_before = 1'b0;
  logic ready_before   = 1'b0;
  int   first_ready_hits;

  always @(posedge ring_clk) begin
    if (access_request && !request_before) begin
      request_saw_reset   <= core_in_reset;
      request_first_ready <= !core_in_reset && !ready_before;
    end
    request_before <= access_request;
    ready_before   <= !core_in_reset;
  end

  // Frames right after each reset ends
  task automatic test_first_cycle;
    logic [31:0] value;

    // Ring: a frame sent during the reset is ignored, the next one is taken
    // in the first cycle that the ring logic is out of reset
    flush_queues();
    ring_rst_pin_n = 1'b0;
    send_frame(make_frame(8'h00, 8'h01, ADDR_SCRATCH, 32'h1111_1111), 1'b0);
    send_frame(make_frame(8'h01, 8'h00, ADDR_SCRATCH, 32'h2222_2222), 1'b0);
    ring_idle(1);
    ring_rst_pin_n = 1'b1;
    scratch_model  = 32'd0;
    do @(negedge ring_clk); while (!ring_rst_n);
    if (out_queue.size() != 0) begin
      fail("ring bytes were taken or sent during the ring reset");
    end
    flush_queues();
    value = $urandom();
    ring_access(1'b1, ADDR_SCRATCH, value, 1'b1);
    if (!answered || reply_status != 2'd0) begin
      fail("write in the first cycle after the ring reset was lost");
    end
    scratch_model = value;
    read_expect(ADDR_SCRATCH, value);

    do @(negedge ring_clk); while (!ring_rst_n);
    ring_reset_pulse(RESET_LENGTH);
    do @(negedge ring_clk); while (!ring_rst_n);
    ring_access(1'b0, ADDR_WINDOW, 32'd0, 1'b1);
    if (!answered || reply_status != 2'd0 || reply_data !== window_start) begin
      fail("core read in the first cycle after the ring reset failed");
    end
    scratch_model = 32'd0;

    // Core: a frame that starts in the first ring cycle after the pin rises
    access_expect(1'b1, ADDR_CONTROL, 32'd0, 2'd0);
    core_reset_pulse(RESET_LENGTH);
    if (ring_clk) begin
      @(negedge ring_clk);
    end
    ring_access(1'b0, ADDR_CONTROL, 32'd0, 1'b1);
    if (!answered || reply_status != 2'd0 || reply_data !== 32'd1) begin
      fail("read in the first ring cycle after the core reset failed");
    end

    // Core: the request meets the release, a ring cycle at a time. The
    // answer follows what the ring saw when the request was made.
    first_ready_hits = 0;
    for (int lead = -3; lead <= 5; lead++) begin
      settle();
      core_reset_count++;
      core_rst_pin_n = 1'b0;
      ring_idle(4);
      fork
        ring_access(1'b1, ADDR_CONTROL, 32'd0, 1'b0);
        begin
          repeat (7 + lead) @(negedge ring_clk);
          core_rst_pin_n = 1'b1;
        end
      join
      if (!answered) begin
        fail($sformatf("lead %0d: no response", lead));
      end else if (reply_status != {1'b0, request_saw_reset}) begin
        fail($sformatf("lead %0d: status %0d with core_in_reset %0d at the request", lead,
                       reply_status, request_saw_reset));
      end
      if (request_first_ready && reply_status == 2'd0) begin
        first_ready_hits++;
      end
    end
    if (first_ready_hits != 1) begin
      fail("no request met the first ring cycle after the core reset");
    end
    settle();
    read_all();
  endtask

  // A ring reset abandons a transfer that the core has acknowledged, and the
  // core clock stops before the acknowledge can fall. The next request must
  // wait for it rather than take the old response.
  task automatic test_stale_acknowledge;
    pulse_errors(3'b011);
    fork
      ring_access(1'b0, ADDR_WINDOW, 32'd0, 1'b0);
      begin
        @(posedge core_clk iff core_access);
        core_clock_held = 1'b1;
        ring_reset_pulse(RESET_LENGTH);
      end
    join
    expect_valid  = 1'b0;
    scratch_model = 32'd0;
    do @(negedge ring_clk); while (!ring_rst_n);
    flush_queues();
    fork
      access_expect(1'b0, ADDR_STATUS, 32'd0, 2'd0);
      begin
        ring_idle(30);
        if (executions != 0 || answered) begin
          fail("request went ahead of a high acknowledge");
        end
        core_clock_held = 1'b0;
      end
    join
    read_expect(ADDR_STATUS, 32'd3);
  endtask

  // Both resets at once, with traffic
  task automatic test_both_resets;
    fork
      begin
        events_on = 1'b1;
        ring_access(1'b1, ADDR_CONTROL, 32'd0, 1'b0);
      end
      begin
        ring_idle(int'($urandom_range(9, 3)));
        fork
          core_reset_pulse(RESET_LENGTH);
          ring_reset_pulse(RESET_LENGTH);
        join
      end
    join
    events_on = 1'b0;
    expect_valid = 1'b0;
    scratch_model = 32'd0;
    settle();
    read_expect(ADDR_CONTROL, 32'd1);
    read_all();
  endtask

  // Shorter pulses than the specification allows, for the margin only. Each
  // length runs the sweeps at every third offset. Failures are counted, not
  // reported, and both resets then bring the design back.
  task automatic measure_shortest(input bit core_reset);
    int      saved_errors;
    int      failed;
    realtime length;
    saved_errors = errors;
    quiet        = 1'b1;
    for (int cycles = 1; cycles <= 32; cycles++) begin
      length = 1.25 * cycles;
      errors = 0;
      sweep_reset(core_reset, 1'b1, length, 3);
      sweep_reset(core_reset, 1'b0, length, 3);
      failed = errors;
      if (failed != 0) begin
        expect_valid = 1'b0;
        fork
          core_reset_pulse(RESET_LENGTH);
          ring_reset_pulse(RESET_LENGTH);
        join
        scratch_model = 32'd0;
        settle();
      end
      $display("MEASURE %s reset of %0d core cycles (%0.2f ns): %0d failures %s",
               core_reset ? "core" : "ring", cycles, length, failed,
               failed != 0 ? first_message : "");
    end
    quiet  = 1'b0;
    errors = saved_errors;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(measure_mode ? 200_000_000.0 : 3_000_000.0);
    fail("watchdog");
    $fatal(1, "UNIT FAIL");
  end

  initial begin
    window_start = $urandom();
    #(RESET_LENGTH + 0.001 * $urandom_range(9999, 0));
    fork
      begin
        #(0.001 * $urandom_range(9999, 0));
        ring_rst_pin_n = 1'b1;
      end
      begin
        #(0.001 * $urandom_range(9999, 0));
        core_rst_pin_n = 1'b1;
      end
    join
    settle();
    powered = 1'b1;

    test_registers();
    test_bad_addresses();
    max_gap = 2;
    test_registers();
    max_gap = 0;
    test_counters();
    test_status();
    test_forwarding();
    max_gap = 3;
    test_forwarding();
    max_gap = 0;
    test_response_order();
    test_core_reset_held();
    sweep_reset(1'b1, 1'b1, RESET_LENGTH, 1);
    sweep_reset(1'b1, 1'b0, RESET_LENGTH, 1);
    sweep_reset(1'b0, 1'b1, RESET_LENGTH, 1);
    sweep_reset(1'b0, 1'b0, RESET_LENGTH, 1);
    test_first_cycle();
    test_stale_acknowledge();
    test_both_resets();

    $display("MEASURE ring reset: clear after %0d ring and %0d core rising edges",
             worst_ring_reset_ring, worst_ring_reset_core);
    $display("MEASURE core reset: clear after %0d ring and %0d core rising edges",
             worst_core_reset_ring, worst_core_reset_core);
    if (measure_mode) begin
      measure_shortest(1'b1);
      measure_shortest(1'b0);
    end

    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $fatal(1, "UNIT FAIL");
    end
  end

endmodule
