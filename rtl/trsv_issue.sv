// ============================================================================
// trsv_issue.sv : issue stage, stream and replay beats
// ============================================================================

module trsv_issue
  import trsv_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // Lane heads
  input  logic [3:0]       head_valid,
  input  lane_head_t       head [4],
  output logic             head_pop,

  // Replay beat
  input  logic             replay_valid,
  input  logic             replay_end,
  input  logic             replay_set,
  input  logic             replay_parity,
  input  logic [6:0]       replay_tag,
  input  logic [3:0]       replay_present,
  input  logic [31:0]      replay_value [4],
  input  logic [31:0]      replay_operand [4],
  output logic             replay_issue,

  // Parked store
  output logic [1:0]       store_state,
  output logic [1:0]       store_group,
  output logic             store_merged,
  output logic [63:0]      store_word [4],
  output logic [3:0]       store_resolved,
  input  logic [7:0]       store_state_address [2],
  input  logic             store_space,
  input  logic [1:0]       state_write_soon,
  input  logic             replay_store_wait,

  // Stream sums owed to the ROB by rows with stored groups
  input  logic             stream_sum_full,
  output logic             stream_sum_owed,

  // Multipliers and tree
  output logic [31:0]      lane_value [LANES],
  output logic [31:0]      lane_operand [LANES],
  output logic [LANES-1:0] lane_present,
  output logic             tree_split,

  // Beat description for the accumulate stage
  output logic             group0_stream,
  output logic             group0_parked,
  output logic             group0_replay,
  output logic [1:0]       group0_set,
  output logic             group0_parity,
  output logic             group1_stream,
  output logic             group1_parked,
  output logic [1:0]       group1_set,
  output logic             group1_parity,
  output logic             beat_replay_set,
  output logic             end_valid,
  output logic             end_replay,
  output logic             end_storing,
  output logic [6:0]       end_tag,
  output logic [1:0]       save_valid,
  output logic [6:0]       save_tag [2],
  output logic [1:0]       save_parity,
  output logic [7:0]       save_address [2]
);

  // Issue to tree input: the lane register, then two multiplier stages,
  // and with two lanes one more cycle for slots 2 and 3
  localparam int MULTIPLY_DELAY = (LANES == 4) ? 3 : 4;

  // ==========================================================================
  // Groups of the stream beat
  // ==========================================================================

  // The first-group bits are not needed, because an accumulator loads
  // whenever it is still empty
  /* verilator lint_off UNUSEDSIGNAL */
  half_meta_t meta0;
  half_meta_t meta1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] resolved;
  logic       merged;
  logic       group0_valid;
  logic       group1_valid;
  logic       group0_is_parked;
  logic       group0_ready;
  logic       group1_ready;

  assign meta0            = head[0].entry.meta;
  assign meta1            = head[2].entry.meta;
  assign resolved         = {head[3].resolved, head[2].resolved, head[1].resolved, head[0].resolved};
  assign merged           = meta0.valid & meta1.valid & (meta0.row_tag == meta1.row_tag);
  assign group0_valid     = meta0.valid;
  assign group1_valid     = meta1.valid & !merged;
  assign group0_is_parked = meta0.parked | (merged & meta1.parked);
  assign group0_ready     = merged ? (&resolved) : (&resolved[1:0]);
  assign group1_ready     = &resolved[3:2];

  // ==========================================================================
  // Storing rows
  // ==========================================================================

  // Once a row stores a parked group, all its later parked groups are
  // stored too, so that replay keeps the parked order
  logic       storing_active;
  logic [6:0] storing_tag;
  logic       next_active;
  logic [6:0] next_tag;
  logic       group0_store;
  logic       group0_new;
  logic       group1_store;
  logic       group1_new;
  logic       row_end;
  logic [6:0] row_end_tag;
  logic       row_end_storing;

  always_comb begin
    next_active     = storing_active;
    next_tag        = storing_tag;
    row_end         = meta0.row_end | meta1.row_end;
    row_end_tag     = meta0.row_end ? meta0.row_tag : meta1.row_tag;
    row_end_storing = 1'b0;

    group0_store = group0_valid & group0_is_parked & (!group0_ready | (next_active & (next_tag == meta0.row_tag)));
    group0_new   = group0_store & !(next_active & (next_tag == meta0.row_tag));
    if (group0_store) begin
      next_active = 1'b1;
      next_tag    = meta0.row_tag;
    end
    if (meta0.row_end) begin
      row_end_storing = next_active & (next_tag == meta0.row_tag);
      next_active     = next_active & !row_end_storing;
    end

    group1_store = group1_valid & meta1.parked & (!group1_ready | (next_active & (next_tag == meta1.row_tag)));
    group1_new   = group1_store & !(next_active & (next_tag == meta1.row_tag));
    if (group1_store) begin
      next_active = 1'b1;
      next_tag    = meta1.row_tag;
    end
    if (meta1.row_end && !meta0.row_end) begin
      row_end_storing = next_active & (next_tag == meta1.row_tag);
      next_active     = next_active & !row_end_storing;
    end
  end

  // ==========================================================================
  // Stalls and issue
  // ==========================================================================

  logic phase;
  logic boundary;
  logic stall;
  logic replay_start;
  logic stream_start;

  // The stalls do not look at the beat, so that head_pop depends only on
  // registers and head_valid. A beat may then stall without need while
  // a state write is due, the store is nearly full or two stream sums
  // are owed, which are all rare. A beat also waits a cycle after a
  // replay read was refused, so that the replay gets the store.
  assign stall = !store_space | (|state_write_soon) | stream_sum_full | replay_store_wait;

  assign boundary     = !phase;
  assign replay_start = boundary & replay_valid;
  assign stream_start = boundary & !replay_valid & (&head_valid) & !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storing_active <= 1'b0;
      storing_tag    <= 7'd0;
    end else if (stream_start) begin
      storing_active <= next_active;
      storing_tag    <= next_tag;
    end
  end

  // ==========================================================================
  // Parked store
  // ==========================================================================

  assign store_state  = stream_start ? {group1_new, group0_new} : 2'b00;
  assign store_group  = stream_start ? {group1_store, group0_store} : 2'b00;
  assign store_merged = merged;

  // A resolved slot keeps {L, x}. Any other keeps L with its class and
  // reference, and absent and error slots are resolved again at replay.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      store_resolved[k] = head[k].resolved & (head[k].entry.cls != CLASS_ABSENT) & (head[k].entry.cls != CLASS_ERROR);
      if (store_resolved[k]) begin
        store_word[k] = {head[k].entry.value, head[k].operand};
      end else begin
        store_word[k] = {head[k].entry.value, 18'd0, head[k].entry.cls, head[k].entry.ref_index};
      end
    end
  end

  assign stream_sum_owed = stream_start & row_end & row_end_storing;

  // ==========================================================================
  // Multiplier inputs
  // ==========================================================================

  logic [3:0]  stream_present;
  logic [31:0] stream_value [4];
  logic [31:0] stream_operand [4];
  logic [31:0] slot_value [4];
  logic [31:0] slot_operand [4];
  logic [3:0]  slot_present;

  // An error slot multiplies +0 by +0, so its product is +0
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if ((k < 2) || merged) begin
        stream_present[k] = group0_valid & !group0_store;
      end else begin
        stream_present[k] = group1_valid & !group1_store;
      end
      stream_present[k] = stream_present[k] & (head[k].entry.cls != CLASS_ABSENT);
      if (head[k].entry.cls == CLASS_ERROR) begin
        stream_value[k]   = 32'd0;
        stream_operand[k] = 32'd0;
      end else begin
        stream_value[k]   = head[k].entry.value;
        stream_operand[k] = head[k].operand;
      end
      slot_value[k]   = replay_valid ? replay_value[k] : stream_value[k];
      slot_operand[k] = replay_valid ? replay_operand[k] : stream_operand[k];
      slot_present[k] = replay_valid ? replay_present[k] : stream_present[k];
    end
  end

  logic split;

  assign split = !replay_valid & !merged;

  assign head_pop     = stream_start;
  assign replay_issue = replay_start;

  logic issue;

  assign issue = replay_start | stream_start;

  // The lanes take their operands from registers
  if (LANES == 4) begin : g_four_lanes

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_present <= 4'd0;
      end else begin
        for (int k = 0; k < SLOTS; k++) begin
          lane_present[k] <= issue & slot_present[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        lane_value   <= slot_value;
        lane_operand <= slot_operand;
      end
    end

    assign phase = 1'b0;

  end else begin : g_two_lanes

    // Slots 0 and 1 go in the first cycle and slots 2 and 3 in the second
    logic [1:0]  second_present;
    logic [31:0] second_value [2];
    logic [31:0] second_operand [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase          <= 1'b0;
        lane_present   <= 2'd0;
        second_present <= 2'd0;
      end else begin
        phase <= issue;
        for (int j = 0; j < 2; j++) begin
          lane_present[j]   <= phase ? second_present[j] : (issue & slot_present[j]);
          second_present[j] <= issue & slot_present[j+2];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < 2; j++) begin
        if (phase) begin
          lane_value[j]   <= second_value[j];
          lane_operand[j] <= second_operand[j];
        end else if (issue) begin
          lane_value[j]   <= slot_value[j];
          lane_operand[j] <= slot_operand[j];
        end
        if (issue) begin
          second_value[j]   <= slot_value[j+2];
          second_operand[j] <= slot_operand[j+2];
        end
      end
    end

  end

  // Split travels with the products to the tree input
  logic [MULTIPLY_DELAY-1:0] split_pipe;

  always_ff @(posedge clk) begin
    split_pipe <= {split_pipe[MULTIPLY_DELAY-2:0], split};
  end

  assign tree_split = split_pipe[MULTIPLY_DELAY-1];

  // ==========================================================================
  // Beat description
  // ==========================================================================

  assign group0_stream   = stream_start & group0_valid & !group0_is_parked;
  assign group0_parked   = stream_start & group0_valid & group0_is_parked & !group0_store;
  assign group0_replay   = replay_start & (|replay_present);
  assign group0_set      = meta0.row_tag[1:0];
  assign group0_parity   = replay_valid ? replay_parity : meta0.parity;
  assign group1_stream   = stream_start & group1_valid & !meta1.parked;
  assign group1_parked   = stream_start & group1_valid & meta1.parked & !group1_store;
  assign group1_set      = meta1.row_tag[1:0];
  assign group1_parity   = meta1.parity;
  assign beat_replay_set = replay_set;
  assign end_valid       = replay_start ? replay_end : (stream_start & row_end);
  assign end_replay      = replay_valid;
  assign end_storing     = row_end_storing;
  assign end_tag         = replay_valid ? replay_tag : row_end_tag;
  assign save_valid      = stream_start ? {group1_new, group0_new} : 2'b00;
  assign save_tag[0]     = meta0.row_tag;
  assign save_tag[1]     = meta1.row_tag;
  assign save_parity     = {meta1.parity, meta0.parity};
  assign save_address    = store_state_address;

endmodule
