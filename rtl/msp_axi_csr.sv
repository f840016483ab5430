// ============================================================================
// msp_axi_csr.sv
// AXI4-Lite slave, registers and access arbiter
// ============================================================================

module msp_axi_csr
  import msp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clk_axi,
  input  logic                       rst_axi_n,

  input  logic [15:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [15:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  output config_t                    cfg,
  output logic                       run,

  input  logic [3:0]                 err_pulse,
  input  logic [3:0][3:0]            err_cause,
  input  logic                       phase_moved,
  input  logic                       accepting,
  input  logic                       realign,
  input  logic                       pipe_empty,
  input  logic                       xing_pulse,

  output table_req_t                 tbl,
  input  logic [N_GROUPS-1:0][31:0]  tbl_rdata,

  output logic                       bist_start,
  output logic [3:0]                 bist_group_sel,
  input  logic                       bist_busy,
  input  logic                       bist_done,
  input  logic [N_SRAMS-1:0]         bist_fail_map,

  input  logic                       tap_req,
  input  logic [3:0]                 tap_group_sel,
  output logic                       tap_ack,
  output logic                       bist_refused
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // register word indices, address bits 6:2
  localparam int R_ID         = 0;
  localparam int R_CTRL       = 1;
  localparam int R_STATUS     = 2;
  localparam int R_LINK_ERR   = 3;
  localparam int R_LINK_MASK  = 4;
  localparam int R_ETA_WIN    = 5;
  localparam int R_COEF       = 6;
  localparam int R_FAIL_MAP   = 9;
  localparam int R_CROSSINGS  = 10;
  localparam int R_QUAL_MIN   = 11;
  localparam int R_ERR_CNT    = 12;
  localparam int R_SEED_EN    = 16;
  localparam int N_REGS       = 22;

  localparam logic [31:0] ID_VALUE = {16'h4D53, 8'h02, 8'(N_UNITS)};

  // ==========================================================================
  // AXI front end, clk_axi
  // ==========================================================================

  logic        axi_busy_q;
  logic        axi_write_q;
  logic        axi_req_q;
  logic [15:2] axi_addr;
  logic [15:2] axi_addr_q;
  logic [R_CROSSINGS:0]      hit_low_q;
  logic [N_REGS-1:R_ERR_CNT] hit_high_q;
  logic [31:0] axi_wdata_q;
  logic [3:0]  axi_wstrb_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        write_offer;
  logic        start_write;
  logic        start_read;
  logic        response_ready;
  logic        response_taken;

  // core side of the access, read back by the front end
  logic        done_q;
  logic [1:0]  resp_q;
  logic [31:0] resp_data_q;

  // A write is offered once both its address and data are valid, and it goes
  // ahead of a read offered in the same cycle.
  assign write_offer    = s_axi_awvalid & s_axi_wvalid;
  assign start_write    = ~axi_busy_q & write_offer;
  assign start_read     = ~axi_busy_q & ~write_offer & s_axi_arvalid;
  assign response_ready = axi_busy_q & (done_q == axi_req_q);
  assign response_taken = (bvalid_q & s_axi_bready) | (rvalid_q & s_axi_rready);

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_busy_q  <= 1'b0;
      axi_write_q <= 1'b0;
      axi_req_q   <= 1'b0;
      awready_q   <= 1'b0;
      wready_q    <= 1'b0;
      arready_q   <= 1'b0;
      bvalid_q    <= 1'b0;
      bresp_q     <= RESP_OKAY;
      rvalid_q    <= 1'b0;
      rresp_q     <= RESP_OKAY;
      rdata_q     <= '0;
    end else begin
      awready_q <= start_write;
      wready_q  <= start_write;
      arready_q <= start_read;

      if (start_write | start_read) begin
        axi_busy_q  <= 1'b1;
        axi_write_q <= start_write;
        axi_req_q   <= ~axi_req_q;
      end else if (response_taken) begin
        axi_busy_q  <= 1'b0;
      end

      if (bvalid_q & s_axi_bready) begin
        bvalid_q <= 1'b0;
      end else if (response_ready & axi_write_q) begin
        bvalid_q <= 1'b1;
        bresp_q  <= resp_q;
      end

      if (rvalid_q & s_axi_rready) begin
        rvalid_q <= 1'b0;
      end else if (response_ready & ~axi_write_q) begin
        rvalid_q <= 1'b1;
        rresp_q  <= resp_q;
        rdata_q  <= resp_data_q;
      end
    end
  end

  // The register decode is made here, where the address has time to spare,
  // and the core only combines it with the access.
  assign axi_addr = start_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];

  always_ff @(posedge clk_axi) begin
    if (start_write | start_read) begin
      axi_addr_q <= axi_addr;
      for (int i = 0; i <= R_CROSSINGS; i++) begin
        hit_low_q[i] <= (axi_addr[15:7] == 9'd0) && (axi_addr[6:2] == 5'(i));
      end
      for (int i = R_ERR_CNT; i < N_REGS; i++) begin
        hit_high_q[i] <= (axi_addr[15:7] == 9'd0) && (axi_addr[6:2] == 5'(i));
      end
    end
    if (start_write) begin
      axi_wdata_q <= s_axi_wdata;
      axi_wstrb_q <= s_axi_wstrb;
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

  // ==========================================================================
  // Address decode, clk
  // ==========================================================================

  logic [2:0]        region;
  logic [2:0]        table_sel;
  logic              reg_region;
  logic              group_region;
  logic              broadcast;
  logic              table_defined;
  logic              hit_qual_min;
  logic [N_REGS-1:0] hit;
  logic              reg_defined;
  logic              read_only;
  logic [31:0]       byte_mask;
  logic [31:0]       wdata;

  assign region        = axi_addr_q[15:13];
  assign table_sel     = axi_addr_q[12:10];
  assign reg_region    = region == 3'd0;
  assign group_region  = (region != 3'd0) && (region <= 3'(N_GROUPS));
  assign broadcast     = region == 3'd7;
  assign table_defined = table_sel <= 3'd4;

  // Word 11 is decoded from the held address in the core cycle. A hit flop
  // of its own would need a sink on a clk_axi leaf, and every leaf of that
  // tree drives its full fanout.
  assign hit_qual_min = axi_addr_q == 14'(R_QUAL_MIN);
  assign hit          = {hit_high_q, hit_qual_min, hit_low_q};
  assign reg_defined = |hit;
  assign read_only   = hit[R_ID] | hit[R_STATUS] | hit[R_FAIL_MAP] | hit[R_CROSSINGS];

  assign byte_mask = {{8{axi_wstrb_q[3]}}, {8{axi_wstrb_q[2]}}, {8{axi_wstrb_q[1]}}, {8{axi_wstrb_q[0]}}};
  assign wdata     = axi_wdata_q;

  // ==========================================================================
  // Access arbiter
  // ==========================================================================

  logic       run_q;
  logic       tbl_valid_q;
  logic       refused_q;
  logic       armed_q;
  logic       ack_q;
  logic       tbl_req_q;
  logic [2:0] tbl_wait_q;
  logic       tbl_busy;
  logic [1:0] axi_settle_q;
  logic       idle;
  logic       axi_new;
  logic       ctrl_refused;
  logic [1:0] resp;
  logic       table_go;
  logic       start_sync;
  logic       start_take;
  logic       start_decide;
  logic       start_ok;

  // clk_axi has no edges while the core is in reset, so a simulation that
  // starts from random register values resets the front end only at the
  // second clk edge after the core reset is released. Its state is ignored
  // until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_settle_q <= '0;
    end else begin
      axi_settle_q <= {axi_settle_q[0], 1'b1};
    end
  end

  assign idle     = ~run_q & pipe_empty;
  assign tbl_busy = tbl_req_q | (|tbl_wait_q);
  assign axi_new  = axi_settle_q[1] & (axi_req_q != done_q) & ~tbl_busy;

  assign ctrl_refused = hit[R_CTRL] & ((axi_wstrb_q[0] & wdata[0] & (bist_busy | ~tbl_valid_q))
                                       | (axi_wstrb_q[1] & wdata[8] & bist_busy));

  always_comb begin
    resp = RESP_OKAY;
    if (reg_region) begin
      if (!reg_defined) begin
        resp = RESP_DECERR;
      end else if (axi_write_q && (read_only || ctrl_refused)) begin
        resp = RESP_SLVERR;
      end
    end else if ((group_region || broadcast) && table_defined) begin
      if ((broadcast && !axi_write_q) || !idle || bist_busy) begin
        resp = RESP_SLVERR;
      end
    end else begin
      resp = RESP_DECERR;
    end
  end

  assign table_go = axi_new & ~reg_region & (resp == RESP_OKAY);

  // The request is synchronized with a reset value of 1, so that only a low
  // request seen after the reset arms the handshake.
  msp_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_req),
    .q     (start_sync)
  );

  // An AXI access owns the cycle in which it is decided, so a start that
  // meets it is decided in the next cycle and sees its result.
  assign start_take   = start_sync & armed_q & ~ack_q;
  assign start_decide = start_take & ~axi_new;
  assign start_ok     = idle & ~bist_busy & ~tbl_busy;
  assign bist_start   = start_decide & start_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q   <= 1'b0;
      ack_q     <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      if (!start_sync) begin
        armed_q <= 1'b1;
      end

      if (!start_sync) begin
        ack_q <= 1'b0;
      end else if (start_decide) begin
        ack_q <= 1'b1;
      end

      if (start_decide) begin
        refused_q <= ~start_ok;
      end
    end
  end

  // The TAP changes the group select only when it raises a new request, and
  // neither trst_n nor a TMS reset clears it, so it holds while a request,
  // cleared in the TAP or not, can still be taken here.
  assign bist_group_sel = tap_group_sel;
  assign tap_ack        = ack_q;
  assign bist_refused   = refused_q;

  // ==========================================================================
  // Table access
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req_q  <= 1'b0;
      tbl_wait_q <= '0;
    end else begin
      tbl_req_q  <= table_go;
      tbl_wait_q <= {tbl_wait_q[1:0], tbl_req_q};
    end
  end

  assign tbl.req       = tbl_req_q;
  assign tbl.write     = axi_write_q;
  assign tbl.broadcast = broadcast;
  assign tbl.group     = 2'(region - 3'd1);
  assign tbl.table_sel = table_sel;
  assign tbl.addr      = axi_addr_q[9:2];
  assign tbl.wdata     = axi_wdata_q;
  assign tbl.bm        = byte_mask;

  logic [31:0] tbl_rdata_sel;

  always_comb begin
    tbl_rdata_sel = '0;
    for (int g = 0; g < N_GROUPS; g++) begin
      if (region == 3'(g + 1)) begin
        tbl_rdata_sel = tbl_rdata[g];
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                     [16:0] link_err_q;
  logic                      [3:0] link_mask_q;
  logic                      [6:0] eta_win0_q;
  logic                      [6:0] eta_win1_q;
  logic [2:0]               [23:0] coef_q;
  logic                     [31:0] crossings_q;
  logic                      [3:0] qual_min_q;
  logic                            crossings_low_full_q;
  logic [3:0]               [15:0] err_cnt_q;
  logic [2:0][1:0]          [31:0] seed_en_q;
  logic [N_REGS-1:0]               write_en;
  logic                     [16:0] link_err_set;

  always_comb begin
    for (int i = 0; i < N_REGS; i++) begin
      write_en[i] = axi_new & axi_write_q & hit[i];
    end
  end

  assign link_err_set = {phase_moved, err_cause};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q                <= 1'b0;
      tbl_valid_q          <= 1'b0;
      link_err_q           <= '0;
      link_mask_q          <= '0;
      eta_win0_q           <= 7'h7F;
      eta_win1_q           <= 7'h7F;
      coef_q               <= '0;
      crossings_q          <= '0;
      crossings_low_full_q <= 1'b0;
      seed_en_q            <= '1;
      qual_min_q           <= '0;
    end else begin
      // control
      if (write_en[R_CTRL] && !ctrl_refused) begin
        if (axi_wstrb_q[0]) begin
          run_q <= wdata[0];
        end
        if (axi_wstrb_q[1] && wdata[8]) begin
          tbl_valid_q <= 1'b1;
        end
      end else if (bist_start) begin
        tbl_valid_q <= 1'b0;
      end

      // sticky link errors, a new error wins over its clear
      if (write_en[R_LINK_ERR]) begin
        link_err_q <= (link_err_q & ~(wdata[16:0] & byte_mask[16:0])) | link_err_set;
      end else begin
        link_err_q <= link_err_q | link_err_set;
      end

      // configuration
      if (write_en[R_LINK_MASK] && axi_wstrb_q[0]) begin
        link_mask_q <= wdata[3:0];
      end
      if (write_en[R_ETA_WIN] && axi_wstrb_q[0]) begin
        eta_win0_q <= wdata[6:0];
      end
      if (write_en[R_QUAL_MIN] && axi_wstrb_q[0]) begin
        qual_min_q <= wdata[3:0];
      end
      if (write_en[R_ETA_WIN] && axi_wstrb_q[1]) begin
        eta_win1_q <= wdata[14:8];
      end
      for (int s = 0; s < 3; s++) begin
        if (write_en[R_COEF + s]) begin
          coef_q[s] <= (coef_q[s] & ~byte_mask[23:0]) | (wdata[23:0] & byte_mask[23:0]);
        end
      end
      for (int s = 0; s < 3; s++) begin
        for (int h = 0; h < 2; h++) begin
          if (write_en[R_SEED_EN + 2*s + h]) begin
            seed_en_q[s][h] <= (seed_en_q[s][h] & ~byte_mask) | (wdata & byte_mask);
          end
        end
      end

      // The carry into the upper half comes from a register that marks a full
      // lower half, so that no carry runs through all 32 bits in one cycle.
      if (xing_pulse) begin
        crossings_q[15:0]    <= crossings_q[15:0] + 16'd1;
        crossings_low_full_q <= crossings_q[15:0] == 16'hFFFE;
        if (crossings_low_full_q) begin
          crossings_q[31:16] <= crossings_q[31:16] + 16'd1;
        end
      end
    end
  end

  // Error counters saturate, and an error in the cycle of a clear counts. The
  // count is formed for each pair of byte strobes from the stored value and
  // only then selected, to keep the address decode out of the carry chain.
  logic [3:0][3:0][15:0] err_kept;
  logic [3:0][3:0][15:0] err_counted;
  logic [3:0][1:0]       err_clear;
  logic [3:0][15:0]      err_cnt_next;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int m = 0; m < 4; m++) begin
        err_kept[n][m]    = err_cnt_q[n] & ~{{8{m[1]}}, {8{m[0]}}};
        err_counted[n][m] = (err_kept[n][m] == 16'hFFFF) ? err_kept[n][m] : err_kept[n][m] + 16'd1;
      end
      err_clear[n]    = write_en[R_ERR_CNT + n] ? axi_wstrb_q[1:0] : 2'b00;
      err_cnt_next[n] = err_pulse[n] ? err_counted[n][err_clear[n]] : err_kept[n][err_clear[n]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_cnt_q <= '0;
    end else begin
      err_cnt_q <= err_cnt_next;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [N_REGS-1:0][31:0] reg_value;
  logic [31:0]             reg_rdata;

  always_comb begin
    reg_value                 = '0;
    reg_value[R_ID]           = ID_VALUE;
    reg_value[R_CTRL]         = {31'h0, run_q};
    reg_value[R_STATUS]       = {24'h0, |bist_fail_map, refused_q, bist_done, bist_busy,
                                 tbl_valid_q, realign, accepting, idle};
    reg_value[R_LINK_ERR]     = {15'h0, link_err_q};
    reg_value[R_LINK_MASK]    = {28'h0, link_mask_q};
    reg_value[R_ETA_WIN]      = {17'h0, eta_win1_q, 1'b0, eta_win0_q};
    for (int s = 0; s < 3; s++) begin
      reg_value[R_COEF + s]   = {8'h00, coef_q[s]};
    end
    reg_value[R_FAIL_MAP]     = 32'(bist_fail_map);
    reg_value[R_CROSSINGS]    = crossings_q;
    reg_value[R_QUAL_MIN]     = {28'h0, qual_min_q};
    for (int n = 0; n < 4; n++) begin
      reg_value[R_ERR_CNT + n] = {16'h0, err_cnt_q[n]};
    end
    for (int s = 0; s < 3; s++) begin
      for (int h = 0; h < 2; h++) begin
        reg_value[R_SEED_EN + 2*s + h] = seed_en_q[s][h];
      end
    end
  end

  // Undefined and table addresses hit nothing, so their read data is 0. The
  // version byte of ID is selected rather than merged, so that it reads as
  // the version whatever the other hit bits hold.
  always_comb begin
    reg_rdata = '0;
    for (int i = 0; i < N_REGS; i++) begin
      reg_rdata = reg_rdata | (reg_value[i] & {32{hit[i]}});
    end
    if (hit[R_ID]) begin
      reg_rdata[15:8] = ID_VALUE[15:8];
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      resp_q <= RESP_OKAY;
    end else begin
      if (axi_new) begin
        resp_q <= resp;
      end
      if ((axi_new && !table_go) || tbl_wait_q[2]) begin
        done_q <= ~done_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_new) begin
      resp_data_q <= reg_rdata;
    end else if (tbl_wait_q[2]) begin
      resp_data_q <= tbl_rdata_sel;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign run = run_q;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      cfg.coef[s]    = coef_q[s];
      cfg.seed_en[s] = {seed_en_q[s][1], seed_en_q[s][0]};
    end
    cfg.eta_win1  = eta_win1_q;
    cfg.eta_win0  = eta_win0_q;
    cfg.link_mask = link_mask_q;
    cfg.qual_min  = qual_min_q;
  end

endmodule
