// ============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_lengths.svh"

  localparam int MARGIN = 32;

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  always #3.125 clk = ~clk;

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

  // The TAP is not on the chains, so it stays in reset with tck still.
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
    .tck           (1'b0),
    .tms           (1'b0),
    .tdi           (1'b0),
    .trst_n        (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Each chain gets its own random stream, led by a single one as a marker.
  // Flops with a reset start at zero and those without start unknown, so no
  // chain can put out a one before the marker, which must arrive after exactly
  // as many edges as the chain has flops. From then on scan_out must follow
  // the stream bit for bit, which no flop held in reset could do.
  bit stream [SCAN_CHAINS][$];
  int measured [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int first_miss [SCAN_CHAINS];

  int longest;
  int cycles;
  int failed;

  initial begin
    if (SCAN_CHAINS != $bits(scan_in))
      $fatal(1, "the chain report has %0d chains for %0d scan ports", SCAN_CHAINS, $bits(scan_in));

    longest = 0;
    foreach (SCAN_LENGTH[chain])
      if (SCAN_LENGTH[chain] > longest)
        longest = SCAN_LENGTH[chain];
    cycles = longest + MARGIN;

    foreach (measured[chain]) begin
      measured[chain]   = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    // Reset with the clock running
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0)
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          int index;
          index = cycle - SCAN_LENGTH[chain];
          if (measured[chain] == 0 && scan_out[chain] === 1'b1)
            measured[chain] = cycle;
          if (index >= 0 && scan_out[chain] !== stream[chain][index]) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = cycle;
          end
        end
      if (cycle == cycles)
        break;

      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        stream[chain].push_back(cycle == 0 ? 1'b1 : 1'($urandom));
        scan_in[chain] = stream[chain][cycle];
      end
      @(negedge clk);
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (measured[chain] == SCAN_LENGTH[chain] && mismatches[chain] == 0)
        $display("SCAN chain %0d length %0d PASS", chain, SCAN_LENGTH[chain]);
      else begin
        failed++;
        if (measured[chain] == 0)
          $display("SCAN chain %0d length %0d FAIL (no marker, %0d of %0d bits wrong from edge %0d)",
                   chain, SCAN_LENGTH[chain], mismatches[chain],
                   cycles - SCAN_LENGTH[chain] + 1, first_miss[chain]);
        else
          $display("SCAN chain %0d length %0d FAIL (marker after %0d edges, %0d of %0d bits wrong from edge %0d)",
                   chain, SCAN_LENGTH[chain], measured[chain], mismatches[chain],
                   cycles - SCAN_LENGTH[chain] + 1, first_miss[chain]);
      end
    end
    $display("SCAN shift of %0d edges, longest chain %0d flops", cycles, longest);

    if (failed == 0) begin
      $display("SCAN_SHIFT PASS");
      $finish;
    end
    $display("SCAN_SHIFT FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
    $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
