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
  input  logic             replay_held,
  input  logic [6:0]       replay_tag,
  input  logic [3:0]       replay_present,
  input  logic [31:0]      replay_value [4],
  input  logic [31:0]      replay_operand [4],
  output logic             replay_issue,

  // Parked store
  output logic [1:0]       store_state,
  output logic [1:0]       store_group,
  output logic             store_merged,
  output logic [1:0]       store_displace,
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
  output logic             group0_displace,
  output logic             group0_first,
  output logic             group0_held,
  output logic             group1_stream,
  output logic             group1_parked,
  output logic [1:0]       group1_set,
  output logic             group1_parity,
  output logic             group1_displace,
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

  logic       dummy_pending;
  logic       dummy_start;
  logic [6:0] dummy_tag_q;
  logic       dummy_parity_q;

  assign boundary     = !phase;
  assign dummy_start  = boundary & dummy_pending;
  assign replay_start = boundary & !dummy_pending & replay_valid;
  assign stream_start = boundary & !dummy_pending & !replay_valid & (&head_valid) & !stall;

  // ==========================================================================
  // Storing rows and held groups
  // ==========================================================================

  // The accumulate stage sets aside the sum of a row's held parked group
  // and adds it last. A held group is added at once when the next issue
  // slot brings the row's next parked group and that group displaces it,
  // or when the row ends with it. This copy of that rule tells whether a
  // held sum is left when the row ends, and then a dummy beat follows the
  // row's last beat to add it, carrying the row end instead.
  //
  // A held group that is not ready goes to the store alone, and the row's
  // later parked groups that are ready and do not displace it are still
  // summed in the stream. A later group that would displace it or is not
  // ready starts storing, and so does any group not ready. The state entry
  // is reserved at the row's first store and written when storing starts
  // or the row ends.
  logic       row_valid;
  logic [6:0] row_tag;
  logic       row_held_stored;
  logic       row_storing;
  logic [7:0] row_address;
  logic       row_parity;
  logic       track_held;
  logic       track_open;

  logic       group0_store;
  logic       group0_new;
  logic       group1_store;
  logic       group1_new;
  logic       group0_parked_now;
  logic       held_add;
  logic       row_end;
  logic [6:0] row_end_tag;
  logic       row_end_storing;
  logic       marker;
  logic [6:0] marker_tag;
  logic       marker_parity;
  logic       dummy_needed;
  logic       dummy_parity;

  logic       next_valid;
  logic [6:0] next_tag;
  logic       next_held_stored;
  logic       next_storing;
  logic [1:0] next_fresh;
  logic [1:0] marker_fresh;
  logic       next_parity;
  logic       next_held;
  logic       next_open;

  assign row_end     = meta0.row_end | meta1.row_end;
  assign row_end_tag = meta0.row_end ? meta0.row_tag : meta1.row_tag;

  // A merged group's row ends with the second half's flag
  logic end0;
  logic end1;

  assign end0 = meta0.row_end | (merged & meta1.row_end);
  assign end1 = group1_valid & meta1.row_end & !meta0.row_end;

  always_comb begin
    logic absorbed;
    logic same;
    logic held_now;

    next_valid       = row_valid;
    next_tag         = row_tag;
    next_held_stored = row_held_stored;
    next_storing     = row_storing;
    next_parity      = row_parity;
    next_fresh       = 2'b00;
    next_open        = 1'b0;
    group0_store     = 1'b0;
    group0_new       = 1'b0;
    group1_store     = 1'b0;
    group1_new       = 1'b0;
    held_add         = 1'b0;
    held_now         = 1'b0;
    row_end_storing  = 1'b0;
    marker           = 1'b0;
    marker_tag       = row_tag;
    marker_fresh     = 2'b00;
    marker_parity    = 1'b0;
    dummy_needed     = 1'b0;
    dummy_parity     = row_parity;

    // Group 0 continues the row or starts one
    same = row_valid & (meta0.row_tag == row_tag);
    if (group0_valid && !same) begin
      next_valid       = 1'b1;
      next_tag         = meta0.row_tag;
      next_held_stored = 1'b0;
      next_storing     = 1'b0;
    end
    if (group0_valid && group0_is_parked) begin
      if (next_storing) begin
        group0_store = 1'b1;
      end else if (next_held_stored) begin
        if (!group0_ready || meta0.displace) begin
          group0_store     = 1'b1;
          next_held_stored = 1'b0;
          next_storing     = 1'b1;
          marker           = 1'b1;
          marker_tag       = meta0.row_tag;
          marker_parity    = meta0.parity;
        end
      end else if (!group0_ready) begin
        group0_store = 1'b1;
        group0_new   = 1'b1;
        next_fresh   = 2'b01;
        if (meta0.displace) begin
          next_held_stored = 1'b1;
          held_now         = 1'b1;
        end else begin
          next_storing  = 1'b1;
          marker        = 1'b1;
          marker_tag    = meta0.row_tag;
          marker_fresh  = 2'b01;
          marker_parity = meta0.parity;
        end
      end
      next_parity = meta0.parity;
    end
    group0_parked_now = group0_valid & group0_is_parked & !group0_store;

    // The held sum left when the previous slot brought no group displacing
    // it, and what group 0 does to it
    absorbed  = track_open & stream_start & group0_parked_now & same & meta0.displace & !meta0.first;
    next_held = (track_held | (track_open & !absorbed)) & (same | !group0_valid);
    if (held_now) begin
      held_add  = next_held;
      next_held = 1'b0;
    end
    if (group0_parked_now && meta0.displace && !next_held) begin
      next_open = !end0;
    end

    // Row end with group 0's half, or an end marker
    if (end0 && (group0_valid || same)) begin
      row_end_storing = next_held_stored | next_storing;
      if (next_held_stored) begin
        marker        = 1'b1;
        marker_tag    = next_tag;
        marker_fresh  = next_fresh;
        marker_parity = !next_parity;
      end
      dummy_needed     = !row_end_storing & next_held;
      dummy_parity     = next_parity;
      next_held_stored = 1'b0;
      next_storing     = 1'b0;
      next_held        = 1'b0;
      next_open        = 1'b0;
    end

    // Group 1 always starts its row, and its first group displaces
    if (group1_valid) begin
      next_valid       = 1'b1;
      next_tag         = meta1.row_tag;
      next_held_stored = 1'b0;
      next_storing     = 1'b0;
      next_held        = 1'b0;
      next_open        = 1'b0;
      if (meta1.parked) begin
        next_parity = meta1.parity;
        if (!group1_ready) begin
          group1_store     = 1'b1;
          group1_new       = 1'b1;
          next_held_stored = 1'b1;
          next_fresh       = 2'b10;
        end else begin
          next_open = !meta1.row_end;
        end
      end
      if (end1) begin
        row_end_storing = next_held_stored;
        if (next_held_stored) begin
          marker        = 1'b1;
          marker_tag    = next_tag;
          marker_fresh  = next_fresh;
          marker_parity = !next_parity;
        end
        next_held_stored = 1'b0;
        next_open        = 1'b0;
      end
    end
  end

  // Reserved state entries
  logic [7:0] next_address;
  logic [7:0] marker_address;

  assign next_address   = next_fresh[1] ? store_state_address[1]
                        : next_fresh[0] ? store_state_address[0] : row_address;
  assign marker_address = marker_fresh[1] ? store_state_address[1]
                        : marker_fresh[0] ? store_state_address[0] : row_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid       <= 1'b0;
      row_tag         <= 7'd0;
      row_held_stored <= 1'b0;
      row_storing     <= 1'b0;
      track_held      <= 1'b0;
      track_open      <= 1'b0;
      dummy_pending   <= 1'b0;
    end else if (boundary) begin
      if (stream_start) begin
        row_valid       <= next_valid;
        row_tag         <= next_tag;
        row_held_stored <= next_held_stored;
        row_storing     <= next_storing;
        track_held      <= next_held;
        track_open      <= next_open;
      end else begin
        track_held <= track_held | track_open;
        track_open <= 1'b0;
      end
      dummy_pending <= stream_start & row_end & dummy_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      row_address <= next_address;
      row_parity  <= next_parity;
    end
    if (stream_start && row_end && dummy_needed) begin
      dummy_tag_q    <= row_end_tag;
      dummy_parity_q <= dummy_parity;
    end
  end

  // ==========================================================================
  // Parked store
  // ==========================================================================

  assign store_state  = stream_start ? {group1_new, group0_new} : 2'b00;
  assign store_group  = stream_start ? {group1_store, group0_store} : 2'b00;
  assign store_merged   = merged;
  assign store_displace = {meta1.displace, meta0.displace};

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

  assign issue = replay_start | stream_start | dummy_start;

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
  assign group0_replay   = replay_start & ((|replay_present) | replay_held);
  assign group0_set      = dummy_pending ? dummy_tag_q[1:0] : meta0.row_tag[1:0];
  assign group0_parity   = dummy_pending ? dummy_parity_q : (replay_valid ? replay_parity : (meta0.parity ^ held_add));
  assign group0_displace = meta0.displace;
  assign group0_first    = meta0.first;
  assign group0_held     = dummy_start | (replay_start & replay_held) | (stream_start & held_add);
  assign group1_stream   = stream_start & group1_valid & !meta1.parked;
  assign group1_parked   = stream_start & group1_valid & meta1.parked & !group1_store;
  assign group1_set      = meta1.row_tag[1:0];
  assign group1_parity   = meta1.parity;
  assign group1_displace = meta1.displace;
  assign beat_replay_set = replay_set;
  assign end_valid       = dummy_start | (replay_start ? replay_end : (stream_start & row_end & !dummy_needed));
  assign end_replay      = !dummy_pending & replay_valid;
  assign end_storing     = !dummy_pending & row_end_storing;
  assign end_tag         = dummy_pending ? dummy_tag_q : (replay_valid ? replay_tag : row_end_tag);
  // One state is written a beat at most, through pair 0
  assign save_valid      = {1'b0, stream_start & marker};
  assign save_tag[0]     = marker_tag;
  assign save_tag[1]     = marker_tag;
  assign save_parity     = {1'b0, marker_parity};
  assign save_address[0] = marker_address;
  assign save_address[1] = marker_address;

endmodule
