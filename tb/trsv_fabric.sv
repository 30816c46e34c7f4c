// ============================================================================
// trsv_fabric.sv : memory fabric model for the miss port
// ============================================================================

`timescale 1ns/1ps

module trsv_fabric
  import trsv_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        miss_req_valid,
  output logic        miss_req_ready,
  input  logic [31:0] miss_req_data,
  output logic        miss_rsp_valid,
  input  logic        miss_rsp_ready,
  output logic [63:0] miss_rsp_data,
  input  logic        sol_valid,
  input  logic        sol_ready,
  input  logic [63:0] sol_data,
  output int          misses_open
);

  localparam int QUEUE_SIZE  = 64;
  localparam int MISS_LIMIT  = 16;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] memory_start    [MAX_MEMORY];
  logic [3:0]  available_start [MAX_MEMORY];
  logic [31:0] expected_column [MAX_REQUESTS];
  int          memory_count  = 0;
  int          request_total = 0;

  logic [31:0] memory    [MAX_MEMORY];
  bit          available [MAX_MEMORY];

  task automatic load(input string name, input int words, input int requests);
    if (words > MAX_MEMORY || requests > MAX_REQUESTS) begin
      fail("fabric", $sformatf("case %s is larger than the bench limits", name));
      return;
    end
    memory_count  = words;
    request_total = requests;
    if (memory_count > 0) begin
      $readmemh({CASE_DIR, name, ".mem.hex"}, memory_start, 0, memory_count - 1);
      $readmemh({CASE_DIR, name, ".avail.hex"}, available_start, 0, memory_count - 1);
    end
    if (request_total > 0)
      $readmemh({CASE_DIR, name, ".req.hex"}, expected_column, 0, request_total - 1);
  endtask

  // ==========================================================================
  // Settings
  // ==========================================================================

  int          latency_low   = 1;
  int          latency_high  = 3;
  int          slow_percent  = 0;
  int          slow_low      = 100;
  int          slow_high     = 300;
  bit          slow_lone     = 0;
  int          ready_percent = 100;
  int          echo_percent  = 0;
  bit          stray_armed   = 0;
  bit          hold_answers  = 0;

  // Latencies come from their own stream, three draws per request, so that
  // request k draws the same numbers whatever the tile's timing.
  task automatic configure(input int low, input int high, input int ready, input int unsigned seed);
    latency_low   = low;
    latency_high  = high;
    ready_percent = ready;
    random_start(STREAM_FABRIC, seed);
    random_start(STREAM_LATENCY, seed);
  endtask

  // With lone set, a request that finds none outstanding is always slow,
  // because a lone miss is the one that leaves a row waiting by itself.
  task automatic configure_slow(input int percent, input int low, input int high, input bit lone);
    slow_percent = percent;
    slow_low     = low;
    slow_high    = high;
    slow_lone    = lone;
  endtask

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum int {IDLE, ANSWER, WRONG_ECHO, STRAY} response_kind_t;

  logic [31:0]    queue_column [QUEUE_SIZE];
  longint         queue_due    [QUEUE_SIZE];
  int             queue_head;
  int             open_count;
  longint         last_due;
  longint         due;
  bit             slow_draw;
  int             slow_latency;
  int             fast_latency;
  int             request_count;
  int             answer_count;
  longint         answer_edge [MAX_REQUESTS];
  longint         east_edge   [MAX_MEMORY];
  int             east_requests;
  longint         east_gap;
  int             echo_sent;
  int             stray_sent;
  bit             head_corrupted;
  bit             in_reset = 0;

  response_kind_t presenting;
  logic [63:0]    response_word;
  bit             request_ready_next;

  bit             request_waiting;
  logic [31:0]    request_waiting_data;

  bit             request_ready_q;
  bit             response_valid_q;

  // Columns that the tile solves become readable once sent East
  function automatic void restore_memory();
    for (int column = 0; column < memory_count; column++) begin
      memory[column]    = memory_start[column];
      available[column] = (available_start[column] != 0);
    end
  endfunction

  function automatic string kind_name(input response_kind_t kind);
    case (kind)
      WRONG_ECHO: return "wrong-echo";
      STRAY:      return "stray";
      default:    return "";
    endcase
  endfunction

  // ==========================================================================
  // Requests, responses and the East snoop
  // ==========================================================================

  // A response owed before a core reset is dropped with the channel state.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset)
        restore_memory();
      in_reset        = 1;
      queue_head      = 0;
      open_count      = 0;
      last_due        = 0;
      request_count   = 0;
      answer_count    = 0;
      east_requests   = 0;
      east_gap        = -1;
      echo_sent       = 0;
      stray_sent      = 0;
      head_corrupted  = 0;
      presenting      = IDLE;
      request_waiting = 0;
      request_ready_next = random_percent(STREAM_FABRIC, ready_percent);
    end else begin
      in_reset = 0;

      // Handshake rules on the tile's outputs
      if ($isunknown({miss_req_valid, miss_rsp_ready}))
        fail("fabric", "miss_req_valid or miss_rsp_ready is unknown out of reset");
      if (miss_req_valid) begin
        if (request_waiting && miss_req_data !== request_waiting_data)
          fail("fabric", $sformatf("miss_req_data changed from %h to %h before its transfer",
                                   request_waiting_data, miss_req_data));
        request_waiting      = !miss_req_ready;
        request_waiting_data = miss_req_data;
      end else if (request_waiting) begin
        fail("fabric", $sformatf("miss_req_valid fell before the transfer of %h", request_waiting_data));
        request_waiting = 0;
      end

      // Request order, availability and limit
      if (miss_req_valid && miss_req_ready) begin
        if (request_count >= request_total)
          fail("fabric", $sformatf("extra miss request %0d for column %h", request_count, miss_req_data));
        else if (miss_req_data !== expected_column[request_count])
          fail("fabric", $sformatf("miss request %0d is column %h, expected %h",
                                   request_count, miss_req_data, expected_column[request_count]));
        if ($isunknown(miss_req_data) || miss_req_data >= memory_count || !available[miss_req_data])
          fail("fabric", $sformatf("miss request for column %h, which the fabric does not hold yet",
                                   miss_req_data));
        // Requests for rows that the tile has sent East
        if (!$isunknown(miss_req_data) && miss_req_data < memory_count
            && available_start[miss_req_data] == 0 && available[miss_req_data]) begin
          east_requests++;
          if (east_gap < 0 || cycle - east_edge[miss_req_data] < east_gap)
            east_gap = cycle - east_edge[miss_req_data];
        end
        if (open_count >= QUEUE_SIZE) begin
          fail("fabric", "miss queue overflow");
        end else begin
          slow_draw    = random_percent(STREAM_LATENCY, slow_percent);
          slow_latency = random_range(STREAM_LATENCY, slow_low, slow_high);
          fast_latency = random_range(STREAM_LATENCY, latency_low, latency_high);
          if (slow_draw || (slow_lone && open_count == 0))
            due = cycle + longint'(slow_latency);
          else
            due = cycle + longint'(fast_latency);
          if (due > last_due)
            last_due = due;
          queue_column[(queue_head + open_count) % QUEUE_SIZE] = miss_req_data;
          queue_due[(queue_head + open_count) % QUEUE_SIZE]    = last_due;
          open_count++;
        end
        if (open_count > MISS_LIMIT)
          fail("fabric", $sformatf("%0d miss requests outstanding", open_count));
        request_count++;
      end

      // Response transfer
      if (miss_rsp_valid && miss_rsp_ready) begin
        case (presenting)
          ANSWER: begin
            if (answer_count < MAX_REQUESTS)
              answer_edge[answer_count] = cycle;
            answer_count++;
            queue_head     = (queue_head + 1) % QUEUE_SIZE;
            open_count--;
            head_corrupted = 0;
          end
          WRONG_ECHO: echo_sent++;
          STRAY:      stray_sent++;
          default:    ;
        endcase
        presenting = IDLE;
      end

      // East transfers, after the requests of the same edge
      if (sol_valid && sol_ready && sol_data[31:0] < memory_count) begin
        memory[sol_data[31:0]]    = sol_data[63:32];
        available[sol_data[31:0]] = 1;
        east_edge[sol_data[31:0]] = cycle;
      end

      // Next response
      if (presenting == IDLE && !hold_answers) begin
        if (open_count > 0 && queue_due[queue_head] <= cycle) begin
          if (!head_corrupted && random_percent(STREAM_FABRIC, echo_percent)) begin
            presenting     = WRONG_ECHO;
            head_corrupted = 1;
            response_word  = {random_word(STREAM_FABRIC), queue_column[queue_head] ^ 32'h0001_0000};
          end else begin
            presenting    = ANSWER;
            response_word = {memory[queue_column[queue_head]], queue_column[queue_head]};
          end
        end else if (stray_armed && stray_sent == 0 && open_count == 0
                     && request_count >= request_total) begin
          presenting    = STRAY;
          response_word = {random_word(STREAM_FABRIC), 16'hFFFF, 16'(random_word(STREAM_FABRIC))};
        end
      end

      request_ready_next = random_percent(STREAM_FABRIC, ready_percent);
    end
    misses_open <= open_count;
  end

  always @(negedge clk) begin
    request_ready_q  <= request_ready_next;
    response_valid_q <= (presenting != IDLE);
    miss_rsp_data    <= response_word;
  end

  assign miss_req_ready = rst_n & request_ready_q;
  assign miss_rsp_valid = rst_n & response_valid_q;

  // ==========================================================================
  // Progress
  // ==========================================================================

  function automatic bit idle();
    return open_count == 0 && presenting == IDLE;
  endfunction

endmodule
