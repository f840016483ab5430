// ============================================================================
// reset_x_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Clocks and inputs
  // --------------------------------------------------------------------------

  logic clk    = 1'b0;
  logic tck    = 1'b0;
  logic rst_n;
  logic trst_n;

  always #3.125 clk = ~clk;

  initial begin
    #3.37;
    forever #25.0 tck = ~tck;
  end

  logic [31:0] mu_data;
  logic        mu_valid;
  logic        mu_first;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_phase;
  logic        tdo;
  logic [31:0] scan_out;

  msp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .st1_data      (64'd0),
    .st1_frame     (1'b0),
    .st2_data      (64'd0),
    .st2_frame     (1'b0),
    .st3_data      (64'd0),
    .st3_frame     (1'b0),
    .st4_data      (64'd0),
    .st4_frame     (1'b0),
    .mu_data       (mu_data),
    .mu_valid      (mu_valid),
    .mu_first      (mu_first),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_phase   (s_axi_phase),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  // Both resets fall from unknown at 0.5 ns and are held for longer than
  // their minimum lengths. The outputs are judged from 1 ns, once the
  // asynchronous clear has acted, until 64 core cycles after the release.
  int  unknown = 0;
  bit  judging = 1'b0;

  initial begin
    #0.5;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #0.5;
    judging = 1'b1;
    #(12 * 6.25);
    rst_n = 1'b1;
    #(50.0);
    trst_n = 1'b1;
    #(64 * 6.25);
    if (unknown == 0) begin
      $display("RESET_X PASS: no control output unknown after reset");
      $finish;
    end
    $display("RESET_X FAIL: %0d samples with an unknown control output", unknown);
    $fatal(1, "control output unknown after reset");
  end

  always @(negedge clk) begin
    if (judging) begin
      if ($isunknown({mu_valid, mu_first, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid, s_axi_phase, tdo})) begin
        unknown++;
        if (unknown <= 8)
          $display("RESET_X %0.3f ns: mu_valid %b mu_first %b awready %b wready %b bvalid %b arready %b rvalid %b phase %b tdo %b",
                   $realtime, mu_valid, mu_first, s_axi_awready, s_axi_wready, s_axi_bvalid,
                   s_axi_arready, s_axi_rvalid, s_axi_phase, tdo);
      end
    end
  end

endmodule
