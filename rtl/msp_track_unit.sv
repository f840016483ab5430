// ============================================================================
// msp_track_unit.sv
// Window match and momentum lookup for one seed
// ============================================================================

module msp_track_unit
  import msp_pkg::*;
#(
  parameter int UNIT = 0,
  parameter int K    = UNIT % 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // group copy of the crossing
  input  logic        xing_q,
  input  station_t    stations_q [4],
  input  seed_t       seed_q,
  input  config_t     cfg,

  // window table
  output logic        w_men,
  output logic [7:0]  w_addr,
  input  logic [31:0] w_rdata,

  // momentum tables
  output logic        m_men   [4],
  output logic [7:0]  m_addr  [4],
  input  logic [31:0] m_rdata [4],

  // candidate
  output candidate_t  cand,
  output logic        cand_strobe
);

  // ==========================================================================
  // Crossing timing
  // ==========================================================================

  // steps counted from the unit's slot, cycle 8 + K
  localparam int CAPTURE     = 0;
  localparam int WINDOW      = 2;
  localparam int EXTRAPOLATE = 3;
  localparam int COMPARE     = 4;
  localparam int SELECT      = 5;
  localparam int ADDRESS     = 6;
  localparam int CHOOSE      = 9;
  localparam int STROBE      = 10;

  // crossing[n] is high in cycle 8 + n of an accepted crossing
  logic [K+STROBE:0] crossing;
  logic [K+STROBE:1] crossing_q;

  assign crossing = {crossing_q, xing_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_q <= '0;
    end else begin
      crossing_q <= crossing[K+STROBE-1:0];
    end
  end

  // tracking[n] is high in cycle 8 + K + n when the unit has a seed
  logic [ADDRESS:0] tracking;
  logic [ADDRESS:1] tracking_q;

  assign tracking = {tracking_q, crossing[K] & seed_q.valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_q <= '0;
    end else begin
      tracking_q <= tracking[ADDRESS-1:0];
    end
  end

  assign cand_strobe = crossing[K+STROBE];

  // ==========================================================================
  // Window request and capture, cycle 8 + K
  // ==========================================================================

  assign w_men  = tracking[CAPTURE];
  assign w_addr = tracking[CAPTURE] ? {seed_q.station, seed_q.seg.bend[7:5], seed_q.seg.eta[6:4]} : 8'd0;

  // The seed station is held as its number minus 1, as in the link header.
  // The other stations are taken in ascending order, as link indices.
  logic [1:0]      other_link [3];
  logic [2:0][7:0] seed_coef;

  always_comb begin
    other_link[0] = (seed_q.station == 2'd0) ? 2'd1 : 2'd0;
    other_link[1] = (seed_q.station == 2'd2) ? 2'd1 : 2'd2;
    other_link[2] = 2'd3;
  end

  always_comb begin
    case (seed_q.station)
      2'd0:    seed_coef = cfg.coef[0];
      2'd1:    seed_coef = cfg.coef[1];
      default: seed_coef = cfg.coef[2];
    endcase
  end

  // seed and compared segments
  logic [1:0]        seed_station_q;
  logic [2:0]        seed_index_q;
  logic [11:0]       seed_phi_q;
  logic signed [7:0] seed_bend_q;
  logic [6:0]        seed_eta_q;
  logic signed [7:0] coef_q         [3];
  logic              target_valid_q [3][N_SEGS];
  logic [6:0]        target_eta_q   [3][N_SEGS];
  logic [11:0]       target_phi_q   [3][N_SEGS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 3; j++) begin
        for (int i = 0; i < N_SEGS; i++) begin
          target_valid_q[j][i] <= 1'b0;
        end
      end
    end else if (tracking[CAPTURE]) begin
      for (int j = 0; j < 3; j++) begin
        for (int i = 0; i < N_SEGS; i++) begin
          target_valid_q[j][i] <= stations_q[other_link[j]][i].valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tracking[CAPTURE]) begin
      seed_station_q <= seed_q.station;
      seed_index_q   <= seed_q.index;
      seed_phi_q     <= seed_q.seg.phi;
      seed_bend_q    <= seed_q.seg.bend;
      seed_eta_q     <= seed_q.seg.eta;
      for (int j = 0; j < 3; j++) begin
        coef_q[j] <= seed_coef[j];
        for (int i = 0; i < N_SEGS; i++) begin
          target_eta_q[j][i] <= stations_q[other_link[j]][i].eta;
          target_phi_q[j][i] <= stations_q[other_link[j]][i].phi;
        end
      end
    end
  end

  // window word, cycle 10 + K
  logic [31:0] window_q;

  always_ff @(posedge clk) begin
    if (tracking[WINDOW]) begin
      window_q <= w_rdata;
    end
  end

  // ==========================================================================
  // Extrapolation, cycle 11 + K
  // ==========================================================================

  logic signed [15:0] bend_product [3];
  logic signed [17:0] scaled_phi   [3];
  logic signed [13:0] predict_q    [3];
  logic [6:0]         eta_window_q;

  // The seed phi is added at sixteen times its value ahead of the shift, which
  // gives the same result and lets the sum join the product's adder tree.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      bend_product[j] = seed_bend_q * coef_q[j];
      scaled_phi[j]   = signed'({2'b00, seed_phi_q, 4'b0000}) + 18'(bend_product[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (tracking[EXTRAPOLATE]) begin
      for (int j = 0; j < 3; j++) begin
        predict_q[j] <= scaled_phi[j][17:4];
      end
      eta_window_q <= window_q[30] ? cfg.eta_win1 : cfg.eta_win0;
    end
  end

  // ==========================================================================
  // Window compares and first pairing, cycle 12 + K
  // ==========================================================================

  logic signed [13:0] phi_above [3][N_SEGS];
  logic signed [13:0] phi_below [3][N_SEGS];
  logic signed [7:0]  eta_above [3][N_SEGS];
  logic signed [7:0]  eta_below [3][N_SEGS];
  logic               in_window [3][N_SEGS];
  logic [9:0]         distance  [3][N_SEGS];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < N_SEGS; i++) begin
        phi_above[j][i] = signed'({2'b00, target_phi_q[j][i]}) - predict_q[j];
        phi_below[j][i] = predict_q[j] - signed'({2'b00, target_phi_q[j][i]});
        eta_above[j][i] = signed'({1'b0, target_eta_q[j][i]}) - signed'({1'b0, seed_eta_q});
        eta_below[j][i] = signed'({1'b0, seed_eta_q}) - signed'({1'b0, target_eta_q[j][i]});
        in_window[j][i] = target_valid_q[j][i]
                        & (phi_above[j][i] <= signed'({4'b0000, window_q[10*j +: 10]}))
                        & (phi_below[j][i] <= signed'({4'b0000, window_q[10*j +: 10]}))
                        & (eta_above[j][i] <= signed'({1'b0, eta_window_q}))
                        & (eta_below[j][i] <= signed'({1'b0, eta_window_q}));
        distance[j][i]  = phi_above[j][i][13] ? phi_below[j][i][9:0] : phi_above[j][i][9:0];
      end
    end
  end

  // Segments 2p and 2p + 1 of each station are paired here, and the last two
  // levels of the six-way minimum follow in the next cycle.
  logic [2:0]       pair_odd        [3];
  logic [2:0]       pair_match_q    [3];
  logic [2:0]       pair_odd_q      [3];
  logic [2:0]       pair_below_q    [3];
  logic [2:0][9:0]  pair_distance_q [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int p = 0; p < 3; p++) begin
        pair_odd[j][p] = in_window[j][2*p+1]
                       & (~in_window[j][2*p] | (distance[j][2*p+1] < distance[j][2*p]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tracking[COMPARE]) begin
      for (int j = 0; j < 3; j++) begin
        for (int p = 0; p < 3; p++) begin
          pair_match_q[j][p]    <= in_window[j][2*p] | in_window[j][2*p+1];
          pair_odd_q[j][p]      <= pair_odd[j][p];
          pair_below_q[j][p]    <= pair_odd[j][p] ? phi_above[j][2*p+1][13] : phi_above[j][2*p][13];
          pair_distance_q[j][p] <= pair_odd[j][p] ? distance[j][2*p+1] : distance[j][2*p];
        end
      end
    end
  end

  // seed fields needed after the next capture
  logic [1:0]  kept_station_q;
  logic [2:0]  kept_index_q;
  logic [11:0] kept_phi_q;
  logic [6:0]  kept_eta_q;

  always_ff @(posedge clk) begin
    if (tracking[COMPARE]) begin
      kept_station_q <= seed_station_q;
      kept_index_q   <= seed_index_q;
      kept_phi_q     <= seed_phi_q;
      kept_eta_q     <= seed_eta_q;
    end
  end

  // ==========================================================================
  // Best match per station, cycle 13 + K
  // ==========================================================================

  logic       upper_pair     [3];
  logic       upper_match    [3];
  logic       upper_odd      [3];
  logic       upper_below    [3];
  logic [9:0] upper_distance [3];
  logic       last_pair      [3];

  logic       best_match_q    [3];
  logic [2:0] best_index_q    [3];
  logic       best_below_q    [3];
  logic [9:0] best_distance_q [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      upper_pair[j]     = pair_match_q[j][1]
                        & (~pair_match_q[j][0] | (pair_distance_q[j][1] < pair_distance_q[j][0]));
      upper_match[j]    = pair_match_q[j][0] | pair_match_q[j][1];
      upper_odd[j]      = upper_pair[j] ? pair_odd_q[j][1] : pair_odd_q[j][0];
      upper_below[j]    = upper_pair[j] ? pair_below_q[j][1] : pair_below_q[j][0];
      upper_distance[j] = upper_pair[j] ? pair_distance_q[j][1] : pair_distance_q[j][0];
      last_pair[j]      = pair_match_q[j][2]
                        & (~upper_match[j] | (pair_distance_q[j][2] < upper_distance[j]));
    end
  end

  always_ff @(posedge clk) begin
    if (tracking[SELECT]) begin
      for (int j = 0; j < 3; j++) begin
        best_match_q[j] <= upper_match[j] | pair_match_q[j][2];
        if (last_pair[j]) begin
          best_index_q[j]    <= {2'd2, pair_odd_q[j][2]};
          best_below_q[j]    <= pair_below_q[j][2];
          best_distance_q[j] <= pair_distance_q[j][2];
        end else begin
          best_index_q[j]    <= {1'b0, upper_pair[j], upper_odd[j]};
          best_below_q[j]    <= upper_below[j];
          best_distance_q[j] <= upper_distance[j];
        end
      end
    end
  end

  // ==========================================================================
  // Track, angle differences and momentum requests, cycle 14 + K
  // ==========================================================================

  // Both quantizers saturate when the difference leaves -128 to 127, and one
  // range test serves both.
  function automatic logic [4:0] coarse_first(input logic [12:3] dphi);
    if (dphi[12:7] == {6{dphi[12]}}) begin
      return dphi[7:3];
    end
    return dphi[12] ? 5'b10000 : 5'b01111;
  endfunction

  function automatic logic [3:0] coarse_second(input logic [12:4] dphi);
    if (dphi[12:7] == {6{dphi[12]}}) begin
      return dphi[7:4];
    end
    return dphi[12] ? 4'b1000 : 4'b0111;
  endfunction

  logic [11:0] found_phi       [3];
  logic [11:0] station_phi     [4];
  logic [3:0]  station_used;
  logic [2:0]  station_segment [4];
  logic        track_made;
  logic [3:0]  pattern_read;
  logic [12:0] dphi_21;
  logic [12:0] dphi_31;
  logic [12:0] dphi_32;
  logic [12:0] dphi_42;
  logic [12:0] dphi_43;
  logic [8:0]  table_index [4];

  // matched phi from the prediction and the signed distance
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      found_phi[j] = predict_q[j][11:0]
                   + ({2'b00, best_distance_q[j]} ^ {12{best_below_q[j]}})
                   + {11'd0, best_below_q[j]};
    end
  end

  // stations 1 to 4
  always_comb begin
    case (kept_station_q)
      2'd0: begin
        station_phi[0]     = kept_phi_q;
        station_phi[1]     = found_phi[0];
        station_phi[2]     = found_phi[1];
        station_used       = {best_match_q[2], best_match_q[1], best_match_q[0], 1'b1};
        station_segment[0] = kept_index_q;
        station_segment[1] = best_match_q[0] ? best_index_q[0] : NO_SEGMENT;
        station_segment[2] = best_match_q[1] ? best_index_q[1] : NO_SEGMENT;
      end
      2'd1: begin
        station_phi[0]     = found_phi[0];
        station_phi[1]     = kept_phi_q;
        station_phi[2]     = found_phi[1];
        station_used       = {best_match_q[2], best_match_q[1], 1'b1, best_match_q[0]};
        station_segment[0] = best_match_q[0] ? best_index_q[0] : NO_SEGMENT;
        station_segment[1] = kept_index_q;
        station_segment[2] = best_match_q[1] ? best_index_q[1] : NO_SEGMENT;
      end
      default: begin
        station_phi[0]     = found_phi[0];
        station_phi[1]     = found_phi[1];
        station_phi[2]     = kept_phi_q;
        station_used       = {best_match_q[2], 1'b1, best_match_q[1], best_match_q[0]};
        station_segment[0] = best_match_q[0] ? best_index_q[0] : NO_SEGMENT;
        station_segment[1] = best_match_q[1] ? best_index_q[1] : NO_SEGMENT;
        station_segment[2] = kept_index_q;
      end
    endcase
    station_phi[3]     = found_phi[2];
    station_segment[3] = best_match_q[2] ? best_index_q[2] : NO_SEGMENT;
  end

  // track rule and patterns
  always_comb begin
    if (window_q[31]) begin
      track_made = best_match_q[0] & best_match_q[1] & best_match_q[2];
    end else begin
      track_made = (best_match_q[0] & best_match_q[1])
                 | (best_match_q[0] & best_match_q[2])
                 | (best_match_q[1] & best_match_q[2]);
    end
    pattern_read[0] = track_made & station_used[0] & station_used[1] & station_used[2];
    pattern_read[1] = track_made & station_used[0] & station_used[1] & station_used[3];
    pattern_read[2] = track_made & station_used[0] & station_used[2] & station_used[3];
    pattern_read[3] = track_made & station_used[1] & station_used[2] & station_used[3];
  end

  // angle differences and table indices
  always_comb begin
    dphi_21 = {1'b0, station_phi[1]} - {1'b0, station_phi[0]};
    dphi_31 = {1'b0, station_phi[2]} - {1'b0, station_phi[0]};
    dphi_32 = {1'b0, station_phi[2]} - {1'b0, station_phi[1]};
    dphi_42 = {1'b0, station_phi[3]} - {1'b0, station_phi[1]};
    dphi_43 = {1'b0, station_phi[3]} - {1'b0, station_phi[2]};
    table_index[0] = {coarse_first(dphi_21[12:3]), coarse_second(dphi_32[12:4])};
    table_index[1] = {coarse_first(dphi_21[12:3]), coarse_second(dphi_42[12:4])};
    table_index[2] = {coarse_first(dphi_31[12:3]), coarse_second(dphi_43[12:4])};
    table_index[3] = {coarse_first(dphi_32[12:3]), coarse_second(dphi_43[12:4])};
  end

  // requests in slot 15 + K
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        m_men[p]  <= 1'b0;
        m_addr[p] <= 8'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        m_men[p]  <= tracking[ADDRESS] & pattern_read[p];
        m_addr[p] <= (tracking[ADDRESS] & pattern_read[p]) ? table_index[p][8:1] : 8'd0;
      end
    end
  end

  // track result kept to the candidate
  logic            result_track_q;
  logic [3:0]      result_read_q;
  logic [3:0]      result_half_q;
  logic [9:0]      result_phi_q;
  logic [6:0]      result_eta_q;
  logic [3:0][2:0] result_segment_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_track_q <= 1'b0;
      result_read_q  <= '0;
    end else if (crossing[K+ADDRESS]) begin
      result_track_q <= tracking[ADDRESS] & track_made;
      result_read_q  <= pattern_read;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing[K+ADDRESS]) begin
      for (int p = 0; p < 4; p++) begin
        result_half_q[p]    <= table_index[p][0];
        result_segment_q[p] <= station_segment[p];
      end
      result_phi_q <= kept_phi_q[11:2];
      result_eta_q <= kept_eta_q;
    end
  end

  // ==========================================================================
  // Entry choice and candidate, cycle 17 + K
  // ==========================================================================

  logic [15:2] entry     [4];
  logic [4:0]  entry_key [4];
  logic [15:2] lower_entry;
  logic [4:0]  lower_key;
  logic [15:2] higher_entry;
  logic [4:0]  higher_key;
  logic [15:2] chosen_entry;
  logic        chosen_valid;

  // The quality of a table that was not read is masked, because its capture
  // register may hold unknown data in a four-state simulation. Such an entry
  // ranks below every entry that was read, and the lower pattern wins a tie.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      entry[p]     = result_half_q[p] ? m_rdata[p][31:18] : m_rdata[p][15:2];
      entry_key[p] = {result_read_q[p], entry[p][5:2] & {4{result_read_q[p]}}};
    end
    lower_entry  = (entry_key[1] > entry_key[0]) ? entry[1] : entry[0];
    lower_key    = (entry_key[1] > entry_key[0]) ? entry_key[1] : entry_key[0];
    higher_entry = (entry_key[3] > entry_key[2]) ? entry[3] : entry[2];
    higher_key   = (entry_key[3] > entry_key[2]) ? entry_key[3] : entry_key[2];
    chosen_entry = (higher_key > lower_key) ? higher_entry : lower_entry;
    chosen_valid = result_track_q & (chosen_entry[5:2] != 4'd0);
  end

  logic            cand_valid_q;
  logic [8:0]      cand_pt_q;
  logic            cand_charge_q;
  logic [3:0]      cand_quality_q;
  logic [9:0]      cand_phi_q;
  logic [6:0]      cand_eta_q;
  logic [3:0][2:0] cand_segment_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
    end else if (crossing[K+CHOOSE]) begin
      cand_valid_q <= chosen_valid;
    end
  end

  // An empty candidate uses no segment, so it can never share one in the sort.
  always_ff @(posedge clk) begin
    if (crossing[K+CHOOSE]) begin
      if (chosen_valid) begin
        cand_pt_q      <= chosen_entry[15:7];
        cand_charge_q  <= chosen_entry[6];
        cand_quality_q <= chosen_entry[5:2];
        cand_phi_q     <= result_phi_q;
        cand_eta_q     <= result_eta_q;
        cand_segment_q <= result_segment_q;
      end else begin
        cand_pt_q      <= 9'd0;
        cand_charge_q  <= 1'b0;
        cand_quality_q <= 4'd0;
        cand_phi_q     <= 10'd0;
        cand_eta_q     <= 7'd0;
        cand_segment_q <= {4{NO_SEGMENT}};
      end
    end
  end

  always_comb begin
    cand.valid   = cand_valid_q;
    cand.pt      = cand_pt_q;
    cand.charge  = cand_charge_q;
    cand.quality = cand_quality_q;
    cand.phi     = cand_phi_q;
    cand.eta     = cand_eta_q;
    cand.seg_id  = cand_segment_q;
  end

endmodule
