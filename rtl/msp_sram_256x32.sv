// ============================================================================
// msp_sram_256x32.sv
// 256x32 SRAM macro with its read capture register
// ============================================================================

module msp_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,

  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic [31:0] dout_q;

  // Both memory enables are forced low while scan shifts, so that shifted
  // register values never reach the array.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~scan_en),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & ~scan_en),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // The clock-to-output leaves under 1 ns of the cycle at the slow corner, so
  // A_DOUT goes to this register with no logic in front of it.
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  assign rdata = dout_q;

endmodule
