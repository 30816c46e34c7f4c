// ============================================================================
// trsv_tree_tb.sv : four lanes and the group tree against model vectors
// ============================================================================

module tb;

  localparam int MAX_BEATS    = 4096;
  localparam int WORDS        = 12;
  localparam int LANE_LATENCY = 2;
  localparam int LATENCY      = 6;

  logic clk;

  initial clk = 1'b0;

  always #5 clk = !clk;

  // ==========================================================================
  // Lanes and tree
  // ==========================================================================

  logic [3:0][31:0] value;
  logic [3:0][31:0] operand;
  logic [3:0]       present;
  logic [3:0][31:0] product;
  logic [3:0]       product_present;
  logic             split;
  logic [31:0]      group0_sum;
  logic             group0_present;
  logic [31:0]      group1_sum;
  logic             group1_present;

  for (genvar slot = 0; slot < 4; slot++) begin : lane
    trsv_lane u_lane (
      .clk             (clk),
      .value           (value[slot]),
      .operand         (operand[slot]),
      .present         (present[slot]),
      .product         (product[slot]),
      .product_present (product_present[slot])
    );
  end

  // The issue stage delays split by the multiplier's two cycles
  logic [LANE_LATENCY-1:0] split_delay;

  always_ff @(posedge clk) begin
    split_delay <= {split_delay[LANE_LATENCY-2:0], split};
  end

  trsv_tree u_tree (
    .clk            (clk),
    .product        (product),
    .present        (product_present),
    .split          (split_delay[LANE_LATENCY-1]),
    .group0_sum     (group0_sum),
    .group0_present (group0_present),
    .group1_sum     (group1_sum),
    .group1_present (group1_present)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] words [WORDS * MAX_BEATS + 1];
  int          count;
  string       case_dir;
  int          failures = 0;
  int          checked  = 0;

  function automatic logic [31:0] word(input int beat, input int index);
    return words[WORDS * beat + index + 1];
  endfunction

  task automatic check_group(input int beat, input string name, input logic expected_present,
                             input logic [31:0] expected_sum, input logic actual_present,
                             input logic [31:0] actual_sum);
    if (actual_present !== expected_present || (expected_present && actual_sum !== expected_sum)) begin
      failures++;
      if (failures <= 10) begin
        $display("beat %0d %s: expected %0b/%08h got %0b/%08h (control %02h)", beat, name,
                 expected_present, expected_sum, actual_present, actual_sum, word(beat, 8));
      end
    end
  endtask

  task automatic check_beat(input int beat);
    logic [1:0] flags;
    flags = 2'(word(beat, 11));
    checked++;
    check_group(beat, "group0", flags[0], word(beat, 9), group0_present, group0_sum);
    check_group(beat, "group1", flags[1], word(beat, 10), group1_present, group1_sum);
  endtask

  // ==========================================================================
  // Stimulus and checking
  // ==========================================================================

  initial begin
    logic [4:0] control;

    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    $readmemh({case_dir, "/trsv_tree.hex"}, words);
    count = int'(words[0]);

    if (count < 1 || count > MAX_BEATS) begin
      $display("vector file missing or too long: %0d beats", count);
      $display("UNIT FAIL");
      $stop;
    end

    // Flush the presence pipeline, which has no reset
    present = 4'b0000;
    split   = 1'b0;
    repeat (LATENCY) @(negedge clk);

    // One beat a cycle, checked six edges later
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check_beat(cycle - LATENCY);
      end
      if (cycle < count) begin
        control = 5'(word(cycle, 8));
        for (int slot = 0; slot < 4; slot++) begin
          value[slot]   = control[slot] ? word(cycle, slot) : 'x;
          operand[slot] = control[slot] ? word(cycle, slot + 4) : 'x;
        end
        present = control[3:0];
        split   = control[4];
      end else begin
        present = 4'b0000;
        split   = 1'b0;
      end
    end

    $display("checked %0d beats, %0d mismatches", checked, failures);
    if (failures == 0 && checked == count) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $stop;
    end
  end

endmodule
