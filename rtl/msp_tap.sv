// ============================================================================
// msp_tap.sv
// IEEE 1149.1 TAP with MBIST control and status
// ============================================================================

module msp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        rst_n,
  output logic        start_req,
  output logic [3:0]  start_group,
  input  logic        start_ack,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic        mbist_refused,
  input  logic [19:0] fail_map
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE          = 32'h34D5_3001;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_q;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic [23:0] status_capture;
  logic        tdo_q;
  logic        req_q;
  logic [3:0]  group_q;
  logic        core_running;
  logic        core_reset;
  logic        req_rst_n;
  logic        ack_sync;
  logic        done_sync;
  logic        busy_sync;
  logic        refused_sync;
  logic        update_start;

  // ==========================================================================
  // Core reset flag and core status
  // ==========================================================================

  msp_sync u_core_rst_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_running)
  );

  assign core_reset = ~core_running;

  msp_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (start_ack),
    .q     (ack_sync)
  );

  msp_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  msp_sync u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  msp_sync u_refused_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_refused),
    .q     (refused_sync)
  );

  // ==========================================================================
  // TAP controller
  // ==========================================================================

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
      ir_q       <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= IR_CAPTURE;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end

      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // Status fields read 0 while the core is in reset, and the fail map only
  // counts once the done flag has crossed.
  always_comb begin
    if (core_reset) begin
      status_capture = 24'h00_0008;
    end else begin
      status_capture = {done_sync ? fail_map : 20'h0_0000, 1'b0, busy_sync, refused_sync, done_sync};
    end
  end

  always_comb begin
    case (ir_q)
      IR_IDCODE:       dr_capture = IDCODE;
      IR_MBIST_CTRL:   dr_capture = {27'h0, group_q, req_q};
      IR_MBIST_STATUS: dr_capture = {8'h00, status_capture};
      default:         dr_capture = 32'h0;
    endcase
  end

  // Shift towards bit 0, with tdi entering at the top bit of the selected
  // register.
  always_comb begin
    case (ir_q)
      IR_IDCODE:       dr_shifted = {tdi, dr_q[31:1]};
      IR_MBIST_CTRL:   dr_shifted = {27'h0, tdi, dr_q[4:1]};
      IR_MBIST_STATUS: dr_shifted = {8'h00, tdi, dr_q[23:1]};
      default:         dr_shifted = {31'h0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // ==========================================================================
  // Start request
  // ==========================================================================

  assign update_start = (state_q == UPDATE_DR) && (ir_q == IR_MBIST_CTRL) && dr_q[0]
                        && !core_reset && !req_q && !ack_sync;

  // The request clears at once when either reset asserts.
  assign req_rst_n = trst_n & core_running;

  always_ff @(posedge tck or negedge req_rst_n) begin
    if (!req_rst_n) begin
      req_q <= 1'b0;
    end else if (update_start) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // The group select changes only with a new request, and trst_n leaves it:
  // the core may still take a request that trst_n has cleared in the TAP, and
  // then samples this register. The core reset clears it while no request
  // can be taken.
  always_ff @(posedge tck or negedge core_running) begin
    if (!core_running) begin
      group_q <= '0;
    end else if (update_start) begin
      group_q <= dr_q[4:1];
    end
  end

  assign start_req   = req_q;
  assign start_group = group_q;

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
