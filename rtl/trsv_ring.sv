// ============================================================================
// trsv_ring.sv : register ring node and ring-side registers
// ============================================================================

module trsv_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring bytes
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Core register access, to cdc_handshake
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h5452_5356;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH     = 8'h01;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h02;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_EXECUTE,
    COMMAND_CORE,
    COMMAND_REPLY,
    COMMAND_SEND
  } command_state_t;

  command_state_t command_state;

  // ==========================================================================
  // Incoming frames
  // ==========================================================================

  logic [2:0] in_position;
  logic       frame_forward;
  logic       frame_take;
  logic       first_byte;
  logic       last_byte;
  logic       for_this_tile;
  logic       forward_now;
  logic       take_now;
  logic [7:0] forward_data;

  assign first_byte    = in_position == 3'd0;
  assign last_byte     = in_position == 3'd6;
  assign for_this_tile = !ring_in_data[7] && (ring_in_data[6:0] == 7'd0);

  // Frames that start while the node is sending a response are dropped, and
  // so are commands for this tile while one is still being served. Neither
  // happens while the master keeps one command outstanding.
  always_comb begin
    if (first_byte) begin
      forward_now = !for_this_tile && (command_state != COMMAND_SEND);
      take_now    = for_this_tile && (command_state == COMMAND_IDLE);
    end else begin
      forward_now = frame_forward;
      take_now    = frame_take;
    end
  end

  // Hop count decrement on command frames
  always_comb begin
    if (first_byte && !ring_in_data[7]) begin
      forward_data = {1'b0, ring_in_data[6:0] - 7'd1};
    end else begin
      forward_data = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_position   <= 3'd0;
      frame_forward <= 1'b0;
      frame_take    <= 1'b0;
    end else if (ring_in_valid) begin
      in_position   <= last_byte ? 3'd0 : in_position + 3'd1;
      frame_forward <= forward_now;
      frame_take    <= take_now;
    end
  end

  // ==========================================================================
  // Command fields
  // ==========================================================================

  logic [7:0]  command_byte;
  logic [7:0]  address_byte;
  logic [31:0] data_word;
  logic [1:0]  reply_status;
  logic [31:0] scratch;

  logic take_byte;
  logic execute;
  logic ring_register;
  logic core_register;
  logic write_command;
  logic ring_read;
  logic scratch_write;

  assign take_byte     = ring_in_valid & take_now;
  assign execute       = command_state == COMMAND_EXECUTE;
  assign write_command = command_byte[0];
  assign ring_register = address_byte <= ADDR_RING_STATUS;
  assign core_register = ((address_byte >= 8'h10) && (address_byte <= 8'h12))
                       || ((address_byte >= 8'h20) && (address_byte <= 8'h24));
  assign ring_read     = execute && !core_register && !write_command;
  assign scratch_write = execute && write_command && (address_byte == ADDR_SCRATCH);

  logic [31:0] ring_read_data;

  always_comb begin
    case (address_byte)
      ADDR_ID:      ring_read_data = ID_VALUE;
      ADDR_SCRATCH: ring_read_data = scratch;
      default:      ring_read_data = {31'd0, core_in_reset};
    endcase
  end

  // Data bytes arrive least significant first. The word is reused for the
  // read data of the response.
  always_ff @(posedge ring_clk) begin
    if (take_byte) begin
      case (in_position)
        3'd1:    command_byte      <= ring_in_data;
        3'd2:    address_byte      <= ring_in_data;
        3'd3:    data_word[7:0]    <= ring_in_data;
        3'd4:    data_word[15:8]   <= ring_in_data;
        3'd5:    data_word[23:16]  <= ring_in_data;
        3'd6:    data_word[31:24]  <= ring_in_data;
        default: ;
      endcase
    end else if (ring_read) begin
      data_word <= ring_register ? ring_read_data : 32'd0;
    end else if (access_done && !write_command) begin
      data_word <= (access_status == STATUS_DONE) ? access_read_data : 32'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (execute) begin
      reply_status <= ring_register ? STATUS_DONE : STATUS_NO_REGISTER;
    end else if (access_done) begin
      reply_status <= access_status;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= 32'd0;
    end else if (scratch_write) begin
      scratch <= data_word;
    end
  end

  assign access_request    = command_state == COMMAND_CORE;
  assign access_write      = write_command;
  assign access_address    = address_byte;
  assign access_write_data = data_word;

  // ==========================================================================
  // Command sequence
  // ==========================================================================

  logic [2:0] out_position;
  logic       ring_idle;
  logic       send_byte;

  // A response starts only between frames, and never in a cycle that brings
  // a byte to forward.
  assign ring_idle = first_byte && !ring_in_valid;
  assign send_byte = (command_state == COMMAND_SEND)
                   || (command_state == COMMAND_REPLY && ring_idle);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      command_state <= COMMAND_IDLE;
      out_position  <= 3'd0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (take_byte && last_byte) begin
            command_state <= COMMAND_EXECUTE;
          end
        end
        COMMAND_EXECUTE: begin
          command_state <= core_register ? COMMAND_CORE : COMMAND_REPLY;
        end
        COMMAND_CORE: begin
          if (access_done) begin
            command_state <= COMMAND_REPLY;
          end
        end
        COMMAND_REPLY: begin
          if (ring_idle) begin
            command_state <= COMMAND_SEND;
            out_position  <= 3'd1;
          end
        end
        // Response bytes 1 to 6
        default: begin
          out_position <= out_position + 3'd1;
          if (out_position == 3'd6) begin
            command_state <= COMMAND_IDLE;
            out_position  <= 3'd0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [7:0] reply_byte;

  always_comb begin
    case (out_position)
      3'd0:    reply_byte = {6'b100000, reply_status};
      3'd1:    reply_byte = command_byte;
      3'd2:    reply_byte = address_byte;
      3'd3:    reply_byte = data_word[7:0];
      3'd4:    reply_byte = data_word[15:8];
      3'd5:    reply_byte = data_word[23:16];
      default: reply_byte = data_word[31:24];
    endcase
  end

  // Outgoing bytes
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_byte || (ring_in_valid && forward_now);
    end
  end

  // The synchronized reset asserts without a clock edge, so the gate holds
  // the valid low from the assertion of ring_rst_n.
  assign ring_out_valid = out_valid & ring_rst_n;

  always_ff @(posedge ring_clk) begin
    ring_out_data <= send_byte ? reply_byte : forward_data;
  end

endmodule
