// ============================================================================
// trsv_cache.sv : solved-value cache banks and ROB done bits
// ============================================================================

module trsv_cache
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Bank reads from the fetch arbiter
  input  logic [7:0]  cache_read_enable,
  input  logic [6:0]  cache_read_word [8],
  output logic [63:0] cache_read_data [8],

  // Result bus and row allocation. Only the ROB slot bits of the tag and
  // the row index are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  result_t     result,
  input  logic        alloc_valid,
  input  logic [31:0] alloc_row,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [63:0] done_bits
);

  // ==========================================================================
  // Result write
  // ==========================================================================

  logic [2:0]  write_bank;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_bank = cache_bank(result.row_index);
  assign write_word = cache_word(result.row_index);
  assign write_data = {result.value, result.value};
  assign write_mask = result.row_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_2p_128x64 u_bank (
      .clk           (clk),
      .read_enable   (cache_read_enable[b]),
      .read_address  (cache_read_word[b]),
      .read_data     (cache_read_data[b]),
      .write_enable  (result.valid & (write_bank == 3'(b))),
      .write_address (write_word),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // ==========================================================================
  // Done bits
  // ==========================================================================

  // A slot is cleared when a row is allocated to it and set when that row's
  // value is written. Both can happen in one cycle only for different slots.
  logic [63:0] done_clear;
  logic [63:0] done_set;

  assign done_clear = alloc_valid  ? (64'd1 << alloc_row[5:0])      : 64'd0;
  assign done_set   = result.valid ? (64'd1 << result.row_tag[5:0]) : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_bits <= 64'd0;
    end else begin
      done_bits <= (done_bits & ~done_clear) | done_set;
    end
  end

endmodule
