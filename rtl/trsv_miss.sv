// ============================================================================
// trsv_miss.sv : miss table, North requests and responses
// ============================================================================

module trsv_miss
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Allocation from the ingress
  output logic [2:0]  miss_space,
  output logic [3:0]  miss_next_index,
  input  logic [2:0]  miss_alloc_count,
  input  logic [31:0] miss_alloc_column [4],

  // Lookup and take, lanes 0 to 3 and replay
  input  logic [3:0]  miss_lookup_index   [5],
  output logic        miss_lookup_present [5],
  output logic [31:0] miss_lookup_value   [5],
  input  logic        miss_take           [5],
  input  logic [3:0]  miss_take_index     [5],

  // Fill broadcast
  output logic        miss_fill_valid,
  output logic [3:0]  miss_fill_index,
  output logic [31:0] miss_fill_value,

  // North
  output logic        miss_req_valid,
  input  logic        miss_req_ready,
  output logic [31:0] miss_req_data,
  input  logic        miss_rsp_valid,
  output logic        miss_rsp_ready,
  input  logic [63:0] miss_rsp_data,

  // Events
  output logic        ev_misses,
  output logic        err_miss_echo,
  output logic        err_miss_stray
);

  // ==========================================================================
  // Table state
  // ==========================================================================

  // Pointers carry a wrap bit. Entries are allocated, requested and answered
  // in index order, and freed in any order by takes.
  logic [15:0] entry_free;
  logic [15:0] entry_present;
  logic [31:0] entry_data [16];
  logic [4:0]  alloc_pointer;
  logic [4:0]  load_pointer;
  logic [4:0]  sent_pointer;
  logic [4:0]  answer_pointer;

  assign miss_next_index = alloc_pointer[3:0];

  // ==========================================================================
  // Free run from the allocation pointer
  // ==========================================================================

  logic [3:0] run_free;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      run_free[k] = entry_free[4'(alloc_pointer[3:0] + k[3:0])];
    end
    if (!run_free[0]) begin
      miss_space = 3'd0;
    end else if (!run_free[1]) begin
      miss_space = 3'd1;
    end else if (!run_free[2]) begin
      miss_space = 3'd2;
    end else if (!run_free[3]) begin
      miss_space = 3'd3;
    end else begin
      miss_space = 3'd4;
    end
  end

  // ==========================================================================
  // Response register
  // ==========================================================================

  // The North response is registered before use, so the echo compare and the
  // fill fan-out start from a flip-flop instead of a late input. A request
  // sent on the same edge as the response arrived is not yet outstanding
  // for it.
  logic        request_valid;
  logic        request_sent;
  logic        response_valid;
  logic        response_with_request;
  logic [63:0] response;
  logic [4:0]  outstanding_count;
  logic        outstanding;
  logic [31:0] expected_column;
  logic        echo_match;
  logic        fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= miss_rsp_valid & miss_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_with_request <= request_sent;
  end

  always_ff @(posedge clk) begin
    if (miss_rsp_valid & miss_rsp_ready) begin
      response <= miss_rsp_data;
    end
  end

  // The reset is asserted without a clock, so both North handshake outputs
  // are gated with it to refuse a transfer from its first moment. A response
  // can always be taken, so miss_rsp_ready is the reset alone and rises in
  // the first cycle after the release.
  assign miss_rsp_ready = rst_n;

  assign outstanding_count = sent_pointer - answer_pointer;
  assign outstanding       = outstanding_count > {4'd0, response_with_request};
  assign expected_column   = entry_data[answer_pointer[3:0]];
  assign echo_match        = response[31:0] == expected_column;
  assign fill              = response_valid & outstanding & echo_match;

  assign miss_fill_valid = fill;
  assign miss_fill_index = answer_pointer[3:0];
  assign miss_fill_value = response[63:32];
  assign err_miss_echo   = response_valid & outstanding & !echo_match;
  assign err_miss_stray  = response_valid & !outstanding;

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic request_load;

  assign miss_req_valid = request_valid & rst_n;
  assign request_sent   = miss_req_valid & miss_req_ready;
  assign request_load   = (load_pointer != alloc_pointer) & (!request_valid | miss_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      ev_misses     <= 1'b0;
    end else begin
      ev_misses <= request_sent;
      if (request_load) begin
        request_valid <= 1'b1;
      end else if (request_sent) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      miss_req_data <= entry_data[load_pointer[3:0]];
    end
  end

  // ==========================================================================
  // Pointers and flags
  // ==========================================================================

  logic [15:0] allocate;
  logic [15:0] take;
  logic [15:0] fill_entry;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] offset;
      offset      = 4'(i) - alloc_pointer[3:0];
      allocate[i] = {1'b0, offset} < {2'd0, miss_alloc_count};
      fill_entry[i] = fill & (answer_pointer[3:0] == 4'(i));
      take[i] = 1'b0;
      for (int port = 0; port < 5; port++) begin
        take[i] = take[i] | (miss_take[port] & (miss_take_index[port] == 4'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free     <= 16'hFFFF;
      entry_present  <= 16'h0000;
      alloc_pointer  <= 5'd0;
      load_pointer   <= 5'd0;
      sent_pointer   <= 5'd0;
      answer_pointer <= 5'd0;
    end else begin
      entry_free    <= (entry_free & ~allocate) | take;
      entry_present <= (entry_present | fill_entry) & ~take;
      alloc_pointer <= alloc_pointer + {2'd0, miss_alloc_count};
      if (request_load) begin
        load_pointer <= load_pointer + 5'd1;
      end
      if (request_sent) begin
        sent_pointer <= sent_pointer + 5'd1;
      end
      if (fill) begin
        answer_pointer <= answer_pointer + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Entry data
  // ==========================================================================

  // Each entry holds its column until the response is matched, and then the
  // value. The two loads never meet, so one gated register serves both.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  position;
    logic [31:0] data;

    assign position = 2'(i) - alloc_pointer[1:0];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i] | fill_entry[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= allocate[i] ? miss_alloc_column[position] : miss_fill_value;
    end

    assign entry_data[i] = data;
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  always_comb begin
    for (int port = 0; port < 5; port++) begin
      miss_lookup_present[port] = entry_present[miss_lookup_index[port]];
      miss_lookup_value[port]   = entry_data[miss_lookup_index[port]];
    end
  end

endmodule
