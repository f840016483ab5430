// ============================================================================
// msp_seed_sel.sv
// Frame phase, crossing acceptance, link checks and seed ranking
// ============================================================================

module msp_seed_sel
  import msp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      run,
  input  config_t                   cfg,

  // link receivers
  input  logic [N_LINKS-1:0]        link_marker,
  output logic [1:0]                phase,
  output logic                      accepted,
  input  station_t                  link_segs [N_LINKS],
  input  logic [N_LINKS-1:0]        link_err_marker,
  input  logic [N_LINKS-1:0]        link_err_header,
  input  logic [N_LINKS-1:0]        link_err_trailer,
  input  logic [11:0]               link_xnum [N_LINKS],
  input  logic [N_LINKS-1:0]        link_ok,

  // status
  output logic [N_LINKS-1:0]        err_pulse,
  output logic [N_LINKS-1:0][3:0]   err_cause,
  output logic                      phase_moved,
  output logic                      accepting,
  output logic                      realign,
  output logic                      pipe_empty,
  output logic                      xing_pulse,

  // crossing to the groups
  output logic                      xing,
  output station_t                  stations [N_LINKS],
  output seed_t                     seeds [N_UNITS]
);

  localparam int SEED_STATIONS = 3;
  localparam int N_CANDS       = SEED_STATIONS * N_SEGS;

  // A crossing is in flight up to its cycle 28. The counter is loaded in
  // cycle 1, when the acceptance is known, and reaches 0 in cycle 30.
  localparam logic [4:0] FLIGHT_CYCLES = 5'd28;

  // ==========================================================================
  // Marker majority
  // ==========================================================================

  logic [N_LINKS-1:0] unmasked;
  logic [N_LINKS-1:0] marked;
  logic [2:0]         unmasked_count;
  logic [2:0]         marked_count;
  logic               majority;

  always_comb begin
    unmasked       = ~cfg.link_mask;
    marked         = link_marker & unmasked;
    unmasked_count = '0;
    marked_count   = '0;
    for (int n = 0; n < N_LINKS; n++) begin
      unmasked_count = unmasked_count + 3'(unmasked[n]);
      marked_count   = marked_count + 3'(marked[n]);
    end
    majority = {marked_count, 1'b0} > {1'b0, unmasked_count};
  end

  // ==========================================================================
  // Frame phase and acceptance
  // ==========================================================================

  logic       run_q;
  logic [1:0] phase_q;
  logic [4:0] flight_q;
  logic       realign_q;
  logic       accepting_q;
  logic [1:0] moved_count_q;
  logic [1:0] moved_phase_q;
  logic       quiet;
  logic       restart;
  logic       realign_end;

  // Once nothing is in flight, any off-phase majority restarts the counter,
  // also at the end of a realignment. A majority at phase 0 ends a
  // realignment too, because the links are then back in step and would
  // otherwise never restart it. The phase and the acceptance leave
  // unregistered, since the restart cycle is itself phase 0.
  always_comb begin
    quiet       = flight_q == '0;
    restart     = quiet & majority & (phase_q != 2'd0);
    realign_end = realign_q & quiet & majority;
    phase       = restart ? 2'd0 : phase_q;
    accepted    = (phase == 2'd0) & run_q & (~realign_q | realign_end);
    pipe_empty  = ~accepted & (flight_q <= 5'd1);
  end

  // RUN as seen in the phase 0 cycle, one cycle before the beat is in the
  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_q <= '0;
    end else if (accepted) begin
      flight_q <= FLIGHT_CYCLES;
    end else if (!quiet) begin
      flight_q <= flight_q - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting_q <= 1'b0;
    end else if (phase == 2'd0) begin
      accepting_q <= accepted;
    end
  end

  // off-phase majorities while accepting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved_count_q <= '0;
      moved_phase_q <= '0;
      realign_q     <= 1'b0;
    end else begin
      if (realign_end) begin
        realign_q <= 1'b0;
      end
      if (!accepting_q) begin
        moved_count_q <= '0;
      end else if (majority && phase == 2'd0) begin
        moved_count_q <= '0;
      end else if (majority && (moved_count_q == '0 || moved_phase_q != phase)) begin
        moved_count_q <= 2'd1;
        moved_phase_q <= phase;
      end else if (majority && moved_count_q == 2'd3) begin
        moved_count_q <= '0;
        realign_q     <= 1'b1;
      end else if (majority) begin
        moved_count_q <= moved_count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_moved <= 1'b0;
    end else begin
      phase_moved <= realign_q & restart;
    end
  end

  assign accepting = accepting_q & ~realign_q;
  assign realign   = realign_q;

  // ==========================================================================
  // Crossing steps
  // ==========================================================================

  // step_q[k] is high in cycle 2 + k of an accepted crossing
  logic [5:0] step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[4:0], accepted};
    end
  end

  assign xing_pulse = step_q[0];
  assign xing       = step_q[5];

  // ==========================================================================
  // Cycle 5: crossing number check and seed enable
  // ==========================================================================

  logic [11:0]        reference;
  logic [N_LINKS-1:0] xnum_fail;
  logic [N_LINKS-1:0] link_good;

  always_comb begin
    reference = '0;
    for (int n = N_LINKS - 1; n >= 0; n--) begin
      if (link_ok[n]) begin
        reference = link_xnum[n];
      end
    end
    for (int n = 0; n < N_LINKS; n++) begin
      xnum_fail[n] = link_ok[n] & (link_xnum[n] != reference);
      link_good[n] = link_ok[n] & ~xnum_fail[n];
    end
  end

  logic [N_CANDS-1:0] enabled;

  always_comb begin
    for (int s = 0; s < SEED_STATIONS; s++) begin
      for (int i = 0; i < N_SEGS; i++) begin
        enabled[s * N_SEGS + i] = link_segs[s][i].valid
                                & link_good[s]
                                & cfg.seed_en[s][{link_segs[s][i].bend[7:5], link_segs[s][i].eta[6:4]}];
      end
    end
  end

  logic [N_LINKS-1:0] good_q;
  logic [N_CANDS-1:0] cand_q;
  logic [N_LINKS-1:0] link_error;
  logic [3:0]         cause [N_LINKS];

  always_comb begin
    for (int n = 0; n < N_LINKS; n++) begin
      cause[n]      = {xnum_fail[n], link_err_trailer[n], link_err_header[n], link_err_marker[n]};
      link_error[n] = |cause[n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_pulse <= '0;
      err_cause <= '0;
      good_q    <= '0;
      cand_q    <= '0;
    end else begin
      for (int n = 0; n < N_LINKS; n++) begin
        err_cause[n] <= step_q[3] ? cause[n] : 4'd0;
        err_pulse[n] <= step_q[3] & link_error[n];
      end
      if (step_q[3]) begin
        good_q <= link_good;
        cand_q <= enabled;
      end
    end
  end

  // ==========================================================================
  // Cycle 6: seed rank
  // ==========================================================================

  logic [3:0]         quality [N_CANDS];
  logic [N_CANDS-1:0] ahead   [N_CANDS];
  logic [4:0]         rank    [N_CANDS];

  // ahead[c][d]: candidate d comes before c, by quality and then by position
  always_comb begin
    for (int c = 0; c < N_CANDS; c++) begin
      quality[c] = link_segs[c / N_SEGS][c % N_SEGS].quality;
      ahead[c]   = '0;
    end
    for (int c = 0; c < N_CANDS; c++) begin
      for (int d = c + 1; d < N_CANDS; d++) begin
        ahead[d][c] = cand_q[c] & (quality[c] >= quality[d]);
        ahead[c][d] = cand_q[d] & (quality[c] < quality[d]);
      end
    end
    for (int c = 0; c < N_CANDS; c++) begin
      rank[c] = '0;
      for (int d = 0; d < N_CANDS; d++) begin
        rank[c] = rank[c] + 5'(ahead[c][d]);
      end
    end
  end

  // rank_q is reset, or the seed valid bits would be unknown in cycle 6 of
  // the first crossing
  logic [4:0] rank_q [N_CANDS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < N_CANDS; c++) begin
        rank_q[c] <= '0;
      end
    end else if (step_q[4]) begin
      rank_q <= rank;
    end
  end

  // ==========================================================================
  // Cycle 7: seeds and stations
  // ==========================================================================

  logic [N_CANDS-1:0] pick [N_UNITS];

  always_comb begin
    for (int u = 0; u < N_UNITS; u++) begin
      for (int c = 0; c < N_CANDS; c++) begin
        pick[u][c] = cand_q[c] & (rank_q[c] == 5'(u));
      end
    end
  end

  seed_t offer [N_CANDS];

  always_comb begin
    for (int c = 0; c < N_CANDS; c++) begin
      offer[c].valid     = 1'b1;
      offer[c].station   = 2'(c / N_SEGS);
      offer[c].index     = 3'(c % N_SEGS);
      offer[c].seg       = link_segs[c / N_SEGS][c % N_SEGS];
      offer[c].seg.valid = 1'b1;
    end
    for (int u = 0; u < N_UNITS; u++) begin
      seeds[u] = '0;
      for (int c = 0; c < N_CANDS; c++) begin
        seeds[u] = seeds[u] | (pick[u][c] ? offer[c] : '0);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < N_LINKS; n++) begin
      stations[n] = good_q[n] ? link_segs[n] : '0;
    end
  end

endmodule
