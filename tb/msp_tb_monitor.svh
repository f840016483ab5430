// ============================================================================
// msp_tb_monitor.svh
// Port sampling, reset tracking and port rules
// ============================================================================

  // --------------------------------------------------------------------------
  // Samples at the falling clk edge
  // --------------------------------------------------------------------------

  // Outputs are sampled in the middle of each core cycle, so the value used at
  // a rising edge is the one that the design presented before that edge.
  logic        phase_seen   = 1'b0;
  logic        smp_awready  = 1'b0;
  logic        smp_wready   = 1'b0;
  logic        smp_bvalid   = 1'b0;
  logic [1:0]  smp_bresp    = 2'd0;
  logic        smp_arready  = 1'b0;
  logic        smp_rvalid   = 1'b0;
  logic [1:0]  smp_rresp    = 2'd0;
  logic [31:0] smp_rdata    = '0;

  // --------------------------------------------------------------------------
  // Reset state as the bench drives it
  // --------------------------------------------------------------------------

  bit judging        = 1'b0;
  int rst_rise_cycle = 0;

  // Ages count core cycles since rst_n rose: the core leaves reset at the
  // second edge (age 2) and the AXI logic at the second clk_axi edge after
  // that (age 6).
  function automatic int reset_age();
    if (!rst_n)
      return -1;
    return cycle - rst_rise_cycle;
  endfunction

  function automatic bit core_out_of_reset();
    return rst_n && (cycle - rst_rise_cycle) >= 2;
  endfunction

  // --------------------------------------------------------------------------
  // Muon word groups
  // --------------------------------------------------------------------------

  int               group_words = 0;
  int               group_cycle = 0;
  logic [3:0][31:0] group_data  = '0;
  int               groups_seen = 0;

  // --------------------------------------------------------------------------
  // Mid-cycle checks
  // --------------------------------------------------------------------------

  logic [40:0] axi_out_previous = '0;
  logic        phase_previous   = 1'b0;
  bit          previous_valid   = 1'b0;

  always @(negedge clk) begin
    logic [40:0] axi_out;
    int          age;

    phase_seen  = s_axi_phase;
    smp_awready = s_axi_awready;
    smp_wready  = s_axi_wready;
    smp_bvalid  = s_axi_bvalid;
    smp_bresp   = s_axi_bresp;
    smp_arready = s_axi_arready;
    smp_rvalid  = s_axi_rvalid;
    smp_rresp   = s_axi_rresp;
    smp_rdata   = s_axi_rdata;

    axi_out = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
               s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    age = reset_age();

    if (!judging && !rst_n)
      judging = 1'b1;

    if (judging) begin

      // reset held
      if (!rst_n) begin
        if (s_axi_phase)
          fail("s_axi_phase high while rst_n is low");
        if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
          fail($sformatf("AXI ready or valid high while rst_n is low (aw %b w %b b %b ar %b r %b)",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
        if (mu_valid)
          fail("mu_valid high while rst_n is low");
      end

      // phase marker after the release
      if (rst_n) begin
        if (age <= 2 && s_axi_phase)
          fail($sformatf("s_axi_phase high %0d cycles after rst_n rose (low until the cycle after the core release)", age));
        if (age == 3 && !s_axi_phase)
          fail("s_axi_phase low in the second core cycle after the core release");
        if (age > 3 && previous_valid && s_axi_phase == phase_previous)
          fail($sformatf("s_axi_phase did not toggle (stays %b)", s_axi_phase));
        if (age <= 1 && mu_valid)
          fail("mu_valid high while the core is in reset");
        if (age <= 5 && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
          fail($sformatf("AXI ready or valid high %0d core cycles after rst_n rose, before the AXI logic leaves reset", age));
      end

      // a write is taken on both channels at once
      if (rst_n && s_axi_awready != s_axi_wready)
        fail($sformatf("AWREADY %b and WREADY %b differ", s_axi_awready, s_axi_wready));

      // AXI outputs change only at clk_axi edges, which s_axi_phase marks
      if (rst_n && previous_valid && age >= 1 && axi_out != axi_out_previous && !phase_previous)
        fail($sformatf("AXI outputs changed at a core edge that follows a cycle with s_axi_phase low (%011h to %011h)",
                       axi_out_previous, axi_out));

      // idle muon output
      if (!mu_valid && (mu_first || mu_data != 32'd0))
        fail($sformatf("mu_valid low with mu_first %b and mu_data %08h", mu_first, mu_data));

      // muon word groups
      if (!rst_n) begin
        group_words = 0;
      end else if (mu_valid) begin
        if (mu_first) begin
          if (group_words != 0)
            fail($sformatf("mu_first after only %0d words of the group from cycle %0d", group_words, group_cycle));
          group_words = 1;
          group_cycle = cycle;
          group_data[0] = mu_data;
        end else if (group_words == 0) begin
          fail($sformatf("mu_valid without mu_first (word %08h)", mu_data));
        end else begin
          group_data[group_words] = mu_data;
          group_words++;
        end
        if (group_words == 4) begin
          group_words = 0;
          groups_seen++;
          check_group(group_cycle, group_data);
        end
      end else if (group_words != 0) begin
        fail($sformatf("group from cycle %0d ended after %0d words", group_cycle, group_words));
        group_words = 0;
      end

    end

    axi_out_previous = axi_out;
    phase_previous   = s_axi_phase;
    previous_valid   = rst_n;
  end

  // --------------------------------------------------------------------------
  // Ready only for a transfer
  // --------------------------------------------------------------------------

  // The slave raises AWREADY and WREADY only to take a write whose address and
  // data are both offered, and ARREADY only to take a read, so a ready seen at
  // a clk_axi edge without its valid is an error.
  always @(posedge clk) begin
    if (judging && rst_n && phase_seen) begin
      if (smp_awready && !(s_axi_awvalid && s_axi_wvalid))
        fail($sformatf("AWREADY and WREADY high with AWVALID %b and WVALID %b", s_axi_awvalid, s_axi_wvalid));
      if (smp_arready && !s_axi_arvalid)
        fail("ARREADY high without ARVALID");
    end
  end
