// ============================================================================
// msp_tb.sv
// Self-checking top-level testbench of the sector processor
// ============================================================================

`timescale 1ns/1ps

module msp_tb;

  // --------------------------------------------------------------------------
  // Sizes and addresses
  // --------------------------------------------------------------------------

  localparam int UNITS  = msp_pkg::N_UNITS;
  localparam int GROUPS = msp_pkg::N_GROUPS;

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_LINK_ERR   = 16'h000C;
  localparam logic [15:0] REG_LINK_MASK  = 16'h0010;
  localparam logic [15:0] REG_ETA_WIN    = 16'h0014;
  localparam logic [15:0] REG_COEF_S1    = 16'h0018;
  localparam logic [15:0] REG_COEF_S2    = 16'h001C;
  localparam logic [15:0] REG_COEF_S3    = 16'h0020;
  localparam logic [15:0] REG_FAIL_MAP   = 16'h0024;
  localparam logic [15:0] REG_CROSSINGS  = 16'h0028;
  localparam logic [15:0] REG_QUAL_MIN   = 16'h002C;
  localparam logic [15:0] REG_ERR_CNT1   = 16'h0030;
  localparam logic [15:0] REG_SEED_EN    = 16'h0040;
  localparam logic [15:0] TABLE_BCAST    = 16'hE000;

  localparam logic [31:0] CTRL_RUN        = 32'h0000_0001;
  localparam logic [31:0] CTRL_TBL_LOADED = 32'h0000_0100;

  localparam int ST_IDLE      = 0;
  localparam int ST_ACCEPTING = 1;
  localparam int ST_REALIGN   = 2;
  localparam int ST_TBL_VALID = 3;
  localparam int ST_BUSY      = 4;
  localparam int ST_DONE      = 5;
  localparam int ST_REFUSED   = 6;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [31:0] ID_VALUE     = {16'h4D53, 8'h02, 8'(UNITS)};
  localparam logic [31:0] IDCODE_VALUE = 32'h34D5_3001;
  localparam logic [31:0] NULL_WORD    = 32'h0000_0001;

  localparam int LATENCY     = 28;
  localparam int MBIST_CYCLES = 2566;

  function automatic logic [15:0] table_address(int group, int table_index, int word);
    return 16'((group + 1) << 13) | 16'(table_index << 10) | 16'(word << 2);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The bench counts core cycles in the clock generator, so every process
  // woken by a rising edge reads the number of the cycle that it starts.
  real clk_period = 6.25;
  real tck_period = 50.0;
  real tck_phase  = 3.37;
  real drive_delay = 1.0;

  logic clk = 1'b0;
  logic tck = 1'b0;
  int   cycle = 0;

  // clock_hold stops clk low in whole periods, which keeps a TAP request
  // pending for as long as the bench needs.
  bit   clock_hold = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 6.25;
    forever begin
      #(clk_period / 2.0);
      while (clock_hold)
        #(clk_period);
      cycle = cycle + 1;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(tck_phase);
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;

  logic [63:0] st1_data = '0, st2_data = '0, st3_data = '0, st4_data = '0;
  logic        st1_frame = 1'b0, st2_frame = 1'b0, st3_frame = 1'b0, st4_frame = 1'b0;

  logic [31:0] mu_data;
  logic        mu_valid;
  logic        mu_first;

  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        s_axi_phase;

  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  msp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .st1_data      (st1_data),
    .st1_frame     (st1_frame),
    .st2_data      (st2_data),
    .st2_frame     (st2_frame),
    .st3_data      (st3_data),
    .st3_frame     (st3_frame),
    .st4_data      (st4_data),
    .st4_frame     (st4_frame),
    .mu_data       (mu_data),
    .mu_valid      (mu_valid),
    .mu_first      (mu_first),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_phase   (s_axi_phase),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  string test_name = "";
  int    errors = 0;
  int    max_latency = -1;
  real   max_cycles_per_crossing = -1.0;
  bit    sustained = 1'b0;

  int    print_limit = 12;

  function automatic void fail(string message);
    errors++;
    if (errors <= print_limit)
      $display("ERROR cycle %0d (%0.2f ns): %s", cycle, $realtime, message);
    else if (errors == print_limit + 1)
      $display("ERROR further mismatches are counted, not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE  cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (max_latency >= 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    if (sustained)
      $display("FIGURE cycles_per_crossing %0.2f", max_cycles_per_crossing);
    $display("%s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "msp_tb_monitor.svh"
  `include "msp_tb_axi.svh"
  `include "msp_tb_tap.svh"
  `include "msp_tb_link.svh"
  `include "msp_tb_runs.svh"

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  // Runs that stall on a handshake end here with the reason, well inside the
  // time that the runs share.
  int watchdog_cycles = 150000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles));
    finish_bench();
  end

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("print_limit=%d", print_limit));
    $display("msp_tb: run %s, clk %0.3f ns, tck %0.1f ns", test_name, clk_period, tck_period);
    case (test_name)
      "workload":    run_case_scenario("workload");
      "virus":       run_case_scenario("virus");
      "back2back":   run_case_scenario("back2back");
      "occupancy":   run_case_scenario("occupancy");
      "seed_map":    run_case_scenario("seed_map");
      "link_errors": run_link_errors();
      "run_clear":   run_run_clear();
      "realign":     run_realign();
      "axi":         run_axi();
      "mbist":       run_mbist();
      "resets":      run_resets();
      "phase":       run_phase();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
