// ============================================================================
// msp_table_group.sv
// Window and momentum tables of one group
// ============================================================================

module msp_table_group
  import msp_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // unit slots, [unit] and [unit][pattern]
  input  logic [3:0]           w_men,
  input  logic [3:0][7:0]      w_addr,
  input  logic [3:0][3:0]      m_men,
  input  logic [3:0][3:0][7:0] m_addr,
  output logic [31:0]          w_rdata,
  output logic [3:0][31:0]     m_rdata,

  // register block
  input  table_req_t           tbl,
  output logic [31:0]          tbl_rdata,

  // memory BIST
  input  bist_drive_t          bist,
  input  logic                 bist_sel,
  output logic [N_TABLES-1:0]  fail
);

  // ==========================================================================
  // Table port
  // ==========================================================================

  logic                hit;
  logic                access_q;
  logic                write_q;
  logic [N_TABLES-1:0] table_q;
  logic [7:0]          table_addr_q;
  logic [31:0]         table_wdata_q;
  logic [31:0]         table_bm_q;

  assign hit = tbl.req & (tbl.broadcast | (tbl.group == 2'(GROUP)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q  <= 1'b0;
      table_q  <= '0;
    end else begin
      access_q <= hit;
      write_q  <= hit & tbl.write;
      // the select stays for the read data
      if (hit) begin
        table_q <= N_TABLES'(1) << tbl.table_sel;
      end
    end
  end

  // The address is zero outside an access, so that it can be ORed with the
  // unit slot addresses.
  always_ff @(posedge clk) begin
    table_addr_q  <= hit ? tbl.addr : '0;
    table_wdata_q <= tbl.wdata;
    table_bm_q    <= tbl.bm;
  end

  // ==========================================================================
  // Slot merge
  // ==========================================================================

  logic [N_TABLES-1:0]       sram_men;
  logic [N_TABLES-1:0][7:0]  sram_addr;
  logic [N_TABLES-1:0][31:0] rdata;

  always_comb begin
    sram_men[0]  = (|w_men) | (access_q & table_q[0]);
    sram_addr[0] = w_addr[0] | w_addr[1] | w_addr[2] | w_addr[3] | table_addr_q;
    for (int p = 0; p < 4; p++) begin
      sram_men[p+1]  = m_men[0][p] | m_men[1][p] | m_men[2][p] | m_men[3][p] | (access_q & table_q[p+1]);
      sram_addr[p+1] = m_addr[0][p] | m_addr[1][p] | m_addr[2][p] | m_addr[3][p] | table_addr_q;
    end
  end

  // ==========================================================================
  // BIST drive
  // ==========================================================================

  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic        compare_q;
  logic [31:0] expect_q;
  logic        clear_q;

  // No reset here. After a core reset A_BIST_EN keeps its value for one edge
  // and falls at the second, when the enable cleared in the sequencer arrives.
  always_ff @(posedge clk) begin
    bist_en_q <= bist.bist_en & bist_sel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      compare_q  <= 1'b0;
      clear_q    <= 1'b0;
    end else begin
      bist_men_q <= bist.men & bist_sel;
      bist_wen_q <= bist.wen;
      bist_ren_q <= bist.ren;
      compare_q  <= bist.compare & bist_sel;
      clear_q    <= bist.clear_fail;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist.addr;
    bist_din_q  <= bist.din;
    expect_q    <= bist.expect_data;
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // window table
  msp_sram_256x32 u_sram0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (sram_men[0]),
    .wen       (write_q),
    .ren       (~write_q),
    .addr      (sram_addr[0]),
    .din       (table_wdata_q),
    .bm        (table_bm_q),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_din_q),
    .rdata     (rdata[0])
  );

  // momentum tables M0 to M3
  msp_sram_256x32 u_sram1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (sram_men[1]),
    .wen       (write_q),
    .ren       (~write_q),
    .addr      (sram_addr[1]),
    .din       (table_wdata_q),
    .bm        (table_bm_q),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_din_q),
    .rdata     (rdata[1])
  );

  msp_sram_256x32 u_sram2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (sram_men[2]),
    .wen       (write_q),
    .ren       (~write_q),
    .addr      (sram_addr[2]),
    .din       (table_wdata_q),
    .bm        (table_bm_q),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_din_q),
    .rdata     (rdata[2])
  );

  msp_sram_256x32 u_sram3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (sram_men[3]),
    .wen       (write_q),
    .ren       (~write_q),
    .addr      (sram_addr[3]),
    .din       (table_wdata_q),
    .bm        (table_bm_q),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_din_q),
    .rdata     (rdata[3])
  );

  msp_sram_256x32 u_sram4 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (sram_men[4]),
    .wen       (write_q),
    .ren       (~write_q),
    .addr      (sram_addr[4]),
    .din       (table_wdata_q),
    .bm        (table_bm_q),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_din_q),
    .rdata     (rdata[4])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign w_rdata = rdata[0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      m_rdata[p] = rdata[p+1];
    end
  end

  // selected table for the register block
  always_comb begin
    tbl_rdata = '0;
    for (int n = 0; n < N_TABLES; n++) begin
      tbl_rdata = tbl_rdata | (rdata[n] & {32{table_q[n]}});
    end
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic [N_TABLES-1:0] mismatch;
  logic [N_TABLES-1:0] fail_q;

  always_comb begin
    for (int n = 0; n < N_TABLES; n++) begin
      mismatch[n] = rdata[n] != expect_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else if (clear_q) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail_q | ({N_TABLES{compare_q}} & mismatch);
    end
  end

  assign fail = fail_q;

endmodule
