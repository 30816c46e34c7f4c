// ============================================================================
// cdc_handshake.sv : ring to core register access crossing
// ============================================================================

module cdc_handshake (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        request,          // level, held until done with write,
                                        // address and write_data stable
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        done,             // one-cycle pulse
  output logic [1:0]  status,
  output logic [31:0] read_data,        // valid with done
  output logic        core_in_reset,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_access,      // one-cycle pulse
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [31:0] core_write_data,
  input  logic [31:0] core_read_data    // sampled in the core_access cycle
);

  logic        req;
  logic        ack;
  logic [31:0] response_data;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic ack_seen;
  logic core_ready;
  logic not_ready;
  logic start;

  // Both synchronizers that watch the other side's handshake reset to 1, so
  // that a side never acts on a low level that it has not yet sampled.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  assign core_in_reset = !core_ready;
  assign start         = request & !req & !done;

  // A new request waits for the previous acknowledge to fall
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req  <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (req) begin
        if (ack_seen || core_in_reset) begin
          req  <= 1'b0;
          done <= 1'b1;
        end
      end else if (start) begin
        if (core_in_reset) begin
          done <= 1'b1;
        end else if (!ack_seen) begin
          req <= 1'b1;
        end
      end
    end
  end

  // An acknowledge that arrives with the core reset still completes the
  // access, because the response word is held through a core reset.
  always_ff @(posedge ring_clk) begin
    if (req && ack_seen) begin
      not_ready <= 1'b0;
      read_data <= response_data;
    end else if ((req || start) && core_in_reset) begin
      not_ready <= 1'b1;
    end
  end

  assign status = {1'b0, not_ready};

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic req_seen;
  logic armed;
  logic take;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // A request still high from before a core reset is never taken
  assign take = req_seen & armed & !ack & !core_access;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed       <= 1'b0;
      core_access <= 1'b0;
      ack         <= 1'b0;
    end else begin
      if (!req_seen) begin
        armed <= 1'b1;
      end
      core_access <= take;
      if (core_access) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Command capture
  always_ff @(posedge core_clk) begin
    if (take) begin
      core_write      <= write;
      core_address    <= address;
      core_write_data <= write_data;
    end
  end

  // Response word
  always_ff @(posedge core_clk) begin
    if (core_access) begin
      response_data <= core_read_data;
    end
  end

endmodule
