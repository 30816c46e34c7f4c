// ============================================================================
// trsv_accum.sv : stream, parked and replay accumulate loops
// ============================================================================

module trsv_accum #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Beat description, in the cycle the beat is issued
  input  logic        issue_group0_stream,
  input  logic        issue_group0_parked,
  input  logic        issue_group0_replay,
  input  logic [1:0]  issue_group0_set,
  input  logic        issue_group0_parity,
  input  logic        issue_group0_displace,
  input  logic        issue_group0_first,
  input  logic        issue_group0_held,
  input  logic        issue_group1_stream,
  input  logic        issue_group1_parked,
  input  logic [1:0]  issue_group1_set,
  input  logic        issue_group1_parity,
  input  logic        issue_group1_displace,
  input  logic        issue_replay_set,
  input  logic        issue_end_valid,
  input  logic        issue_end_replay,
  input  logic        issue_end_storing,
  input  logic [6:0]  issue_end_tag,
  input  logic [1:0]  issue_save_valid,
  input  logic [6:0]  issue_save_tag [2],
  input  logic [1:0]  issue_save_parity,
  input  logic [7:0]  issue_save_address [2],

  // Group sums from the tree
  input  logic [31:0] group0_sum,
  input  logic        group0_present,
  input  logic [31:0] group1_sum,
  input  logic        group1_present,

  // Parked-loop state of the next replayed row
  input  logic        restore_valid,
  input  logic        restore_set,
  input  logic [31:0] restore_a0,
  input  logic [31:0] restore_a1,
  input  logic        restore_a0_present,
  input  logic        restore_a1_present,
  input  logic [31:0] restore_held,
  input  logic        restore_held_present,
  output logic [1:0]  replay_set_busy,

  // Parked-loop state into the parked store
  output logic [1:0]  state_write_soon,
  output logic [1:0]  state_write_valid,
  output logic [7:0]  state_write_address [2],
  output logic [63:0] state_write_sums [2],
  output logic [63:0] state_write_flags [2],

  // ROB reads for a finishing row, data one cycle later
  output logic        bd_read_valid,
  output logic [5:0]  bd_read_slot,
  output logic        f_read_valid,
  output logic [5:0]  f_read_slot,
  input  logic [31:0] f_read_data,

  // Stream sum of a row with stored groups
  output logic        f_write_valid,
  output logic [5:0]  f_write_slot,
  output logic [31:0] f_write_value,

  // Row sums to the finish stage
  output logic        row_valid,
  output logic [6:0]  row_tag,
  output logic [31:0] row_stream_sum,
  output logic        row_stream_present,
  output logic [31:0] row_parked_sum,
  output logic        row_parked_present
);

  // Lane register, multiply and tree, from issue to this stage, and the
  // distance between two issue slots
  localparam int DELAY = (LANES == 4) ? 7 : 8;
  localparam int LOOK  = (LANES == 4) ? 1 : 2;

  // ==========================================================================
  // Beat description pipeline
  // ==========================================================================

  // Group kinds are used one cycle before the groups arrive, row end and
  // save markers when they arrive
  typedef struct packed {
    logic group0_stream;
    logic group0_parked;
    logic group0_replay;
    logic group0_held;
    logic group1_stream;
    logic group1_parked;
  } group_control_t;

  typedef struct packed {
    logic       end_valid;
    logic [1:0] save_valid;
  } marker_control_t;

  typedef struct packed {
    logic [1:0] group0_set;
    logic       group0_parity;
    logic       group0_displace;
    logic       group0_first;
    logic [1:0] group1_set;
    logic       group1_parity;
    logic       group1_displace;
    logic       replay_set;
    logic       end_replay;
    logic       end_storing;
    logic [6:0] end_tag;
    logic [6:0] save0_tag;
    logic [6:0] save1_tag;
    logic [1:0] save_parity;
    logic [7:0] save0_address;
    logic [7:0] save1_address;
  } beat_data_t;

  group_control_t  group_pipe [DELAY-1];
  marker_control_t marker_pipe [DELAY];
  beat_data_t      data_pipe [DELAY];
  group_control_t  group_in;
  marker_control_t marker_in;
  beat_data_t      data_in;

  assign group_in.group0_stream = issue_group0_stream;
  assign group_in.group0_parked = issue_group0_parked;
  assign group_in.group0_replay = issue_group0_replay;
  assign group_in.group0_held   = issue_group0_held;
  assign group_in.group1_stream = issue_group1_stream;
  assign group_in.group1_parked = issue_group1_parked;
  assign marker_in.end_valid    = issue_end_valid;
  assign marker_in.save_valid   = issue_save_valid;

  assign data_in.group0_set    = issue_group0_set;
  assign data_in.group0_parity = issue_group0_parity;
  assign data_in.group0_displace = issue_group0_displace;
  assign data_in.group0_first  = issue_group0_first;
  assign data_in.group1_displace = issue_group1_displace;
  assign data_in.group1_set    = issue_group1_set;
  assign data_in.group1_parity = issue_group1_parity;
  assign data_in.replay_set    = issue_replay_set;
  assign data_in.end_replay    = issue_end_replay;
  assign data_in.end_storing   = issue_end_storing;
  assign data_in.end_tag       = issue_end_tag;
  assign data_in.save0_tag     = issue_save_tag[0];
  assign data_in.save1_tag     = issue_save_tag[1];
  assign data_in.save_parity   = issue_save_parity;
  assign data_in.save0_address = issue_save_address[0];
  assign data_in.save1_address = issue_save_address[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY - 1; i++) begin
        group_pipe[i] <= '0;
      end
      for (int i = 0; i < DELAY; i++) begin
        marker_pipe[i] <= '0;
      end
    end else begin
      group_pipe[0]  <= group_in;
      marker_pipe[0] <= marker_in;
      for (int i = 1; i < DELAY - 1; i++) begin
        group_pipe[i] <= group_pipe[i-1];
      end
      for (int i = 1; i < DELAY; i++) begin
        marker_pipe[i] <= marker_pipe[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_pipe[0] <= data_in;
    for (int i = 1; i < DELAY; i++) begin
      data_pipe[i] <= data_pipe[i-1];
    end
  end

  // Only some fields of each stage are used
  /* verilator lint_off UNUSEDSIGNAL */
  beat_data_t      early;
  beat_data_t      next;
  group_control_t  next_control;
  marker_control_t early_marker;
  beat_data_t      beat;
  /* verilator lint_on UNUSEDSIGNAL */
  group_control_t  early_control;
  marker_control_t beat_control;

  assign early_control = group_pipe[DELAY-2];
  assign early         = data_pipe[DELAY-2];
  assign early_marker  = marker_pipe[DELAY-2];
  assign next_control  = group_pipe[DELAY-2-LOOK];
  assign next          = data_pipe[DELAY-2-LOOK];
  assign beat_control  = marker_pipe[DELAY-1];
  assign beat          = data_pipe[DELAY-1];

  // ==========================================================================
  // Row end and save timing
  // ==========================================================================

  // The loop's last add for a row finishes two cycles after the row end or
  // save marker reaches this stage, so both act then
  logic [1:0]  end_valid;
  logic        end_replay [2];
  logic        end_storing [2];
  logic [6:0]  end_tag [2];
  logic        end_set [2];
  logic [1:0]  save_valid [2];
  logic [6:0]  save_tag [2][2];
  logic [1:0]  save_parity [2];
  logic [7:0]  save_address [2][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid     <= 2'b00;
      save_valid[0] <= 2'b00;
      save_valid[1] <= 2'b00;
    end else begin
      end_valid     <= {end_valid[0], beat_control.end_valid};
      save_valid[0] <= beat_control.save_valid;
      save_valid[1] <= save_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    end_replay[0]      <= beat.end_replay;
    end_replay[1]      <= end_replay[0];
    end_storing[0]     <= beat.end_storing;
    end_storing[1]     <= end_storing[0];
    end_tag[0]         <= beat.end_tag;
    end_tag[1]         <= end_tag[0];
    end_set[0]         <= beat.replay_set;
    end_set[1]         <= end_set[0];
    save_tag[0][0]     <= beat.save0_tag;
    save_tag[0][1]     <= beat.save1_tag;
    save_tag[1]        <= save_tag[0];
    save_parity[0]     <= beat.save_parity;
    save_parity[1]     <= save_parity[0];
    save_address[0][0] <= beat.save0_address;
    save_address[0][1] <= beat.save1_address;
    save_address[1]    <= save_address[0];
  end

  logic       combine_valid;
  logic       combine_replay;
  logic [1:0] combine_stream_set;
  logic [2:0] combine_parked_set;

  assign combine_valid      = end_valid[1];
  assign combine_replay     = end_replay[1];
  assign combine_stream_set = end_tag[1][1:0];
  assign combine_parked_set = combine_replay ? {2'b10, end_set[1]} : {1'b0, end_tag[1][1:0]};

  // ==========================================================================
  // Stream loop
  // ==========================================================================

  // Four sets indexed by the row tag's low bits. A set is cleared when its
  // row combines, which can be the cycle just before the first group of the
  // row four places later arrives.
  logic [31:0] stream_sum [4][2];
  logic [3:0]  stream_present [2];

  logic        stream_adder_valid [2];
  logic [1:0]  stream_adder_set [2];
  logic        stream_adder_acc [2];
  logic [31:0] stream_adder_out;

  // Accumulators whose sum leaves the adder now or in the next cycle, and
  // sets being cleared by their previous row's combine
  logic [3:0] stream_lands [2];
  logic [3:0] stream_lands_next [2];
  logic [3:0] stream_clearing;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 4; t++) begin
        stream_lands[k][t]      = stream_adder_valid[1] & (stream_adder_set[1] == 2'(t)) & (stream_adder_acc[1] == 1'(k));
        stream_lands_next[k][t] = stream_adder_valid[0] & (stream_adder_set[0] == 2'(t)) & (stream_adder_acc[0] == 1'(k));
      end
    end
    for (int t = 0; t < 4; t++) begin
      stream_clearing[t] = combine_valid & !combine_replay & (combine_stream_set == 2'(t));
    end
  end

  // An add is set up one cycle ahead, so that the adder takes its operand
  // from a register or straight from its own output. A second group in the
  // same beat always starts its row, so at most one of the two adds.
  logic        early_add0;
  logic        early_add1;
  logic [1:0]  early_set;
  logic        early_acc;

  // A set being cleared counts as empty
  assign early_add0 = early_control.group0_stream & stream_present[early.group0_parity][early.group0_set] & !stream_clearing[early.group0_set];
  assign early_add1 = early_control.group1_stream & stream_present[early.group1_parity][early.group1_set] & !stream_clearing[early.group1_set];
  assign early_set  = early_add0 ? early.group0_set : early.group1_set;
  assign early_acc  = early_add0 ? early.group0_parity : early.group1_parity;

  logic        stream_add;
  logic [1:0]  stream_add_set;
  logic        stream_add_acc;
  logic        stream_add_second;
  logic        stream_add_bypass;
  logic [31:0] stream_add_sum;

  // A group that is not added starts its accumulator
  logic stream_load0;
  logic stream_load1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_add   <= 1'b0;
      stream_load0 <= 1'b0;
      stream_load1 <= 1'b0;
    end else begin
      stream_add   <= early_add0 | early_add1;
      stream_load0 <= early_control.group0_stream & !early_add0;
      stream_load1 <= early_control.group1_stream & !(early_add1 & !early_add0);
    end
  end

  always_ff @(posedge clk) begin
    stream_add_set    <= early_set;
    stream_add_acc    <= early_acc;
    stream_add_second <= !early_add0;
    stream_add_bypass <= stream_lands_next[early_acc][early_set];
    stream_add_sum    <= stream_lands[early_acc][early_set] ? stream_adder_out : stream_sum[early_set][early_acc];
  end

  logic [31:0] stream_add_base;
  logic [31:0] stream_add_group;
  logic        stream_add_group_present;

  assign stream_add_base          = stream_add_bypass ? stream_adder_out : stream_add_sum;
  assign stream_add_group         = stream_add_second ? group1_sum : group0_sum;
  assign stream_add_group_present = stream_add_second ? group1_present : group0_present;

  // The accumulator is always present, so the sum is too
  /* verilator lint_off PINCONNECTEMPTY */
  fp32_add u_stream_loop (
    .clk         (clk),
    .a           (stream_add_base),
    .a_present   (1'b1),
    .b           (stream_add_group),
    .b_present   (stream_add_group_present),
    .sum         (stream_adder_out),
    .sum_present ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_adder_valid[0] <= 1'b0;
      stream_adder_valid[1] <= 1'b0;
    end else begin
      stream_adder_valid[0] <= stream_add;
      stream_adder_valid[1] <= stream_adder_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    stream_adder_set[0] <= stream_add_set;
    stream_adder_set[1] <= stream_adder_set[0];
    stream_adder_acc[0] <= stream_add_acc;
    stream_adder_acc[1] <= stream_adder_acc[0];
  end

  // ==========================================================================
  // Parked loops
  // ==========================================================================

  // Sets 0 to 3 hold the stream-time parked sums by row tag, sets 4 and 5
  // the replayed rows. Stream and replay groups never meet in one cycle,
  // so one adder serves both.
  logic [31:0] parked_sum [6][2];
  logic [5:0]  parked_present [2];
  logic [1:0]  replay_busy;

  logic        parked_adder_valid [2];
  logic [2:0]  parked_adder_set [2];
  logic        parked_adder_acc [2];
  logic [31:0] parked_adder_out;

  logic [5:0] parked_lands [2];
  logic [5:0] parked_lands_next [2];
  logic [5:0] parked_clearing;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 6; t++) begin
        parked_lands[k][t]      = parked_adder_valid[1] & (parked_adder_set[1] == 3'(t)) & (parked_adder_acc[1] == 1'(k));
        parked_lands_next[k][t] = parked_adder_valid[0] & (parked_adder_set[0] == 3'(t)) & (parked_adder_acc[0] == 1'(k));
      end
    end
    for (int t = 0; t < 6; t++) begin
      parked_clearing[t] = combine_valid & (combine_parked_set == 3'(t));
    end
  end

  // Held group sums of the stream-time parked loops and of the replayed
  // rows. A held sum is set aside when its group arrives and added when a
  // later group displaces it, or at the row's end (specification 2.2).
  logic [31:0] held_sum [6];
  logic [5:0]  held_present;
  logic [5:0]  held_next;
  logic [5:0]  held_set;
  logic [5:0]  held_clear;

  // Actions of a stream-time parked group
  //   at once    displacing, nothing held, and the row ends or the next
  //              slot brings a group that displaces it: added at its index
  //   hold       displacing, nothing held, otherwise: set aside
  //   swap       displacing over a held sum: the held sum is added
  //   add        not displacing: added after the held group's place
  logic [2:0]  early_parked_set0;
  logic [2:0]  early_parked_set1;
  logic        early_end0;
  logic        early_end1;
  logic        early_next0;
  logic        early_next1;
  logic        early_held0;
  logic        early_held1;
  logic        early_op0;
  logic        early_op1;
  logic        early_hold0;
  logic        early_hold1;
  logic        early_use_held0;
  logic        early_acc0;
  logic        early_acc1;
  logic        early_parked_add0;
  logic        early_parked_add1;
  logic [2:0]  early_parked_set;
  logic        early_parked_acc;

  assign early_parked_set0 = early_control.group0_replay ? {2'b10, early.replay_set} : {1'b0, early.group0_set};
  assign early_parked_set1 = {1'b0, early.group1_set};

  assign early_end0  = early_marker.end_valid & !early.end_replay & (early.end_tag[1:0] == early.group0_set);
  assign early_end1  = early_marker.end_valid & !early.end_replay & (early.end_tag[1:0] == early.group1_set);
  assign early_next0 = next_control.group0_parked & (next.group0_set == early.group0_set)
                     & next.group0_displace & !next.group0_first;
  assign early_next1 = next_control.group0_parked & (next.group0_set == early.group1_set)
                     & next.group0_displace & !next.group0_first;
  assign early_held0 = held_next[early_parked_set0] & !parked_clearing[early_parked_set0];
  assign early_held1 = held_next[early_parked_set1] & !parked_clearing[early_parked_set1];

  always_comb begin
    early_op0       = 1'b0;
    early_hold0     = 1'b0;
    early_use_held0 = 1'b0;
    early_acc0      = early.group0_parity;
    if (early_control.group0_replay) begin
      early_op0       = 1'b1;
      early_use_held0 = early_control.group0_held;
    end else if (early_control.group0_held) begin
      early_op0       = 1'b1;
      early_use_held0 = 1'b1;
    end else if (early_control.group0_parked) begin
      if (!early.group0_displace) begin
        early_op0  = 1'b1;
        early_acc0 = !early.group0_parity;
      end else if (early_held0) begin
        early_op0       = 1'b1;
        early_hold0     = 1'b1;
        early_use_held0 = 1'b1;
        early_acc0      = !early.group0_parity;
      end else if (early_end0 || early_next0) begin
        early_op0 = 1'b1;
      end else begin
        early_hold0 = 1'b1;
      end
    end

    // The second group starts its row, so it loads A0 or is held
    early_op1   = 1'b0;
    early_hold1 = 1'b0;
    early_acc1  = early.group1_parity;
    if (early_control.group1_parked) begin
      if (early.group1_displace && !early_held1 && (early_end1 || early_next1)) begin
        early_op1 = 1'b1;
      end else begin
        early_hold1 = 1'b1;
      end
    end
  end

  assign early_parked_add0 = early_op0 & parked_present[early_acc0][early_parked_set0] & !parked_clearing[early_parked_set0];
  assign early_parked_add1 = early_op1 & parked_present[early_acc1][early_parked_set1] & !parked_clearing[early_parked_set1];
  assign early_parked_set  = early_parked_add0 ? early_parked_set0 : early_parked_set1;
  assign early_parked_acc  = early_parked_add0 ? early_acc0 : early_acc1;

  logic        parked_add;
  logic [2:0]  parked_add_set;
  logic        parked_add_acc;
  logic        parked_add_second;
  logic        parked_add_bypass;
  logic [31:0] parked_add_sum;

  logic       parked_load0;
  logic       parked_load1;
  logic       parked_hold0;
  logic       parked_hold1;
  logic       parked_use_held0;
  logic       parked_acc0;
  logic       parked_acc1;
  logic [2:0] parked_set0;
  logic [2:0] parked_set1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_add   <= 1'b0;
      parked_load0 <= 1'b0;
      parked_load1 <= 1'b0;
      parked_hold0 <= 1'b0;
      parked_hold1 <= 1'b0;
    end else begin
      parked_add   <= early_parked_add0 | early_parked_add1;
      parked_load0 <= early_op0 & !early_parked_add0;
      parked_load1 <= early_op1 & !(early_parked_add1 & !early_parked_add0);
      parked_hold0 <= early_hold0;
      parked_hold1 <= early_hold1;
    end
  end

  always_ff @(posedge clk) begin
    parked_add_set    <= early_parked_set;
    parked_add_acc    <= early_parked_acc;
    parked_add_second <= !early_parked_add0;
    parked_set0       <= early_parked_set0;
    parked_use_held0  <= early_use_held0;
    parked_acc0       <= early_acc0;
    parked_acc1       <= early_acc1;
    parked_add_bypass <= parked_lands_next[early_parked_acc][early_parked_set];
    parked_add_sum    <= parked_lands[early_parked_acc][early_parked_set] ? parked_adder_out : parked_sum[early_parked_set][early_parked_acc];
  end

  logic [31:0] parked_add_base;
  logic [31:0] parked_value0;
  logic        parked_value0_present;
  logic [31:0] parked_add_group;
  logic        parked_add_group_present;

  // The held sum goes straight into the adder, so its select is defined
  // for every set number, the two that do not exist included
  logic [31:0] parked_held0;

  always_comb begin
    parked_held0 = 32'd0;
    for (int t = 0; t < 6; t++) begin
      if (parked_set0 == 3'(t)) begin
        parked_held0 = held_sum[t];
      end
    end
  end

  assign parked_value0            = parked_use_held0 ? parked_held0 : group0_sum;
  assign parked_value0_present    = parked_use_held0 | group0_present;
  assign parked_add_base          = parked_add_bypass ? parked_adder_out : parked_add_sum;
  assign parked_add_group         = parked_add_second ? group1_sum : parked_value0;
  assign parked_add_group_present = parked_add_second ? group1_present : parked_value0_present;

  assign parked_set1 = {1'b0, beat.group1_set};

  // Held sums: a dummy beat or a replay beat of a held sum uses it up, a
  // swap replaces it
  always_comb begin
    held_set   = '0;
    held_clear = '0;
    if (parked_hold0) begin
      held_set[parked_set0] = 1'b1;
    end
    if (parked_hold1) begin
      held_set[parked_set1] = 1'b1;
    end
    if ((parked_load0 || (parked_add && !parked_add_second)) && parked_use_held0 && !parked_hold0) begin
      held_clear[parked_set0] = 1'b1;
    end
    for (int t = 0; t < 6; t++) begin
      held_next[t] = held_set[t] | (held_present[t] & !held_clear[t] & !parked_clearing[t]);
    end
  end

  // The accumulator is always present, so the sum is too
  /* verilator lint_off PINCONNECTEMPTY */
  fp32_add u_parked_loop (
    .clk         (clk),
    .a           (parked_add_base),
    .a_present   (1'b1),
    .b           (parked_add_group),
    .b_present   (parked_add_group_present),
    .sum         (parked_adder_out),
    .sum_present ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_adder_valid[0] <= 1'b0;
      parked_adder_valid[1] <= 1'b0;
    end else begin
      parked_adder_valid[0] <= parked_add;
      parked_adder_valid[1] <= parked_adder_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    parked_adder_set[0] <= parked_add_set;
    parked_adder_set[1] <= parked_adder_set[0];
    parked_adder_acc[0] <= parked_add_acc;
    parked_adder_acc[1] <= parked_adder_acc[0];
  end

  // ==========================================================================
  // Loop registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (stream_adder_valid[1]) begin
      stream_sum[stream_adder_set[1]][stream_adder_acc[1]] <= stream_adder_out;
    end
    if (stream_load0) begin
      stream_sum[beat.group0_set][beat.group0_parity] <= group0_sum;
    end
    if (stream_load1) begin
      stream_sum[beat.group1_set][beat.group1_parity] <= group1_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_present[0] <= 4'd0;
      stream_present[1] <= 4'd0;
    end else begin
      if (combine_valid && !combine_replay) begin
        stream_present[0][combine_stream_set] <= 1'b0;
        stream_present[1][combine_stream_set] <= 1'b0;
      end
      if (stream_load0) begin
        stream_present[beat.group0_parity][beat.group0_set] <= group0_present;
      end
      if (stream_load1) begin
        stream_present[beat.group1_parity][beat.group1_set] <= group1_present;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parked_adder_valid[1]) begin
      parked_sum[parked_adder_set[1]][parked_adder_acc[1]] <= parked_adder_out;
    end
    if (parked_load0) begin
      parked_sum[parked_set0][parked_acc0] <= parked_value0;
    end
    if (parked_load1) begin
      parked_sum[parked_set1][parked_acc1] <= group1_sum;
    end
    if (restore_valid) begin
      parked_sum[{2'b10, restore_set}][0] <= restore_a0;
      parked_sum[{2'b10, restore_set}][1] <= restore_a1;
    end
  end

  always_ff @(posedge clk) begin
    if (parked_hold0) begin
      held_sum[parked_set0] <= group0_sum;
    end
    if (parked_hold1) begin
      held_sum[parked_set1] <= group1_sum;
    end
    if (restore_valid) begin
      held_sum[{2'b10, restore_set}] <= restore_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_present <= '0;
    end else begin
      held_present <= held_next;
      if (restore_valid) begin
        held_present[{2'b10, restore_set}] <= restore_held_present;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_present[0] <= 6'd0;
      parked_present[1] <= 6'd0;
      replay_busy       <= 2'b00;
    end else begin
      if (combine_valid) begin
        parked_present[0][combine_parked_set] <= 1'b0;
        parked_present[1][combine_parked_set] <= 1'b0;
      end
      if (combine_valid && combine_replay) begin
        replay_busy[end_set[1]] <= 1'b0;
      end
      if (parked_load0) begin
        parked_present[parked_acc0][parked_set0] <= parked_value0_present;
      end
      if (parked_load1) begin
        parked_present[parked_acc1][parked_set1] <= group1_present;
      end
      if (restore_valid) begin
        parked_present[0][{2'b10, restore_set}] <= restore_a0_present;
        parked_present[1][{2'b10, restore_set}] <= restore_a1_present;
        replay_busy[restore_set]                <= 1'b1;
      end
    end
  end

  assign replay_set_busy = replay_busy;

  // ==========================================================================
  // Parked-loop state into the store
  // ==========================================================================

  assign state_write_soon  = save_valid[0];
  assign state_write_valid = save_valid[1];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_write_address[h] = save_address[1][h];
      for (int k = 0; k < 2; k++) begin
        state_write_sums[h][32*k +: 32] = parked_lands[k][{1'b0, save_tag[1][h][1:0]}]
                                        ? parked_adder_out : parked_sum[{1'b0, save_tag[1][h][1:0]}][k];
      end
      state_write_flags[h]   = {21'd0,
                                held_sum[{1'b0, save_tag[1][h][1:0]}],
                                held_present[{1'b0, save_tag[1][h][1:0]}],
                                save_parity[1][h],
                                parked_present[1][{1'b0, save_tag[1][h][1:0]}],
                                parked_present[0][{1'b0, save_tag[1][h][1:0]}],
                                save_tag[1][h]};
    end
  end

  // ==========================================================================
  // Pass combine
  // ==========================================================================

  // The combine operands are chosen one cycle ahead, as for the loops.
  // The row's last group arrived two cycles before, so the presence bits
  // are already final then.
  logic [1:0]  early_stream_set;
  logic [2:0]  early_parked_set_end;
  logic [31:0] combine_stream_sum [2];
  logic [31:0] combine_parked_sum [2];
  logic [1:0]  combine_stream_bypass;
  logic [1:0]  combine_parked_bypass;
  logic [1:0]  combine_stream_present;
  logic [1:0]  combine_parked_present;

  assign early_stream_set     = end_tag[0][1:0];
  assign early_parked_set_end = end_replay[0] ? {2'b10, end_set[0]} : {1'b0, end_tag[0][1:0]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      combine_stream_sum[k]     <= stream_lands[k][early_stream_set] ? stream_adder_out : stream_sum[early_stream_set][k];
      combine_parked_sum[k]     <= parked_lands[k][early_parked_set_end] ? parked_adder_out : parked_sum[early_parked_set_end][k];
      combine_stream_bypass[k]  <= stream_lands_next[k][early_stream_set];
      combine_parked_bypass[k]  <= parked_lands_next[k][early_parked_set_end];
      combine_stream_present[k] <= stream_present[k][early_stream_set];
      combine_parked_present[k] <= parked_present[k][early_parked_set_end];
    end
  end

  logic [31:0] combine_stream_a0;
  logic [31:0] combine_stream_a1;
  logic [31:0] combine_parked_a0;
  logic [31:0] combine_parked_a1;

  assign combine_stream_a0 = combine_stream_bypass[0] ? stream_adder_out : combine_stream_sum[0];
  assign combine_stream_a1 = combine_stream_bypass[1] ? stream_adder_out : combine_stream_sum[1];
  assign combine_parked_a0 = combine_parked_bypass[0] ? parked_adder_out : combine_parked_sum[0];
  assign combine_parked_a1 = combine_parked_bypass[1] ? parked_adder_out : combine_parked_sum[1];

  logic [31:0] stream_total;
  logic        stream_total_present;
  logic [31:0] parked_total;
  logic        parked_total_present;

  fp32_add u_stream_combine (
    .clk         (clk),
    .a           (combine_stream_a0),
    .a_present   (combine_stream_present[0]),
    .b           (combine_stream_a1),
    .b_present   (combine_stream_present[1]),
    .sum         (stream_total),
    .sum_present (stream_total_present)
  );

  fp32_add u_parked_combine (
    .clk         (clk),
    .a           (combine_parked_a0),
    .a_present   (combine_parked_present[0]),
    .b           (combine_parked_a1),
    .b_present   (combine_parked_present[1]),
    .sum         (parked_total),
    .sum_present (parked_total_present)
  );

  // ROB reads for the finish stage and for a replayed row's stream sum
  assign bd_read_valid = combine_valid & (combine_replay | !end_storing[1]);
  assign bd_read_slot  = end_tag[1][5:0];
  assign f_read_valid  = combine_valid & combine_replay;
  assign f_read_slot   = end_tag[1][5:0];

  logic [1:0]  total_valid;
  logic        total_replay [2];
  logic        total_storing [2];
  logic [6:0]  total_tag [2];
  logic [31:0] replay_stream_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 2'b00;
    end else begin
      total_valid <= {total_valid[0], combine_valid};
    end
  end

  always_ff @(posedge clk) begin
    total_replay[0]   <= combine_replay;
    total_replay[1]   <= total_replay[0];
    total_storing[0]  <= end_storing[1];
    total_storing[1]  <= total_storing[0];
    total_tag[0]      <= end_tag[1];
    total_tag[1]      <= total_tag[0];
    replay_stream_sum <= f_read_data;
  end

  // ==========================================================================
  // Row sums out
  // ==========================================================================

  // A row with stored groups parks its stream sum in the ROB until replay
  // ends. An absent sum is kept as -0, which every later add leaves
  // unchanged, so the replayed row always takes the F + P add.
  assign f_write_valid = total_valid[1] & !total_replay[1] & total_storing[1];
  assign f_write_slot  = total_tag[1][5:0];
  assign f_write_value = stream_total_present ? stream_total : 32'h8000_0000;

  assign row_valid          = total_valid[1] & (total_replay[1] | !total_storing[1]);
  assign row_tag            = total_tag[1];
  assign row_stream_sum     = total_replay[1] ? replay_stream_sum : stream_total;
  assign row_stream_present = total_replay[1] | stream_total_present;
  assign row_parked_sum     = parked_total;
  assign row_parked_present = parked_total_present;

endmodule
