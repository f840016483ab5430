diff --git a/tb/msp_tb.sv b/tb/msp_tb.sv
index 639b415..6f79e94 100644
--- a/tb/msp_tb.sv
+++ b/tb/msp_tb.sv
@@ -25,6 +25,7 @@ module msp_tb;
   localparam logic [15:0] REG_COEF_S3    = 16'h0020;
   localparam logic [15:0] REG_FAIL_MAP   = 16'h0024;
   localparam logic [15:0] REG_CROSSINGS  = 16'h0028;
+  localparam logic [15:0] REG_QUAL_MIN   = 16'h002C;
   localparam logic [15:0] REG_ERR_CNT1   = 16'h0030;
   localparam logic [15:0] REG_SEED_EN    = 16'h0040;
   localparam logic [15:0] TABLE_BCAST    = 16'hE000;
@@ -44,8 +45,8 @@ module msp_tb;
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [1:0] DECERR = 2'd3;
 
-  localparam logic [31:0] ID_VALUE     = {16'h4D53, 8'h01, 8'(UNITS)};
-  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_3001;
+  localparam logic [31:0] ID_VALUE     = {16'h4D53, 8'h02, 8'(UNITS)};
+  localparam logic [31:0] IDCODE_VALUE = 32'h24D5_3001;
   localparam logic [31:0] NULL_WORD    = 32'h0000_0001;
 
   localparam int LATENCY     = 28;
diff --git a/tb/msp_tb_link.svh b/tb/msp_tb_link.svh
index d0184bb..63556f0 100644
--- a/tb/msp_tb_link.svh
+++ b/tb/msp_tb_link.svh
@@ -7,6 +7,10 @@
   // Case files
   // --------------------------------------------------------------------------
 
+  // The bench runs from the project root and reads the cases of the patched
+  // copy that it was built from.
+  localparam string CASE_DIR = "build/qual_min_src/tests/cases/";
+
   localparam int MAX_LINES  = 32768;
   localparam int MAX_EXPECT = 8192;
   localparam int MAX_WRITES = 8192;
@@ -14,11 +18,12 @@
   localparam logic [47:0]  WRITE_END  = 48'hFFFF_FFFF_FFFF;
   localparam logic [191:0] EXPECT_END = {192{1'b1}};
 
-  logic [259:0] stream_mem [MAX_LINES];
-  logic [191:0] expect_mem [MAX_EXPECT];
-  logic [47:0]  config_mem [MAX_WRITES];
-  logic [47:0]  tables_mem [MAX_WRITES];
-  logic [31:0]  info_mem   [16];
+  logic [259:0] stream_mem   [MAX_LINES];
+  logic [191:0] expect_mem   [MAX_EXPECT];
+  logic [191:0] expect_q_mem [MAX_EXPECT];
+  logic [47:0]  config_mem   [MAX_WRITES];
+  logic [47:0]  tables_mem   [MAX_WRITES];
+  logic [31:0]  info_mem     [16];
 
   string       case_name       = "";
   int          stream_length   = 0;
@@ -31,6 +36,8 @@
   logic [31:0] info_crossings  = '0;
   logic [31:0] info_err_cnt [4];
   logic [3:0]  case_link_mask  = '0;
+  bit          qual_case       = 1'b0;
+  logic [3:0]  qual_case_value = '0;
 
   // Table contents as the case loads them, for read-back after MBIST
   logic [31:0] table_image [GROUPS][5][256];
@@ -49,7 +56,7 @@
     string dir;
     int    last_marker;
     case_name = name;
-    dir = {"tests/cases/", name, "/"};
+    dir = {CASE_DIR, name, "/"};
     foreach (info_mem[i])
       info_mem[i] = '1;
     config_mem[0] = WRITE_END;
@@ -79,6 +86,19 @@
     info_crossings = info_mem[8];
     phase_moves    = int'(info_mem[10]);
 
+    // second expectation, with QUAL_MIN at the value of info.mem line 11
+    qual_case = 1'b0;
+    if (info_mem[11] != '1) begin
+      if (!file_exists({dir, "expect_q.mem"}) || info_mem[11] > 32'd15) begin
+        fail($sformatf("case %s: QUAL_MIN %0d named in info.mem without its expect_q.mem", name, info_mem[11]));
+        finish_bench();
+      end
+      expect_q_mem[0] = EXPECT_END;
+      $readmemh({dir, "expect_q.mem"}, expect_q_mem);
+      qual_case       = 1'b1;
+      qual_case_value = info_mem[11][3:0];
+    end
+
     if (stream_length <= 0 || stream_length > MAX_LINES || expect_count > MAX_EXPECT - 1 || lead_in < 1) begin
       fail($sformatf("case %s: info.mem out of range (length %0d, lead-in %0d, entries %0d)",
                      name, stream_length, lead_in, expect_count));
@@ -277,6 +297,86 @@
     endcase
   endfunction
 
+  // --------------------------------------------------------------------------
+  // Minimum quality
+  // --------------------------------------------------------------------------
+
+  // The sort compares QUAL_MIN at the edge QUAL_COMPARE_EDGE edges after the
+  // one that samples beat 0. A write that takes effect at least one edge
+  // before it applies to the crossing.
+  localparam int QUAL_COMPARE_EDGE = 21;
+  localparam int MAX_QUAL_WRITES   = 64;
+
+  localparam int SEEN_NONE     = -1;
+  localparam int SEEN_PLAIN    = 0;
+  localparam int SEEN_FILTERED = 1;
+  localparam int SEEN_EITHER   = 2;
+  localparam int SEEN_NEITHER  = 3;
+
+  bit         qual_sweep       = 1'b0;
+  logic [3:0] qual_low_value   = '0;
+  logic [3:0] qual_start_value = '0;
+  int         qual_writes      = 0;
+  int         qual_write_edge  [MAX_QUAL_WRITES];
+  logic [3:0] qual_write_value [MAX_QUAL_WRITES];
+  int         qual_seen        [MAX_EXPECT];
+  int         qual_neither     = 0;
+
+  // value that the rule gives the crossing whose beat 0 is sampled at the edge
+  function automatic logic [3:0] qual_rule_value(int sample_edge);
+    logic [3:0] value;
+    value = qual_start_value;
+    for (int i = 0; i < qual_writes; i++)
+      if (qual_write_edge[i] <= sample_edge + QUAL_COMPARE_EDGE - 1)
+        value = qual_write_value[i];
+    return value;
+  endfunction
+
+  function automatic string qual_seen_name(int seen);
+    case (seen)
+      SEEN_PLAIN:    return $sformatf("%0d", qual_low_value);
+      SEEN_FILTERED: return $sformatf("%0d", qual_case_value);
+      SEEN_EITHER:   return "any";
+      SEEN_NEITHER:  return "mix";
+      default:       return "-";
+    endcase
+  endfunction
+
+  // The case's two expectations differ in every crossing after the lead-in,
+  // and outside the A/B/C crossings at least two words fall below the limit,
+  // so a crossing that mixed the two values matches neither.
+  function automatic void check_qual_words(int index, int start, logic [3:0][31:0] words);
+    logic [3:0] rule;
+    bit         as_plain;
+    bit         as_filtered;
+
+    rule        = qual_rule_value(stream_base + start + 1);
+    as_plain    = words == expect_mem[index][127:0];
+    as_filtered = words == expect_q_mem[index][127:0];
+    if (as_plain && as_filtered)
+      qual_seen[index] = SEEN_EITHER;
+    else if (as_plain)
+      qual_seen[index] = SEEN_PLAIN;
+    else if (as_filtered)
+      qual_seen[index] = SEEN_FILTERED;
+    else
+      qual_seen[index] = SEEN_NEITHER;
+
+    if (expect_q_mem[index][191:160] != expect_mem[index][191:160]) begin
+      fail($sformatf("crossing %0d: expect.mem and expect_q.mem disagree on its start", index));
+    end else if (rule > 4'd1 && rule != qual_case_value) begin
+      fail($sformatf("crossing %0d (stream cycle %0d): the case has no words for QUAL_MIN %0d",
+                     index, start, rule));
+    end else if (qual_seen[index] == SEEN_NEITHER) begin
+      qual_neither++;
+      fail($sformatf("crossing %0d (stream cycle %0d): words %08h %08h %08h %08h match neither QUAL_MIN 0 nor %0d, the rule gives %0d",
+                     index, start, words[0], words[1], words[2], words[3], qual_case_value, rule));
+    end else if ((rule <= 4'd1) ? !as_plain : !as_filtered) begin
+      fail($sformatf("crossing %0d (stream cycle %0d) used QUAL_MIN %s, the rule gives %0d",
+                     index, start, qual_seen_name(qual_seen[index]), rule));
+    end
+  endfunction
+
   // --------------------------------------------------------------------------
   // Muon checker
   // --------------------------------------------------------------------------
@@ -408,10 +508,13 @@
           record_latency(first_cycle, stream_base + start);
           if (entry[144] && expect_next > expect_skipped)
             session_split(first_cycle);
-          for (int k = 0; k < 4; k++)
-            if (words[k] != entry[32 * k +: 32])
-              fail($sformatf("crossing %0d (stream cycle %0d) word %0d: got %08h expected %08h",
-                             expect_next, start, k, words[k], entry[32 * k +: 32]));
+          if (qual_sweep)
+            check_qual_words(expect_next, start, words);
+          else
+            for (int k = 0; k < 4; k++)
+              if (words[k] != entry[32 * k +: 32])
+                fail($sformatf("crossing %0d (stream cycle %0d) word %0d: got %08h expected %08h",
+                               expect_next, start, k, words[k], entry[32 * k +: 32]));
           expect_next++;
         end else begin
           start = first_cycle - 25 - stream_base - leadout_offset;
diff --git a/tb/msp_tb_runs.svh b/tb/msp_tb_runs.svh
index a8cce5b..1442509 100644
--- a/tb/msp_tb_runs.svh
+++ b/tb/msp_tb_runs.svh
@@ -851,6 +851,167 @@
     check_mode = CHECK_NONE;
   endtask
 
+  // --------------------------------------------------------------------------
+  // QUAL_MIN written against the compare edge
+  // --------------------------------------------------------------------------
+
+  // Each write takes effect QUAL_OFFSET_LOW to QUAL_OFFSET_HIGH edges after
+  // the edge that samples beat 0 of its target crossing, which spans a
+  // crossing period on each side of the compare edge. The writes alternate
+  // between the case's limit and 0, so every offset is met in both
+  // directions, and targets lie QUAL_SPACING crossings apart so that the
+  // crossings in flight see one write at a time.
+  localparam int QUAL_OFFSET_LOW  = 16;
+  localparam int QUAL_OFFSET_HIGH = 26;
+  localparam int QUAL_SPACING     = 8;
+  localparam int QUAL_FIRST       = 2;
+
+  int         qual_target     [MAX_QUAL_WRITES];
+  int         qual_offset     [MAX_QUAL_WRITES];
+  logic [3:0] qual_from_value [MAX_QUAL_WRITES];
+  int         qual_offset_hits [QUAL_OFFSET_HIGH + 1];
+
+  function automatic string crossing_name(int relative);
+    if (relative < -2)
+      return "none";
+    return (relative < 0) ? $sformatf("n-%0d", -relative) : $sformatf("n+%0d", relative);
+  endfunction
+
+  // A clk_axi edge falls on every other core edge, so one pass reaches the
+  // offsets of one parity only. Line 0 of the stream goes out parity cycles
+  // later in the second pass, which gives the other offsets. The low value
+  // is 0 in the first pass and 1 in the second, and both must give the
+  // words of QUAL_MIN 0.
+  task automatic qual_min_pass(input int parity);
+    logic [1:0] resp;
+    logic [3:0] value;
+    int         edge_cycle;
+    int         target;
+    int         start;
+    int         effect_edge;
+    int         first_new;
+    int         rule_new;
+    string      line;
+
+    qual_low_value   = 4'(parity);
+    qual_start_value = qual_low_value;
+    qual_writes      = 0;
+    foreach (qual_seen[i])
+      qual_seen[i] = SEEN_NONE;
+    reg_write(REG_QUAL_MIN, {28'd0, qual_low_value});
+    read_baselines();
+
+    axi_edge();
+    edge_cycle     = cycle;
+    stream_ended   = 1'b0;
+    leadout_stop   = 1'b0;
+    leadout_groups = 0;
+    expect_next    = -1;
+    expect_skipped = 0;
+    gap_crossings  = 0;
+    gap_count      = 0;
+    session_begin();
+    qual_sweep  = 1'b1;
+    check_mode  = CHECK_CASE;
+    stream_base = edge_cycle + 4 + parity;
+    link_mode   = LINK_STREAM;
+    wait (cycle > stream_base);
+    reg_write(REG_CTRL, CTRL_RUN);
+
+    // writes, each logged before it is offered
+    target = lead_in + QUAL_FIRST;
+    value  = qual_low_value;
+    for (int offset = QUAL_OFFSET_LOW + parity; offset <= QUAL_OFFSET_HIGH; offset += 2) begin
+      for (int direction = 0; direction < 2; direction++) begin
+        if (target + 3 >= expect_count || qual_writes >= MAX_QUAL_WRITES) begin
+          fail($sformatf("QUAL_MIN sweep: the case ends before the write at offset %0d", offset));
+          break;
+        end
+        start       = int'(expect_mem[target][191:160]);
+        effect_edge = stream_base + start + 1 + offset;
+        if (cycle >= effect_edge - 5)
+          fail($sformatf("QUAL_MIN sweep: the write meant for offset %0d comes too late (cycle %0d)", offset, cycle));
+        qual_target[qual_writes]      = target;
+        qual_offset[qual_writes]      = offset;
+        qual_from_value[qual_writes]  = value;
+        value = (value == qual_low_value) ? qual_case_value : qual_low_value;
+        qual_write_edge[qual_writes]  = effect_edge;
+        qual_write_value[qual_writes] = value;
+        qual_writes++;
+
+        // posted just after a clk_axi edge, the write lands five edges later
+        wait (cycle >= effect_edge - 5);
+        #(drive_delay);
+        axi_write_ex(REG_QUAL_MIN, 32'hA5A5_A5A0 | 32'(value), 4'h1, 0, 1'b0, resp);
+        if (resp != OKAY)
+          fail($sformatf("QUAL_MIN write of %0d while running gave %s", value, resp_name(resp)));
+        if (aw_cycle - 1 != effect_edge)
+          fail($sformatf("QUAL_MIN write meant for edge %0d (offset %0d) took effect at edge %0d",
+                         effect_edge, offset, aw_cycle - 1));
+        target += QUAL_SPACING;
+      end
+    end
+    expect_read(REG_QUAL_MIN, OKAY, {28'd0, value}, "QUAL_MIN read while running");
+
+    wait (stream_ended);
+    case_finish();
+    qual_sweep = 1'b0;
+    case_check_registers();
+
+    // the crossings around each write, as seen and as the rule gives them
+    for (int i = 0; i < qual_writes; i++) begin
+      target    = qual_target[i];
+      first_new = -3;
+      rule_new  = -3;
+      line      = "";
+      for (int n = target - 2; n <= target + 3; n++) begin
+        if (qual_seen[n] == SEEN_NONE)
+          fail($sformatf("QUAL_MIN sweep: crossing %0d near the write at offset %0d was not checked",
+                         n, qual_offset[i]));
+        if (first_new < -2 && qual_seen[n] == ((qual_write_value[i] <= 4'd1) ? SEEN_PLAIN : SEEN_FILTERED))
+          first_new = n - target;
+        if (rule_new < -2 && qual_rule_value(stream_base + int'(expect_mem[n][191:160]) + 1) == qual_write_value[i])
+          rule_new = n - target;
+        line = {line, " ", qual_seen_name(qual_seen[n])};
+      end
+      if (first_new != rule_new)
+        fail($sformatf("QUAL_MIN %0d to %0d at offset %0d: first crossing with the new value %s, the rule gives %s",
+                       qual_from_value[i], qual_write_value[i], qual_offset[i], crossing_name(first_new),
+                       crossing_name(rule_new)));
+      qual_offset_hits[qual_offset[i]]++;
+      note($sformatf("QUAL_MIN %0d to %0d, %0d edges after beat 0 of crossing n: crossings n-2 to n+3 used%s, new from %s",
+                     qual_from_value[i], qual_write_value[i], qual_offset[i], line, crossing_name(first_new)));
+    end
+  endtask
+
+  task automatic qual_min_sweep();
+    int plain [2] = '{0, 0};
+    int filtered  = 0;
+
+    load_case("qual_min");
+    if (!qual_case) begin
+      fail("case qual_min holds no second expectation");
+      return;
+    end
+    case_configure();
+    foreach (qual_offset_hits[i])
+      qual_offset_hits[i] = 0;
+    qual_neither = 0;
+    for (int parity = 0; parity < 2; parity++) begin
+      qual_min_pass(parity);
+      for (int n = 0; n < expect_count; n++) begin
+        plain[parity] += (qual_seen[n] == SEEN_PLAIN);
+        filtered      += (qual_seen[n] == SEEN_FILTERED);
+      end
+    end
+    for (int offset = QUAL_OFFSET_LOW; offset <= QUAL_OFFSET_HIGH; offset++)
+      if (qual_offset_hits[offset] != 2)
+        fail($sformatf("QUAL_MIN sweep: offset %0d met %0d times, expected once in each direction",
+                       offset, qual_offset_hits[offset]));
+    note($sformatf("QUAL_MIN sweep: offsets %0d to %0d both ways, %0d crossings with QUAL_MIN 0, %0d with 1, %0d with %0d, %0d matching neither",
+                   QUAL_OFFSET_LOW, QUAL_OFFSET_HIGH, plain[0], plain[1], filtered, qual_case_value, qual_neither));
+  endtask
+
   // --------------------------------------------------------------------------
   // Run axi
   // --------------------------------------------------------------------------
@@ -879,6 +1040,7 @@
     expect_read(REG_COEF_S3,   OKAY, 32'd0,         "COEF_S3 reset value");
     expect_read(REG_FAIL_MAP,  OKAY, 32'd0,         "MBIST_FAIL_MAP reset value");
     expect_read(REG_CROSSINGS, OKAY, 32'd0,         "CROSSINGS reset value");
+    expect_read(REG_QUAL_MIN,  OKAY, 32'd0,         "QUAL_MIN reset value");
     for (int n = 0; n < 4; n++)
       expect_read(REG_ERR_CNT1 + 16'(4 * n), OKAY, 32'd0, $sformatf("ERR_CNT%0d reset value", n + 1));
     for (int n = 0; n < 6; n++)
@@ -888,7 +1050,7 @@
     // undefined addresses
     for (int i = 0; i < 10; i++) begin
       case (i)
-        0: addr = 16'h002C;
+        0: addr = 16'h005C;
         1: addr = 16'h0058;
         2: addr = 16'h0100;
         3: addr = 16'h1FFC;
@@ -944,6 +1106,24 @@
     for (int n = 0; n < 6; n++)
       reg_write(REG_SEED_EN + 16'(4 * n), 32'hFFFF_FFFF);
 
+    // QUAL_MIN, written by byte 0 alone
+    reg_write(REG_QUAL_MIN, 32'hFFFF_FFFF);
+    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_000F, "QUAL_MIN, bits 31:4 unused");
+    expect_write(REG_QUAL_MIN, 32'h0000_00A5, 4'h1, OKAY, "QUAL_MIN byte 0");
+    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_0005, "QUAL_MIN after WSTRB 0001");
+    expect_write(REG_QUAL_MIN, 32'h0C0C_0C0C, 4'hE, OKAY, "QUAL_MIN bytes 1 to 3");
+    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_0005, "QUAL_MIN after WSTRB 1110");
+    expect_write(REG_QUAL_MIN, 32'h0000_000A, 4'h0, OKAY, "QUAL_MIN without strobes");
+    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_0005, "QUAL_MIN after WSTRB 0000");
+    expect_write(REG_QUAL_MIN, 32'hFFFF_FFF0, 4'hF, OKAY, "QUAL_MIN bits 31:4 alone");
+    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_0000, "QUAL_MIN after a write of 0 to bits 3:0");
+    reg_write(REG_QUAL_MIN, 32'h0000_000B);
+    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_000B, "QUAL_MIN before rst_n");
+    core_reset_pulse(4, 1.3);
+    wait_axi_ready();
+    expect_read(REG_QUAL_MIN, OKAY, 32'd0, "QUAL_MIN after rst_n");
+    expect_read(REG_ID, OKAY, ID_VALUE, "ID after rst_n");
+
     // CTRL
     expect_write(REG_CTRL, CTRL_RUN, 4'hF, SLVERR, "RUN before TBL_LOADED");
     expect_read(REG_CTRL, OKAY, 32'd0, "CTRL after a refused RUN");
@@ -1027,7 +1207,7 @@
     axi_read_ex(REG_COEF_S3, 6, 1'b0, data, rresp);
     if (rresp != OKAY || data != 32'h0001_0203)
       fail($sformatf("read with RREADY held low: %08h %s", data, resp_name(rresp)));
-    axi_read_ex(16'h002C, 5, 1'b0, data, rresp);
+    axi_read_ex(16'h0058, 5, 1'b0, data, rresp);
     if (rresp != DECERR)
       fail("DECERR read with RREADY held low");
 
@@ -1122,6 +1302,9 @@
     reg_write(REG_ERR_CNT1, 32'hFFFF_FFFF);
     expect_read(REG_ERR_CNT1, OKAY, 32'd0, "ERR_CNT1 after a write of ones");
     expect_read(REG_CROSSINGS, OKAY, value, "CROSSINGS after the counter writes");
+
+    // QUAL_MIN written while crossings are accepted
+    qual_min_sweep();
   endtask
 
   // --------------------------------------------------------------------------
