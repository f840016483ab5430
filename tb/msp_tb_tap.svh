// ============================================================================
// msp_tb_tap.svh
// JTAG master for the TAP and MBIST
// ============================================================================

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  localparam int MS_DONE       = 0;
  localparam int MS_REFUSED    = 1;
  localparam int MS_BUSY       = 2;

  logic [3:0] tap_ir_current = IR_IDCODE;
  bit         tap_in_reset_state = 1'b1;

  event tap_update_dr;
  event tap_shift_dr;
  int   tap_update_cycle = 0;

  // --------------------------------------------------------------------------
  // One tck cycle
  // --------------------------------------------------------------------------

  // TMS and TDI change after the falling edge, and TDO, which the TAP changes
  // on the falling edge, is taken at the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, input bit update_edge,
                          output logic tdo_value);
    @(negedge tck);
    if (update_edge) begin
      tap_update_cycle = cycle;
      -> tap_update_dr;
    end
    #(drive_delay);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count)
      tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_in_reset_state = 1'b0;
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5)
      tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_ir_current = IR_IDCODE;
    tap_idle(1);
  endtask

  // --------------------------------------------------------------------------
  // Scans from Run-Test/Idle back to Run-Test/Idle
  // --------------------------------------------------------------------------

  // One process runs every scan, for the same reason as the AXI engines.
  bit          scan_pending = 1'b0;
  bit          scan_ir      = 1'b0;
  int          scan_length  = 0;
  logic [31:0] scan_in_bits = '0;
  logic [31:0] scan_out_bits = '0;

  initial begin
    forever begin
      logic out;
      wait (scan_pending);
      scan_out_bits = '0;
      if (tap_in_reset_state)
        tap_idle(1);
      tap_step(1'b1, 1'b0, 1'b0, out);
      if (scan_ir)
        tap_step(1'b1, 1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, 1'b0, out);
      for (int i = 0; i < scan_length; i++) begin
        if (!scan_ir)
          -> tap_shift_dr;
        tap_step(i == scan_length - 1, scan_in_bits[i], 1'b0, out);
        scan_out_bits[i] = out;
      end
      tap_step(1'b1, 1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, !scan_ir, out);
      if (scan_ir)
        tap_ir_current = scan_in_bits[3:0];
      scan_pending = 1'b0;
    end
  end

  task automatic tap_ir_scan(input logic [3:0] code, output logic [3:0] captured);
    wait (!scan_pending);
    scan_ir      = 1'b1;
    scan_length  = 4;
    scan_in_bits = {28'd0, code};
    scan_pending = 1'b1;
    wait (!scan_pending);
    captured = scan_out_bits[3:0];
  endtask

  task automatic tap_dr_scan(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    wait (!scan_pending);
    scan_ir      = 1'b0;
    scan_length  = length;
    scan_in_bits = data_in;
    scan_pending = 1'b1;
    wait (!scan_pending);
    data_out = scan_out_bits;
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    if (tap_ir_current == code && !tap_in_reset_state)
      return;
    tap_ir_scan(code, captured);
    if (captured != IR_CAPTURE)
      fail($sformatf("Capture-IR gave %04b, expected %04b", captured, IR_CAPTURE));
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic tap_read_idcode(input string what);
    logic [31:0] value;
    tap_select(IR_IDCODE);
    tap_dr_scan(32, 32'h0, value);
    if (value != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, value, IDCODE_VALUE));
  endtask

  task automatic mbist_status_scan(output logic [23:0] status);
    logic [31:0] value;
    tap_select(IR_MBIST_STATUS);
    tap_dr_scan(24, 32'h0, value);
    status = value[23:0];
  endtask

  // START in bit 0 and GROUP_SELECT in bits 4:1; returns the captured value.
  task automatic mbist_ctrl_scan(input logic [4:0] value, output logic [4:0] captured);
    logic [31:0] out;
    tap_select(IR_MBIST_CTRL);
    tap_dr_scan(5, {27'd0, value}, out);
    captured = out[4:0];
  endtask

  task automatic mbist_start(input logic [3:0] groups);
    logic [4:0] captured;
    mbist_ctrl_scan({groups, 1'b1}, captured);
  endtask

  // --------------------------------------------------------------------------
  // Test reset
  // --------------------------------------------------------------------------

  // Toggles TMS while trst_n is low, which would move a TAP that followed it
  // out of Test-Logic-Reset, and presents TMS low for the first edge after
  // the release, so the next scan starts in the first tck cycle out of reset.
  // With the core reset as well, rst_n is held for its own minimum length.
  task automatic tap_trst_pulse(input real length_ns, input bit with_core_reset);
    real  release_time;
    logic level;
    @(negedge tck);
    #(7.0);
    trst_n = 1'b0;
    if (with_core_reset)
      assert_core_reset();
    tms = 1'b0;
    level = 1'b1;
    tap_ir_current = IR_IDCODE;
    tap_in_reset_state = 1'b1;
    release_time = $realtime + length_ns;
    fork
      begin
        #(length_ns);
        trst_n = 1'b1;
      end
      begin
        if (with_core_reset) begin
          #(4.0 * clk_period);
          release_core_reset();
        end
      end
      begin
        forever begin
          @(negedge tck);
          #(drive_delay);
          if ($realtime - drive_delay + tck_period < release_time) begin
            tms = level;
            level = ~level;
          end else begin
            tms = 1'b0;
            break;
          end
        end
      end
    join
    @(posedge tck);
    tap_in_reset_state = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // TAP state as the pins drive it
  // --------------------------------------------------------------------------

  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  int tap_state = TAP_RESET;

  function automatic int tap_next(int state, logic mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_state <= TAP_RESET;
    else
      tap_state <= tap_next(tap_state, tms);
  end

  // TDO is checked after each falling edge, where it changes.
  always @(negedge tck) begin
    #(2.0);
    if (judging) begin
      if (!trst_n && tdo)
        fail("tdo high while trst_n is low");
      else if (trst_n && tdo && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR)
        fail($sformatf("tdo high outside Shift-DR and Shift-IR (TAP state %0d)", tap_state));
    end
  end
