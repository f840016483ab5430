// ============================================================================
// msp_tb_axi.svh
// AXI4-Lite master aligned by s_axi_phase
// ============================================================================

  // --------------------------------------------------------------------------
  // Handshake record
  // --------------------------------------------------------------------------

  // Each entry is the core edge (the number of the cycle that it starts) at
  // which the last transfer on that channel took place.
  int aw_cycle = 0;
  int w_cycle  = 0;
  int b_cycle  = 0;
  int ar_cycle = 0;
  int r_cycle  = 0;

  int axi_timeout = 300;

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  // Waits for the next core edge that ends a cycle with s_axi_phase high,
  // which is a rising edge of clk_axi.
  task automatic axi_edge();
    int edges = 0;
    do begin
      @(posedge clk);
      edges++;
      if (edges > 5000) begin
        fail("s_axi_phase stays low, so the master finds no clk_axi edge");
        finish_bench();
      end
    end while (!phase_seen);
  endtask

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  // One process runs every write and one every read, so the handshake code
  // exists once and each access only posts its request. The simulator would
  // otherwise copy it into every call, which made a compile of most of an hour.
  bit          write_pending = 1'b0;
  logic [15:0] write_addr    = '0;
  logic [31:0] write_data    = '0;
  logic [3:0]  write_strb    = '0;
  int          write_hold    = 0;
  int          write_lead    = 0;
  bit          write_now     = 1'b0;
  logic [1:0]  write_resp    = '0;

  bit          read_pending  = 1'b0;
  logic [15:0] read_addr     = '0;
  int          read_hold     = 0;
  bit          read_now      = 1'b0;
  logic [31:0] read_data     = '0;
  logic [1:0]  read_resp     = '0;

  // b_hold keeps BREADY low for that many edges of a pending response. With
  // present_now set the request is driven at once, also while rst_n is low.
  // lead offers the address alone for that many clk_axi cycles before the
  // data, or the data alone when negative.
  initial begin
    forever begin
      bit          aw_done;
      bit          w_done;
      int          edges;
      int          held;
      logic [1:0]  held_resp;

      wait (write_pending);
      aw_done   = 1'b0;
      w_done    = 1'b0;
      edges     = 0;
      held      = 0;
      held_resp = 2'd0;

      if (!write_now) begin
        axi_edge();
        #(drive_delay);
      end
      s_axi_awaddr  = write_addr;
      s_axi_wdata   = write_data;
      s_axi_wstrb   = write_strb;
      s_axi_awvalid = (write_lead >= 0);
      s_axi_wvalid  = (write_lead <= 0);
      s_axi_bready  = (write_hold == 0);
      repeat ((write_lead < 0) ? -write_lead : write_lead) begin
        axi_edge();
        if (smp_awready || smp_bvalid)
          fail($sformatf("write to %04h taken with only the %s offered", write_addr,
                         (write_lead > 0) ? "address" : "data"));
      end
      if (write_lead != 0) begin
        #(drive_delay);
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
      end

      while (!(aw_done && w_done)) begin
        axi_edge();
        if (smp_bvalid)
          fail($sformatf("BVALID before the write to %04h was accepted", write_addr));
        if (s_axi_awvalid && smp_awready) begin
          aw_done  = 1'b1;
          aw_cycle = cycle;
        end
        if (s_axi_wvalid && smp_wready) begin
          w_done  = 1'b1;
          w_cycle = cycle;
        end
        #(drive_delay);
        if (aw_done)
          s_axi_awvalid = 1'b0;
        if (w_done)
          s_axi_wvalid = 1'b0;
        edges++;
        if (edges > axi_timeout) begin
          fail($sformatf("write to %04h not accepted (AW %b W %b) after %0d clk_axi edges",
                         write_addr, aw_done, w_done, edges));
          finish_bench();
        end
      end

      edges = 0;
      forever begin
        axi_edge();
        edges++;
        if (smp_bvalid && held == 0 && edges > 8)
          fail($sformatf("write response for %04h came %0d clk_axi cycles after the write was taken",
                         write_addr, edges));
        if (smp_bvalid) begin
          if (s_axi_bready) begin
            write_resp = smp_bresp;
            b_cycle    = cycle;
            break;
          end
          if (held == 0)
            held_resp = smp_bresp;
          else if (smp_bresp != held_resp)
            fail($sformatf("BRESP changed from %0d to %0d while BREADY was low", held_resp, smp_bresp));
          held++;
          if (held >= write_hold) begin
            #(drive_delay);
            s_axi_bready = 1'b1;
          end
        end else if (held > 0) begin
          fail("BVALID fell before BREADY rose");
        end
        if (edges > axi_timeout) begin
          fail($sformatf("no write response for %04h after %0d clk_axi edges", write_addr, edges));
          finish_bench();
        end
      end
      #(drive_delay);
      s_axi_bready  = 1'b0;
      write_pending = 1'b0;
    end
  end

  initial begin
    forever begin
      bit          ar_done;
      int          edges;
      int          held;
      logic [33:0] held_value;

      wait (read_pending);
      ar_done    = 1'b0;
      edges      = 0;
      held       = 0;
      held_value = '0;

      if (!read_now) begin
        axi_edge();
        #(drive_delay);
      end
      s_axi_araddr  = read_addr;
      s_axi_arvalid = 1'b1;
      s_axi_rready  = (read_hold == 0);

      while (!ar_done) begin
        axi_edge();
        if (smp_rvalid)
          fail($sformatf("RVALID before the read of %04h was accepted", read_addr));
        if (smp_arready) begin
          ar_done  = 1'b1;
          ar_cycle = cycle;
        end
        #(drive_delay);
        if (ar_done)
          s_axi_arvalid = 1'b0;
        edges++;
        if (edges > axi_timeout) begin
          fail($sformatf("read of %04h not accepted after %0d clk_axi edges", read_addr, edges));
          finish_bench();
        end
      end

      edges = 0;
      forever begin
        axi_edge();
        edges++;
        if (smp_rvalid && held == 0 && edges > 8)
          fail($sformatf("read data for %04h came %0d clk_axi cycles after the read was taken", read_addr, edges));
        if (smp_rvalid) begin
          if (s_axi_rready) begin
            read_data = smp_rdata;
            read_resp = smp_rresp;
            r_cycle   = cycle;
            break;
          end
          if (held == 0)
            held_value = {smp_rresp, smp_rdata};
          else if ({smp_rresp, smp_rdata} != held_value)
            fail($sformatf("R channel changed from %09h to %09h while RREADY was low",
                           held_value, {smp_rresp, smp_rdata}));
          held++;
          if (held >= read_hold) begin
            #(drive_delay);
            s_axi_rready = 1'b1;
          end
        end else if (held > 0) begin
          fail("RVALID fell before RREADY rose");
        end
        if (edges > axi_timeout) begin
          fail($sformatf("no read data for %04h after %0d clk_axi edges", read_addr, edges));
          finish_bench();
        end
      end
      #(drive_delay);
      s_axi_rready = 1'b0;
      if (read_resp != OKAY && read_data != 32'd0)
        fail($sformatf("read of %04h: RDATA %08h with RRESP %0d (must be 0)", read_addr, read_data, read_resp));
      read_pending = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  task automatic axi_write_ex(input logic [15:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input int b_hold,
                              input bit present_now, output logic [1:0] resp);
    wait (!write_pending);
    write_addr    = addr;
    write_data    = data;
    write_strb    = strb;
    write_hold    = b_hold;
    write_lead    = 0;
    write_now     = present_now;
    write_pending = 1'b1;
    wait (!write_pending);
    resp = write_resp;
  endtask

  task automatic axi_write_split(input logic [15:0] addr, input logic [31:0] data, input int lead,
                                 output logic [1:0] resp);
    wait (!write_pending);
    write_addr    = addr;
    write_data    = data;
    write_strb    = 4'hF;
    write_hold    = 0;
    write_lead    = lead;
    write_now     = 1'b0;
    write_pending = 1'b1;
    wait (!write_pending);
    resp = write_resp;
  endtask

  task automatic axi_read_ex(input logic [15:0] addr, input int r_hold, input bit present_now,
                             output logic [31:0] data, output logic [1:0] resp);
    wait (!read_pending);
    read_addr    = addr;
    read_hold    = r_hold;
    read_now     = present_now;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_data;
    resp = read_resp;
  endtask

  // --------------------------------------------------------------------------
  // Checked accesses
  // --------------------------------------------------------------------------

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY:    return "OKAY";
      2'd1:    return "EXOKAY";
      SLVERR:  return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] want, input string what);
    logic [1:0] resp;
    axi_write_ex(addr, data, strb, 0, 1'b0, resp);
    if (resp != want)
      fail($sformatf("%s: write %08h (WSTRB %h) to %04h gave %s, expected %s",
                     what, data, strb, addr, resp_name(resp), resp_name(want)));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [1:0] want, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read_ex(addr, 0, 1'b0, data, resp);
    if (resp != want)
      fail($sformatf("%s: read of %04h gave %s, expected %s", what, addr, resp_name(resp), resp_name(want)));
    else if (data != value)
      fail($sformatf("%s: read of %04h gave %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    expect_write(addr, data, 4'hF, OKAY, "register write");
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read_ex(addr, 0, 1'b0, data, resp);
    if (resp != OKAY)
      fail($sformatf("read of %04h gave %s, expected OKAY", addr, resp_name(resp)));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Polls STATUS until the bit reaches the value, and returns the cycle of the
  // read data that first showed it.
  task automatic wait_status(input int bit_index, input logic value, input int max_reads,
                             input string what, output int seen_cycle);
    logic [31:0] status;
    seen_cycle = -1;
    for (int i = 0; i < max_reads; i++) begin
      read_status(status);
      if (status[bit_index] == value) begin
        seen_cycle = r_cycle;
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %b after %0d reads (STATUS %08h)", what, bit_index, value, max_reads, status));
  endtask

  task automatic wait_idle(input string what);
    int seen;
    wait_status(ST_IDLE, 1'b1, 120, what, seen);
  endtask
