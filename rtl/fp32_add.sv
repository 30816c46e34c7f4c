// ============================================================================
// fp32_add.sv : two-stage FP32 adder with operand presence
// ============================================================================

module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic        a_present,
  input  logic [31:0] b,
  input  logic        b_present,
  output logic [31:0] sum,
  output logic        sum_present
);

  // ==========================================================================
  // Stage 1: classify, swap, align, add
  // ==========================================================================

  logic both_present;
  logic a_max;
  logic b_max;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign both_present = a_present & b_present;
  assign a_max        = a[30:23] == 8'hFF;
  assign b_max        = b[30:23] == 8'hFF;
  assign a_nan        = a_max & (a[22:0] != 23'd0);
  assign b_nan        = b_max & (b[22:0] != 23'd0);
  assign a_inf        = a_max & (a[22:0] == 23'd0);
  assign b_inf        = b_max & (b[22:0] == 23'd0);

  // Larger magnitude first. A lone operand is taken as the larger one and
  // the absent one is forced to zero, so the lone operand leaves stage 1
  // unchanged.
  logic        select_b;
  logic [31:0] larger;
  logic [31:0] smaller;

  assign select_b = !a_present | (b_present & (b[30:0] > a[30:0]));
  assign larger   = select_b ? b : a;
  assign smaller  = select_b ? a : b;

  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic        smaller_used;

  // A zero-class larger operand is always overridden by the zero or pass
  // result, so its hidden bit can be taken as set
  assign smaller_used        = both_present & (smaller[30:23] != 8'd0);
  assign larger_significand  = {1'b1, larger[22:0]};
  assign smaller_significand = smaller_used ? {1'b1, smaller[22:0]} : 24'd0;

  // Align with guard, round and sticky bits. Shift and subtract are gated
  // with smaller_used so that an unknown absent operand cannot reach a
  // passed sum in four-state simulation.
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  exponent_difference;
  logic [4:0]  clamped_difference;
  logic [4:0]  shift;
  logic [49:0] shifted;
  logic [26:0] aligned;

  assign a_minus_b           = a[30:23] - b[30:23];
  assign b_minus_a           = b[30:23] - a[30:23];
  assign exponent_difference = select_b ? b_minus_a : a_minus_b;
  assign clamped_difference  = (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
  assign shift               = smaller_used ? clamped_difference : 5'd0;
  assign shifted             = {smaller_significand, 26'd0} >> shift;
  assign aligned             = {shifted[49:24], |shifted[23:0]};

  // Add or subtract, result in [0, 2^28)
  logic        subtract;
  logic [27:0] raw_sum;

  assign subtract = smaller_used & (larger[31] ^ smaller[31]);
  assign raw_sum  = {1'b0, larger_significand, 3'b000} + ({1'b0, aligned} ^ {28{subtract}}) + {27'd0, subtract};

  logic [27:0] sum_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        zero_sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        zero_q;
  logic        pass_q;
  logic        present_q;

  always_ff @(posedge clk) begin
    sum_q       <= raw_sum;
    exponent_q  <= larger[30:23];
    sign_q      <= larger[31];
    zero_sign_q <= a[31] & b[31];
    nan_q       <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    inf_q       <= a_inf | b_inf;
    zero_q      <= larger[30:23] == 8'd0;
    pass_q      <= !both_present;
    present_q   <= a_present | b_present;
  end

  // ==========================================================================
  // Stage 2: normalize, round, pack
  // ==========================================================================

  // Leading zero count, 28 for an exact zero
  logic [4:0] leading_zeros;
  logic       sum_zero;

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (sum_q[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign sum_zero = sum_q == 28'd0;

  logic [26:0] normalized;
  logic [22:0] kept;
  logic        round_bit;
  logic        sticky;
  logic        increment;
  logic [22:0] rounded;
  logic        round_carry;

  assign normalized = sum_q[26:0] << leading_zeros;
  assign kept       = normalized[26:4];
  assign round_bit  = normalized[3];
  assign sticky     = |normalized[2:0];
  assign increment  = round_bit & (sticky | kept[0]);

  // The hidden bit is always set, so a carry out of the fraction is the
  // carry out of the whole significand
  assign {round_carry, rounded} = {1'b0, kept} + {23'd0, increment};

  logic signed [9:0] exponent_final;
  logic              overflow;
  logic              underflow;

  assign exponent_final = $signed({2'b00, exponent_q}) + 10'sd1 - $signed({5'd0, leading_zeros}) + $signed({9'd0, round_carry});
  assign overflow       = exponent_final >= 10'sd255;
  assign underflow      = exponent_final <= 10'sd0;

  logic [31:0] packed_result;

  always_comb begin
    if (pass_q) begin
      packed_result = {sign_q, exponent_q, sum_q[25:3]};
    end else if (nan_q) begin
      packed_result = 32'h7FC00000;
    end else if (inf_q) begin
      packed_result = {sign_q, 8'hFF, 23'd0};
    end else if (zero_q || sum_zero) begin
      packed_result = {zero_sign_q, 31'd0};
    end else if (underflow) begin
      packed_result = {sign_q, 31'd0};
    end else if (overflow) begin
      packed_result = {sign_q, 8'hFF, 23'd0};
    end else begin
      packed_result = {sign_q, exponent_final[7:0], rounded};
    end
  end

  always_ff @(posedge clk) begin
    sum         <= packed_result;
    sum_present <= present_q;
  end

endmodule
