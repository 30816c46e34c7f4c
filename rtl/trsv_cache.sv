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
  input  logic [2:0]  replay_word_bank,
  output logic [63:0] replay_word,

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
  // Write stage
  // ==========================================================================

  // The result is written one cycle after it is on the bus, so a read
  // granted in the bus cycle reaches the macro at the edge of the write. The
  // lanes and the replay sequencer hold back such reads of the same word,
  // because the macro gives an undefined word when a read and a write meet
  // on one address. The stage needs no reset, since result.valid is low
  // from the second cycle of a reset.
  logic [7:0]  write_enable;
  logic [6:0]  write_word;
  logic        write_half;
  logic [31:0] write_value;
  logic [63:0] write_mask;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      write_enable[b] <= result.valid & (cache_bank(result.row_index) == 3'(b));
    end
    write_word  <= cache_word(result.row_index);
    write_half  <= result.row_index[0];
    write_value <= result.value;
  end

  assign write_mask = write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_2p_128x64 u_bank (
      .clk           (clk),
      .read_enable   (cache_read_enable[b]),
      .read_address  (cache_read_word[b]),
      .read_data     (cache_read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_word),
      .write_data    ({write_value, write_value}),
      .write_mask    (write_mask)
    );
  end

  // Word of a replay read, whose two values can serve two slots
  assign replay_word = cache_read_data[replay_word_bank];

  // ==========================================================================
  // Done bits
  // ==========================================================================

  // A slot is cleared when a row is allocated to it and set when that row's
  // value leaves the result bus, one edge before the cache write. Every
  // read that the bit starts reaches the macro at least one edge after the
  // write. Set and clear meet in one cycle only for different slots.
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
