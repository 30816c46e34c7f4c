// ============================================================================
// trsv_lane_fifo.sv : one lane FIFO with write-through output stage
// ============================================================================

module trsv_lane_fifo
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  lane_entry_t write_entry,
  output logic        write_space,

  output logic        out_valid,
  output lane_entry_t out_entry,
  input  logic        out_take
);

  // ==========================================================================
  // Macro pointers
  // ==========================================================================

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  stored;
  logic        read_pending;
  logic        read_issue;
  logic        through;
  logic        macro_write;
  logic [63:0] read_data;

  assign stored      = write_pointer - read_pointer;
  assign write_space = stored <= 7'd62;

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // Two registers hide the macro's read cycle. A read is issued only when
  // the stage can hold it together with the read already in flight.
  logic        spare_valid;
  lane_entry_t spare_entry;
  logic        pop;
  logic        arrive;
  lane_entry_t arrive_entry;
  logic [1:0]  stage_count;

  assign pop         = out_take & out_valid;
  assign stage_count = {1'b0, out_valid} + {1'b0, spare_valid};

  assign read_issue  = (stored != 7'd0)
                     & ({1'b0, stage_count} + {2'd0, read_pending} - {2'd0, pop} <= 3'd1);
  assign through     = write_valid & (stored == 7'd0) & !read_pending
                     & (!spare_valid | pop);
  assign macro_write = write_valid & !through;

  assign arrive       = read_pending | through;
  assign arrive_entry = read_pending ? lane_entry_t'(read_data) : write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      spare_valid   <= 1'b0;
      read_pending  <= 1'b0;
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
    end else begin
      read_pending <= read_issue;
      if (macro_write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (pop) begin
        out_valid   <= spare_valid | arrive;
        spare_valid <= spare_valid & arrive;
      end else if (arrive) begin
        out_valid   <= 1'b1;
        spare_valid <= out_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_entry <= spare_valid ? spare_entry : arrive_entry;
    end else if (arrive & !out_valid) begin
      out_entry <= arrive_entry;
    end

    if (arrive & (pop ? spare_valid : out_valid)) begin
      spare_entry <= arrive_entry;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  sram_2p_64x64 u_fifo (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data),
    .write_enable  (macro_write),
    .write_address (write_pointer[5:0]),
    .write_data    (write_entry),
    .write_mask    ({64{1'b1}})
  );

endmodule
