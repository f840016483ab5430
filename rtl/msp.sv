// ============================================================================
// msp.sv
// Vierzon-MSP muon sector processor core
// ============================================================================

module msp
  import msp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] st1_data,
  input  logic        st1_frame,
  input  logic [63:0] st2_data,
  input  logic        st2_frame,
  input  logic [63:0] st3_data,
  input  logic        st3_frame,
  input  logic [63:0] st4_data,
  input  logic        st4_frame,

  output logic [31:0] mu_data,
  output logic        mu_valid,
  output logic        mu_first,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        s_axi_phase,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;

  msp_clk_rst u_clk_rst (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .s_axi_phase (s_axi_phase)
  );

  // chains are stitched by the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Station links
  // ==========================================================================

  logic [63:0]        st_data [N_LINKS];
  logic [N_LINKS-1:0] st_frame;
  config_t            cfg;
  logic               run;
  logic [1:0]         phase;
  logic               accepted;
  logic [N_LINKS-1:0] link_marker;
  station_t           link_segs [N_LINKS];
  logic [N_LINKS-1:0] link_err_marker;
  logic [N_LINKS-1:0] link_err_header;
  logic [N_LINKS-1:0] link_err_trailer;
  logic [11:0]        link_xnum [N_LINKS];
  logic [N_LINKS-1:0] link_ok;

  assign st_data[0] = st1_data;
  assign st_data[1] = st2_data;
  assign st_data[2] = st3_data;
  assign st_data[3] = st4_data;
  assign st_frame   = {st4_frame, st3_frame, st2_frame, st1_frame};

  for (genvar n = 0; n < N_LINKS; n++) begin : g_link
    msp_link_rx #(
      .LINK (n + 1)
    ) u_link_rx (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .st_data     (st_data[n]),
      .st_frame    (st_frame[n]),
      .phase       (phase),
      .accepted    (accepted),
      .masked      (cfg.link_mask[n]),
      .marker      (link_marker[n]),
      .segs        (link_segs[n]),
      .err_marker  (link_err_marker[n]),
      .err_header  (link_err_header[n]),
      .err_trailer (link_err_trailer[n]),
      .xnum        (link_xnum[n]),
      .ok          (link_ok[n])
    );
  end

  // ==========================================================================
  // Seed selection
  // ==========================================================================

  logic [N_LINKS-1:0]      err_pulse;
  logic [N_LINKS-1:0][3:0] err_cause;
  logic                    phase_moved;
  logic                    accepting;
  logic                    realign;
  logic                    pipe_empty;
  logic                    xing_pulse;
  logic                    xing;
  station_t                stations [N_LINKS];
  seed_t                   seeds [N_UNITS];

  msp_seed_sel u_seed_sel (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .run              (run),
    .cfg              (cfg),
    .link_marker      (link_marker),
    .phase            (phase),
    .accepted         (accepted),
    .link_segs        (link_segs),
    .link_err_marker  (link_err_marker),
    .link_err_header  (link_err_header),
    .link_err_trailer (link_err_trailer),
    .link_xnum        (link_xnum),
    .link_ok          (link_ok),
    .err_pulse        (err_pulse),
    .err_cause        (err_cause),
    .phase_moved      (phase_moved),
    .accepting        (accepting),
    .realign          (realign),
    .pipe_empty       (pipe_empty),
    .xing_pulse       (xing_pulse),
    .xing             (xing),
    .stations         (stations),
    .seeds            (seeds)
  );

  // ==========================================================================
  // Group copies
  // ==========================================================================

  logic     group_xing     [N_GROUPS];
  station_t group_stations [N_GROUPS][4];
  seed_t    group_seeds    [N_GROUPS][4];

  for (genvar g = 0; g < N_GROUPS; g++) begin : g_bcast
    msp_bcast #(
      .GROUP (g)
    ) u_bcast (
      .clk        (clk),
      .rst_n      (rst_core_n),
      .xing       (xing),
      .stations   (stations),
      .seeds      (seeds),
      .xing_q     (group_xing[g]),
      .stations_q (group_stations[g]),
      .seeds_q    (group_seeds[g])
    );
  end

  // ==========================================================================
  // Track units
  // ==========================================================================

  logic [N_UNITS-1:0]           w_men;
  logic [N_UNITS-1:0][7:0]      w_addr;
  logic [N_UNITS-1:0][3:0]      m_men;
  logic [N_UNITS-1:0][3:0][7:0] m_addr;
  logic [N_GROUPS-1:0][31:0]    w_rdata;
  logic [N_GROUPS-1:0][3:0][31:0] m_rdata;
  candidate_t                   cand [N_UNITS];
  logic [N_UNITS-1:0]           cand_strobe;

  for (genvar u = 0; u < N_UNITS; u++) begin : g_unit
    logic        unit_m_men   [4];
    logic [7:0]  unit_m_addr  [4];
    logic [31:0] unit_m_rdata [4];

    msp_track_unit #(
      .UNIT (u)
    ) u_unit (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .xing_q      (group_xing[u / 4]),
      .stations_q  (group_stations[u / 4]),
      .seed_q      (group_seeds[u / 4][u % 4]),
      .cfg         (cfg),
      .w_men       (w_men[u]),
      .w_addr      (w_addr[u]),
      .w_rdata     (w_rdata[u / 4]),
      .m_men       (unit_m_men),
      .m_addr      (unit_m_addr),
      .m_rdata     (unit_m_rdata),
      .cand        (cand[u]),
      .cand_strobe (cand_strobe[u])
    );

    for (genvar p = 0; p < 4; p++) begin : g_pattern
      assign m_men[u][p]     = unit_m_men[p];
      assign m_addr[u][p]    = unit_m_addr[p];
      assign unit_m_rdata[p] = m_rdata[u / 4][p];
    end
  end

  // ==========================================================================
  // Table groups
  // ==========================================================================

  table_req_t                     tbl;
  logic [N_GROUPS-1:0][31:0]      tbl_rdata;
  bist_drive_t                    bist;
  logic [N_GROUPS-1:0]            bist_sel;
  logic [N_GROUPS-1:0][N_TABLES-1:0] group_fail;
  logic [N_SRAMS-1:0]             bist_fail_map;

  for (genvar g = 0; g < N_GROUPS; g++) begin : g_group
    msp_table_group #(
      .GROUP (g)
    ) u_group (
      .clk       (clk),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .w_men     (w_men[4*g +: 4]),
      .w_addr    (w_addr[4*g +: 4]),
      .m_men     (m_men[4*g +: 4]),
      .m_addr    (m_addr[4*g +: 4]),
      .w_rdata   (w_rdata[g]),
      .m_rdata   (m_rdata[g]),
      .tbl       (tbl),
      .tbl_rdata (tbl_rdata[g]),
      .bist      (bist),
      .bist_sel  (bist_sel[g]),
      .fail      (group_fail[g])
    );
  end

  // ==========================================================================
  // Sort and output
  // ==========================================================================

  // unit 3 is the last to deliver its candidate
  msp_sort u_sort (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .cand        (cand),
    .xing_strobe (cand_strobe[3]),
    .qual_min    (cfg.qual_min),
    .mu_data     (mu_data),
    .mu_valid    (mu_valid),
    .mu_first    (mu_first)
  );

  // ==========================================================================
  // Registers and MBIST
  // ==========================================================================

  logic       bist_start;
  logic [3:0] bist_group_sel;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_refused;
  logic       tap_req;
  logic [3:0] tap_group_sel;
  logic       tap_ack;

  msp_axi_csr u_csr (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .clk_axi        (clk_axi),
    .rst_axi_n      (rst_axi_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .cfg            (cfg),
    .run            (run),
    .err_pulse      (err_pulse),
    .err_cause      (err_cause),
    .phase_moved    (phase_moved),
    .accepting      (accepting),
    .realign        (realign),
    .pipe_empty     (pipe_empty),
    .xing_pulse     (xing_pulse),
    .tbl            (tbl),
    .tbl_rdata      (tbl_rdata),
    .bist_start     (bist_start),
    .bist_group_sel (bist_group_sel),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail_map  (bist_fail_map),
    .tap_req        (tap_req),
    .tap_group_sel  (tap_group_sel),
    .tap_ack        (tap_ack),
    .bist_refused   (bist_refused)
  );

  msp_mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .start     (bist_start),
    .group_sel (bist_group_sel),
    .bist      (bist),
    .bist_sel  (bist_sel),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (group_fail),
    .fail_map  (bist_fail_map)
  );

  // ==========================================================================
  // TAP
  // ==========================================================================

  msp_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .rst_n         (rst_n),
    .start_req     (tap_req),
    .start_group   (tap_group_sel),
    .start_ack     (tap_ack),
    .mbist_done    (bist_done),
    .mbist_busy    (bist_busy),
    .mbist_refused (bist_refused),
    .fail_map      (20'(bist_fail_map))
  );

endmodule
