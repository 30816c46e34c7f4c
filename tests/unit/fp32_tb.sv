// ============================================================================
// fp32_tb.sv : fp32_add and fp32_mul against model vectors
// ============================================================================

module tb;

  localparam int MAX_VECTORS = 8192;
  localparam int LATENCY     = 2;

  logic clk;

  initial clk = 1'b0;

  always #5 clk = !clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_a_present;
  logic        add_b_present;
  logic [31:0] add_sum;
  logic        add_sum_present;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_product;

  fp32_add u_add (
    .clk         (clk),
    .a           (add_a),
    .a_present   (add_a_present),
    .b           (add_b),
    .b_present   (add_b_present),
    .sum         (add_sum),
    .sum_present (add_sum_present)
  );

  fp32_mul u_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_product)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] add_words [3 * MAX_VECTORS + 1];
  logic [31:0] mul_words [3 * MAX_VECTORS + 1];
  int          add_count;
  int          mul_count;
  string       case_dir;

  // Presence pattern per add vector, and the sum it should give
  logic [1:0]  add_presence  [MAX_VECTORS];
  logic [31:0] add_expected  [MAX_VECTORS];

  int failures = 0;
  int checked  = 0;

  task automatic report_mismatch(input string unit, input int index, input logic [31:0] a,
                                 input logic [31:0] b, input logic [31:0] expected,
                                 input logic [31:0] actual);
    failures++;
    if (failures <= 10) begin
      $display("%s vector %0d: a %08h b %08h expected %08h got %08h", unit, index, a, b,
               expected, actual);
    end
  endtask

  task automatic check_add(input int index);
    logic [31:0] a;
    logic [31:0] b;
    a = add_words[3 * index + 1];
    b = add_words[3 * index + 2];
    checked++;
    if (add_presence[index] == 2'b00) begin
      if (add_sum_present !== 1'b0) begin
        report_mismatch("add (none present)", index, a, b, 32'd0, {31'd0, add_sum_present});
      end
    end else if (add_sum_present !== 1'b1 || add_sum !== add_expected[index]) begin
      report_mismatch(add_presence[index] == 2'b11 ? "add" : "add (one present)", index, a, b,
                      add_expected[index], add_sum);
    end
  endtask

  task automatic check_mul(input int index);
    checked++;
    if (mul_product !== mul_words[3 * index + 3]) begin
      report_mismatch("mul", index, mul_words[3 * index + 1], mul_words[3 * index + 2],
                      mul_words[3 * index + 3], mul_product);
    end
  endtask

  // ==========================================================================
  // Stimulus and checking
  // ==========================================================================

  initial begin
    int seed;
    int cycles;

    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    $readmemh({case_dir, "/fp32_add.hex"}, add_words);
    $readmemh({case_dir, "/fp32_mul.hex"}, mul_words);
    add_count = int'(add_words[0]);
    mul_count = int'(mul_words[0]);

    if (add_count < 1 || add_count > MAX_VECTORS || mul_count < 1 || mul_count > MAX_VECTORS) begin
      $display("vector files missing or too long: add %0d, mul %0d", add_count, mul_count);
      $display("UNIT FAIL");
      $stop;
    end

    // Most add vectors have both operands, the rest one or none
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < add_count; i++) begin
      case ($urandom_range(15))
        0:       add_presence[i] = 2'b01;
        1:       add_presence[i] = 2'b10;
        2:       add_presence[i] = 2'b00;
        default: add_presence[i] = 2'b11;
      endcase
      case (add_presence[i])
        2'b01:   add_expected[i] = add_words[3 * i + 1];
        2'b10:   add_expected[i] = add_words[3 * i + 2];
        default: add_expected[i] = add_words[3 * i + 3];
      endcase
    end

    // One vector a cycle, checked two edges later
    cycles = (add_count > mul_count ? add_count : mul_count) + LATENCY;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && cycle - LATENCY < add_count) begin
        check_add(cycle - LATENCY);
      end
      if (cycle >= LATENCY && cycle - LATENCY < mul_count) begin
        check_mul(cycle - LATENCY);
      end
      // An absent operand is driven unknown, so that a four-state run shows
      // whether it can reach the sum
      if (cycle < add_count) begin
        add_a         = add_presence[cycle][0] ? add_words[3 * cycle + 1] : 'x;
        add_b         = add_presence[cycle][1] ? add_words[3 * cycle + 2] : 'x;
        add_a_present = add_presence[cycle][0];
        add_b_present = add_presence[cycle][1];
      end else begin
        add_a_present = 1'b0;
        add_b_present = 1'b0;
      end
      if (cycle < mul_count) begin
        mul_a = mul_words[3 * cycle + 1];
        mul_b = mul_words[3 * cycle + 2];
      end
    end

    $display("checked %0d add and %0d mul vectors, %0d mismatches", add_count, mul_count, failures);
    if (failures == 0 && checked == add_count + mul_count) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $stop;
    end
  end

endmodule
