// ============================================================================
// msp_tb_link.svh
// Case files, station link driver and muon checker
// ============================================================================

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  // The bench runs from the project root and reads the cases of the patched
  // copy that it was built from.
  localparam string CASE_DIR = "tests/cases/";

  localparam int MAX_LINES  = 32768;
  localparam int MAX_EXPECT = 8192;
  localparam int MAX_WRITES = 8192;

  localparam logic [47:0]  WRITE_END  = 48'hFFFF_FFFF_FFFF;
  localparam logic [191:0] EXPECT_END = {192{1'b1}};

  logic [259:0] stream_mem   [MAX_LINES];
  logic [191:0] expect_mem   [MAX_EXPECT];
  logic [191:0] expect_q_mem [MAX_EXPECT];
  logic [47:0]  config_mem   [MAX_WRITES];
  logic [47:0]  tables_mem   [MAX_WRITES];
  logic [31:0]  info_mem     [16];

  string       case_name       = "";
  int          stream_length   = 0;
  int          lead_in         = 0;
  int          expect_count    = 0;
  int          config_count    = 0;
  int          tables_count    = 0;
  int          phase_moves     = 0;
  logic [31:0] info_link_err   = '0;
  logic [31:0] info_crossings  = '0;
  logic [31:0] info_err_cnt [4];
  logic [3:0]  case_link_mask  = '0;
  bit          qual_case       = 1'b0;
  logic [3:0]  qual_case_value = '0;

  // Table contents as the case loads them, for read-back after MBIST
  logic [31:0] table_image [GROUPS][5][256];
  bit          table_written [GROUPS][5][256];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    last_marker;
    case_name = name;
    dir = {CASE_DIR, name, "/"};
    foreach (info_mem[i])
      info_mem[i] = '1;
    config_mem[0] = WRITE_END;
    tables_mem[0] = WRITE_END;
    expect_mem[0] = EXPECT_END;
    foreach (stream_mem[i])
      stream_mem[i] = '0;

    if (!file_exists({dir, "info.mem"}) || !file_exists({dir, "stream.mem"}) ||
        !file_exists({dir, "expect.mem"}) || !file_exists({dir, "config.mem"}) ||
        !file_exists({dir, "tables.mem"})) begin
      fail($sformatf("case %s: files missing in %s", name, dir));
      finish_bench();
    end
    $readmemh({dir, "info.mem"}, info_mem);
    $readmemh({dir, "config.mem"}, config_mem);
    $readmemh({dir, "tables.mem"}, tables_mem);
    $readmemh({dir, "expect.mem"}, expect_mem);
    $readmemh({dir, "stream.mem"}, stream_mem);

    stream_length  = int'(info_mem[0]);
    lead_in        = int'(info_mem[1]);
    expect_count   = int'(info_mem[2]);
    info_link_err  = info_mem[3];
    for (int n = 0; n < 4; n++)
      info_err_cnt[n] = info_mem[4 + n];
    info_crossings = info_mem[8];
    phase_moves    = int'(info_mem[10]);

    // second expectation, with QUAL_MIN at the value of info.mem line 11
    qual_case = 1'b0;
    if (info_mem[11] != '1) begin
      if (!file_exists({dir, "expect_q.mem"}) || info_mem[11] > 32'd15) begin
        fail($sformatf("case %s: QUAL_MIN %0d named in info.mem without its expect_q.mem", name, info_mem[11]));
        finish_bench();
      end
      expect_q_mem[0] = EXPECT_END;
      $readmemh({dir, "expect_q.mem"}, expect_q_mem);
      qual_case       = 1'b1;
      qual_case_value = info_mem[11][3:0];
    end

    if (stream_length <= 0 || stream_length > MAX_LINES || expect_count > MAX_EXPECT - 1 || lead_in < 1) begin
      fail($sformatf("case %s: info.mem out of range (length %0d, lead-in %0d, entries %0d)",
                     name, stream_length, lead_in, expect_count));
      finish_bench();
    end
    if (int'(info_mem[9]) != LATENCY)
      fail($sformatf("case %s: info.mem gives latency %0d", name, info_mem[9]));
    if (expect_mem[expect_count] != EXPECT_END)
      fail($sformatf("case %s: expect.mem has no sentinel after %0d entries", name, expect_count));

    config_count = 0;
    while (config_count < MAX_WRITES && config_mem[config_count] != WRITE_END)
      config_count++;
    tables_count = 0;
    while (tables_count < MAX_WRITES && tables_mem[tables_count] != WRITE_END)
      tables_count++;

    case_link_mask = '0;
    for (int i = 0; i < config_count; i++)
      if (config_mem[i][47:32] == REG_LINK_MASK)
        case_link_mask = config_mem[i][3:0];

    foreach (table_written[g, t, w])
      table_written[g][t][w] = 1'b0;
    for (int i = 0; i < tables_count; i++)
      note_table_write(config_tables_address(i), tables_mem[i][31:0]);

    last_marker = -1;
    for (int line = 0; line < stream_length; line++)
      if (marker_majority(stream_mem[line][259:256]))
        last_marker = line;
    if (last_marker < 0) begin
      leadout_offset = stream_length;
      leadout_number = 12'd0;
    end else begin
      leadout_offset = last_marker + 4 * ((stream_length - last_marker + 3) / 4);
      leadout_number = reference_number(stream_mem[last_marker]) + 12'd1;
    end

    note($sformatf("case %s: %0d lines, %0d lead-in, %0d crossings, %0d config and %0d table writes, mask %04b",
                   name, stream_length, lead_in, expect_count, config_count, tables_count, case_link_mask));
  endtask

  function automatic logic [15:0] config_tables_address(int i);
    return tables_mem[i][47:32];
  endfunction

  function automatic void note_table_write(logic [15:0] addr, logic [31:0] data);
    int group;
    int table_index;
    int word;
    group       = int'(addr[15:13]) - 1;
    table_index = int'(addr[12:10]);
    word        = int'(addr[9:2]);
    if (table_index > 4)
      return;
    for (int g = 0; g < GROUPS; g++)
      if (addr[15:13] == 3'd7 || g == group) begin
        table_image[g][table_index][word]   = data;
        table_written[g][table_index][word] = 1'b1;
      end
  endfunction

  function automatic bit marker_majority(logic [3:0] frames);
    int unmasked = 0;
    int marked   = 0;
    for (int n = 0; n < 4; n++)
      if (!case_link_mask[n]) begin
        unmasked++;
        if (frames[n])
          marked++;
      end
    return unmasked > 0 && 2 * marked > unmasked;
  endfunction

  function automatic logic [11:0] reference_number(logic [259:0] line);
    for (int n = 0; n < 4; n++)
      if (!case_link_mask[n])
        return line[64 * n +: 12];
    return line[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Station link driver
  // --------------------------------------------------------------------------

  // After the case stream the driver sends empty, error-free frames that
  // continue its frame phase, so the crossings accepted before RUN clears
  // count no errors. leadout_stop ends them at the next frame boundary.
  localparam int LINK_IDLE    = 0;
  localparam int LINK_STREAM  = 1;
  localparam int LINK_LEADOUT = 2;

  int          link_mode      = LINK_IDLE;
  int          stream_base    = 0;
  int          leadout_offset = 0;
  logic [11:0] leadout_number = '0;
  bit          leadout_stop   = 1'b0;
  bit          stream_ended   = 1'b0;

  function automatic logic [63:0] empty_beat(int link, int beat, logic [11:0] number);
    logic [31:0] header;
    logic [31:0] trailer;
    header  = {4'hC, 2'(link), 3'd0, 11'd0, number};
    trailer = {4'hE, 2'(link), 14'd0, number};
    case (beat)
      0:       return {32'd0, header};
      3:       return {trailer, 32'd0};
      default: return 64'd0;
    endcase
  endfunction

  task automatic drive_line(logic [259:0] line);
    st1_data  = line[63:0];
    st2_data  = line[127:64];
    st3_data  = line[191:128];
    st4_data  = line[255:192];
    st1_frame = line[256];
    st2_frame = line[257];
    st3_frame = line[258];
    st4_frame = line[259];
  endtask

  function automatic logic [259:0] empty_line(int beat, logic [11:0] number);
    logic [259:0] line;
    for (int n = 0; n < 4; n++)
      line[64 * n +: 64] = empty_beat(n, beat, number);
    line[259:256] = (beat == 0) ? 4'hF : 4'h0;
    return line;
  endfunction

  initial begin
    forever begin
      int line;
      int offset;
      @(posedge clk);
      #(drive_delay);
      line = cycle - stream_base;
      if (link_mode == LINK_STREAM) begin
        if (line < 0) begin
          drive_line('0);
        end else if (line < stream_length) begin
          drive_line(stream_mem[line]);
        end else begin
          stream_ended = 1'b1;
          link_mode = LINK_LEADOUT;
        end
      end
      if (link_mode == LINK_LEADOUT) begin
        offset = line - leadout_offset;
        if (offset < 0) begin
          drive_line('0);
        end else if (offset % 4 == 0 && leadout_stop) begin
          link_mode = LINK_IDLE;
        end else begin
          drive_line(empty_line(offset % 4, leadout_number + 12'(offset / 4)));
        end
      end
      if (link_mode == LINK_IDLE)
        drive_line('0);
    end
  end

  // --------------------------------------------------------------------------
  // Built streams
  // --------------------------------------------------------------------------

  localparam int FAULT_MARKER   = 0;
  localparam int FAULT_HEADER   = 1;
  localparam int FAULT_TRAILER  = 2;
  localparam int FAULT_CROSSING = 3;

  // Empty frames, one every four lines from line 0, which the lead-out
  // continues in the same phase.
  function automatic void build_empty_stream(int frames);
    for (int f = 0; f < frames; f++)
      for (int beat = 0; beat < 4; beat++)
        stream_mem[4 * f + beat] = empty_line(beat, 12'(f));
    stream_length  = 4 * frames;
    leadout_offset = stream_length;
    leadout_number = 12'(frames);
  endfunction

  // Makes the frame that starts at the line fail one check on one link
  // (0 to 3), and no earlier check.
  function automatic void add_fault(int line, int link, int check);
    case (check)
      FAULT_MARKER:   stream_mem[line][256 + link] = 1'b0;
      FAULT_HEADER:   stream_mem[line][64 * link + 28 +: 4] = 4'hD;
      FAULT_TRAILER:  stream_mem[line + 3][64 * link + 60 +: 4] = 4'hA;
      FAULT_CROSSING: begin
        stream_mem[line][64 * link +: 12]          = stream_mem[line][64 * link +: 12] + 12'd1;
        stream_mem[line + 3][64 * link + 32 +: 12] = stream_mem[line + 3][64 * link + 32 +: 12] + 12'd1;
      end
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Minimum quality
  // --------------------------------------------------------------------------

  // The sort compares QUAL_MIN at the edge QUAL_COMPARE_EDGE edges after the
  // one that samples beat 0. A write that takes effect at least one edge
  // before it applies to the crossing.
  localparam int QUAL_COMPARE_EDGE = 21;
  localparam int MAX_QUAL_WRITES   = 64;

  localparam int SEEN_NONE     = -1;
  localparam int SEEN_PLAIN    = 0;
  localparam int SEEN_FILTERED = 1;
  localparam int SEEN_EITHER   = 2;
  localparam int SEEN_NEITHER  = 3;

  bit         qual_sweep       = 1'b0;
  logic [3:0] qual_low_value   = '0;
  logic [3:0] qual_start_value = '0;
  int         qual_writes      = 0;
  int         qual_write_edge  [MAX_QUAL_WRITES];
  logic [3:0] qual_write_value [MAX_QUAL_WRITES];
  int         qual_seen        [MAX_EXPECT];
  int         qual_neither     = 0;

  // value that the rule gives the crossing whose beat 0 is sampled at the edge
  function automatic logic [3:0] qual_rule_value(int sample_edge);
    logic [3:0] value;
    value = qual_start_value;
    for (int i = 0; i < qual_writes; i++)
      if (qual_write_edge[i] <= sample_edge + QUAL_COMPARE_EDGE - 1)
        value = qual_write_value[i];
    return value;
  endfunction

  function automatic string qual_seen_name(int seen);
    case (seen)
      SEEN_PLAIN:    return $sformatf("%0d", qual_low_value);
      SEEN_FILTERED: return $sformatf("%0d", qual_case_value);
      SEEN_EITHER:   return "any";
      SEEN_NEITHER:  return "mix";
      default:       return "-";
    endcase
  endfunction

  // The case's two expectations differ in every crossing after the lead-in,
  // and outside the A/B/C crossings at least two words fall below the limit,
  // so a crossing that mixed the two values matches neither.
  function automatic void check_qual_words(int index, int start, logic [3:0][31:0] words);
    logic [3:0] rule;
    bit         as_plain;
    bit         as_filtered;

    rule        = qual_rule_value(stream_base + start + 1);
    as_plain    = words == expect_mem[index][127:0];
    as_filtered = words == expect_q_mem[index][127:0];
    if (as_plain && as_filtered)
      qual_seen[index] = SEEN_EITHER;
    else if (as_plain)
      qual_seen[index] = SEEN_PLAIN;
    else if (as_filtered)
      qual_seen[index] = SEEN_FILTERED;
    else
      qual_seen[index] = SEEN_NEITHER;

    if (expect_q_mem[index][191:160] != expect_mem[index][191:160]) begin
      fail($sformatf("crossing %0d: expect.mem and expect_q.mem disagree on its start", index));
    end else if (rule > 4'd1 && rule != qual_case_value) begin
      fail($sformatf("crossing %0d (stream cycle %0d): the case has no words for QUAL_MIN %0d",
                     index, start, rule));
    end else if (qual_seen[index] == SEEN_NEITHER) begin
      qual_neither++;
      fail($sformatf("crossing %0d (stream cycle %0d): words %08h %08h %08h %08h match neither QUAL_MIN 0 nor %0d, the rule gives %0d",
                     index, start, words[0], words[1], words[2], words[3], qual_case_value, rule));
    end else if ((rule <= 4'd1) ? !as_plain : !as_filtered) begin
      fail($sformatf("crossing %0d (stream cycle %0d) used QUAL_MIN %s, the rule gives %0d",
                     index, start, qual_seen_name(qual_seen[index]), rule));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Muon checker
  // --------------------------------------------------------------------------

  localparam int CHECK_NONE = 0;
  localparam int CHECK_CASE = 1;
  localparam int CHECK_NULL = 2;

  int check_mode      = CHECK_NONE;
  int expect_next     = -1;
  int expect_skipped  = 0;
  int leadout_groups  = 0;
  int last_crossing_start = -1;

  // With allow_gap set, crossings of the case may be missing in one run of
  // consecutive crossings, where RUN was clear.
  bit allow_gap      = 1'b0;
  int gap_crossings  = 0;
  int gap_count      = 0;

  int session_first  = 0;
  int session_last   = 0;
  int session_groups = 0;
  int session_previous = 0;

  function automatic void session_begin();
    session_groups = 0;
  endfunction

  function automatic void session_end();
    real per_crossing;
    if (session_groups >= 8) begin
      per_crossing = real'(session_last - session_first) / real'(session_groups - 1);
      if (per_crossing > max_cycles_per_crossing)
        max_cycles_per_crossing = per_crossing;
      sustained = 1'b1;
    end
    session_groups = 0;
  endfunction

  // Pauses that the case itself makes (a phase move, or RUN cleared and set
  // again) end one measured stretch and start the next, so only crossings
  // that the block drops raise the figure.
  function automatic void session_split(int first_cycle);
    session_last = session_previous;
    session_groups--;
    session_end();
    session_first  = first_cycle;
    session_last   = first_cycle;
    session_groups = 1;
  endfunction

  function automatic void record_latency(int first_cycle, int start_cycle);
    int latency;
    latency = first_cycle + 3 - start_cycle;
    if (latency > max_latency)
      max_latency = latency;
  endfunction

  function automatic int find_entry(int start);
    int best = -1;
    for (int i = 0; i < expect_count; i++)
      if (int'(expect_mem[i][191:160]) <= start)
        best = i;
    return best;
  endfunction

  function automatic void check_group(int first_cycle, logic [3:0][31:0] words);
    logic [191:0] entry;
    int           start;
    int           want;

    if (session_groups == 0)
      session_first = first_cycle;
    session_previous = session_last;
    session_last = first_cycle;
    session_groups++;

    case (check_mode)

      CHECK_NONE:
        fail($sformatf("muon words from cycle %0d while no crossing is expected (%08h %08h %08h %08h)",
                       first_cycle, words[0], words[1], words[2], words[3]));

      CHECK_NULL: begin
        for (int k = 0; k < 4; k++)
          if (words[k] != NULL_WORD)
            fail($sformatf("crossing with empty links, cycle %0d word %0d: got %08h expected %08h",
                           first_cycle, k, words[k], NULL_WORD));
      end

      CHECK_CASE: begin
        if (expect_next < 0) begin
          start = first_cycle - 25 - stream_base;
          expect_next = find_entry(start);
          if (expect_next < 0 || int'(expect_mem[expect_next][191:160]) != start)
            fail($sformatf("first muon word in cycle %0d: no crossing starts in stream cycle %0d (latency is not %0d)",
                           first_cycle, start, LATENCY));
          if (expect_next < 0)
            expect_next = 0;
          if (expect_next >= lead_in)
            fail($sformatf("first accepted crossing is case crossing %0d, after the %0d lead-in crossings",
                           expect_next, lead_in));
          expect_skipped = expect_next;
        end

        if (allow_gap && expect_next < expect_count &&
            first_cycle > stream_base + int'(expect_mem[expect_next][191:160]) + 25) begin
          int skip;
          skip = expect_next;
          while (skip < expect_count && stream_base + int'(expect_mem[skip][191:160]) + 25 < first_cycle)
            skip++;
          if (skip < expect_count && stream_base + int'(expect_mem[skip][191:160]) + 25 == first_cycle) begin
            gap_crossings += skip - expect_next;
            gap_count++;
            expect_next = skip;
            session_split(first_cycle);
          end
        end

        if (expect_next < expect_count) begin
          entry = expect_mem[expect_next];
          start = int'(entry[191:160]);
          want  = stream_base + start + 25;
          last_crossing_start = stream_base + start;
          if (first_cycle != want)
            fail($sformatf("crossing %0d (stream cycle %0d): first word in cycle %0d, expected cycle %0d",
                           expect_next, start, first_cycle, want));
          record_latency(first_cycle, stream_base + start);
          if (entry[144] && expect_next > expect_skipped)
            session_split(first_cycle);
          if (qual_sweep)
            check_qual_words(expect_next, start, words);
          else
            for (int k = 0; k < 4; k++)
              if (words[k] != entry[32 * k +: 32])
                fail($sformatf("crossing %0d (stream cycle %0d) word %0d: got %08h expected %08h",
                               expect_next, start, k, words[k], entry[32 * k +: 32]));
          expect_next++;
        end else begin
          start = first_cycle - 25 - stream_base - leadout_offset;
          if (start < 0 || start % 4 != 0)
            fail($sformatf("crossing after the case in cycle %0d is not aligned to the empty frames", first_cycle));
          last_crossing_start = first_cycle - 25;
          for (int k = 0; k < 4; k++)
            if (words[k] != NULL_WORD)
              fail($sformatf("empty crossing after the case, cycle %0d word %0d: got %08h expected %08h",
                             first_cycle, k, words[k], NULL_WORD));
          leadout_groups++;
        end
      end

      default: ;
    endcase
  endfunction
