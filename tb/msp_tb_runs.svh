// ============================================================================
// msp_tb_runs.svh
// Reset control, case flow and the twelve runs
// ============================================================================

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Crossings in flight are dropped at a core reset, so no muon word may
  // follow it until the bench starts new traffic.
  function automatic void assert_core_reset();
    rst_n = 1'b0;
    check_mode = CHECK_NONE;
  endfunction

  function automatic void release_core_reset();
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
  endfunction

  // Edges fall at multiples of the period and the bench samples at the half,
  // so offsets stay clear of 0 and of clk_period / 2.
  task automatic core_reset_pulse(input int length, input real offset);
    @(posedge clk);
    #(offset);
    assert_core_reset();
    #(real'(length) * clk_period);
    release_core_reset();
  endtask

  task automatic wait_axi_ready();
    wait (rst_n && cycle >= rst_rise_cycle + 8);
  endtask

  // The resets are first held high for some cycles, because the AXI
  // registers clear on an edge of their synchronized reset: from a random
  // start that net may already be low, and clk_axi has no edges in reset.
  // Both resets are then held beyond the 100 ns that trst_n needs.
  task automatic power_on_reset();
    repeat (16) @(posedge clk);
    #(0.5);
    rst_n  = 1'b0;
    trst_n = 1'b0;
    tms    = 1'b1;
    repeat (20) @(posedge clk);
    #(2.3);
    trst_n = 1'b1;
    release_core_reset();
    tap_ir_current = IR_IDCODE;
    tap_in_reset_state = 1'b1;
    wait_axi_ready();
  endtask

  // An access presented while rst_n is low may be taken at the first
  // clk_axi edge after the AXI logic leaves reset (age 8) and not before.
  function automatic void check_first_access(int handshake, string what);
    if (handshake < rst_rise_cycle + 8)
      fail($sformatf("%s: accepted at edge %0d, %0d core cycles after rst_n rose, while the AXI logic was in reset",
                     what, handshake, handshake - rst_rise_cycle));
    else if (handshake > rst_rise_cycle + 8 + 16)
      fail($sformatf("%s: accepted only %0d core cycles after rst_n rose", what, handshake - rst_rise_cycle));
  endfunction

  // --------------------------------------------------------------------------
  // Case flow
  // --------------------------------------------------------------------------

  task automatic apply_config();
    for (int i = 0; i < config_count; i++)
      expect_write(config_mem[i][47:32], config_mem[i][31:0], 4'hF, OKAY,
                   $sformatf("config.mem line %0d", i));
  endtask

  task automatic apply_tables();
    for (int i = 0; i < tables_count; i++)
      expect_write(tables_mem[i][47:32], tables_mem[i][31:0], 4'hF, OKAY,
                   $sformatf("tables.mem line %0d", i));
  endtask

  task automatic tables_loaded();
    logic [31:0] status;
    reg_write(REG_CTRL, CTRL_TBL_LOADED);
    read_status(status);
    if (!status[ST_TBL_VALID] || !status[ST_IDLE])
      fail($sformatf("STATUS %08h after TBL_LOADED, expected IDLE and TBL_VALID", status));
  endtask

  task automatic case_configure();
    apply_config();
    apply_tables();
    tables_loaded();
  endtask

  logic [31:0] base_crossings = '0;
  logic [31:0] base_link_err  = '0;
  logic [31:0] base_err_cnt [4];

  task automatic read_baselines();
    reg_read(REG_CROSSINGS, base_crossings);
    reg_read(REG_LINK_ERR, base_link_err);
    for (int n = 0; n < 4; n++)
      reg_read(REG_ERR_CNT1 + 16'(4 * n), base_err_cnt[n]);
  endtask

  // Line 0 of the stream goes out delay cycles after the next edge, and RUN
  // is written while the lead-in crossings pass.
  task automatic case_start(input int delay);
    read_baselines();
    stream_ended   = 1'b0;
    leadout_stop   = 1'b0;
    leadout_groups = 0;
    expect_next    = -1;
    expect_skipped = 0;
    gap_crossings  = 0;
    gap_count      = 0;
    session_begin();
    check_mode  = CHECK_CASE;
    stream_base = cycle + 1 + delay;
    link_mode   = LINK_STREAM;
    wait (cycle > stream_base);
    reg_write(REG_CTRL, CTRL_RUN);
    if (b_cycle >= stream_base + 4 * lead_in)
      fail($sformatf("RUN write answered in cycle %0d, after the lead-in (stream from %0d)", b_cycle, stream_base));
  endtask

  task automatic case_finish();
    wait (stream_ended);
    reg_write(REG_CTRL, 32'd0);
    repeat (24) @(posedge clk);
    leadout_stop = 1'b1;
    wait (link_mode == LINK_IDLE);
    wait_idle("end of the case");
    repeat (8) @(posedge clk);
    if (expect_next < 0)
      fail($sformatf("case %s: no muon word came out", case_name));
    else if (expect_next < expect_count)
      fail($sformatf("case %s: %0d of %0d crossings came out", case_name, expect_next - expect_skipped,
                     expect_count - expect_skipped));
    session_end();
    check_mode = CHECK_NONE;
  endtask

  task automatic case_check_registers();
    logic [31:0] value;
    logic [31:0] want;
    reg_read(REG_LINK_ERR, value);
    want = base_link_err | info_link_err;
    if (value != want)
      fail($sformatf("case %s: LINK_ERR %08h, expected %08h", case_name, value, want));
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_ERR_CNT1 + 16'(4 * n), value);
      want = base_err_cnt[n] + info_err_cnt[n];
      if (value != want)
        fail($sformatf("case %s: ERR_CNT%0d %0d, expected %0d", case_name, n + 1, value, want));
    end
    reg_read(REG_CROSSINGS, value);
    want = base_crossings + info_crossings - 32'(expect_skipped) + 32'(leadout_groups) - 32'(gap_crossings);
    if (value != want)
      fail($sformatf("case %s: CROSSINGS %0d, expected %0d (%0d skipped lead-in, %0d empty after)",
                     case_name, value, want, expect_skipped, leadout_groups));
  endtask

  // The power window covers the sustained traffic only: from the first muon
  // word, when every stage is busy, to the end of the stream. Configuration
  // and table loading, which take most of the run, stay out of it.
  task automatic run_case_scenario(input string name);
    power_on_reset();
    load_case(name);
    case_configure();
    case_start(0);
    wait (expect_next >= 0);
    $display("FIGURE traffic_start_ns %0d", $time);
    wait (stream_ended);
    $display("FIGURE traffic_end_ns %0d", $time);
    case_finish();
    case_check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Table helpers
  // --------------------------------------------------------------------------

  // Returns a word that tables.mem wrote in this table, or word 0.
  function automatic int written_word(int group, int table_index, int pick);
    int found = 0;
    for (int w = 0; w < 256; w++)
      if (table_written[group][table_index][w]) begin
        if (found == pick)
          return w;
        found++;
      end
    return 0;
  endfunction

  task automatic check_tables_zero(input int group, input string what);
    for (int t = 0; t < 5; t++)
      for (int w = 0; w < 256; w += 51)
        expect_read(table_address(group, t, w), OKAY, 32'd0, what);
  endtask

  task automatic check_tables_loaded(input int group, input string what);
    int w;
    for (int t = 0; t < 5; t++)
      for (int pick = 0; pick < 4; pick++) begin
        w = written_word(group, t, pick * 7);
        if (table_written[group][t][w])
          expect_read(table_address(group, t, w), OKAY, table_image[group][t][w], what);
      end
  endtask

  // Writes back the words that check_tables_loaded reads.
  task automatic load_checked_words(input int group);
    int w;
    for (int t = 0; t < 5; t++)
      for (int pick = 0; pick < 4; pick++) begin
        w = written_word(group, t, pick * 7);
        if (table_written[group][t][w])
          expect_write(table_address(group, t, w), table_image[group][t][w], 4'hF, OKAY,
                       $sformatf("group %0d table %0d word %0d written back", group, t, w));
      end
  endtask

  // --------------------------------------------------------------------------
  // MBIST helpers
  // --------------------------------------------------------------------------

  task automatic wait_mbist_done(input string what, output int done_cycle);
    wait_status(ST_DONE, 1'b1, 700, what, done_cycle);
  endtask

  // Polls MBIST_STATUS over the TAP while STATUS is polled over AXI.
  task automatic mbist_run_checked(input logic [3:0] groups, input string what);
    logic [23:0] tap_status;
    logic [31:0] status;
    int          update_cycle;
    int          done_cycle;
    bit          tap_busy_seen;
    bit          axi_busy_seen;

    mbist_start(groups);
    update_cycle  = tap_update_cycle;
    tap_busy_seen = 1'b0;
    axi_busy_seen = 1'b0;
    done_cycle    = -1;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          mbist_status_scan(tap_status);
          if (tap_status[MS_BUSY])
            tap_busy_seen = 1'b1;
          if (tap_status[MS_DONE])
            break;
        end
      end
      begin
        for (int i = 0; i < 700; i++) begin
          read_status(status);
          if (status[ST_BUSY])
            axi_busy_seen = 1'b1;
          if (status[ST_DONE]) begin
            done_cycle = r_cycle;
            break;
          end
        end
      end
    join

    if (!axi_busy_seen)
      fail($sformatf("%s: STATUS.MBIST_BUSY never seen", what));
    if (!tap_busy_seen)
      fail($sformatf("%s: MBIST_STATUS.BUSY never seen", what));
    if (done_cycle < 0)
      fail($sformatf("%s: STATUS.MBIST_DONE never seen", what));
    else if (done_cycle - update_cycle < MBIST_CYCLES || done_cycle - update_cycle > MBIST_CYCLES + 48)
      fail($sformatf("%s: DONE read %0d core cycles after Update-DR, expected %0d to %0d",
                     what, done_cycle - update_cycle, MBIST_CYCLES, MBIST_CYCLES + 48));
    if (tap_status != 24'h000001)
      fail($sformatf("%s: MBIST_STATUS %06h at the end, expected DONE alone", what, tap_status));
    expect_read(REG_STATUS, OKAY, 32'h0000_0021, {what, ", STATUS after MBIST"});
    expect_read(REG_FAIL_MAP, OKAY, 32'd0, {what, ", MBIST_FAIL_MAP"});
  endtask

  // --------------------------------------------------------------------------
  // Run link_errors
  // --------------------------------------------------------------------------

  // With silent links and RUN set, every crossing fails its marker check on
  // each unmasked link, so the counters must follow the crossings exactly.
  task automatic silent_links(input logic [3:0] mask);
    logic [31:0] before_crossings;
    logic [31:0] before_count [4];
    logic [31:0] value;
    int          groups_before;
    int          accepted;

    reg_write(REG_LINK_MASK, {28'd0, mask});
    reg_write(REG_LINK_ERR, 32'hFFFF_FFFF);
    reg_read(REG_CROSSINGS, before_crossings);
    for (int n = 0; n < 4; n++)
      reg_read(REG_ERR_CNT1 + 16'(4 * n), before_count[n]);
    groups_before = groups_seen;
    link_mode  = LINK_IDLE;
    check_mode = CHECK_NULL;
    reg_write(REG_CTRL, CTRL_RUN);
    repeat (48) @(posedge clk);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("silent links");
    repeat (4) @(posedge clk);
    check_mode = CHECK_NONE;

    reg_read(REG_CROSSINGS, value);
    accepted = int'(value - before_crossings);
    if (accepted != groups_seen - groups_before || accepted < 8)
      fail($sformatf("silent links, mask %04b: CROSSINGS rose by %0d, %0d crossings came out",
                     mask, accepted, groups_seen - groups_before));
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_ERR_CNT1 + 16'(4 * n), value);
      if (value != before_count[n] + (mask[n] ? 32'd0 : 32'(accepted)))
        fail($sformatf("silent links, mask %04b: ERR_CNT%0d rose by %0d over %0d crossings",
                       mask, n + 1, value - before_count[n], accepted));
    end
    expect_read(REG_LINK_ERR, OKAY,
                {15'd0, 1'b0, 3'd0, !mask[3], 3'd0, !mask[2], 3'd0, !mask[1], 3'd0, !mask[0]},
                $sformatf("silent links, mask %04b: LINK_ERR marker bits", mask));
  endtask

  // --------------------------------------------------------------------------
  // Register accesses against hardware updates
  // --------------------------------------------------------------------------

  // An access takes effect at the edge after the clk_axi edge that raises its
  // ready, which is aw_cycle - 1 or ar_cycle - 1. The errors of a crossing
  // reach the registers ERROR_EDGE edges after the edge that samples its
  // beat 0, and PHASE_MOVED MOVED_EDGE edges after the edge that samples the
  // markers that end a realignment.
  localparam int ERROR_EDGE    = 6;
  localparam int MOVED_EDGE    = 2;
  localparam int SWEEP_REACH   = 10;

  localparam int SCENE_ERRORS    = 0;
  localparam int SCENE_REALIGN   = 1;
  localparam int SCENE_NEW_CAUSE = 2;

  localparam int SWEEP_W1C       = 0;
  localparam int SWEEP_CLEAR     = 1;
  localparam int SWEEP_READ      = 2;
  localparam int SWEEP_READ_BITS = 3;

  // The error scene fails the same checks in frames 3 to fill + 2 and again
  // in frame fill + 5, which the access meets. With fill at 1 (frames 3 and
  // 6) the access always finds the bits set and the counter above 0. The new
  // cause scene fails link_b in the meeting frame only, so its bit rises at
  // the update. The realign scene is in phase up to line 36 and one line late
  // from 41: four crossings fail their marker checks, and after the drain the
  // markers of line 81 end the realignment. Returns the edge of the update,
  // counted from stream_base.
  function automatic int build_sweep_stream(int scene, int link_a, int check_a, int link_b, int check_b,
                                            int fill);
    int meeting;

    if (scene == SCENE_REALIGN) begin
      build_empty_stream(24);
      for (int line = 96; line > 40; line--)
        stream_mem[line] = stream_mem[line - 1];
      stream_mem[40] = '0;
      stream_length  = 97;
      leadout_offset = 97;
      return 81 + 1 + MOVED_EDGE;
    end

    meeting = 4 * (fill + 5);
    build_empty_stream(fill + 8);
    for (int frame = 3; frame < fill + 3; frame++) begin
      add_fault(4 * frame, link_a, check_a);
      if (link_b >= 0 && scene == SCENE_ERRORS)
        add_fault(4 * frame, link_b, check_b);
    end
    add_fault(meeting, link_a, check_a);
    if (link_b >= 0)
      add_fault(meeting, link_b, check_b);
    return meeting + 1 + ERROR_EDGE;
  endfunction

  function automatic logic [31:0] error_counted(logic [31:0] value);
    return (value[15:0] == 16'hFFFF) ? value : value + 32'd1;
  endfunction

  // Runs the stream with RUN set, and makes the access so that it lands
  // offset edges after the update. The access posted just after post_edge is
  // offered from the next clk_axi edge and taken at the one after, so it
  // lands at post_edge + 5.
  task automatic access_against_update(input int kind, input logic [15:0] addr, input logic [31:0] data,
                                       input logic [3:0] strb, input int update_edge, input int offset,
                                       output int seen_offset, output logic [31:0] read_value);
    logic [1:0] resp;
    int         lead;
    int         post_edge;

    axi_edge();
    lead = update_edge + SWEEP_REACH + 8;
    post_edge = cycle + lead + lead % 2;
    stream_ended = 1'b0;
    leadout_stop = 1'b0;
    check_mode   = CHECK_NULL;
    stream_base  = post_edge + 5 - offset - update_edge;
    link_mode    = LINK_STREAM;
    wait (cycle > stream_base);
    reg_write(REG_CTRL, CTRL_RUN);

    wait (cycle >= post_edge);
    #(drive_delay);
    if (kind == SWEEP_READ || kind == SWEEP_READ_BITS) begin
      axi_read_ex(addr, 0, 1'b0, read_value, resp);
      seen_offset = (ar_cycle - 1) - (stream_base + update_edge);
    end else begin
      axi_write_ex(addr, data, strb, 0, 1'b0, resp);
      seen_offset = (aw_cycle - 1) - (stream_base + update_edge);
    end
    if (resp != OKAY)
      fail($sformatf("access to %04h against an update gave %s", addr, resp_name(resp)));

    wait (stream_ended);
    reg_write(REG_CTRL, 32'd0);
    leadout_stop = 1'b1;
    wait (link_mode == LINK_IDLE);
    wait_idle("access against an update");
    repeat (4) @(posedge clk);
    check_mode = CHECK_NONE;
  endtask

  // Sweeps one access over every edge from SWEEP_REACH before to SWEEP_REACH
  // after the update, the meeting edge included, and accepts only the end
  // state of that edge. A write at or before the update leaves it standing
  // (bits set, counter cleared and then counted), a later one clears it. A
  // read at the update returns the value from before it. Both outcomes must
  // occur, and the meeting edge must give the first.
  //
  // A counter write that strobes one byte meets the error with byte 0 at FF
  // and byte 1 above 0, so that the count carries across the byte that the
  // write splits off and each byte shows whether it was kept. Without the
  // carry a byte 1 clear gives the same value in either order.
  task automatic sweep_offsets(input string what, input int scene, input int kind,
                               input logic [15:0] addr, input logic [31:0] data,
                               input logic [3:0] strb,
                               input logic [31:0] bits, input logic [31:0] side,
                               input int link_a, input int check_a,
                               input int link_b, input int check_b);
    int          update_edge;
    int          fill;
    int          seen;
    int          stands_count = 0;
    int          cleared_count = 0;
    bit          meeting_stands = 1'b0;
    logic [31:0] value_before;
    logic [31:0] value_read;
    logic [31:0] value_after;
    logic [31:0] value_met;
    logic [31:0] cleared_bytes;
    logic [31:0] stands;
    logic [31:0] cleared;
    logic [31:0] got;
    logic [31:0] want;

    reg_write(REG_LINK_MASK, 32'd0);
    cleared_bytes = {16'd0, {8{strb[1]}}, {8{strb[0]}}};
    for (int offset = -SWEEP_REACH; offset <= SWEEP_REACH; offset++) begin
      if (kind == SWEEP_READ_BITS)
        reg_write(addr, 32'hFFFF_FFFF);
      reg_read(addr, value_before);
      fill = 1;
      if (kind == SWEEP_CLEAR && strb[1:0] != 2'b11) begin
        fill = 255 - int'(value_before[7:0]);
        if (fill == 0 || value_before[15:8] == 8'd0)
          fill += 256;
      end
      value_met = value_before;
      repeat (fill)
        value_met = error_counted(value_met);

      update_edge = build_sweep_stream(scene, link_a, check_a, link_b, check_b, fill);
      access_against_update(kind, addr, data, strb, update_edge, offset, seen, value_read);
      reg_read(addr, value_after);
      if (seen != offset)
        fail($sformatf("%s: access meant for offset %0d landed at offset %0d", what, offset, seen));

      case (kind)
        SWEEP_W1C: begin
          stands  = value_before | side | bits;
          cleared = (value_before | side) & ~bits;
          got     = value_after;
        end
        SWEEP_CLEAR: begin
          stands  = error_counted(value_met & ~cleared_bytes);
          cleared = error_counted(value_met) & ~cleared_bytes;
          got     = value_after;
        end
        SWEEP_READ_BITS: begin
          stands  = value_before | side;
          cleared = value_before | side | bits;
          got     = value_read;
          if (value_after != cleared)
            fail($sformatf("%s: %08h after the stream, expected %08h", what, value_after, cleared));
        end
        default: begin
          stands  = value_met;
          cleared = error_counted(value_met);
          got     = value_read;
          if (value_after != cleared)
            fail($sformatf("%s: %08h after the stream, expected %08h", what, value_after, cleared));
        end
      endcase
      want = (seen <= 0) ? stands : cleared;
      if (got != want)
        fail($sformatf("%s, access %0d edges after the update: %08h (before %08h%s), the rule allows only %08h",
                       what, seen, got, value_before,
                       (kind == SWEEP_CLEAR || kind == SWEEP_READ) ? $sformatf(", %08h until the update", value_met) : "",
                       want));
      if (got == stands)
        stands_count++;
      else if (got == cleared)
        cleared_count++;
      if (seen == 0 && got == stands)
        meeting_stands = 1'b1;
    end

    if (stands_count == 0 || cleared_count == 0 || !meeting_stands)
      fail($sformatf("%s: %0d trials as before the update, %0d as after it, meeting edge seen %b",
                     what, stands_count, cleared_count, meeting_stands));
    note($sformatf("%s: offsets %0d to %0d, %0d trials with the access first (meeting edge included), %0d with the update first",
                   what, -SWEEP_REACH, SWEEP_REACH, stands_count, cleared_count));
  endtask

  // One process runs every sweep and each call only posts its request, as for
  // the AXI engines, so that the simulator builds the sweep once.
  typedef struct {
    string       what;
    int          scene;
    int          kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] bits;
    logic [31:0] side;
    int          link_a;
    int          check_a;
    int          link_b;
    int          check_b;
  } sweep_request_t;

  bit             sweep_pending = 1'b0;
  sweep_request_t sweep_request;

  initial begin
    forever begin
      wait (sweep_pending);
      sweep_offsets(sweep_request.what, sweep_request.scene, sweep_request.kind, sweep_request.addr,
                    sweep_request.data, sweep_request.strb, sweep_request.bits, sweep_request.side,
                    sweep_request.link_a, sweep_request.check_a, sweep_request.link_b, sweep_request.check_b);
      sweep_pending = 1'b0;
    end
  end

  task automatic sweep_against_update(input string what, input int scene, input int kind,
                                      input logic [15:0] addr, input logic [31:0] data,
                                      input logic [3:0] strb,
                                      input logic [31:0] bits, input logic [31:0] side,
                                      input int link_a, input int check_a,
                                      input int link_b, input int check_b);
    wait (!sweep_pending);
    sweep_request = '{what, scene, kind, addr, data, strb, bits, side, link_a, check_a, link_b, check_b};
    sweep_pending = 1'b1;
    wait (!sweep_pending);
  endtask

  task automatic run_link_errors();
    logic [31:0] value;
    logic [31:0] lowest;
    logic [31:0] counts [4];

    power_on_reset();
    load_case("link_errors");
    case_configure();
    expect_read(REG_LINK_MASK, OKAY, {28'd0, case_link_mask}, "LINK_MASK from config.mem");
    case_start(0);
    case_finish();
    case_check_registers();

    // sticky causes, write 1 to clear
    reg_read(REG_LINK_ERR, value);
    if (value == 32'd0) begin
      fail("link_errors: the case set no LINK_ERR bit");
    end else begin
      lowest = value & (~value + 32'd1);
      reg_write(REG_LINK_ERR, 32'd0);
      expect_read(REG_LINK_ERR, OKAY, value, "LINK_ERR after writing 0");
      reg_write(REG_LINK_ERR, lowest);
      expect_read(REG_LINK_ERR, OKAY, value & ~lowest, "LINK_ERR after clearing its lowest bit");
      expect_write(REG_LINK_ERR, 32'hFFFF_FFFF, 4'h2, OKAY, "LINK_ERR byte 1");
      expect_read(REG_LINK_ERR, OKAY, value & ~lowest & ~32'h0000_FF00, "LINK_ERR after clearing byte 1");
      reg_write(REG_LINK_ERR, 32'hFFFF_FFFF);
      expect_read(REG_LINK_ERR, OKAY, 32'd0, "LINK_ERR after clearing all");
    end

    // counters, cleared by any write
    for (int n = 0; n < 4; n++)
      reg_read(REG_ERR_CNT1 + 16'(4 * n), counts[n]);
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_ERR_CNT1 + 16'(4 * n), 32'hA5A5_0001);
      for (int m = 0; m < 4; m++)
        expect_read(REG_ERR_CNT1 + 16'(4 * m), OKAY, (m <= n) ? 32'd0 : counts[m],
                    $sformatf("ERR_CNT%0d after writing ERR_CNT%0d", m + 1, n + 1));
    end

    // masks
    silent_links(4'b0101);
    silent_links(4'b1010);
    silent_links(4'b1111);
    silent_links(4'b0000);

    // accesses against errors of the same cause, on links 1 to 4
    sweep_against_update("LINK_ERR write of 1, links 1 and 3", SCENE_ERRORS, SWEEP_W1C, REG_LINK_ERR,
                         32'h0000_0402, 4'hF, 32'h0000_0402, 32'd0, 0, FAULT_HEADER, 2, FAULT_TRAILER);
    sweep_against_update("ERR_CNT2 write", SCENE_ERRORS, SWEEP_CLEAR, REG_ERR_CNT1 + 16'd4,
                         32'hA5A5_0001, 4'hF, 32'd0, 32'd0, 1, FAULT_MARKER, -1, 0);
    sweep_against_update("ERR_CNT4 write", SCENE_ERRORS, SWEEP_CLEAR, REG_ERR_CNT1 + 16'd12,
                         32'hA5A5_0001, 4'hF, 32'd0, 32'd0, 3, FAULT_CROSSING, -1, 0);
    sweep_against_update("ERR_CNT1 read", SCENE_ERRORS, SWEEP_READ, REG_ERR_CNT1,
                         32'd0, 4'hF, 32'd0, 32'd0, 0, FAULT_TRAILER, -1, 0);

    // partial counter clears, byte 0 at FF when the error counts
    sweep_against_update("ERR_CNT1 write of byte 1", SCENE_ERRORS, SWEEP_CLEAR, REG_ERR_CNT1,
                         32'h5A5A_5A5A, 4'h2, 32'd0, 32'd0, 0, FAULT_HEADER, -1, 0);
    sweep_against_update("ERR_CNT3 write of byte 0", SCENE_ERRORS, SWEEP_CLEAR, REG_ERR_CNT1 + 16'd8,
                         32'h5A5A_5A5A, 4'h1, 32'd0, 32'd0, 2, FAULT_TRAILER, -1, 0);

    // LINK_ERR read against a new cause
    sweep_against_update("LINK_ERR read", SCENE_NEW_CAUSE, SWEEP_READ_BITS, REG_LINK_ERR,
                         32'd0, 4'hF, 32'h0000_8000, 32'h0000_0020, 1, FAULT_HEADER, 3, FAULT_CROSSING);
  endtask

  // --------------------------------------------------------------------------
  // Run realign
  // --------------------------------------------------------------------------

  task automatic run_realign();
    logic [31:0] status;
    bit          realign_seen = 1'b0;
    bit          accepting_while_realign = 1'b0;

    power_on_reset();
    load_case("realign");
    case_configure();

    // line 0 off the phase that the counter holds since the reset
    case_start(2);
    while (!stream_ended) begin
      read_status(status);
      if (status[ST_REALIGN]) begin
        realign_seen = 1'b1;
        if (status[ST_ACCEPTING])
          accepting_while_realign = 1'b1;
      end
    end
    case_finish();
    case_check_registers();

    if (phase_moves > 0 && !realign_seen)
      fail("realign: STATUS.REALIGN never seen although the case moves the phase");
    if (accepting_while_realign)
      fail("realign: STATUS.ACCEPTING set together with REALIGN");
    read_status(status);
    if (status[ST_REALIGN] || status[ST_ACCEPTING])
      fail($sformatf("realign: STATUS %08h at the end", status));
    note($sformatf("realign: %0d phase moves in the case, REALIGN seen %b", phase_moves, realign_seen));

    // PHASE_MOVED written 1 against the end of a realignment
    sweep_against_update("LINK_ERR write of PHASE_MOVED", SCENE_REALIGN, SWEEP_W1C, REG_LINK_ERR,
                         32'h0001_0000, 4'hF, 32'h0001_0000, 32'h0000_1111, -1, 0, -1, 0);
  endtask

  // --------------------------------------------------------------------------
  // Run run_clear
  // --------------------------------------------------------------------------

  int clear_delay_low  = -1000;
  int clear_delay_high = 1000;
  bit clear_residue [4];

  // Line 0 is placed one more core cycle after the clk_axi edges in every
  // round, so the write that clears RUN lands in another cycle of a crossing.
  task automatic clear_round(input int round);
    logic [31:0] value;
    logic [1:0]  resp;
    int          edge_cycle;
    int          clear_at;
    int          handshake;
    int          residue;
    int          groups_before;
    int          table_word;
    int          idle_read;
    int          early_read;
    int          last_start;
    logic [31:0] table_value;

    read_baselines();
    groups_before = groups_seen;
    table_word    = written_word(0, 0, 0);
    table_value   = table_image[0][0][table_word];

    axi_edge();
    edge_cycle = cycle;
    stream_ended   = 1'b0;
    leadout_stop   = 1'b0;
    leadout_groups = 0;
    expect_next    = -1;
    expect_skipped = 0;
    session_begin();
    check_mode  = CHECK_CASE;
    stream_base = edge_cycle + 4 + round;
    link_mode   = LINK_STREAM;
    wait (cycle > stream_base);
    reg_write(REG_CTRL, CTRL_RUN);

    clear_at = edge_cycle + 4 + 4 * (lead_in + (expect_count - lead_in) / 2);
    wait (cycle >= clear_at - 1);
    axi_write_ex(REG_CTRL, 32'd0, 4'hF, 0, 1'b0, resp);
    if (resp != OKAY)
      fail($sformatf("run_clear round %0d: clearing RUN gave %s", round, resp_name(resp)));
    handshake = (aw_cycle > w_cycle) ? aw_cycle : w_cycle;
    residue = (handshake - stream_base) % 4;
    clear_residue[residue] = 1'b1;

    // table access before idle
    expect_read(table_address(0, 0, table_word), SLVERR, 32'd0,
                $sformatf("run_clear round %0d, table read while crossings drain", round));
    early_read = ar_cycle;
    expect_write(table_address(0, 0, table_word), ~table_value, 4'hF, SLVERR,
                 $sformatf("run_clear round %0d, table write while crossings drain", round));

    // drain
    idle_read = -1;
    for (int i = 0; i < 100 && idle_read < 0; i++) begin
      read_status(value);
      if (value[ST_IDLE])
        idle_read = r_cycle;
    end
    link_mode = LINK_IDLE;
    repeat (40) @(posedge clk);
    check_mode = CHECK_NONE;
    session_end();

    last_start = last_crossing_start;
    if (groups_seen == groups_before) begin
      fail($sformatf("run_clear round %0d: no crossing came out", round));
    end else begin
      if (expect_next >= expect_count)
        fail($sformatf("run_clear round %0d: the whole case came out, RUN did not clear", round));
      if (idle_read < 0)
        fail($sformatf("run_clear round %0d: IDLE never rose", round));
      else if (idle_read <= last_start + LATENCY)
        fail($sformatf("run_clear round %0d: IDLE read in cycle %0d, before the last word in cycle %0d",
                       round, idle_read, last_start + LATENCY));
      else if (idle_read > last_start + LATENCY + 48)
        fail($sformatf("run_clear round %0d: IDLE read only in cycle %0d, last word in cycle %0d",
                       round, idle_read, last_start + LATENCY));
      if (early_read > last_start + LATENCY)
        fail($sformatf("run_clear round %0d: the early table read came after the drain", round));
      if (last_start - handshake + 1 > clear_delay_low)
        clear_delay_low = last_start - handshake + 1;
      if (last_start - handshake + 4 < clear_delay_high)
        clear_delay_high = last_start - handshake + 4;
      note($sformatf("run_clear round %0d: RUN write in crossing cycle %0d, last crossing from %0d, %0d crossings",
                     round, residue, last_start, groups_seen - groups_before));
    end
    expect_read(REG_CROSSINGS, OKAY, base_crossings + 32'(groups_seen - groups_before),
                $sformatf("run_clear round %0d, CROSSINGS", round));

    // table access after idle
    expect_read(table_address(0, 0, table_word), OKAY, table_value,
                $sformatf("run_clear round %0d, table read after idle", round));
    expect_write(table_address(0, 0, table_word), table_value, 4'hF, OKAY,
                 $sformatf("run_clear round %0d, table write after idle", round));
  endtask

  task automatic run_run_clear();
    logic [31:0] status;
    logic [23:0] tap_status;
    int          seen;

    power_on_reset();
    load_case("run_clear");
    case_configure();
    foreach (clear_residue[i])
      clear_residue[i] = 1'b0;

    for (int round = 0; round < 4; round++)
      clear_round(round);
    for (int i = 0; i < 4; i++)
      if (!clear_residue[i])
        fail($sformatf("run_clear: no round cleared RUN in cycle %0d of a crossing", i));
    if (clear_delay_low > clear_delay_high)
      fail($sformatf("run_clear: the crossings accepted after the RUN write fit no fixed delay (%0d to %0d)",
                     clear_delay_low, clear_delay_high));
    else
      note($sformatf("run_clear: RUN reaches the link receivers %0d to %0d cycles after the AXI handshake",
                     clear_delay_low, clear_delay_high));

    // RUN cleared and set again before the block is idle
    allow_gap = 1'b1;
    case_start(0);
    wait (cycle >= stream_base + 4 * (lead_in + 10));
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_CTRL, CTRL_RUN);
    case_finish();
    allow_gap = 1'b0;
    if (gap_count != 1 || gap_crossings < 1 || gap_crossings > 4)
      fail($sformatf("RUN cleared and set again: %0d gaps of %0d crossings in all, expected one gap of 1 to 4",
                     gap_count, gap_crossings));
    else
      note($sformatf("RUN cleared and set again: %0d crossings not accepted", gap_crossings));
    case_check_registers();

    // MBIST start while running
    case_start(0);
    mbist_start(4'b0000);
    wait_status(ST_REFUSED, 1'b1, 40, "MBIST start while running", seen);
    read_status(status);
    if (status[ST_BUSY] || !status[ST_TBL_VALID])
      fail($sformatf("STATUS %08h after a refused MBIST start", status));
    mbist_status_scan(tap_status);
    if (!tap_status[MS_REFUSED] || tap_status[MS_BUSY])
      fail($sformatf("MBIST_STATUS %06h after a refused start, expected REFUSED", tap_status));
    case_finish();
    case_check_registers();

    // MBIST start while idle, and accesses during MBIST
    mbist_start(4'b0000);
    wait_status(ST_BUSY, 1'b1, 40, "MBIST start while idle", seen);
    read_status(status);
    if (status[ST_REFUSED] || status[ST_TBL_VALID])
      fail($sformatf("STATUS %08h after an accepted MBIST start, expected REFUSED and TBL_VALID clear", status));
    expect_read(table_address(1, 2, 17), SLVERR, 32'd0, "table read during MBIST");
    expect_write(table_address(1, 2, 17), 32'h1234_5678, 4'hF, SLVERR, "table write during MBIST");
    expect_write(TABLE_BCAST, 32'h1234_5678, 4'hF, SLVERR, "broadcast write during MBIST");
    expect_write(REG_CTRL, CTRL_RUN, 4'hF, SLVERR, "RUN written during MBIST");
    expect_write(REG_CTRL, CTRL_TBL_LOADED, 4'hF, SLVERR, "TBL_LOADED written during MBIST");
    read_status(status);
    if (!status[ST_BUSY])
      fail("the accesses meant for MBIST time came after MBIST ended");
    wait_mbist_done("MBIST from run_clear", seen);

    // after MBIST, before TBL_LOADED
    expect_write(REG_CTRL, CTRL_RUN, 4'hF, SLVERR, "RUN written after MBIST before TBL_LOADED");
    expect_read(REG_CTRL, OKAY, 32'd0, "CTRL after the refused RUN");
    tables_loaded();
    check_mode = CHECK_NULL;
    reg_write(REG_CTRL, CTRL_RUN);
    expect_read(REG_CTRL, OKAY, CTRL_RUN, "CTRL after RUN");
    reg_write(REG_CTRL, 32'd0);
    wait_idle("RUN cleared after MBIST");
    repeat (4) @(posedge clk);
    check_mode = CHECK_NONE;
  endtask

  // --------------------------------------------------------------------------
  // QUAL_MIN written against the compare edge
  // --------------------------------------------------------------------------

  // Each write takes effect QUAL_OFFSET_LOW to QUAL_OFFSET_HIGH edges after
  // the edge that samples beat 0 of its target crossing, which spans a
  // crossing period on each side of the compare edge. The writes alternate
  // between the case's limit and 0, so every offset is met in both
  // directions, and targets lie QUAL_SPACING crossings apart so that the
  // crossings in flight see one write at a time.
  localparam int QUAL_OFFSET_LOW  = 16;
  localparam int QUAL_OFFSET_HIGH = 26;
  localparam int QUAL_SPACING     = 8;
  localparam int QUAL_FIRST       = 2;

  int         qual_target     [MAX_QUAL_WRITES];
  int         qual_offset     [MAX_QUAL_WRITES];
  logic [3:0] qual_from_value [MAX_QUAL_WRITES];
  int         qual_offset_hits [QUAL_OFFSET_HIGH + 1];

  function automatic string crossing_name(int relative);
    if (relative < -2)
      return "none";
    return (relative < 0) ? $sformatf("n-%0d", -relative) : $sformatf("n+%0d", relative);
  endfunction

  // A clk_axi edge falls on every other core edge, so one pass reaches the
  // offsets of one parity only. Line 0 of the stream goes out parity cycles
  // later in the second pass, which gives the other offsets. The low value
  // is 0 in the first pass and 1 in the second, and both must give the
  // words of QUAL_MIN 0.
  task automatic qual_min_pass(input int parity);
    logic [1:0] resp;
    logic [3:0] value;
    int         edge_cycle;
    int         target;
    int         start;
    int         effect_edge;
    int         first_new;
    int         rule_new;
    string      line;

    qual_low_value   = 4'(parity);
    qual_start_value = qual_low_value;
    qual_writes      = 0;
    foreach (qual_seen[i])
      qual_seen[i] = SEEN_NONE;
    reg_write(REG_QUAL_MIN, {28'd0, qual_low_value});
    read_baselines();

    axi_edge();
    edge_cycle     = cycle;
    stream_ended   = 1'b0;
    leadout_stop   = 1'b0;
    leadout_groups = 0;
    expect_next    = -1;
    expect_skipped = 0;
    gap_crossings  = 0;
    gap_count      = 0;
    session_begin();
    qual_sweep  = 1'b1;
    check_mode  = CHECK_CASE;
    stream_base = edge_cycle + 4 + parity;
    link_mode   = LINK_STREAM;
    wait (cycle > stream_base);
    reg_write(REG_CTRL, CTRL_RUN);

    // writes, each logged before it is offered
    target = lead_in + QUAL_FIRST;
    value  = qual_low_value;
    for (int offset = QUAL_OFFSET_LOW + parity; offset <= QUAL_OFFSET_HIGH; offset += 2) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (target + 3 >= expect_count || qual_writes >= MAX_QUAL_WRITES) begin
          fail($sformatf("QUAL_MIN sweep: the case ends before the write at offset %0d", offset));
          break;
        end
        start       = int'(expect_mem[target][191:160]);
        effect_edge = stream_base + start + 1 + offset;
        if (cycle >= effect_edge - 5)
          fail($sformatf("QUAL_MIN sweep: the write meant for offset %0d comes too late (cycle %0d)", offset, cycle));
        qual_target[qual_writes]      = target;
        qual_offset[qual_writes]      = offset;
        qual_from_value[qual_writes]  = value;
        value = (value == qual_low_value) ? qual_case_value : qual_low_value;
        qual_write_edge[qual_writes]  = effect_edge;
        qual_write_value[qual_writes] = value;
        qual_writes++;

        // posted just after a clk_axi edge, the write lands five edges later
        wait (cycle >= effect_edge - 5);
        #(drive_delay);
        axi_write_ex(REG_QUAL_MIN, 32'hA5A5_A5A0 | 32'(value), 4'h1, 0, 1'b0, resp);
        if (resp != OKAY)
          fail($sformatf("QUAL_MIN write of %0d while running gave %s", value, resp_name(resp)));
        if (aw_cycle - 1 != effect_edge)
          fail($sformatf("QUAL_MIN write meant for edge %0d (offset %0d) took effect at edge %0d",
                         effect_edge, offset, aw_cycle - 1));
        target += QUAL_SPACING;
      end
    end
    expect_read(REG_QUAL_MIN, OKAY, {28'd0, value}, "QUAL_MIN read while running");

    wait (stream_ended);
    case_finish();
    qual_sweep = 1'b0;
    case_check_registers();

    // the crossings around each write, as seen and as the rule gives them
    for (int i = 0; i < qual_writes; i++) begin
      target    = qual_target[i];
      first_new = -3;
      rule_new  = -3;
      line      = "";
      for (int n = target - 2; n <= target + 3; n++) begin
        if (qual_seen[n] == SEEN_NONE)
          fail($sformatf("QUAL_MIN sweep: crossing %0d near the write at offset %0d was not checked",
                         n, qual_offset[i]));
        if (first_new < -2 && qual_seen[n] == ((qual_write_value[i] <= 4'd1) ? SEEN_PLAIN : SEEN_FILTERED))
          first_new = n - target;
        if (rule_new < -2 && qual_rule_value(stream_base + int'(expect_mem[n][191:160]) + 1) == qual_write_value[i])
          rule_new = n - target;
        line = {line, " ", qual_seen_name(qual_seen[n])};
      end
      if (first_new != rule_new)
        fail($sformatf("QUAL_MIN %0d to %0d at offset %0d: first crossing with the new value %s, the rule gives %s",
                       qual_from_value[i], qual_write_value[i], qual_offset[i], crossing_name(first_new),
                       crossing_name(rule_new)));
      qual_offset_hits[qual_offset[i]]++;
      note($sformatf("QUAL_MIN %0d to %0d, %0d edges after beat 0 of crossing n: crossings n-2 to n+3 used%s, new from %s",
                     qual_from_value[i], qual_write_value[i], qual_offset[i], line, crossing_name(first_new)));
    end
  endtask

  task automatic qual_min_sweep();
    int plain [2] = '{0, 0};
    int filtered  = 0;

    load_case("qual_min");
    if (!qual_case) begin
      fail("case qual_min holds no second expectation");
      return;
    end
    case_configure();
    foreach (qual_offset_hits[i])
      qual_offset_hits[i] = 0;
    qual_neither = 0;
    for (int parity = 0; parity < 2; parity++) begin
      qual_min_pass(parity);
      for (int n = 0; n < expect_count; n++) begin
        plain[parity] += (qual_seen[n] == SEEN_PLAIN);
        filtered      += (qual_seen[n] == SEEN_FILTERED);
      end
    end
    for (int offset = QUAL_OFFSET_LOW; offset <= QUAL_OFFSET_HIGH; offset++)
      if (qual_offset_hits[offset] != 2)
        fail($sformatf("QUAL_MIN sweep: offset %0d met %0d times, expected once in each direction",
                       offset, qual_offset_hits[offset]));
    note($sformatf("QUAL_MIN sweep: offsets %0d to %0d both ways, %0d crossings with QUAL_MIN 0, %0d with 1, %0d with %0d, %0d matching neither",
                   QUAL_OFFSET_LOW, QUAL_OFFSET_HIGH, plain[0], plain[1], filtered, qual_case_value, qual_neither));
  endtask

  // --------------------------------------------------------------------------
  // Run axi
  // --------------------------------------------------------------------------

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] count;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [15:0] addr;
    int          first_b;
    int          first_r;

    power_on_reset();

    // reset values
    expect_read(REG_ID,        OKAY, ID_VALUE,      "ID");
    expect_read(REG_CTRL,      OKAY, 32'd0,         "CTRL reset value");
    expect_read(REG_STATUS,    OKAY, 32'h0000_0001, "STATUS reset value");
    expect_read(REG_LINK_ERR,  OKAY, 32'd0,         "LINK_ERR reset value");
    expect_read(REG_LINK_MASK, OKAY, 32'd0,         "LINK_MASK reset value");
    expect_read(REG_ETA_WIN,   OKAY, 32'h0000_7F7F, "ETA_WIN reset value");
    expect_read(REG_COEF_S1,   OKAY, 32'd0,         "COEF_S1 reset value");
    expect_read(REG_COEF_S2,   OKAY, 32'd0,         "COEF_S2 reset value");
    expect_read(REG_COEF_S3,   OKAY, 32'd0,         "COEF_S3 reset value");
    expect_read(REG_FAIL_MAP,  OKAY, 32'd0,         "MBIST_FAIL_MAP reset value");
    expect_read(REG_CROSSINGS, OKAY, 32'd0,         "CROSSINGS reset value");
    expect_read(REG_QUAL_MIN,  OKAY, 32'd0,         "QUAL_MIN reset value");
    for (int n = 0; n < 4; n++)
      expect_read(REG_ERR_CNT1 + 16'(4 * n), OKAY, 32'd0, $sformatf("ERR_CNT%0d reset value", n + 1));
    for (int n = 0; n < 6; n++)
      expect_read(REG_SEED_EN + 16'(4 * n), OKAY, 32'hFFFF_FFFF, $sformatf("SEED_EN word %0d reset value", n));
    expect_read(16'h0003, OKAY, ID_VALUE, "ID at byte address 3");

    // undefined addresses
    for (int i = 0; i < 10; i++) begin
      case (i)
        0: addr = 16'h005C;
        1: addr = 16'h0058;
        2: addr = 16'h0100;
        3: addr = 16'h1FFC;
        4: addr = 16'h2000 | 16'(5 << 10);
        5: addr = 16'h6000 | 16'(7 << 10) | 16'h0010;
        6: addr = 16'hA000;
        7: addr = 16'hC004;
        8: addr = (GROUPS < 4) ? 16'h8000 : 16'hDFFC;
        9: addr = 16'hDFFC;
      endcase
      expect_read(addr, DECERR, 32'd0, "undefined address");
      expect_write(addr, 32'h5A5A_5A5A, 4'hF, DECERR, "undefined address");
    end

    // read-only registers
    expect_write(REG_ID,        32'h0, 4'hF, SLVERR, "write to ID");
    expect_write(REG_STATUS,    32'h0, 4'hF, SLVERR, "write to STATUS");
    expect_write(REG_FAIL_MAP,  32'hFFFF_FFFF, 4'hF, SLVERR, "write to MBIST_FAIL_MAP");
    expect_write(REG_CROSSINGS, 32'h1234, 4'hF, SLVERR, "write to CROSSINGS");
    expect_read(REG_ID,        OKAY, ID_VALUE,      "ID after a write");
    expect_read(REG_STATUS,    OKAY, 32'h0000_0001, "STATUS after a write");
    expect_read(REG_FAIL_MAP,  OKAY, 32'd0,         "MBIST_FAIL_MAP after a write");
    expect_read(REG_CROSSINGS, OKAY, 32'd0,         "CROSSINGS after a write");

    // read-write registers with byte strobes
    reg_write(REG_COEF_S1, 32'hAA11_2233);
    expect_read(REG_COEF_S1, OKAY, 32'h0011_2233, "COEF_S1, bits 31:24 unused");
    expect_write(REG_COEF_S1, 32'h4455_6677, 4'h2, OKAY, "COEF_S1 byte 1");
    expect_read(REG_COEF_S1, OKAY, 32'h0011_6633, "COEF_S1 after WSTRB 0010");
    expect_write(REG_COEF_S1, 32'h4455_6677, 4'h5, OKAY, "COEF_S1 bytes 0 and 2");
    expect_read(REG_COEF_S1, OKAY, 32'h0055_6677, "COEF_S1 after WSTRB 0101");
    expect_write(REG_COEF_S1, 32'h0000_0000, 4'h0, OKAY, "COEF_S1 without strobes");
    expect_read(REG_COEF_S1, OKAY, 32'h0055_6677, "COEF_S1 after WSTRB 0000");
    reg_write(REG_COEF_S2, 32'h00C3_B2A1);
    reg_write(REG_COEF_S3, 32'hFF80_7F01);
    expect_read(REG_COEF_S2, OKAY, 32'h00C3_B2A1, "COEF_S2");
    expect_read(REG_COEF_S3, OKAY, 32'h0080_7F01, "COEF_S3");
    reg_write(REG_ETA_WIN, 32'hFFFF_FFFF);
    expect_read(REG_ETA_WIN, OKAY, 32'h0000_7F7F, "ETA_WIN, unused bits");
    expect_write(REG_ETA_WIN, 32'h0000_1234, 4'h1, OKAY, "ETA_WIN byte 0");
    expect_read(REG_ETA_WIN, OKAY, 32'h0000_7F34, "ETA_WIN after WSTRB 0001");
    expect_write(REG_ETA_WIN, 32'h0000_2200, 4'h2, OKAY, "ETA_WIN byte 1");
    expect_read(REG_ETA_WIN, OKAY, 32'h0000_2234, "ETA_WIN after WSTRB 0010");
    reg_write(REG_LINK_MASK, 32'hFFFF_FFF5);
    expect_read(REG_LINK_MASK, OKAY, 32'h0000_0005, "LINK_MASK, unused bits");
    reg_write(REG_LINK_MASK, 32'd0);
    for (int n = 0; n < 6; n++)
      reg_write(REG_SEED_EN + 16'(4 * n), 32'h0101_0101 * (n + 3));
    expect_write(REG_SEED_EN + 16'd8, 32'hFFFF_FFFF, 4'h8, OKAY, "SEED_EN word 2 byte 3");
    for (int n = 0; n < 6; n++)
      expect_read(REG_SEED_EN + 16'(4 * n), OKAY,
                  (n == 2) ? 32'hFF05_0505 : 32'h0101_0101 * (n + 3), $sformatf("SEED_EN word %0d", n));
    for (int n = 0; n < 6; n++)
      reg_write(REG_SEED_EN + 16'(4 * n), 32'hFFFF_FFFF);

    // QUAL_MIN, written by byte 0 alone
    reg_write(REG_QUAL_MIN, 32'hFFFF_FFFF);
    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_000F, "QUAL_MIN, bits 31:4 unused");
    expect_write(REG_QUAL_MIN, 32'h0000_00A5, 4'h1, OKAY, "QUAL_MIN byte 0");
    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_0005, "QUAL_MIN after WSTRB 0001");
    expect_write(REG_QUAL_MIN, 32'h0C0C_0C0C, 4'hE, OKAY, "QUAL_MIN bytes 1 to 3");
    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_0005, "QUAL_MIN after WSTRB 1110");
    expect_write(REG_QUAL_MIN, 32'h0000_000A, 4'h0, OKAY, "QUAL_MIN without strobes");
    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_0005, "QUAL_MIN after WSTRB 0000");
    expect_write(REG_QUAL_MIN, 32'hFFFF_FFF0, 4'hF, OKAY, "QUAL_MIN bits 31:4 alone");
    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_0000, "QUAL_MIN after a write of 0 to bits 3:0");
    reg_write(REG_QUAL_MIN, 32'h0000_000B);
    expect_read(REG_QUAL_MIN, OKAY, 32'h0000_000B, "QUAL_MIN before rst_n");
    core_reset_pulse(4, 1.3);
    wait_axi_ready();
    expect_read(REG_QUAL_MIN, OKAY, 32'd0, "QUAL_MIN after rst_n");
    expect_read(REG_ID, OKAY, ID_VALUE, "ID after rst_n");

    // CTRL
    expect_write(REG_CTRL, CTRL_RUN, 4'hF, SLVERR, "RUN before TBL_LOADED");
    expect_read(REG_CTRL, OKAY, 32'd0, "CTRL after a refused RUN");
    expect_write(REG_CTRL, CTRL_TBL_LOADED, 4'h2, OKAY, "TBL_LOADED");
    expect_read(REG_CTRL, OKAY, 32'd0, "CTRL, TBL_LOADED reads 0");
    expect_read(REG_STATUS, OKAY, 32'h0000_0009, "STATUS with TBL_VALID");

    // tables of the case, written per group and read back
    load_case("axi");
    apply_config();
    apply_tables();
    for (int g = 0; g < GROUPS; g++)
      for (int t = 0; t < 5; t++)
        for (int w = g + t; w < 256; w += 9)
          if (table_written[g][t][w])
            expect_read(table_address(g, t, w), OKAY, table_image[g][t][w], "table word of the case");

    // tables in every group
    for (int g = 0; g < GROUPS; g++)
      for (int t = 0; t < 5; t++) begin
        reg_write(table_address(g, t, 0),   {8'(g), 8'(t), 16'h0000} ^ 32'h8000_5A01);
        reg_write(table_address(g, t, 255), {8'(g), 8'(t), 16'h00FF} ^ 32'h0F0F_A502);
        reg_write(table_address(g, t, 101), {8'(g), 8'(t), 16'h0065} ^ 32'h3C3C_C303);
      end
    for (int g = 0; g < GROUPS; g++)
      for (int t = 0; t < 5; t++) begin
        expect_read(table_address(g, t, 0),   OKAY, {8'(g), 8'(t), 16'h0000} ^ 32'h8000_5A01, "table word 0");
        expect_read(table_address(g, t, 255), OKAY, {8'(g), 8'(t), 16'h00FF} ^ 32'h0F0F_A502, "table word 255");
        expect_read(table_address(g, t, 101), OKAY, {8'(g), 8'(t), 16'h0065} ^ 32'h3C3C_C303, "table word 101");
      end
    for (int g = 0; g < GROUPS; g++) begin
      reg_write(table_address(g, g + 1, 7), 32'hFFFF_FFFF);
      expect_write(table_address(g, g + 1, 7), 32'h0000_0000, 4'h5, OKAY, "table write WSTRB 0101");
      expect_read(table_address(g, g + 1, 7), OKAY, 32'hFF00_FF00, "table word after WSTRB 0101");
      expect_write(table_address(g, g + 1, 7), 32'h1200_0000, 4'h8, OKAY, "table write WSTRB 1000");
      expect_read(table_address(g, g + 1, 7), OKAY, 32'h1200_FF00, "table word after WSTRB 1000");
    end

    // broadcast alias
    for (int t = 0; t < 5; t++)
      reg_write(TABLE_BCAST | 16'(t << 10) | 16'(33 << 2), 32'hB0CA_0000 | 32'(t));
    for (int g = 0; g < GROUPS; g++)
      for (int t = 0; t < 5; t++)
        expect_read(table_address(g, t, 33), OKAY, 32'hB0CA_0000 | 32'(t), "broadcast word read from a group");
    expect_read(TABLE_BCAST | 16'(33 << 2), SLVERR, 32'd0, "broadcast read");
    expect_read(TABLE_BCAST | 16'(4 << 10), SLVERR, 32'd0, "broadcast read of M3");

    // a read and a write offered at the same edge: the write goes first
    fork
      axi_write_ex(REG_COEF_S2, 32'h0012_3456, 4'hF, 0, 1'b0, bresp);
      axi_read_ex(REG_COEF_S2, 0, 1'b0, data, rresp);
    join
    if (bresp != OKAY || rresp != OKAY || data != 32'h0012_3456)
      fail($sformatf("write and read of COEF_S2 at one edge: read %08h (%s), write %s, expected the written value",
                     data, resp_name(rresp), resp_name(bresp)));
    if (ar_cycle <= b_cycle)
      fail($sformatf("write and read at one edge: read address taken at edge %0d, write answered at %0d",
                     ar_cycle, b_cycle));
    fork
      axi_write_ex(table_address(2, 3, 200), 32'hC0FF_EE00, 4'hF, 0, 1'b0, bresp);
      axi_read_ex(table_address(2, 3, 200), 0, 1'b0, data, rresp);
    join
    if (bresp != OKAY || rresp != OKAY || data != 32'hC0FF_EE00)
      fail($sformatf("write and read of a table word at one edge: read %08h (%s), write %s",
                     data, resp_name(rresp), resp_name(bresp)));

    // address without data and data without address
    axi_write_split(REG_COEF_S3, 32'h0022_3344, 5, bresp);
    if (bresp != OKAY)
      fail("write with the address offered first: response not OKAY");
    expect_read(REG_COEF_S3, OKAY, 32'h0022_3344, "COEF_S3 after a write with the address first");
    axi_write_split(REG_COEF_S3, 32'h0055_6677, -4, bresp);
    if (bresp != OKAY)
      fail("write with the data offered first: response not OKAY");
    expect_read(REG_COEF_S3, OKAY, 32'h0055_6677, "COEF_S3 after a write with the data first");

    // back-pressure on B and R
    axi_write_ex(REG_COEF_S3, 32'h0001_0203, 4'hF, 6, 1'b0, bresp);
    if (bresp != OKAY)
      fail("write with BREADY held low: response not OKAY");
    axi_read_ex(REG_COEF_S3, 6, 1'b0, data, rresp);
    if (rresp != OKAY || data != 32'h0001_0203)
      fail($sformatf("read with RREADY held low: %08h %s", data, resp_name(rresp)));
    axi_read_ex(16'h0058, 5, 1'b0, data, rresp);
    if (rresp != DECERR)
      fail("DECERR read with RREADY held low");

    // no new address while a response waits
    fork
      axi_write_ex(REG_COEF_S1, 32'h0000_0011, 4'hF, 8, 1'b0, bresp);
      begin
        axi_edge();
        axi_edge();
        axi_read_ex(REG_COEF_S1, 0, 1'b0, data, rresp);
      end
    join
    first_b = b_cycle;
    if (ar_cycle <= first_b)
      fail($sformatf("read address taken at edge %0d while the write response waited until %0d", ar_cycle, first_b));
    if (data != 32'h0000_0011)
      fail($sformatf("read behind a held write response gave %08h, expected the written 00000011", data));
    fork
      axi_read_ex(REG_COEF_S1, 8, 1'b0, data, rresp);
      begin
        axi_edge();
        axi_edge();
        axi_write_ex(REG_COEF_S1, 32'h0000_0022, 4'hF, 0, 1'b0, bresp);
      end
    join
    first_r = r_cycle;
    if (aw_cycle <= first_r)
      fail($sformatf("write address taken at edge %0d while the read data waited until %0d", aw_cycle, first_r));
    if (data != 32'h0000_0011)
      fail($sformatf("held read gave %08h, expected 00000011 from before the write behind it", data));
    expect_read(REG_COEF_S1, OKAY, 32'h0000_0022, "COEF_S1 after the write behind a held read");

    // table access while running, with the case's crossings
    apply_config();
    tables_loaded();
    case_start(0);
    expect_read(table_address(0, 1, 0), SLVERR, 32'd0, "table read while running");
    expect_write(table_address(0, 1, 0), 32'h0, 4'hF, SLVERR, "table write while running");
    expect_write(TABLE_BCAST | 16'(1 << 10), 32'h0, 4'hF, SLVERR, "broadcast write while running");
    expect_read(TABLE_BCAST | 16'(1 << 10), SLVERR, 32'd0, "broadcast read while running");
    expect_read(REG_CTRL, OKAY, CTRL_RUN, "CTRL while running");
    reg_read(REG_STATUS, value);
    if (!value[ST_ACCEPTING] || value[ST_IDLE])
      fail($sformatf("STATUS %08h while running, expected ACCEPTING and not IDLE", value));

    // configuration taken at once while crossings are accepted; the case has
    // no segments, so its muon words do not depend on it
    expect_write(REG_COEF_S2, 32'h0021_4365, 4'hF, OKAY, "COEF_S2 written while running");
    expect_read(REG_COEF_S2, OKAY, 32'h0021_4365, "COEF_S2 read at once while running");
    expect_write(REG_ETA_WIN, 32'h0000_0A05, 4'hF, OKAY, "ETA_WIN written while running");
    expect_read(REG_ETA_WIN, OKAY, 32'h0000_0A05, "ETA_WIN read at once while running");
    reg_read(REG_STATUS, value);
    if (!value[ST_ACCEPTING])
      fail($sformatf("STATUS %08h: the configuration writes came after the crossings", value));
    case_finish();
    case_check_registers();
    expect_read(table_address(0, 1, 0), OKAY, {8'd0, 8'd1, 16'h0000} ^ 32'h8000_5A01,
                "table word after the refused writes");

    // silent links for the sticky and counting registers
    reg_write(REG_LINK_ERR, 32'hFFFF_FFFF);
    for (int n = 0; n < 4; n++)
      reg_write(REG_ERR_CNT1 + 16'(4 * n), 32'd0);
    reg_read(REG_CROSSINGS, count);
    link_mode  = LINK_IDLE;
    check_mode = CHECK_NULL;
    reg_write(REG_CTRL, CTRL_RUN);
    repeat (40) @(posedge clk);
    reg_write(REG_CTRL, 32'd0);
    wait_idle("RUN cleared on silent links");
    repeat (4) @(posedge clk);
    check_mode = CHECK_NONE;
    reg_read(REG_CROSSINGS, value);
    count = value - count;

    if (count < 8)
      fail($sformatf("CROSSINGS %0d after running on silent links", count));
    expect_read(REG_LINK_ERR, OKAY, 32'h0000_1111, "LINK_ERR after silent links");
    for (int n = 0; n < 4; n++)
      expect_read(REG_ERR_CNT1 + 16'(4 * n), OKAY, count, $sformatf("ERR_CNT%0d after silent links", n + 1));
    reg_write(REG_LINK_ERR, 32'h0000_0001);
    expect_read(REG_LINK_ERR, OKAY, 32'h0000_1110, "LINK_ERR after W1C of bit 0");
    expect_write(REG_LINK_ERR, 32'h0000_FFFF, 4'h2, OKAY, "LINK_ERR W1C byte 1");
    expect_read(REG_LINK_ERR, OKAY, 32'h0000_0010, "LINK_ERR after W1C of byte 1");
    reg_write(REG_LINK_ERR, 32'h0000_0000);
    expect_read(REG_LINK_ERR, OKAY, 32'h0000_0010, "LINK_ERR after writing 0");
    reg_write(REG_LINK_ERR, 32'hFFFF_FFFF);
    expect_read(REG_LINK_ERR, OKAY, 32'h0000_0000, "LINK_ERR after W1C of all");
    reg_write(REG_ERR_CNT1 + 16'd4, 32'h0000_0000);
    expect_read(REG_ERR_CNT1 + 16'd4, OKAY, 32'd0, "ERR_CNT2 after a write");
    expect_read(REG_ERR_CNT1, OKAY, count, "ERR_CNT1 after writing ERR_CNT2");
    reg_write(REG_ERR_CNT1, 32'hFFFF_FFFF);
    expect_read(REG_ERR_CNT1, OKAY, 32'd0, "ERR_CNT1 after a write of ones");
    expect_read(REG_CROSSINGS, OKAY, value, "CROSSINGS after the counter writes");

    // QUAL_MIN written while crossings are accepted
    qual_min_sweep();
  endtask

  // --------------------------------------------------------------------------
  // Run mbist
  // --------------------------------------------------------------------------

  // An MBIST start and a RUN write meet in the core: exactly one of them may
  // win, and a RUN write that wins makes the start refused.
  task automatic start_against_run(input int trial);
    logic [31:0] status;
    logic [1:0]  resp;
    bit          run_taken;
    bit          mbist_taken;

    // idle, without MBIST and its DONE, at another divider phase each trial
    core_reset_pulse(4 + trial % 2, 1.3);
    wait_axi_ready();
    tables_loaded();
    check_mode = CHECK_NULL;
    fork
      mbist_start(4'b0000);
      begin
        // Update-DR is two tck cycles after the falling edge of the last shift
        repeat (5) @(tap_shift_dr);
        @(negedge tck);
        #(2.0 * tck_period + real'(trial - 6) * clk_period + 0.6);
        axi_write_ex(REG_CTRL, CTRL_RUN, 4'hF, 0, 1'b0, resp);
      end
    join
    repeat (24) @(posedge clk);
    read_status(status);
    run_taken   = (resp == OKAY);
    mbist_taken = status[ST_BUSY] || status[ST_DONE];
    if (run_taken == mbist_taken)
      fail($sformatf("start against RUN, offset %0d: RUN write %s and STATUS %08h, exactly one may win",
                     trial - 6, resp_name(resp), status));
    if (run_taken && !status[ST_REFUSED])
      fail($sformatf("start against RUN, offset %0d: RUN taken but the start not refused (STATUS %08h)",
                     trial - 6, status));
    if (run_taken)
      start_run_wins++;
    if (mbist_taken)
      start_mbist_wins++;
  endtask

  int start_run_wins   = 0;
  int start_mbist_wins = 0;

  int start_refused_by_write = 0;
  int start_after_write      = 0;
  int write_refused_by_start = 0;
  int loaded_before_start    = 0;
  int loaded_refused         = 0;

  // An MBIST start and a table write on an idle block: the start is refused
  // while the write is in progress, and the write is refused once MBIST runs.
  // A write that ends before the start is decided leaves both taken. With
  // loaded set the write is TBL_LOADED instead, which never stops the start
  // and is undone by it or refused, so TBL_VALID ends clear.
  task automatic start_against_write(input int trial, input bit loaded);
    logic [31:0] status;
    logic [31:0] word;
    logic [1:0]  resp;
    logic [15:0] addr;
    logic [31:0] data;
    bit          write_taken;
    bit          mbist_taken;
    string       what;

    addr = loaded ? REG_CTRL : table_address(0, 2, 5);
    data = loaded ? CTRL_TBL_LOADED : (32'h5A00_0000 | 32'(trial));
    what = $sformatf("start against a %s write, offset %0d", loaded ? "TBL_LOADED" : "table", trial - 8);
    core_reset_pulse(4 + trial % 2, 1.3);
    wait_axi_ready();
    fork
      mbist_start(4'b0000);
      begin
        repeat (5) @(tap_shift_dr);
        @(negedge tck);
        #(2.0 * tck_period + real'(trial - 8) * clk_period + 0.6);
        axi_write_ex(addr, data, 4'hF, 0, 1'b0, resp);
      end
    join
    repeat (24) @(posedge clk);
    read_status(status);
    write_taken = (resp == OKAY);
    mbist_taken = status[ST_BUSY] || status[ST_DONE];

    if (loaded) begin
      if (!mbist_taken || status[ST_REFUSED] || status[ST_TBL_VALID] || (resp != OKAY && resp != SLVERR))
        fail($sformatf("%s: write %s and STATUS %08h, expected MBIST running and TBL_VALID clear",
                       what, resp_name(resp), status));
      else if (write_taken)
        loaded_before_start++;
      else
        loaded_refused++;
    end else if (write_taken && !mbist_taken) begin
      if (!status[ST_REFUSED])
        fail($sformatf("%s: no MBIST and no refusal (STATUS %08h)", what, status));
      reg_read(addr, word);
      if (word != data)
        fail($sformatf("%s: word %08h after the refused start, expected %08h", what, word, data));
      start_refused_by_write++;
    end else if (write_taken && mbist_taken) begin
      if (status[ST_REFUSED])
        fail($sformatf("%s: MBIST runs with REFUSED set", what));
      start_after_write++;
    end else if (resp == SLVERR && mbist_taken) begin
      if (status[ST_REFUSED])
        fail($sformatf("%s: MBIST runs with REFUSED set", what));
      write_refused_by_start++;
    end else begin
      fail($sformatf("%s: write %s and STATUS %08h, one of them must be taken", what, resp_name(resp), status));
    end
  endtask

  task automatic run_mbist();
    logic [31:0] value;
    logic [31:0] out;
    logic [3:0]  captured_ir;
    logic [4:0]  captured;
    logic [23:0] tap_status;
    int          seen;

    power_on_reset();

    // TAP
    tap_dr_scan(32, 32'h0, out);
    if (out != IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset %08h, expected %08h", out, IDCODE_VALUE));
    tap_ir_scan(IR_BYPASS, captured_ir);
    if (captured_ir != IR_CAPTURE)
      fail($sformatf("Capture-IR gave %04b", captured_ir));
    tap_dr_scan(8, 32'h0000_00B6, out);
    if (out[7:0] != 8'h6C)
      fail($sformatf("BYPASS shifted 10110110 out as %08b, expected 01101100", out[7:0]));
    tap_ir_scan(4'b0011, captured_ir);
    tap_dr_scan(8, 32'h0000_0049, out);
    if (out[7:0] != 8'h92)
      fail($sformatf("undefined instruction 0011 shifted %08b, expected BYPASS 10010010", out[7:0]));
    tap_read_idcode("IDCODE selected");
    tap_reset_by_tms();
    tap_dr_scan(32, 32'h0, out);
    if (out != IDCODE_VALUE)
      fail($sformatf("IDCODE after five TMS-high cycles %08h", out));
    mbist_status_scan(tap_status);
    if (tap_status != 24'd0)
      fail($sformatf("MBIST_STATUS %06h before any start", tap_status));
    mbist_ctrl_scan(5'b00000, captured);
    if (captured != 5'd0)
      fail($sformatf("MBIST_CTRL captured %05b before any start", captured));
    expect_read(REG_STATUS, OKAY, 32'h0000_0001, "STATUS before MBIST");

    // every group
    mbist_run_checked(4'b0000, "MBIST of every group");
    for (int g = 0; g < GROUPS; g++)
      check_tables_zero(g, "table word after March C-");
    expect_write(REG_CTRL, CTRL_RUN, 4'hF, SLVERR, "RUN after MBIST before TBL_LOADED");

    // An update while the request is pending must be ignored. Holding clk
    // keeps the first request unacknowledged while the second scan runs.
    load_case("mbist");
    apply_tables();
    clock_hold = 1'b1;
    mbist_ctrl_scan(5'b10101, captured);
    mbist_ctrl_scan(5'b01011, captured);
    if (captured != 5'b10101)
      fail($sformatf("MBIST_CTRL captured %05b with the request pending, expected 10101", captured));
    #(2.0 * tck_period);
    clock_hold = 1'b0;
    wait_status(ST_BUSY, 1'b1, 40, "MBIST of group 1", seen);

    // a start while MBIST runs
    mbist_start(4'b1010);
    wait_status(ST_REFUSED, 1'b1, 40, "MBIST start while MBIST runs", seen);
    read_status(value);
    if (!value[ST_BUSY])
      fail($sformatf("STATUS %08h: the running MBIST stopped at a refused start", value));
    wait_mbist_done("MBIST of group 1", seen);
    expect_read(REG_STATUS, OKAY, 32'h0000_0061, "STATUS after MBIST with a refused start");
    expect_read(REG_FAIL_MAP, OKAY, 32'd0, "MBIST_FAIL_MAP of group 1");
    mbist_status_scan(tap_status);
    if (tap_status != 24'h000003)
      fail($sformatf("MBIST_STATUS %06h, expected DONE and REFUSED", tap_status));
    mbist_ctrl_scan(5'b00000, captured);
    if (captured != 5'b10100)
      fail($sformatf("MBIST_CTRL captured %05b, expected group select 1010 held and no request", captured));
    for (int g = 0; g < GROUPS; g++)
      if (g == 1)
        check_tables_zero(g, "group 1 table word after its MBIST");
      else
        check_tables_loaded(g, "table word of a group outside the MBIST selection");

    // a select of no existing group runs every group
    mbist_run_checked(4'(1 << GROUPS), "MBIST selecting only a missing group");
    for (int g = 0; g < GROUPS; g++)
      check_tables_zero(g, "table word after MBIST of a missing group");

    // start against a RUN write, over the cycles around the start
    for (int trial = 0; trial < 24; trial++)
      start_against_run(trial);
    if (start_run_wins == 0 || start_mbist_wins == 0)
      fail($sformatf("start against RUN: RUN won %0d and MBIST %0d trials, the sweep missed the meeting",
                     start_run_wins, start_mbist_wins));
    else
      note($sformatf("start against RUN: RUN won %0d and MBIST %0d trials", start_run_wins, start_mbist_wins));

    // start against a table write and a TBL_LOADED write, over the cycles around the start
    for (int trial = 0; trial < 28; trial++)
      start_against_write(trial, 1'b0);
    if (start_refused_by_write == 0 || write_refused_by_start == 0)
      fail($sformatf("start against a table write: start refused %0d, write refused %0d, both taken %0d trials, the sweep missed the meeting",
                     start_refused_by_write, write_refused_by_start, start_after_write));
    else
      note($sformatf("start against a table write: start refused %0d, write refused %0d, both taken %0d trials",
                     start_refused_by_write, write_refused_by_start, start_after_write));
    for (int trial = 0; trial < 28; trial++)
      start_against_write(trial, 1'b1);
    if (loaded_before_start == 0 || loaded_refused == 0)
      fail($sformatf("start against TBL_LOADED: write first %0d, refused %0d trials, the sweep missed the meeting",
                     loaded_before_start, loaded_refused));
    else
      note($sformatf("start against TBL_LOADED: write first %0d, refused %0d trials, TBL_VALID clear in all",
                     loaded_before_start, loaded_refused));

    // tables reloaded, traffic, and a start refused while running
    core_reset_pulse(4, 1.3);
    wait_axi_ready();
    case_configure();
    case_start(0);
    mbist_start(4'b0000);
    wait_status(ST_REFUSED, 1'b1, 40, "MBIST start while running", seen);
    read_status(value);
    if (value[ST_BUSY] || !value[ST_TBL_VALID] || !value[ST_ACCEPTING])
      fail($sformatf("STATUS %08h after a start refused while running", value));
    mbist_status_scan(tap_status);
    if (!tap_status[MS_REFUSED] || tap_status[MS_BUSY])
      fail($sformatf("MBIST_STATUS %06h after a start refused while running", tap_status));
    case_finish();
    case_check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run resets
  // --------------------------------------------------------------------------

  task automatic expect_no_mbist(input string what);
    logic [31:0] status;
    for (int i = 0; i < 3; i++) begin
      read_status(status);
      if (status[ST_BUSY] || status[ST_DONE])
        fail($sformatf("%s: STATUS %08h, an MBIST ran", what, status));
      repeat (6) @(posedge clk);
    end
  endtask

  task automatic read_across_reset(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    wait (!rst_n);
    #(clk_period);
    axi_read_ex(addr, 0, 1'b1, data, resp);
    check_first_access(ar_cycle, what);
    if (resp != OKAY || data != want)
      fail($sformatf("%s: read of %04h gave %08h %s, expected %08h", what, addr, data, resp_name(resp), want));
  endtask

  // A transfer taken just before rst_n falls gets no response, also after
  // the AXI logic has left reset.
  task automatic access_cut_by_reset(input bit is_write, input logic [15:0] addr, input logic [31:0] data);
    int edges = 0;
    axi_edge();
    #(drive_delay);
    if (is_write) begin
      s_axi_awaddr  = addr;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
    end else begin
      s_axi_araddr  = addr;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b1;
    end
    do begin
      axi_edge();
      edges++;
      if (edges > axi_timeout) begin
        fail($sformatf("access to %04h before the reset not accepted", addr));
        finish_bench();
      end
    end while (!(is_write ? smp_awready : smp_arready));
    #(drive_delay);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    assert_core_reset();
    #(4.0 * clk_period);
    release_core_reset();
    repeat (48) begin
      @(posedge clk);
      if (phase_seen && (smp_bvalid || smp_rvalid))
        fail($sformatf("%s of %04h cut by rst_n got a response after the reset", is_write ? "write" : "read", addr));
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic check_after_core_reset(input string what);
    expect_read(REG_STATUS,    OKAY, 32'h0000_0001, {what, ": STATUS"});
    expect_read(REG_CTRL,      OKAY, 32'd0,         {what, ": CTRL"});
    expect_read(REG_CROSSINGS, OKAY, 32'd0,         {what, ": CROSSINGS"});
    expect_read(REG_LINK_ERR,  OKAY, 32'd0,         {what, ": LINK_ERR"});
    expect_read(REG_LINK_MASK, OKAY, 32'd0,         {what, ": LINK_MASK"});
    expect_read(REG_COEF_S1,   OKAY, 32'd0,         {what, ": COEF_S1"});
    expect_read(REG_FAIL_MAP,  OKAY, 32'd0,         {what, ": MBIST_FAIL_MAP"});
    expect_write(REG_CTRL, CTRL_RUN, 4'hF, SLVERR, {what, ": RUN before TBL_LOADED"});
  endtask

  // --------------------------------------------------------------------------
  // trst_n against the start handshake
  // --------------------------------------------------------------------------

  real clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  int         trst_started     = 0;
  int         trst_not_started = 0;
  logic [3:0] trst_held_select = 4'b0000;

  // e1 is the first clk edge after the rising tck edge that ends Update-DR
  // and raises the request. The probe asserts trst_n between the falling
  // edge in Update-DR and that rising edge, which must lose the update.
  //
  // trst_n falls offset ns from e1 and is released with TMS high at least
  // two tck cycles later, which leaves the TAP in Test-Logic-Reset. A
  // request cleared before e1 must not start MBIST. Any later one must start
  // it on the selected group alone, since no AXI access is made near the
  // handshake. Within 0.25 ns of e1 either outcome is accepted.
  task automatic trst_against_start(input int step, input real offset, input bit probe);
    logic [3:0]  select;
    logic [4:0]  captured;
    logic [31:0] status_before;
    logic [31:0] status;
    logic [23:0] tap_status;
    real         first_edge;
    int          group;
    int          update_cycle;
    int          done_cycle;
    int          errors_before;
    bit          started;
    string       what;

    group  = step % GROUPS;
    select = 4'(1 << group);
    what   = probe ? $sformatf("trst_n between the tck edges of Update-DR, group %0d selected", group)
                   : $sformatf("trst_n %0.2f ns from e1, group %0d selected", offset, group);
    read_status(status_before);

    fork
      mbist_ctrl_scan({select, 1'b1}, captured);
      begin
        @(tap_update_dr);
        if (!probe)
          @(posedge tck);
        first_edge = clk_rise_time + clk_period;
        #(first_edge + offset - $realtime);
        trst_n = 1'b0;
        tap_ir_current = IR_IDCODE;
        tap_in_reset_state = 1'b1;
        wait (!scan_pending);
        @(negedge tck);
        #(drive_delay);
        tms = 1'b1;
        #(2.0 * tck_period);
        trst_n = 1'b1;
      end
    join
    update_cycle = tap_update_cycle;

    // select held across trst_n, request cleared
    if (captured != {trst_held_select, 1'b0})
      fail($sformatf("%s: MBIST_CTRL captured %05b, expected %05b", what, captured, {trst_held_select, 1'b0}));

    // outcome against e1
    read_status(status);
    started = status[ST_BUSY];
    if (started)
      trst_started++;
    else
      trst_not_started++;
    if (probe) begin
      if (started)
        fail($sformatf("%s: STATUS %08h, the request rose before the tck edge that ends Update-DR", what, status));
    end else if (started && offset < -0.25)
      fail($sformatf("%s: STATUS %08h, a request cleared before e1 started MBIST", what, status));
    else if (!started && offset > 0.25)
      fail($sformatf("%s: STATUS %08h, a request sampled at e1 did not start MBIST", what, status));
    if (!probe || started)
      trst_held_select = select;

    if (started) begin
      wait_mbist_done(what, done_cycle);
      if (done_cycle - update_cycle < MBIST_CYCLES || done_cycle - update_cycle > MBIST_CYCLES + 48)
        fail($sformatf("%s: DONE read %0d core cycles after Update-DR, expected %0d to %0d",
                       what, done_cycle - update_cycle, MBIST_CYCLES, MBIST_CYCLES + 48));
      expect_read(REG_STATUS, OKAY, 32'h0000_0021, {what, ", STATUS after MBIST"});
      expect_read(REG_FAIL_MAP, OKAY, 32'd0, {what, ", MBIST_FAIL_MAP"});
    end else if (status != status_before) begin
      fail($sformatf("%s: STATUS %08h without MBIST, expected %08h as before the start", what, status, status_before));
    end

    // Word 0 of every table is among the words written back, so the zero
    // check shows that MBIST reached each SRAM of the selected group. A group
    // that fails its check is written back as well, so that the next step is
    // judged on its own.
    for (int g = 0; g < GROUPS; g++) begin
      errors_before = errors;
      if (started && g == group)
        check_tables_zero(g, {what, ", selected group after MBIST"});
      else
        check_tables_loaded(g, $sformatf("%s, table word of group %0d", what, g));
      if ((started && g == group) || errors != errors_before)
        load_checked_words(g);
    end

    if (step % 4 == 3) begin
      mbist_status_scan(tap_status);
      if (tap_status != 24'(started || status_before[ST_DONE]))
        fail($sformatf("%s: MBIST_STATUS %06h, expected %06h", what, tap_status,
                       24'(started || status_before[ST_DONE])));
    end
  endtask

  task automatic run_resets();
    logic [31:0] out;
    logic [3:0]  captured_ir;
    logic [23:0] tap_status;
    logic [4:0]  captured;
    int          seen;
    real         offset;

    // trst_n against e1 in ns: the cycle before it, both sides of e1 and e2
    // closely, the cycle to e3, then in coarse steps to the end of the
    // handshake in the TAP. Steps after e1 each cost a whole MBIST.
    real trst_offset [19] = '{-5.7, -4.1, -2.5, -1.0, -0.4, -0.1,
                              0.1, 0.4, 3.1, 5.85, 6.15,
                              6.35, 6.65, 9.4, 12.1,
                              16.0, 43.0, 100.0, 175.0};

    power_on_reset();
    load_case("resets");
    case_configure();

    // rst_n alone in mid-traffic, at its minimum length
    case_start(0);
    wait (cycle >= stream_base + 4 * (lead_in + 6));
    fork
      core_reset_pulse(4, 0.4);
      read_across_reset(REG_ETA_WIN, 32'h0000_7F7F, "AXI read offered during rst_n");
    join
    link_mode = LINK_IDLE;
    session_end();
    check_after_core_reset("after rst_n in mid-traffic");

    // traffic again, on the tables that the reset kept
    apply_config();
    tables_loaded();
    case_start(0);

    // trst_n alone in mid-traffic, then an instruction scan from its first tck cycle
    wait (cycle >= stream_base + 4 * (lead_in + 4));
    tap_trst_pulse(2.0 * tck_period, 1'b0);
    tap_ir_scan(IR_BYPASS, captured_ir);
    if (captured_ir != IR_CAPTURE)
      fail($sformatf("instruction scan from the first tck cycle after trst_n captured %04b", captured_ir));
    tap_dr_scan(4, 32'h0000_000D, out);
    if (out[3:0] != 4'b1010)
      fail($sformatf("BYPASS after the first scan from trst_n shifted %04b, expected 1010", out[3:0]));
    tap_read_idcode("IDCODE after trst_n in mid-traffic");
    case_finish();
    case_check_registers();

    // trst_n during a scan of MBIST_CTRL: the scan is lost
    tap_select(IR_MBIST_CTRL);
    tap_step(1'b1, 1'b0, 1'b0, out[0]);
    tap_step(1'b0, 1'b0, 1'b0, out[0]);
    tap_step(1'b0, 1'b0, 1'b0, out[0]);
    tap_step(1'b0, 1'b1, 1'b0, out[0]);
    tap_step(1'b0, 1'b0, 1'b0, out[0]);
    tap_trst_pulse(2.0 * tck_period, 1'b0);
    tap_dr_scan(32, 32'h0, out);
    if (out != IDCODE_VALUE)
      fail($sformatf("DR scan after trst_n cut a scan: %08h, expected IDCODE from Test-Logic-Reset", out));
    expect_no_mbist("MBIST_CTRL scan cut by trst_n");

    // AXI transfers cut by rst_n
    access_cut_by_reset(1'b1, REG_COEF_S1, 32'h0011_2233);
    expect_read(REG_COEF_S1, OKAY, 32'd0, "COEF_S1 after a write cut by rst_n");
    access_cut_by_reset(1'b0, REG_ID, 32'd0);
    expect_read(REG_ID, OKAY, ID_VALUE, "ID after a read cut by rst_n");
    begin
      int w;
      w = written_word(1, 3, 2);
      access_cut_by_reset(1'b1, table_address(1, 3, w), table_image[1][3][w]);
    end
    check_after_core_reset("after a table write cut by rst_n");
    apply_config();

    // trst_n alone during MBIST
    mbist_start(4'b0000);
    wait_status(ST_BUSY, 1'b1, 40, "MBIST start for the trst_n test", seen);
    repeat (300) @(posedge clk);
    tap_trst_pulse(2.0 * tck_period, 1'b0);
    tap_read_idcode("IDCODE after trst_n during MBIST");
    wait_mbist_done("MBIST across trst_n", seen);
    expect_read(REG_STATUS, OKAY, 32'h0000_0021, "STATUS after MBIST across trst_n");
    mbist_status_scan(tap_status);
    if (tap_status != 24'h000001)
      fail($sformatf("MBIST_STATUS %06h after MBIST across trst_n, expected DONE alone", tap_status));

    // status and control while the TAP sees the core in reset
    @(posedge clk);
    #(0.4);
    assert_core_reset();
    #(3.0 * tck_period);
    mbist_status_scan(tap_status);
    if (tap_status != 24'h000008)
      fail($sformatf("MBIST_STATUS %06h while rst_n is low, expected CORE_RESET alone", tap_status));
    mbist_ctrl_scan(5'b00001, captured);
    mbist_status_scan(tap_status);
    if (tap_status != 24'h000008)
      fail($sformatf("MBIST_STATUS %06h after an update while rst_n is low", tap_status));
    @(posedge clk);
    #(0.4);
    release_core_reset();
    #(3.0 * tck_period);
    wait_axi_ready();
    expect_no_mbist("start written while rst_n was low");
    mbist_status_scan(tap_status);
    if (tap_status != 24'd0)
      fail($sformatf("MBIST_STATUS %06h after rst_n, expected 0", tap_status));

    // rst_n held across Update-DR of MBIST_CTRL
    fork
      mbist_ctrl_scan(5'b00001, captured);
      begin
        repeat (3) @(tap_shift_dr);
        @(posedge clk);
        #(0.4);
        assert_core_reset();
        @(tap_update_dr);
        #(60.0);
        @(posedge clk);
        #(0.4);
        release_core_reset();
      end
    join
    #(3.0 * tck_period);
    wait_axi_ready();
    expect_no_mbist("Update-DR of MBIST_CTRL while rst_n was low");

    // rst_n pulse early in the scan: the update comes after the flag clears
    fork
      mbist_ctrl_scan(5'b00001, captured);
      begin
        @(tap_shift_dr);
        core_reset_pulse(4, 0.4);
      end
    join
    wait_axi_ready();
    wait_status(ST_BUSY, 1'b1, 20, "MBIST_CTRL update after a short rst_n during the scan", seen);
    wait_mbist_done("MBIST after a short rst_n", seen);

    // rst_n during a scan of MBIST_STATUS, after its capture
    fork
      mbist_status_scan(tap_status);
      begin
        repeat (6) @(tap_shift_dr);
        core_reset_pulse(4, 0.4);
      end
    join
    if (!tap_status[MS_DONE])
      fail($sformatf("MBIST_STATUS %06h: DONE captured before rst_n was lost", tap_status));
    mbist_status_scan(tap_status);
    if (tap_status != 24'd0)
      fail($sformatf("MBIST_STATUS %06h after rst_n, expected 0", tap_status));

    // rst_n low at Capture-DR of MBIST_STATUS
    fork
      mbist_status_scan(tap_status);
      begin
        @(posedge tck);
        #(7.0);
        assert_core_reset();
        #(tck_period + 33.0);
        release_core_reset();
      end
    join
    if (tap_status != 24'h000008)
      fail($sformatf("MBIST_STATUS %06h captured while the core was in reset, expected CORE_RESET alone", tap_status));
    wait_axi_ready();

    // rst_n asserted only once the TAP has passed Select-DR-Scan, so the
    // capture must still see the flag that the assertion sets at once
    fork
      mbist_status_scan(tap_status);
      begin
        wait (tap_state == TAP_CAPTURE_DR);
        #(7.0);
        assert_core_reset();
        #(4.0 * clk_period);
        release_core_reset();
      end
    join
    if (tap_status != 24'h000008)
      fail($sformatf("MBIST_STATUS %06h with rst_n asserted in Capture-DR, expected CORE_RESET alone", tap_status));
    wait_axi_ready();

    // rst_n in each core cycle of the start handshake
    for (int k = 0; k < 56; k++) begin
      offset = 0.5 + 0.9 * (k % 3);
      fork
        mbist_ctrl_scan(5'b00001, captured);
        begin
          @(tap_update_dr);
          #(real'(k) * clk_period + offset);
          assert_core_reset();
          #(4.0 * clk_period);
          release_core_reset();
        end
      join
      #(3.0 * tck_period);
      wait_axi_ready();
      expect_no_mbist($sformatf("rst_n %0d core cycles after Update-DR of the start", k));
      if (k % 4 == 3) begin
        mbist_status_scan(tap_status);
        if (tap_status != 24'd0)
          fail($sformatf("MBIST_STATUS %06h after rst_n %0d cycles into the handshake", tap_status, k));
      end
    end
    mbist_start(4'b0000);
    wait_status(ST_BUSY, 1'b1, 20, "MBIST start after the handshake resets", seen);
    core_reset_pulse(4, 2.2);
    wait_axi_ready();
    expect_no_mbist("rst_n during MBIST");

    // trst_n alone across the start handshake
    for (int g = 0; g < GROUPS; g++)
      load_checked_words(g);
    trst_against_start(0, clk_period / 2.0, 1'b1);
    for (int step = 1; step <= 19; step++)
      trst_against_start(step, trst_offset[step - 1], 1'b0);
    if (trst_started == 0 || trst_not_started == 0)
      fail($sformatf("trst_n in the start handshake: %0d steps started MBIST and %0d did not, the sweep missed e1",
                     trst_started, trst_not_started));
    else
      note($sformatf("trst_n in the start handshake: %0d steps started MBIST, %0d did not",
                     trst_started, trst_not_started));

    // both resets together at their minimum lengths, in mid-traffic
    apply_config();
    apply_tables();
    tables_loaded();
    case_start(0);
    wait (cycle >= stream_base + 4 * (lead_in + 5));
    fork
      tap_trst_pulse(2.0 * tck_period, 1'b1);
      read_across_reset(REG_STATUS, 32'h0000_0001, "AXI read offered during both resets");
    join
    tap_read_idcode("IDCODE from the first tck cycle after both resets");
    link_mode = LINK_IDLE;
    session_end();
    check_after_core_reset("after both resets");
    apply_config();
    tables_loaded();
    case_start(0);
    case_finish();
    case_check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Run phase
  // --------------------------------------------------------------------------

  task automatic run_phase();
    real  assert_offset [6] = '{0.4, 1.9, 2.7, 3.6, 4.8, 5.8};
    real  release_offset [6] = '{5.6, 0.9, 4.2, 2.3, 3.4, 1.2};
    int   length [6] = '{4, 5, 6, 7, 9, 12};
    logic [31:0] value;
    logic [1:0]  resp;

    power_on_reset();
    for (int i = 0; i < 6; i++) begin
      repeat (i % 2) @(posedge clk);
      fork
        begin
          @(posedge clk);
          #(assert_offset[i]);
          assert_core_reset();
          repeat (length[i]) @(posedge clk);
          #(release_offset[i]);
          release_core_reset();
        end
        read_across_reset(REG_ETA_WIN, 32'h0000_7F7F, $sformatf("phase reset %0d, read offered in reset", i));
      join
      reg_write(REG_ETA_WIN, {17'd0, 7'(i + 1), 1'b0, 7'(3 * i + 5)});
      reg_write(REG_COEF_S1, 32'h0010_2030 + 32'(i));
      note($sformatf("phase reset %0d: rst_n low %0.2f ns after an edge for %0d cycles, read taken %0d cycles after the release",
                     i, assert_offset[i], length[i], ar_cycle - rst_rise_cycle));
      expect_read(REG_ETA_WIN, OKAY, {17'd0, 7'(i + 1), 1'b0, 7'(3 * i + 5)}, $sformatf("phase reset %0d, ETA_WIN", i));
      expect_read(REG_COEF_S1, OKAY, 32'h0010_2030 + 32'(i), $sformatf("phase reset %0d, COEF_S1", i));
      expect_read(REG_ID, OKAY, ID_VALUE, $sformatf("phase reset %0d, ID", i));
      axi_write_ex(REG_COEF_S2, 32'h0000_0100 * (i + 1), 4'hF, i, 1'b0, resp);
      if (resp != OKAY)
        fail($sformatf("phase reset %0d: COEF_S2 write with BREADY held gave %s", i, resp_name(resp)));
      axi_read_ex(REG_COEF_S2, i, 1'b0, value, resp);
      if (resp != OKAY || value != 32'h0000_0100 * (i + 1))
        fail($sformatf("phase reset %0d: COEF_S2 %08h with held ready", i, value));
    end
  endtask
