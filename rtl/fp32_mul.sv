// ============================================================================
// fp32_mul.sv : two-stage FP32 multiplier, flush to zero
// ============================================================================

module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // ==========================================================================
  // Stage 1: classify, multiply significands
  // ==========================================================================

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_fraction_zero;
  logic        b_fraction_zero;

  assign a_exponent      = a[30:23];
  assign b_exponent      = b[30:23];
  assign a_zero          = a_exponent == 8'h00;
  assign b_zero          = b_exponent == 8'h00;
  assign a_max           = a_exponent == 8'hFF;
  assign b_max           = b_exponent == 8'hFF;
  assign a_fraction_zero = a[22:0] == 23'd0;
  assign b_fraction_zero = b[22:0] == 23'd0;

  // Special results
  logic a_nan;
  logic b_nan;
  logic any_inf;
  logic any_zero;
  logic nan_result;

  assign a_nan      = a_max & !a_fraction_zero;
  assign b_nan      = b_max & !b_fraction_zero;
  assign any_inf    = (a_max & a_fraction_zero) | (b_max & b_fraction_zero);
  assign any_zero   = a_zero | b_zero;
  assign nan_result = a_nan | b_nan | (any_inf & any_zero);

  // Significand product, in [2^46, 2^48)
  logic [47:0] full_product;

  assign full_product = {1'b1, a[22:0]} * {1'b1, b[22:0]};

  // Biased exponent for a product below 2^47
  logic signed [9:0] exponent_sum;

  assign exponent_sum = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd127;

  logic [26:0]       top_q;
  logic              low_sticky_q;
  logic signed [9:0] exponent_q;
  logic              sign_q;
  logic              nan_q;
  logic              inf_q;
  logic              zero_q;

  always_ff @(posedge clk) begin
    top_q        <= full_product[47:21];
    low_sticky_q <= |full_product[20:0];
    exponent_q   <= exponent_sum;
    sign_q       <= a[31] ^ b[31];
    nan_q        <= nan_result;
    inf_q        <= any_inf;
    zero_q       <= any_zero;
  end

  // ==========================================================================
  // Stage 2: normalize, round, pack
  // ==========================================================================

  logic        high_binade;
  logic [22:0] kept;
  logic        round_bit;
  logic        sticky;
  logic        increment;
  logic [22:0] rounded;
  logic        round_carry;

  assign high_binade = top_q[26];
  assign kept        = high_binade ? top_q[25:3] : top_q[24:2];
  assign round_bit   = high_binade ? top_q[2] : top_q[1];
  assign sticky      = low_sticky_q | top_q[0] | (high_binade & top_q[1]);
  assign increment   = round_bit & (sticky | kept[0]);

  // The hidden bit is always set, so a carry out of the fraction is the
  // carry out of the whole significand
  assign {round_carry, rounded} = {1'b0, kept} + {23'd0, increment};

  // Exponent after both carries
  logic signed [9:0] exponent_final;
  logic              overflow;
  logic              underflow;

  assign exponent_final = exponent_q + $signed({9'd0, high_binade}) + $signed({9'd0, round_carry});
  assign overflow       = exponent_final >= 10'sd255;
  assign underflow      = exponent_final <= 10'sd0;

  logic [31:0] packed_result;

  always_comb begin
    if (nan_q) begin
      packed_result = 32'h7FC00000;
    end else if (inf_q) begin
      packed_result = {sign_q, 8'hFF, 23'd0};
    end else if (zero_q || underflow) begin
      packed_result = {sign_q, 31'd0};
    end else if (overflow) begin
      packed_result = {sign_q, 8'hFF, 23'd0};
    end else begin
      packed_result = {sign_q, exponent_final[7:0], rounded};
    end
  end

  always_ff @(posedge clk) begin
    product <= packed_result;
  end

endmodule
