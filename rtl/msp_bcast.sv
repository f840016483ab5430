// ============================================================================
// msp_bcast.sv
// Group copy of the crossing's segments and seeds
// ============================================================================

module msp_bcast
  import msp_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic     clk,
  input  logic     rst_n,

  input  logic     xing,
  input  station_t stations [4],
  input  seed_t    seeds    [N_UNITS],

  output logic     xing_q,
  output station_t stations_q [4],
  output seed_t    seeds_q    [4]
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Only the fields that the track units read are copied. Segment quality and
  // bend of the stations, and the seed's quality, read as zero.
  logic        segment_valid_q [4][N_SEGS];
  logic [6:0]  segment_eta_q   [4][N_SEGS];
  logic [11:0] segment_phi_q   [4][N_SEGS];
  logic        seed_valid_q    [4];
  logic [1:0]  seed_station_q  [4];
  logic [2:0]  seed_index_q    [4];
  logic [11:0] seed_phi_q      [4];
  logic [7:0]  seed_bend_q     [4];
  logic [6:0]  seed_eta_q      [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_q <= 1'b0;
    end else begin
      xing_q <= xing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < N_SEGS; i++) begin
          segment_valid_q[n][i] <= 1'b0;
        end
        seed_valid_q[n] <= 1'b0;
      end
    end else if (xing) begin
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < N_SEGS; i++) begin
          segment_valid_q[n][i] <= stations[n][i].valid;
        end
        seed_valid_q[n] <= seeds[4*GROUP+n].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xing) begin
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < N_SEGS; i++) begin
          segment_eta_q[n][i] <= stations[n][i].eta;
          segment_phi_q[n][i] <= stations[n][i].phi;
        end
        seed_station_q[n] <= seeds[4*GROUP+n].station;
        seed_index_q[n]   <= seeds[4*GROUP+n].index;
        seed_phi_q[n]     <= seeds[4*GROUP+n].seg.phi;
        seed_bend_q[n]    <= seeds[4*GROUP+n].seg.bend;
        seed_eta_q[n]     <= seeds[4*GROUP+n].seg.eta;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < N_SEGS; i++) begin
        stations_q[n][i].valid   = segment_valid_q[n][i];
        stations_q[n][i].quality = 4'd0;
        stations_q[n][i].eta     = segment_eta_q[n][i];
        stations_q[n][i].bend    = 8'sd0;
        stations_q[n][i].phi     = segment_phi_q[n][i];
      end
      seeds_q[n].valid       = seed_valid_q[n];
      seeds_q[n].station     = seed_station_q[n];
      seeds_q[n].index       = seed_index_q[n];
      seeds_q[n].seg.valid   = seed_valid_q[n];
      seeds_q[n].seg.quality = 4'd0;
      seeds_q[n].seg.eta     = seed_eta_q[n];
      seeds_q[n].seg.bend    = seed_bend_q[n];
      seeds_q[n].seg.phi     = seed_phi_q[n];
    end
  end

endmodule
