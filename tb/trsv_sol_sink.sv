// ============================================================================
// trsv_sol_sink.sv : writeback model that checks every solution
// ============================================================================

`timescale 1ns/1ps

module trsv_sol_sink
  import trsv_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        sol_valid,
  output logic        sol_ready,
  input  logic [63:0] sol_data,
  output int          solutions
);

  // ==========================================================================
  // Expected solutions
  // ==========================================================================

  logic [63:0] expected      [MAX_HEADERS];
  bit          before_window [MAX_HEADERS];
  int          expected_count = 0;

  task automatic load(input string name, input int headers_in_case);
    expected_count = headers_in_case;
    if (expected_count > 0)
      $readmemh({CASE_DIR, name, ".exp.hex"}, expected, 0, expected_count - 1);
  endtask

  // ==========================================================================
  // Settings
  // ==========================================================================

  int          ready_percent = 100;
  int          restart_hold  = 0;

  task automatic configure(input int ready, input int hold, input int unsigned seed);
    ready_percent = ready;
    restart_hold  = hold;
    random_start(STREAM_SINK, seed);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int          received;
  longint      valid_edge    [MAX_HEADERS];
  longint      transfer_edge [MAX_HEADERS];
  longint      checked_total = 0;
  bit          waiting;
  logic [63:0] waiting_data;
  longint      waiting_since;
  int          hold_left;
  int          held_row;
  bit          ready_next;
  bit          ready_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      received   = 0;
      waiting    = 0;
      hold_left  = 0;
      held_row   = -1;
      ready_next = random_percent(STREAM_SINK, ready_percent);
    end else begin

      // Handshake rules on the tile's output
      if ($isunknown(sol_valid)) begin
        fail("writeback", "sol_valid is unknown out of reset");
      end else if (sol_valid) begin
        if ($isunknown(sol_data))
          fail("writeback", $sformatf("sol_data is unknown while valid: %h", sol_data));
        if (waiting && sol_data !== waiting_data)
          fail("writeback", $sformatf("sol_data changed from %h to %h before its transfer",
                                      waiting_data, sol_data));
        if (!waiting) begin
          waiting       = 1;
          waiting_data  = sol_data;
          waiting_since = cycle;
        end
      end else if (waiting) begin
        fail("writeback", $sformatf("sol_valid fell before the transfer of %h", waiting_data));
        waiting = 0;
      end

      // Solutions in order, bit for bit
      if (sol_valid && sol_ready) begin
        if (received >= expected_count)
          fail("writeback", $sformatf("extra solution %h after all %0d rows", sol_data, expected_count));
        else begin
          if (sol_data !== expected[received])
            fail("writeback", $sformatf("solution %0d is row %0d x %h, expected row %0d x %h",
                                        received, sol_data[31:0], sol_data[63:32],
                                        expected[received][31:0], expected[received][63:32]));
          valid_edge[received]    = waiting_since;
          transfer_edge[received] = cycle;
        end
        received++;
        checked_total++;
        waiting = 0;
      end

      // Back-pressure. The last row before a new window is held on East for
      // restart_hold cycles from its first valid edge.
      if (restart_hold > 0 && received < expected_count && before_window[received]
          && held_row != received) begin
        held_row  = received;
        hold_left = restart_hold;
      end
      if (hold_left > 0 && held_row == received) begin
        if (sol_valid)
          hold_left--;
        ready_next = 0;
      end else begin
        ready_next = random_percent(STREAM_SINK, ready_percent);
      end
    end
    solutions <= received;
  end

  always @(negedge clk)
    ready_q <= ready_next;

  assign sol_ready = rst_n & ready_q;

endmodule
