Group select held: reset by the core reset flag, not by trst_n.
The base layout is built from the RTL with this patch taken out,
and flow/select_eco.tcl makes the same change in its metal.

diff --git a/rtl/msp_axi_csr.sv b/rtl/msp_axi_csr.sv
index 11b8664..39696e1 100644
--- a/rtl/msp_axi_csr.sv
+++ b/rtl/msp_axi_csr.sv
@@ -324,7 +324,9 @@ module msp_axi_csr
     end
   end
 
-  // group select is held by the TAP while its request is high
+  // The TAP changes the group select only when it raises a new request, and
+  // neither trst_n nor a TMS reset clears it, so it holds while a request,
+  // cleared in the TAP or not, can still be taken here.
   assign bist_group_sel = tap_group_sel;
   assign tap_ack        = ack_q;
   assign bist_refused   = refused_q;
diff --git a/rtl/msp_tap.sv b/rtl/msp_tap.sv
index f3ad1de..b6c5601 100644
--- a/rtl/msp_tap.sv
+++ b/rtl/msp_tap.sv
@@ -225,8 +225,12 @@ module msp_tap (
     end
   end
 
-  always_ff @(posedge tck or negedge trst_n) begin
-    if (!trst_n) begin
+  // The group select changes only with a new request, and trst_n leaves it:
+  // the core may still take a request that trst_n has cleared in the TAP, and
+  // then samples this register. The core reset clears it while no request
+  // can be taken.
+  always_ff @(posedge tck or negedge core_running) begin
+    if (!core_running) begin
       group_q <= '0;
     end else if (update_start) begin
       group_q <= dr_q[4:1];
