// ============================================================================
// trsv_ring_master.sv : register ring master for hop count 0
// ============================================================================

`timescale 1ns/1ps

module trsv_ring_master
  import trsv_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int RESPONSE_TIMEOUT = 200;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int          gap_percent = 0;

  task automatic configure(input int gaps, input int unsigned seed);
    gap_percent = gaps;
    random_start(STREAM_RING, seed);
  endtask

  // ==========================================================================
  // Byte monitors
  // ==========================================================================

  longint ring_cycle     = 0;
  int     reset_edges    = 0;
  int     release_edges  = 1000;
  int     releases       = 0;
  int     prompt_starts  = 0;
  bit     expecting      = 0;

  frame_t assembling;
  longint assembling_edge [FRAME_BYTES];
  int     byte_count     = 0;
  frame_t response;
  longint response_edge  [FRAME_BYTES];
  int     frames_received = 0;

  longint input_edge     [FRAME_BYTES];
  int     input_count    = 0;
  longint accesses       = 0;
  longint core_accesses  = 0;   // served by the core, status 0

  // ring_out_valid may still be high at the first edge of a reset, which the
  // synchronous reset behind reset_sync clears. The reset ends at the second
  // edge after ring_rst_n rises, and the first byte is taken at the third.
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      if (reset_edges > 0 && ring_out_valid !== 1'b0)
        fail("ring master", "ring_out_valid is not low during the ring reset");
      reset_edges++;
      release_edges = 0;
      byte_count    = 0;
      input_count   = 0;
    end else begin
      if (release_edges < 1000)
        release_edges++;
      if (release_edges == 1)
        releases++;
      if (release_edges <= 2 && ring_out_valid !== 1'b0)
        fail("ring master", $sformatf("ring_out_valid is not low at edge %0d after the ring reset rises",
                                      release_edges));
      if (release_edges <= 2 && ring_in_valid)
        fail("ring master", $sformatf("byte sent at edge %0d after the ring reset rises, before the reset ends",
                                      release_edges));
      if (release_edges == 3 && ring_in_valid)
        prompt_starts++;
      reset_edges = 0;

      // Bytes into the tile
      if (ring_in_valid) begin
        input_edge[input_count] = ring_cycle;
        input_count = (input_count + 1) % FRAME_BYTES;
      end

      // Bytes out of the tile, assembled into frames
      if ($isunknown(ring_out_valid)) begin
        fail("ring master", "ring_out_valid is unknown out of reset");
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data))
          fail("ring master", "ring_out_data is unknown while valid");
        assembling[byte_count]      = ring_out_data;
        assembling_edge[byte_count] = ring_cycle;
        byte_count++;
        if (byte_count == FRAME_BYTES) begin
          response      = assembling;
          response_edge = assembling_edge;
          byte_count    = 0;
          frames_received++;
          if (!expecting)
            fail("ring master", $sformatf("unexpected frame %h %h %h %h %h %h %h",
                                          response[0], response[1], response[2], response[3],
                                          response[4], response[5], response[6]));
        end
      end
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  int bytes_sent = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data  = 0;
  end

  // Bytes change only while ring_clk is low, never at a rising edge. A frame
  // that starts in the low phase is driven at once. After a ring reset byte
  // 0 waits for the low phase after the second edge, so that the third edge
  // takes it.
  task automatic send_frame(input frame_t frame, input int count, input bit ignore_reset, output bit lost);
    lost = 0;
    bytes_sent = 0;
    if (!ignore_reset)
      while (!ring_rst_n || release_edges < 2)
        @(negedge ring_clk);
    if (ring_clk !== 1'b0)
      @(negedge ring_clk);
    for (int index = 0; index < count; index++) begin
      while (index > 0 && random_percent(STREAM_RING, gap_percent)) begin
        ring_in_valid = 0;
        @(negedge ring_clk);
      end
      ring_in_valid = 1;
      ring_in_data  = frame[index];
      @(posedge ring_clk);
      if (!ring_rst_n && !ignore_reset)
        lost = 1;
      bytes_sent = index + 1;
      @(negedge ring_clk);
      if (lost)
        break;
    end
    ring_in_valid = 0;
  endtask

  task automatic wait_frame(input int start, output bit lost, output bit timed_out);
    lost      = 0;
    timed_out = 0;
    for (int waited = 0; frames_received == start; waited++) begin
      if (waited >= RESPONSE_TIMEOUT) begin
        timed_out = 1;
        return;
      end
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        lost = 1;
        return;
      end
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output int status, output logic [31:0] value, output bit lost);
    frame_t command;
    int     start;
    bit     timed_out;
    command = '{8'h00, {7'd0, write}, address,
                data[7:0], data[15:8], data[23:16], data[31:24]};
    status  = -1;
    value   = 'x;
    start   = frames_received;
    expecting = 1;
    send_frame(command, FRAME_BYTES, 0, lost);
    if (!lost)
      wait_frame(start, lost, timed_out);
    expecting = 0;
    accesses++;
    if (lost)
      return;
    if (timed_out) begin
      fail("ring master", $sformatf("no response to the %s of register %h", access_name(write), address));
      return;
    end
    status = int'(response[0][6:0]);
    value  = {response[6], response[5], response[4], response[3]};
    if (address >= 8'h10 && status == 0)
      core_accesses++;
    if (response[0][7] !== 1'b1 || response[1] !== command[1] || response[2] !== address)
      fail("ring master", $sformatf("response %h %h %h does not answer command %h to register %h",
                                    response[0], response[1], response[2], command[1], address));
    if (write && status == 0 && value !== data)
      fail("ring master", $sformatf("write of %h to register %h echoes %h", data, address, value));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    int          status;
    logic [31:0] value;
    bit          lost;
    access(0, address, 0, status, value, lost);
    if (lost)
      fail("ring master", $sformatf("read of %s lost to a ring reset", name));
    else if (status != 0 || value !== expected)
      fail("ring master", $sformatf("read of %s gives status %0d value %h, expected status 0 value %h",
                                    name, status, value, expected));
  endtask

  // A core register may answer status 1, with data 0, until the release of
  // a core reset has reached the ring. The next access must then succeed.
  task automatic read_after_core_reset(input logic [7:0] address, input logic [31:0] expected,
                                       input string name, output int status);
    logic [31:0] value;
    bit          lost;
    access(0, address, 0, status, value, lost);
    if (!lost && status == 1 && value === 0)
      read_expect(address, expected, name);
    else if (lost || status != 0 || value !== expected)
      fail("ring master", $sformatf("read of %s right after a core reset gives status %0d value %h, expected status 0 value %h or status 1 value 0",
                                    name, status, value, expected));
  endtask

  task automatic read_value(input logic [7:0] address, input string name, output logic [31:0] value);
    int status;
    bit lost;
    access(0, address, 0, status, value, lost);
    if (lost || status != 0)
      fail("ring master", $sformatf("read of %s gives status %0d", name, status));
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input string name);
    int          status;
    logic [31:0] value;
    bit          lost;
    access(1, address, data, status, value, lost);
    if (lost || status != 0)
      fail("ring master", $sformatf("write of %h to %s gives status %0d", data, name, status));
  endtask

  task automatic status_expect(input bit write, input logic [7:0] address, input int expected, input string name);
    int          status;
    logic [31:0] value;
    bit          lost;
    access(write, address, 32'h5A5A_0F0F, status, value, lost);
    if (lost || status != expected)
      fail("ring master", $sformatf("%s of %s gives status %0d, expected %0d",
                                    access_name(write), name, status, expected));
  endtask

  // ==========================================================================
  // Frames for other tiles
  // ==========================================================================

  // The tile passes on a frame that is not its own one ring cycle per byte
  // later, with a command's hop count lowered by one.
  task automatic forward_expect(input frame_t frame);
    frame_t expected;
    int     start;
    bit     lost;
    bit     timed_out;
    expected = frame;
    if (!frame[0][7])
      expected[0] = frame[0] - 1;
    start     = frames_received;
    expecting = 1;
    send_frame(frame, FRAME_BYTES, 0, lost);
    if (!lost)
      wait_frame(start, lost, timed_out);
    expecting = 0;
    if (lost || timed_out) begin
      fail("ring master", $sformatf("frame with byte 0 %h was not passed on", frame[0]));
      return;
    end
    for (int index = 0; index < FRAME_BYTES; index++) begin
      if (response[index] !== expected[index])
        fail("ring master", $sformatf("passed-on byte %0d is %h, expected %h",
                                      index, response[index], expected[index]));
      if (response_edge[index] != input_edge[index] + 1)
        fail("ring master", $sformatf("passed-on byte %0d left %0d ring cycles after it arrived",
                                      index, response_edge[index] - input_edge[index]));
    end
  endtask

  // Bytes sent while the ring reset is held must leave no trace
  task automatic send_during_reset(input frame_t frame, input int count);
    bit lost;
    send_frame(frame, count, 1, lost);
  endtask

endmodule
