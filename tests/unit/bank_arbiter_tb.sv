// ============================================================================
// bank_arbiter_tb.sv : unit bench of the cache bank arbiter
// ============================================================================

`timescale 1ns/1ps

module bank_arbiter_tb;

  localparam int LANES          = 4;
  localparam int CANDIDATES     = 8;
  localparam int BANKS          = 8;
  localparam int DEPTH          = 8;
  localparam int RANDOM_CYCLES  = 20000;
  localparam int SEQUENCE_SIZE  = 64;
  localparam int RESET_ROUNDS   = 24;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic [1:0]  candidate_valid [LANES];
  logic [2:0]  candidate_bank  [LANES][2];
  logic [6:0]  candidate_word  [LANES][2];
  logic [7:0]  candidate_age   [LANES][2];
  logic [1:0]  candidate_grant [LANES];
  logic        replay_read_valid;
  logic [10:0] replay_read_column;
  logic [7:0]  cache_read_enable;
  logic [6:0]  cache_read_word [BANKS];

  // Ports are connected by name, so that an input added later (a hold on a
  // word being written, say) is tied off here and nowhere else.
  trsv_bank_arbiter dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .candidate_valid    (candidate_valid),
    .candidate_bank     (candidate_bank),
    .candidate_word     (candidate_word),
    .candidate_age      (candidate_age),
    .candidate_grant    (candidate_grant),
    .replay_read_valid  (replay_read_valid),
    .replay_read_column (replay_read_column),
    .cache_read_enable  (cache_read_enable),
    .cache_read_word    (cache_read_word)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One cycle of requests. Distance is the number of entries between a
  // candidate and its lane head, 0 to 7. Invalid candidates carry random
  // fields, which must be ignored.
  typedef struct {
    bit          valid    [CANDIDATES];
    int          distance [CANDIDATES];
    logic [2:0]  bank     [CANDIDATES];
    logic [6:0]  word     [CANDIDATES];
    logic [7:0]  garbage  [CANDIDATES];
    bit          replay;
    logic [10:0] column;
  } request_t;

  typedef struct {
    logic [1:0] grant  [LANES];
    logic [7:0] enable;
    logic [6:0] word   [BANKS];
  } response_t;

  int unsigned seed = 1;
  int          failures = 0;
  int          checked  = 0;
  int          ties     = 0;
  int          merges   = 0;
  int          replays  = 0;

  // Bank map of the specification: c[3:1] + c[8:6] mod 8
  function automatic logic [2:0] column_bank(input logic [10:0] column);
    return column[3:1] + column[8:6];
  endfunction

  function automatic logic [7:0] age_code(input int distance);
    return 8'hFF << distance;
  endfunction

  function automatic void idle(output request_t request);
    for (int n = 0; n < CANDIDATES; n++) begin
      request.valid[n]    = 0;
      request.distance[n] = 0;
      request.bank[n]     = 0;
      request.word[n]     = 0;
      request.garbage[n]  = 0;
    end
    request.replay = 0;
    request.column = 0;
  endfunction

  // Banks and words come from small pools, so that conflicts, merges and
  // ties are common.
  function automatic void random_request(output request_t request, input int banks, input int words,
                                         input int replay_percent);
    int count;
    int first;
    idle(request);
    for (int lane = 0; lane < LANES; lane++) begin
      count = $urandom_range(2);
      first = $urandom_range(DEPTH - 1);
      if (count == 2 && first == DEPTH - 1)
        count = 1;
      for (int k = 0; k < 2; k++) begin
        int n;
        n = 2 * lane + k;
        request.valid[n]    = k < count;
        request.distance[n] = (k == 0) ? first : $urandom_range(DEPTH - 1, first + 1);
        request.bank[n]     = 3'($urandom_range(banks - 1));
        request.word[n]     = 7'($urandom_range(words - 1));
        request.garbage[n]  = 8'($urandom);
        if (!request.valid[n]) begin
          request.bank[n] = 3'($urandom);
          request.word[n] = 7'($urandom);
        end
      end
    end
    request.replay = $urandom_range(99) < replay_percent;
    request.column = 11'($urandom);
    if (request.replay && $urandom_range(1)) begin
      int n;
      n = $urandom_range(CANDIDATES - 1);
      request.column = {request.word[n], 4'($urandom)};
      while (column_bank(request.column) != request.bank[n])
        request.column[3:0] = 4'($urandom);
    end
  endfunction

  task automatic drive(input request_t request);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 2; k++) begin
        int n;
        n = 2 * lane + k;
        candidate_valid[lane][k]   = request.valid[n];
        candidate_bank[lane][k]    = request.bank[n];
        candidate_word[lane][k]    = request.word[n];
        candidate_age[lane][k]     = request.valid[n] ? age_code(request.distance[n]) : request.garbage[n];
      end
    end
    replay_read_valid  = request.replay;
    replay_read_column = request.column;
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Tie history per bank: the tied lanes of the last grant and the lanes
  // that won it
  logic [3:0] tie_lanes  [BANKS];
  logic [3:0] tie_winner [BANKS];

  function automatic void report(input string message);
    failures++;
    if (failures <= 20)
      $display("bank_arbiter: FAIL at %0t: %s", $time, message);
  endfunction

  // The grants of one cycle and the bank reads registered from it. Every
  // bank with a request reads one word: replay's if it has one, else a word
  // of the requesting candidate nearest its lane head. Every valid
  // candidate on that word is granted, and no other.
  function automatic void check(input request_t request, input response_t response);
    for (int b = 0; b < BANKS; b++) begin
      bit         replay_hit;
      bit         requested;
      int         nearest;
      logic [3:0] tied;
      logic [3:0] won;
      bit         word_seen;
      bit         words_differ;
      logic [6:0] tied_word;

      replay_hit = request.replay && column_bank(request.column) == 3'(b);
      requested  = replay_hit;
      nearest    = DEPTH;
      for (int n = 0; n < CANDIDATES; n++)
        if (request.valid[n] && request.bank[n] == 3'(b)) begin
          requested = 1;
          if (request.distance[n] < nearest)
            nearest = request.distance[n];
        end

      if (response.enable[b] !== requested) begin
        report($sformatf("bank %0d read enable %b, requested %b", b, response.enable[b], requested));
        continue;
      end
      if (!requested)
        continue;

      if (replay_hit) begin
        replays++;
        tie_lanes[b] = 4'b0;
        if (response.word[b] !== request.column[10:4])
          report($sformatf("bank %0d reads word %0d, replay asks for %0d", b, response.word[b],
                           request.column[10:4]));
        continue;
      end

      tied         = 4'b0;
      won          = 4'b0;
      word_seen    = 0;
      words_differ = 0;
      tied_word    = 7'd0;
      for (int n = 0; n < CANDIDATES; n++)
        if (request.valid[n] && request.bank[n] == 3'(b) && request.distance[n] == nearest) begin
          tied[n/2] = 1'b1;
          if (word_seen && request.word[n] != tied_word)
            words_differ = 1;
          word_seen = 1;
          tied_word = request.word[n];
          if (request.word[n] == response.word[b])
            won[n/2] = 1'b1;
        end
      if (won == 4'b0) begin
        report($sformatf("bank %0d reads word %0d, which no requester nearest its head (distance %0d) asks for",
                         b, response.word[b], nearest));
        continue;
      end

      // Two grants running on one bank that tie the same lanes must not go
      // to the same lane, or the pointer did not move on. Any other grant
      // on the bank ends the comparison.
      if (words_differ && $countones(won) == 1) begin
        ties++;
        if (tied == tie_lanes[b] && won == tie_winner[b])
          report($sformatf("bank %0d gives the tie of lanes %b to lane set %b twice running", b, tied, won));
        tie_lanes[b]  = tied;
        tie_winner[b] = won;
      end else begin
        tie_lanes[b] = 4'b0;
      end
    end

    for (int n = 0; n < CANDIDATES; n++) begin
      bit want;
      want = request.valid[n] && response.enable[request.bank[n]] === 1'b1
             && response.word[request.bank[n]] === request.word[n];
      if (response.grant[n/2][n%2] !== want)
        report($sformatf("candidate %0d (lane %0d, bank %0d, word %0d, valid %0d) grant %b, expected %b",
                         n, n / 2, request.bank[n], request.word[n], request.valid[n],
                         response.grant[n/2][n%2], want));
    end

    for (int b = 0; b < BANKS; b++) begin
      int sharing;
      sharing = 0;
      for (int n = 0; n < CANDIDATES; n++)
        if (response.grant[n/2][n%2] === 1'b1 && request.bank[n] == 3'(b))
          sharing++;
      if (sharing > 1)
        merges++;
    end
    checked++;
  endfunction

  // ==========================================================================
  // Cycles
  // ==========================================================================

  // Inputs change at the falling edge. The grants are sampled before the
  // rising edge, the bank reads that it registers before the next one.
  task automatic cycle(input request_t request, output response_t response);
    drive(request);
    #4;
    response.grant = candidate_grant;
    @(negedge clk);
    response.enable = cache_read_enable;
    response.word   = cache_read_word;
  endtask

  task automatic run(input request_t request, input bit checking);
    response_t response;
    cycle(request, response);
    if (checking)
      check(request, response);
  endtask

  task automatic hold_reset(input int cycles);
    request_t request;
    rst_n = 1'b0;
    for (int count = 0; count < cycles; count++) begin
      random_request(request, 3, 3, 30);
      drive(request);
      @(negedge clk);
      if (cache_read_enable !== 8'd0)
        report($sformatf("read enable %b during reset", cache_read_enable));
    end

    // The last reset cycle is idle, so that the start after each reset is
    // the same
    idle(request);
    drive(request);
    @(negedge clk);
    rst_n = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      tie_lanes[b]  = 4'b0;
      tie_winner[b] = 4'b0;
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic directed();
    request_t request;

    // One candidate on each bank
    idle(request);
    for (int n = 0; n < CANDIDATES; n++) begin
      request.valid[n] = (n % 2 == 0);
      request.bank[n]  = 3'(n);
      request.word[n]  = 7'(10 + n);
    end
    run(request, 1);

    // Replay against a lane on its bank, another word, then the same word
    idle(request);
    request.replay  = 1;
    request.column  = 11'h2A6;
    request.valid[0] = 1;
    request.bank[0]  = column_bank(request.column);
    request.word[0]  = request.column[10:4] + 7'd1;
    run(request, 1);
    request.word[0]  = request.column[10:4];
    run(request, 1);

    // Each pair of distances on each bank, lanes 1 and 2 against lanes 0
    // and 3
    for (int b = 0; b < BANKS; b++)
      for (int near = 0; near < DEPTH; near++)
        for (int far = 0; far < DEPTH; far++) begin
          idle(request);
          for (int lane = 0; lane < LANES; lane++) begin
            request.valid[2*lane]    = 1;
            request.distance[2*lane] = (lane == 1 || lane == 2) ? near : far;
            request.bank[2*lane]     = 3'(b);
            request.word[2*lane]     = 7'(lane);
          end
          run(request, 1);
          for (int lane = 0; lane < LANES; lane++) begin
            request.valid[2*lane]      = 0;
            request.valid[2*lane+1]    = 0;
          end
          request.valid[2]    = 1;
          request.distance[2] = near;
          request.valid[2*3]  = 1;
          request.distance[2*3] = far;
          run(request, 1);
        end

    // Four lanes tied on one bank for eight cycles
    for (int b = 0; b < BANKS; b++) begin
      idle(request);
      for (int lane = 0; lane < LANES; lane++) begin
        request.valid[2*lane] = 1;
        request.bank[2*lane]  = 3'(b);
        request.word[2*lane]  = 7'(20 + lane);
      end
      repeat (8) run(request, 1);
    end

    // Every candidate on one word, and second candidates on their first's
    // word
    idle(request);
    for (int n = 0; n < CANDIDATES; n++) begin
      request.valid[n]    = 1;
      request.distance[n] = n % 2;
      request.bank[n]     = 3'd5;
      request.word[n]     = 7'd99;
    end
    run(request, 1);
    for (int lane = 0; lane < LANES; lane++) begin
      request.bank[2*lane]   = 3'(lane);
      request.bank[2*lane+1] = 3'(lane);
      request.word[2*lane]   = 7'(lane);
      request.word[2*lane+1] = 7'(lane);
      request.distance[2*lane+1] = 3;
    end
    run(request, 1);
  endtask

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  // A fixed sequence is run after each reset, with random traffic and a
  // reset of random length before it. The reset must return the arbiter to
  // one state, so every run of the sequence gives the same grants and
  // reads. Every grant on a bank moves its pointer, so the sequence opens
  // with a tie of all four lanes on each bank in turn, which shows the
  // pointer that the reset left.
  request_t  sequence_request  [SEQUENCE_SIZE];
  response_t sequence_response [SEQUENCE_SIZE];

  function automatic bit same(input response_t left, input response_t right);
    if (left.enable !== right.enable)
      return 0;
    for (int lane = 0; lane < LANES; lane++)
      if (left.grant[lane] !== right.grant[lane])
        return 0;
    for (int b = 0; b < BANKS; b++)
      if (left.enable[b] && left.word[b] !== right.word[b])
        return 0;
    return 1;
  endfunction

  task automatic reset_rounds();
    request_t  request;
    response_t response;
    for (int index = 0; index < SEQUENCE_SIZE; index++)
      random_request(sequence_request[index], 2, 4, 10);
    for (int b = 0; b < BANKS; b++) begin
      idle(sequence_request[b]);
      for (int lane = 0; lane < LANES; lane++) begin
        sequence_request[b].valid[2*lane] = 1;
        sequence_request[b].bank[2*lane]  = 3'(b);
        sequence_request[b].word[2*lane]  = 7'(lane);
      end
    end
    for (int index = 0; index < SEQUENCE_SIZE; index++) begin
      cycle(sequence_request[index], sequence_response[index]);
      check(sequence_request[index], sequence_response[index]);
    end

    for (int round = 0; round < RESET_ROUNDS; round++) begin
      repeat ($urandom_range(40, 1)) begin
        random_request(request, 8, 4, 10);
        run(request, 1);
      end
      hold_reset($urandom_range(6, 1));
      for (int index = 0; index < SEQUENCE_SIZE; index++) begin
        cycle(sequence_request[index], response);
        check(sequence_request[index], response);
        if (!same(response, sequence_response[index])) begin
          report($sformatf("reset round %0d, cycle %0d after the reset differs from the first run", round, index));
          break;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    request_t request;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    idle(request);
    drive(request);

    @(negedge clk);
    hold_reset(3);
    reset_rounds();
    directed();

    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      case (count % 4)
        0: random_request(request, 8, 128, 20);
        1: random_request(request, 2, 2, 10);
        2: random_request(request, 3, 3, 30);
        default: random_request(request, 1, 4, 0);
      endcase
      run(request, 1);
      if ($urandom_range(999) == 0)
        hold_reset($urandom_range(4, 1));
    end

    $display("bank_arbiter: %0d cycles checked, %0d ties, %0d merged reads, %0d replay reads",
             checked, ties, merges, replays);
    if (failures == 0 && ties > 0 && merges > 0 && replays > 0)
      $display("UNIT PASS");
    else
      $fatal(1, "UNIT FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
