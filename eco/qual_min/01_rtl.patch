diff --git a/rtl/msp.sv b/rtl/msp.sv
index 7707415..b923c61 100644
--- a/rtl/msp.sv
+++ b/rtl/msp.sv
@@ -270,6 +270,7 @@ module msp
     .rst_n       (rst_core_n),
     .cand        (cand),
     .xing_strobe (cand_strobe[3]),
+    .qual_min    (cfg.qual_min),
     .mu_data     (mu_data),
     .mu_valid    (mu_valid),
     .mu_first    (mu_first)
diff --git a/rtl/msp_axi_csr.sv b/rtl/msp_axi_csr.sv
index efea9e8..11b8664 100644
--- a/rtl/msp_axi_csr.sv
+++ b/rtl/msp_axi_csr.sv
@@ -69,11 +69,12 @@ module msp_axi_csr
   localparam int R_COEF       = 6;
   localparam int R_FAIL_MAP   = 9;
   localparam int R_CROSSINGS  = 10;
+  localparam int R_QUAL_MIN   = 11;
   localparam int R_ERR_CNT    = 12;
   localparam int R_SEED_EN    = 16;
   localparam int N_REGS       = 22;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D53, 8'h01, 8'(N_UNITS)};
+  localparam logic [31:0] ID_VALUE = {16'h4D53, 8'h02, 8'(N_UNITS)};
 
   // ==========================================================================
   // AXI front end, clk_axi
@@ -159,7 +160,7 @@ module msp_axi_csr
   end
 
   // The register decode is made here, where the address has time to spare,
-  // and the core only combines it with the access. Word 11 (0x2C) is a hole.
+  // and the core only combines it with the access.
   assign axi_addr = start_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
 
   always_ff @(posedge clk_axi) begin
@@ -197,6 +198,7 @@ module msp_axi_csr
   logic              group_region;
   logic              broadcast;
   logic              table_defined;
+  logic              hit_qual_min;
   logic [N_REGS-1:0] hit;
   logic              reg_defined;
   logic              read_only;
@@ -210,7 +212,11 @@ module msp_axi_csr
   assign broadcast     = region == 3'd7;
   assign table_defined = table_sel <= 3'd4;
 
-  assign hit         = {hit_high_q, 1'b0, hit_low_q};
+  // Word 11 is decoded from the held address in the core cycle. A hit flop
+  // of its own would need a sink on a clk_axi leaf, and every leaf of that
+  // tree drives its full fanout.
+  assign hit_qual_min = axi_addr_q == 14'(R_QUAL_MIN);
+  assign hit          = {hit_high_q, hit_qual_min, hit_low_q};
   assign reg_defined = |hit;
   assign read_only   = hit[R_ID] | hit[R_STATUS] | hit[R_FAIL_MAP] | hit[R_CROSSINGS];
 
@@ -367,6 +373,7 @@ module msp_axi_csr
   logic                      [6:0] eta_win1_q;
   logic [2:0]               [23:0] coef_q;
   logic                     [31:0] crossings_q;
+  logic                      [3:0] qual_min_q;
   logic                            crossings_low_full_q;
   logic [3:0]               [15:0] err_cnt_q;
   logic [2:0][1:0]          [31:0] seed_en_q;
@@ -393,6 +400,7 @@ module msp_axi_csr
       crossings_q          <= '0;
       crossings_low_full_q <= 1'b0;
       seed_en_q            <= '1;
+      qual_min_q           <= '0;
     end else begin
       // control
       if (write_en[R_CTRL] && !ctrl_refused) begin
@@ -420,6 +428,9 @@ module msp_axi_csr
       if (write_en[R_ETA_WIN] && axi_wstrb_q[0]) begin
         eta_win0_q <= wdata[6:0];
       end
+      if (write_en[R_QUAL_MIN] && axi_wstrb_q[0]) begin
+        qual_min_q <= wdata[3:0];
+      end
       if (write_en[R_ETA_WIN] && axi_wstrb_q[1]) begin
         eta_win1_q <= wdata[14:8];
       end
@@ -496,6 +507,7 @@ module msp_axi_csr
     end
     reg_value[R_FAIL_MAP]     = 32'(bist_fail_map);
     reg_value[R_CROSSINGS]    = crossings_q;
+    reg_value[R_QUAL_MIN]     = {28'h0, qual_min_q};
     for (int n = 0; n < 4; n++) begin
       reg_value[R_ERR_CNT + n] = {16'h0, err_cnt_q[n]};
     end
@@ -506,12 +518,17 @@ module msp_axi_csr
     end
   end
 
-  // Undefined and table addresses hit nothing, so their read data is 0.
+  // Undefined and table addresses hit nothing, so their read data is 0. The
+  // version byte of ID is selected rather than merged, so that it reads as
+  // the version whatever the other hit bits hold.
   always_comb begin
     reg_rdata = '0;
     for (int i = 0; i < N_REGS; i++) begin
       reg_rdata = reg_rdata | (reg_value[i] & {32{hit[i]}});
     end
+    if (hit[R_ID]) begin
+      reg_rdata[15:8] = ID_VALUE[15:8];
+    end
   end
 
   // ==========================================================================
@@ -554,6 +571,7 @@ module msp_axi_csr
     cfg.eta_win1  = eta_win1_q;
     cfg.eta_win0  = eta_win0_q;
     cfg.link_mask = link_mask_q;
+    cfg.qual_min  = qual_min_q;
   end
 
 endmodule
diff --git a/rtl/msp_pkg.sv b/rtl/msp_pkg.sv
index 10d3a20..f313aba 100644
--- a/rtl/msp_pkg.sv
+++ b/rtl/msp_pkg.sv
@@ -54,6 +54,7 @@ package msp_pkg;
     logic [6:0]           eta_win0;
     logic [2:0][63:0]     seed_en;
     logic [3:0]           link_mask;
+    logic [3:0]           qual_min;
   } config_t;
 
   // table access from the register block, core clock
diff --git a/rtl/msp_sort.sv b/rtl/msp_sort.sv
index e4af55f..41cb8e3 100644
--- a/rtl/msp_sort.sv
+++ b/rtl/msp_sort.sv
@@ -10,6 +10,7 @@ module msp_sort
   input  logic        rst_n,
   input  candidate_t  cand [N_UNITS],
   input  logic        xing_strobe,
+  input  logic [3:0]  qual_min,
   output logic [31:0] mu_data,
   output logic        mu_valid,
   output logic        mu_first
@@ -72,6 +73,9 @@ module msp_sort
   // Cycle 21: candidate capture
   // ==========================================================================
 
+  // Every candidate of a crossing meets QUAL_MIN here, in one cycle, so a
+  // crossing never sees two values of it.
+
   logic [N-1:0]    valid_q;
   muon_t           muon_q [N];
   logic [3:0][2:0] seg_id_q [N];
@@ -81,7 +85,7 @@ module msp_sort
       valid_q <= '0;
     end else if (xing_strobe) begin
       for (int i = 0; i < N; i++) begin
-        valid_q[i] <= cand[i].valid;
+        valid_q[i] <= cand[i].valid && (cand[i].quality >= qual_min);
       end
     end
   end
diff --git a/rtl/msp_tap.sv b/rtl/msp_tap.sv
index 8902647..92978ed 100644
--- a/rtl/msp_tap.sv
+++ b/rtl/msp_tap.sv
@@ -42,7 +42,7 @@ module msp_tap (
   localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
-  localparam logic [31:0] IDCODE          = 32'h14D5_3001;
+  localparam logic [31:0] IDCODE          = 32'h24D5_3001;
 
   tap_state_t  state_q;
   tap_state_t  state_next;
