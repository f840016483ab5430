// ============================================================================
// msp_clk_rst.sv
// AXI clock divider, reset synchronizers and test bypass
// ============================================================================

module msp_clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_axi,
  output logic rst_core_n,
  output logic rst_axi_n,
  output logic s_axi_phase
);

  logic core_sync_n;
  logic axi_sync_n;
  logic u_axi_phase_q;
  logic phase_q;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  msp_sync u_core_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  assign rst_core_n = test_mode ? rst_n : core_sync_n;

  // ==========================================================================
  // AXI clock
  // ==========================================================================

  // The gate passes the clk edge that ends a cycle with the enable high, and
  // the enable is low in the first cycle after the core reset is released.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      u_axi_phase_q <= 1'b0;
    end else begin
      u_axi_phase_q <= ~u_axi_phase_q;
    end
  end

  msp_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (u_axi_phase_q),
    .test_enable (scan_en),
    .gclk        (clk_axi)
  );

  // Phase output kept on its own register so that the port never loads the
  // gate enable.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign s_axi_phase = phase_q;

  // ==========================================================================
  // AXI reset
  // ==========================================================================

  msp_sync u_axi_rst_sync (
    .clk   (clk_axi),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (axi_sync_n)
  );

  assign rst_axi_n = test_mode ? rst_n : axi_sync_n;

endmodule
