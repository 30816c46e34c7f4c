// ============================================================================
// trsv_store.sv : parked-group store, four banks as one FIFO
// ============================================================================

module trsv_store
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Entries reserved by the issue stage, in this order: half 0 state,
  // half 0 group, half 1 state, half 1 group
  input  logic [1:0]  reserve_state,
  input  logic [1:0]  reserve_group,
  input  logic        reserve_merged,
  input  logic [1:0]  reserve_displace,
  input  logic [63:0] reserve_word [4],
  input  logic [3:0]  reserve_resolved,
  output logic [7:0]  reserve_state_address [2],
  output logic        space,

  // Parked-loop state, into the bank pair of its half
  input  logic [1:0]  state_write_valid,
  input  logic [7:0]  state_write_address [2],
  input  logic [63:0] state_write_sums [2],
  input  logic [63:0] state_write_flags [2],

  // Replay reads, data one cycle after the grant
  output logic        empty,
  output logic        head_state,
  output logic        head_group,
  output logic        head_held_next,
  input  logic        read_request,
  input  logic        read_next,
  output logic        read_grant,
  output logic [63:0] read_word [4],
  output logic        read_state,
  output logic [1:0]  read_halves,
  output logic [3:0]  read_resolved,
  output logic [1:0]  read_displace,

  output logic [1:0]  ev_stored
);

  localparam logic [1:0] ENTRY_EMPTY    = 2'd0;
  localparam logic [1:0] ENTRY_GROUP    = 2'd1;
  localparam logic [1:0] ENTRY_STATE    = 2'd2;
  localparam logic [1:0] ENTRY_DISPLACE = 2'd3;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] used;
  logic       skip;
  logic [2:0] reserve_count;

  assign used          = write_pointer - read_pointer;
  assign empty         = used == 9'd0;
  assign reserve_count = {2'b00, reserve_state[0]} + {2'b00, reserve_group[0]}
                       + {2'b00, reserve_state[1]} + {2'b00, reserve_group[1]};

  // A beat reserves up to four entries, two states and two groups. Space
  // is a register that allows for this cycle's reservation as well, so
  // the issue stage can use it without waiting for the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      space         <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {6'd0, reserve_count};
      read_pointer  <= read_pointer + {8'd0, read_grant & !read_next} + {8'd0, read_grant & !read_next & skip};
      space         <= used <= 9'(STORE_ENTRIES - 8);
    end
  end

  // ==========================================================================
  // Reserved addresses
  // ==========================================================================

  assign reserve_state_address[0] = write_pointer[7:0];
  assign reserve_state_address[1] = write_pointer[7:0] + {7'd0, reserve_state[0]} + {7'd0, reserve_group[0]};

  // ==========================================================================
  // Group write, one cycle after the reservation
  // ==========================================================================

  // A group is written from registers in the next cycle, when any state
  // write has been kept away by the issue stage. The group addresses are
  // worked out then as well, from the registered reservation.
  logic [7:0]  reserved_base;
  logic [2:0]  reserved_count;
  logic [1:0]  reserved_state;
  logic [1:0]  reserved_group;
  logic        reserved_merged;
  logic [1:0]  group_displace;
  logic [63:0] group_word [4];
  logic [3:0]  group_resolved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_count <= 3'd0;
      reserved_group <= 2'b00;
    end else begin
      reserved_count <= reserve_count;
      reserved_group <= reserve_group;
    end
  end

  // A state entry may be reserved without a group
  always_ff @(posedge clk) begin
    if ((reserve_group | reserve_state) != 2'b00) begin
      reserved_base  <= write_pointer[7:0];
      reserved_state <= reserve_state;
    end
    if (reserve_group != 2'b00) begin
      reserved_merged <= reserve_merged;
      group_displace  <= reserve_merged ? {2{reserve_displace[0]}} : reserve_displace;
      group_word      <= reserve_word;
      group_resolved  <= reserve_resolved;
    end
  end

  logic [1:0] pair_write;
  logic [7:0] pair_address [2];
  logic [7:0] group_address [2];

  assign group_address[0] = reserved_base + {7'd0, reserved_state[0]};
  assign group_address[1] = group_address[0] + {7'd0, reserved_group[0]} + {7'd0, reserved_state[1]};
  assign pair_write       = {reserved_group[1] | (reserved_group[0] & reserved_merged), reserved_group[0]};
  assign pair_address[0]  = group_address[0];
  assign pair_address[1]  = reserved_merged ? group_address[0] : group_address[1];
  assign ev_stored        = {1'b0, reserved_group[0]} + {1'b0, reserved_group[1]};

  // ==========================================================================
  // Entry kinds and resolved bits
  // ==========================================================================

  // Each bank pair keeps its own flags and sees at most one write a cycle,
  // exactly as its banks do. The entries of a reservation are cleared in
  // the cycle of its group write, which also holds off any read, so an
  // entry reads as written only after its data is in the banks.
  //
  // The flags of eight entries of a half share a clock gate, which opens in
  // reset and in a cycle that writes or clears one of those entries. A
  // cycle touches at most six entries of a half, so most flags see no
  // clock edge in a cycle.
  // Their test enable is tied low here and taken to scan_en when the scan
  // flops are swapped in, as for the gates that synthesis infers.
  localparam int FLAG_BLOCK  = 8;
  localparam int FLAG_GATES  = STORE_ENTRIES / FLAG_BLOCK;

  logic [1:0]               entry_kind [2][STORE_ENTRIES];
  logic [1:0]               entry_resolved [2][STORE_ENTRIES];
  logic [STORE_ENTRIES-1:0] reserve_first;
  logic [STORE_ENTRIES-1:0] reserve_clear;
  logic [STORE_ENTRIES-1:0] state_select [2];
  logic [STORE_ENTRIES-1:0] pair_select [2];
  logic [STORE_ENTRIES-1:0] flag_touch [2];

  assign reserve_first = {{(STORE_ENTRIES-1){1'b0}}, 1'b1} << reserved_base;

  always_comb begin
    reserve_clear = '0;
    for (int k = 0; k < 4; k++) begin
      if (reserved_count > 3'(k)) begin
        reserve_clear = reserve_clear | (reserve_first << k) | (reserve_first >> (STORE_ENTRIES - k));
      end
    end
  end

  // A state write takes the entry before a group write of the same half.
  for (genvar h = 0; h < 2; h++) begin : g_select
    assign state_select[h] = state_write_valid[h]
                           ? {{(STORE_ENTRIES-1){1'b0}}, 1'b1} << state_write_address[h] : '0;
    assign pair_select[h]  = (pair_write[h] && !state_write_valid[h])
                           ? {{(STORE_ENTRIES-1){1'b0}}, 1'b1} << pair_address[h] : '0;
    assign flag_touch[h]   = reserve_clear | state_select[h] | pair_select[h];
  end

  for (genvar h = 0; h < 2; h++) begin : g_flag_half
    for (genvar g = 0; g < FLAG_GATES; g++) begin : g_flags
      localparam int FIRST = g * FLAG_BLOCK;

      logic       flag_clk;
      logic [1:0] kind [FLAG_BLOCK];
      logic [1:0] resolved [FLAG_BLOCK];

      clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (|flag_touch[h][FIRST +: FLAG_BLOCK])),
        .test_enable (1'b0),
        .gated_clk   (flag_clk)
      );

      always_ff @(posedge flag_clk) begin
        for (int i = 0; i < FLAG_BLOCK; i++) begin
          if (!rst_n) begin
            kind[i] <= ENTRY_EMPTY;
          end else if (state_select[h][FIRST + i]) begin
            kind[i] <= ENTRY_STATE;
          end else if (pair_select[h][FIRST + i]) begin
            kind[i] <= group_displace[h] ? ENTRY_DISPLACE : ENTRY_GROUP;
          end else if (reserve_clear[FIRST + i]) begin
            kind[i] <= ENTRY_EMPTY;
          end
          if (pair_select[h][FIRST + i]) begin
            resolved[i] <= group_resolved[2*h +: 2];
          end
        end
      end

      for (genvar i = 0; i < FLAG_BLOCK; i++) begin : g_entry
        assign entry_kind[h][FIRST + i]     = kind[i];
        assign entry_resolved[h][FIRST + i] = resolved[i];
      end
    end
  end

  // ==========================================================================
  // Head of the FIFO
  // ==========================================================================

  // A row whose held group was stored first has its state entry ahead of
  // that group and written only later. The group behind the unwritten
  // state entry may be read first, and the state's read then steps over it.
  logic [7:0] read_address;
  logic [1:0] head_kind [2];
  logic [1:0] next_kind [2];
  logic [1:0] read_kind [2];

  assign head_kind[0]   = entry_kind[0][read_pointer[7:0]];
  assign head_kind[1]   = entry_kind[1][read_pointer[7:0]];
  assign next_kind[0]   = entry_kind[0][read_pointer[7:0] + 8'd1];
  assign next_kind[1]   = entry_kind[1][read_pointer[7:0] + 8'd1];
  assign head_state     = !empty & ((head_kind[0] == ENTRY_STATE) | (head_kind[1] == ENTRY_STATE));
  assign head_group     = !empty & (head_kind[0][0] | head_kind[1][0]);
  assign head_held_next = (used >= 9'd2) & !skip & (head_kind[0] == ENTRY_EMPTY) & (head_kind[1] == ENTRY_EMPTY)
                        & ((next_kind[0] == ENTRY_DISPLACE) | (next_kind[1] == ENTRY_DISPLACE));
  assign read_address   = read_pointer[7:0] + {7'd0, read_next};
  assign read_kind      = read_next ? next_kind : head_kind;

  // Reads wait for any write, because a group read needs all four banks
  assign read_grant = read_request & !(|state_write_valid) & !(|pair_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b0;
    end else if (read_grant) begin
      skip <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_state       <= (read_kind[0] == ENTRY_STATE) | (read_kind[1] == ENTRY_STATE);
      read_halves[0]   <= read_kind[0] != ENTRY_EMPTY;
      read_halves[1]   <= read_kind[1] != ENTRY_EMPTY;
      read_resolved    <= {entry_resolved[1][read_address], entry_resolved[0][read_address]};
      read_displace[0] <= read_kind[0] == ENTRY_DISPLACE;
      read_displace[1] <= read_kind[1] == ENTRY_DISPLACE;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_bank
    localparam int PAIR = k / 2;

    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_data;

    always_comb begin
      bank_enable  = 1'b1;
      bank_write   = 1'b1;
      bank_address = pair_address[PAIR];
      bank_data    = group_word[k];
      if (state_write_valid[PAIR]) begin
        bank_address = state_write_address[PAIR];
        bank_data    = (k % 2 == 0) ? state_write_sums[PAIR] : state_write_flags[PAIR];
      end else if (!pair_write[PAIR]) begin
        bank_enable  = read_grant;
        bank_write   = 1'b0;
        bank_address = read_address;
      end
    end

    sram_1p_256x64 u_bank (
      .clk          (clk),
      .enable       (bank_enable),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (bank_data),
      .read_data    (read_word[k])
    );
  end

endmodule
