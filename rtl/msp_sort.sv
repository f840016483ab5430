// ============================================================================
// msp_sort.sv
// Duplicate removal, ranking and muon output words
// ============================================================================

module msp_sort
  import msp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  candidate_t  cand [N_UNITS],
  input  logic        xing_strobe,
  input  logic [3:0]  qual_min,
  output logic [31:0] mu_data,
  output logic        mu_valid,
  output logic        mu_first
);

  localparam int N     = N_UNITS;
  localparam int PAIRS = N * (N - 1) / 2;

  // muon word bits 31:1
  typedef struct packed {
    logic [8:0] pt;
    logic       charge;
    logic [3:0] quality;
    logic [9:0] phi;
    logic [6:0] eta;
  } muon_t;

  // position of the pair i < j in the upper triangle
  function automatic int pair(input int i, input int j);
    return i * N - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // one round: the remaining candidate that beats every other remaining one
  function automatic logic [N-1:0] take_best(input logic [N-1:0]         remaining,
                                             input logic [N-1:0][N-1:0] wins);
    logic [N-1:0] best;
    for (int i = 0; i < N; i++) begin
      best[i] = remaining[i] & ~|(remaining & ~wins[i]);
    end
    return best;
  endfunction

  // remove the taken candidate and all that share a segment with it
  function automatic logic [N-1:0] drop_taken(input logic [N-1:0]         remaining,
                                              input logic [N-1:0]         taken,
                                              input logic [N-1:0][N-1:0] hits);
    logic [N-1:0] left;
    for (int i = 0; i < N; i++) begin
      left[i] = remaining[i] & ~|(taken & hits[i]);
    end
    return left;
  endfunction

  // ==========================================================================
  // Step valid bits
  // ==========================================================================

  // stage_q[k] is high in cycle 22 + k of a crossing
  logic [5:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[4:0], xing_strobe};
    end
  end

  // ==========================================================================
  // Cycle 21: candidate capture
  // ==========================================================================

  // Every candidate of a crossing meets QUAL_MIN here, in one cycle, so a
  // crossing never sees two values of it.

  logic [N-1:0]    valid_q;
  muon_t           muon_q [N];
  logic [3:0][2:0] seg_id_q [N];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (xing_strobe) begin
      for (int i = 0; i < N; i++) begin
        valid_q[i] <= cand[i].valid && (cand[i].quality >= qual_min);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xing_strobe) begin
      for (int i = 0; i < N; i++) begin
        muon_q[i].pt      <= cand[i].pt;
        muon_q[i].charge  <= cand[i].charge;
        muon_q[i].quality <= cand[i].quality;
        muon_q[i].phi     <= cand[i].phi;
        muon_q[i].eta     <= cand[i].eta;
        seg_id_q[i]       <= cand[i].seg_id;
      end
    end
  end

  // ==========================================================================
  // Cycle 22: pairwise keys and shared segments
  // ==========================================================================

  logic [PAIRS-1:0] ahead;
  logic [PAIRS-1:0] shared;
  logic [N-1:0]     flip;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        ahead[pair(i, j)]  = {muon_q[i].quality, muon_q[i].pt} >= {muon_q[j].quality, muon_q[j].pt};
        shared[pair(i, j)] = 1'b0;
        for (int s = 0; s < 4; s++) begin
          if (seg_id_q[i][s] == seg_id_q[j][s] && seg_id_q[i][s] != NO_SEGMENT) begin
            shared[pair(i, j)] = 1'b1;
          end
        end
      end
    end
  end

  // flip is the XOR of the word bits, so the odd parity bit is its inverse
  always_comb begin
    for (int i = 0; i < N; i++) begin
      flip[i] = ^muon_q[i];
    end
  end

  logic [PAIRS-1:0] ahead_q;
  logic [PAIRS-1:0] shared_q;
  logic [N-1:0]     flip_q;

  always_ff @(posedge clk) begin
    if (stage_q[0]) begin
      ahead_q  <= ahead;
      shared_q <= shared;
      flip_q   <= flip;
    end
  end

  // full relations, each candidate winning against and hitting itself
  logic [N-1:0][N-1:0] wins;
  logic [N-1:0][N-1:0] hits;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      wins[i][i] = 1'b1;
      hits[i][i] = 1'b1;
      for (int j = i + 1; j < N; j++) begin
        wins[i][j] = ahead_q[pair(i, j)];
        wins[j][i] = ~ahead_q[pair(i, j)];
        hits[i][j] = shared_q[pair(i, j)];
        hits[j][i] = shared_q[pair(i, j)];
      end
    end
  end

  // ==========================================================================
  // Cycles 23 and 24: four greedy rounds
  // ==========================================================================

  logic [N-1:0] taken [4];
  logic [N-1:0] left  [3];
  logic [N-1:0] taken_q [4];
  logic [N-1:0] left_q;

  always_comb begin
    taken[0] = take_best(valid_q, wins);
    left[0]  = drop_taken(valid_q, taken[0], hits);
    taken[1] = take_best(left[0], wins);
    left[1]  = drop_taken(left[0], taken[1], hits);
    taken[2] = take_best(left_q, wins);
    left[2]  = drop_taken(left_q, taken[2], hits);
    taken[3] = take_best(left[2], wins);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q[0] <= '0;
      taken_q[1] <= '0;
      taken_q[2] <= '0;
      taken_q[3] <= '0;
      left_q     <= '0;
    end else begin
      if (stage_q[1]) begin
        taken_q[0] <= taken[0];
        taken_q[1] <= taken[1];
        left_q     <= left[1];
      end
      if (stage_q[2]) begin
        taken_q[2] <= taken[2];
        taken_q[3] <= taken[3];
      end
    end
  end

  // ==========================================================================
  // Cycles 24 and 25: output words
  // ==========================================================================

  // Two selectors serve all four words: words 0 and 1 in cycle 24, words 2
  // and 3 in cycle 25, before the next crossing overwrites muon_q. With no
  // select bit set the word is the null word 0x0000_0001.
  logic [N-1:0] select [2];
  logic [31:0]  word [2];

  always_comb begin
    select[0] = stage_q[2] ? taken_q[0] : taken_q[2];
    select[1] = stage_q[2] ? taken_q[1] : taken_q[3];
    for (int w = 0; w < 2; w++) begin
      word[w] = '0;
      for (int i = 0; i < N; i++) begin
        word[w][31:1] = word[w][31:1] | (muon_q[i] & {31{select[w][i]}});
      end
      word[w][0] = ~|(select[w] & flip_q);
    end
  end

  // words 1 to 3 wait in hold_q
  logic [31:0] hold_q [2];

  always_ff @(posedge clk) begin
    if (stage_q[2]) begin
      hold_q[0] <= word[1];
    end else if (stage_q[3]) begin
      hold_q[0] <= word[0];
      hold_q[1] <= word[1];
    end else if (stage_q[4]) begin
      hold_q[0] <= hold_q[1];
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_data  <= '0;
      mu_valid <= 1'b0;
      mu_first <= 1'b0;
    end else begin
      mu_valid <= |stage_q[5:2];
      mu_first <= stage_q[2];
      if (stage_q[2]) begin
        mu_data <= word[0];
      end else if (|stage_q[5:3]) begin
        mu_data <= hold_q[0];
      end else begin
        mu_data <= '0;
      end
    end
  end

endmodule
