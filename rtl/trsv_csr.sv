// ============================================================================
// trsv_csr.sv : core-side control, status and counters
// ============================================================================

module trsv_csr (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // Register access
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] read_data,

  // Events and state from the core
  input  logic        ev_rows_retired,
  input  logic [2:0]  ev_nonzeros,
  input  logic        ev_stall,
  input  logic [1:0]  ev_stored,
  input  logic        ev_misses,
  input  logic        err_column,
  input  logic        err_miss_echo,
  input  logic        err_miss_stray,
  input  logic [31:0] window_start,

  // Kept words hidden from every reader
  output logic        kept_words_off
);

  localparam logic [7:0] ADDR_CONTROL  = 8'h10;
  localparam logic [7:0] ADDR_STATUS   = 8'h11;
  localparam logic [7:0] ADDR_WINDOW   = 8'h12;
  localparam logic [7:0] ADDR_ROWS     = 8'h20;
  localparam logic [7:0] ADDR_NONZEROS = 8'h21;
  localparam logic [7:0] ADDR_STALLS   = 8'h22;
  localparam logic [7:0] ADDR_STORED   = 8'h23;

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic       write_control;
  logic       write_status;
  logic       clear_counters;
  logic [2:0] status_clear;

  assign write_control  = access & write & (address == ADDR_CONTROL);
  assign write_status   = access & write & (address == ADDR_STATUS);
  assign clear_counters = write_control & write_data[1];
  assign status_clear   = write_status ? write_data[2:0] : 3'b000;

  logic       counters_run;
  logic       reuse_off;
  logic       reuse_off_next;
  logic [2:0] status_bits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counters_run <= 1'b1;
    end else if (write_control) begin
      counters_run <= write_data[0];
    end
  end

  assign reuse_off_next = write_control ? write_data[2] : reuse_off;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reuse_off <= 1'b0;
    end else if (write_control) begin
      reuse_off <= write_data[2];
    end
  end

  // The lanes read a copy of reuse_off that loads in the same cycle, with
  // test_mode folded in at its input. An enable that reads test_mode, which
  // has no timing in func mode, keeps its multiplexer in synthesis, and
  // the kept words would lose their clock gates.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      kept_words_off <= 1'b0;
    end else begin
      kept_words_off <= reuse_off_next & !test_mode;
    end
  end

  // A new error in the cycle of a clear stays set
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_bits <= 3'b000;
    end else begin
      status_bits <= (status_bits & ~status_clear)
                   | {err_miss_stray, err_miss_echo, err_column};
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Events are registered once because their sources are spread over the
  // tile. A counter therefore lags its event by one cycle.
  logic       rows_event;
  logic [2:0] nonzeros_event;
  logic       stall_event;
  logic [1:0] stored_event;
  logic       miss_event;

  always_ff @(posedge core_clk) begin
    rows_event     <= ev_rows_retired;
    nonzeros_event <= ev_nonzeros;
    stall_event    <= ev_stall;
    stored_event   <= ev_stored;
    miss_event     <= ev_misses;
  end

  logic [31:0] rows_count;
  logic [31:0] nonzeros_count;
  logic [31:0] stalls_count;
  logic [31:0] stored_count;
  logic [31:0] misses_count;

  // A clear wins over an event in the same cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rows_count     <= '0;
      nonzeros_count <= '0;
      stalls_count   <= '0;
      stored_count   <= '0;
      misses_count   <= '0;
    end else if (clear_counters) begin
      rows_count     <= '0;
      nonzeros_count <= '0;
      stalls_count   <= '0;
      stored_count   <= '0;
      misses_count   <= '0;
    end else if (counters_run) begin
      rows_count     <= rows_count + 32'(rows_event);
      nonzeros_count <= nonzeros_count + 32'(nonzeros_event);
      stalls_count   <= stalls_count + 32'(stall_event);
      stored_count   <= stored_count + 32'(stored_event);
      misses_count   <= misses_count + 32'(miss_event);
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  // The ring passes only mapped addresses here, so MISSES takes the default
  always_comb begin
    case (address)
      ADDR_CONTROL:  read_data = {29'd0, reuse_off, 1'b0, counters_run};
      ADDR_STATUS:   read_data = {29'd0, status_bits};
      ADDR_WINDOW:   read_data = window_start;
      ADDR_ROWS:     read_data = rows_count;
      ADDR_NONZEROS: read_data = nonzeros_count;
      ADDR_STALLS:   read_data = stalls_count;
      ADDR_STORED:   read_data = stored_count;
      default:       read_data = misses_count;
    endcase
  end

endmodule
