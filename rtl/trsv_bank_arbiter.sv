// ============================================================================
// trsv_bank_arbiter.sv : cache bank grants for lanes and replay
// ============================================================================

module trsv_bank_arbiter
  import trsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  candidate_valid [4],
  input  logic [2:0]  candidate_bank  [4][2],
  input  logic [6:0]  candidate_word  [4][2],
  input  logic [7:0]  candidate_age   [4][2],
  output logic [1:0]  candidate_grant [4],

  input  logic        replay_read_valid,
  input  logic [10:0] replay_read_column,

  output logic [7:0]  cache_read_enable,
  output logic [6:0]  cache_read_word [8]
);

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Candidate n is lane n / 2, candidate n % 2.
  logic [7:0] valid;
  logic [2:0] bank [8];
  logic [6:0] word [8];
  logic [7:0] age  [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      valid[n] = candidate_valid[n/2][n%2];
      bank[n]  = candidate_bank[n/2][n%2];
      word[n]  = candidate_word[n/2][n%2];
      age[n]   = candidate_age[n/2][n%2];
    end
  end

  logic [2:0] replay_bank;
  logic [6:0] replay_word;
  logic [7:0] replay_hit;

  assign replay_bank = cache_bank(replay_read_column);
  assign replay_word = cache_word(replay_read_column);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      replay_hit[b] = replay_read_valid & (replay_bank == 3'(b));
    end
  end

  // Word matches are found beside the selection, so a grant is one AND-OR
  // behind the winner.
  logic [7:0] same_word [8];
  logic [7:0] same_as_replay;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      for (int m = 0; m < 8; m++) begin
        same_word[n][m] = valid[m] & (bank[n] == bank[m]) & (word[n] == word[m]);
      end
      same_as_replay[n] = replay_read_valid & (bank[n] == replay_bank)
                        & (word[n] == replay_word);
    end
  end

  // ==========================================================================
  // Selection per bank
  // ==========================================================================

  // Replay wins its bank outright. Otherwise the oldest requesting entry
  // wins, the age being its distance from the lane head. All lanes pop
  // together, so equal ages belong to one beat, and such ties go to the
  // first lane from the bank's rotating pointer.
  logic [1:0] pointer [8];
  logic [7:0] winner  [8];
  logic [7:0] lane_won;
  logic [1:0] next_pointer [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] request;
      logic [7:0] level_hit;
      logic [7:0] oldest;
      logic [3:0] lane_oldest;
      logic       found;

      for (int n = 0; n < 8; n++) begin
        request[n] = valid[n] & (bank[n] == 3'(b));
      end

      for (int level = 0; level < 8; level++) begin
        level_hit[level] = 1'b0;
        for (int n = 0; n < 8; n++) begin
          level_hit[level] = level_hit[level] | (request[n] & age[n][level]);
        end
      end

      for (int n = 0; n < 8; n++) begin
        oldest[n] = request[n] & ((level_hit & ~age[n]) == 8'd0);
      end
      for (int k = 0; k < 4; k++) begin
        lane_oldest[k] = oldest[2*k] | oldest[2*k+1];
      end

      winner[b]       = 8'd0;
      next_pointer[b] = pointer[b];
      found           = 1'b0;
      for (int offset = 0; offset < 4; offset++) begin
        logic [1:0] lane;
        lane = pointer[b] + 2'(offset);
        if (!found & lane_oldest[lane]) begin
          found                  = 1'b1;
          winner[b][2*lane]      = oldest[2*lane];
          winner[b][2*lane+1]    = oldest[2*lane+1];
          next_pointer[b]        = lane + 2'd1;
        end
      end
      lane_won[b] = found & !replay_hit[b];
      if (replay_hit[b]) begin
        winner[b] = 8'd0;
      end
    end
  end

  // ==========================================================================
  // Grants and bank addresses
  // ==========================================================================

  logic [7:0] won;
  logic [7:0] granted;
  logic [7:0] bank_request;
  logic [6:0] selected_word [8];

  always_comb begin
    won = 8'd0;
    for (int b = 0; b < 8; b++) begin
      won = won | winner[b];
    end
    for (int n = 0; n < 8; n++) begin
      granted[n] = valid[n] & (((same_word[n] & won) != 8'd0) | same_as_replay[n]);
    end
    for (int k = 0; k < 4; k++) begin
      candidate_grant[k] = granted[2*k +: 2];
    end

    for (int b = 0; b < 8; b++) begin
      bank_request[b]  = replay_hit[b] | (winner[b] != 8'd0);
      selected_word[b] = replay_hit[b] ? replay_word : 7'd0;
      for (int n = 0; n < 8; n++) begin
        if (winner[b][n]) begin
          selected_word[b] = word[n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_read_enable <= 8'd0;
      for (int b = 0; b < 8; b++) begin
        pointer[b] <= 2'd0;
      end
    end else begin
      cache_read_enable <= bank_request;
      for (int b = 0; b < 8; b++) begin
        if (lane_won[b]) begin
          pointer[b] <= next_pointer[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      cache_read_word[b] <= selected_word[b];
    end
  end

endmodule
