// ============================================================================
// msp_mbist.sv
// March C- sequencer for every SRAM
// ============================================================================

module msp_mbist
  import msp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // accepted start
  input  logic                             start,
  input  logic [3:0]                       group_sel,

  // SRAM groups
  output bist_drive_t                      bist,
  output logic [N_GROUPS-1:0]              bist_sel,
  input  logic [N_GROUPS-1:0][N_TABLES-1:0] fail,

  // status
  output logic                             busy,
  output logic                             done,
  output logic [N_SRAMS-1:0]               fail_map
);

  // Codes 1 to 6 are the march elements in order, so 4 and 5 run down the
  // addresses. The drain lasts five cycles, until the last compare has set
  // the fail bits in the groups.
  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] FIRST = 3'd1;
  localparam logic [2:0] LAST  = 3'd6;
  localparam logic [2:0] DRAIN = 3'd7;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [2:0]  element_q;
  logic [7:0]  count_q;
  logic        second_q;
  logic        single;
  logic        marching;
  logic        write_op;
  logic        down;
  logic        finish;
  logic        closing;
  logic [11:0] step;
  logic        running;

  // The middle four elements take a read and a write at each address, the
  // others one operation, so the step adds at the second or at the address.
  assign single   = (element_q == FIRST) | (element_q == LAST) | (element_q == DRAIN);
  assign marching = (element_q != IDLE) & (element_q != DRAIN);
  assign write_op = (element_q == FIRST) | second_q;
  assign down     = (element_q == 3'd4) | (element_q == 3'd5);
  assign finish   = (element_q == DRAIN) & count_q[2];
  assign closing  = (element_q == DRAIN) & count_q[0];
  assign step     = {element_q, count_q, second_q} + {10'd0, single, ~single};
  assign running  = element_q != IDLE;

  // element, address and pair step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_q <= IDLE;
      count_q   <= '0;
      second_q  <= 1'b0;
    end else if (start) begin
      element_q <= FIRST;
      count_q   <= '0;
      second_q  <= 1'b0;
    end else if (finish) begin
      element_q <= IDLE;
    end else if (running) begin
      {element_q, count_q, second_q} <= step;
    end
  end

  // ==========================================================================
  // BIST enable
  // ==========================================================================

  logic core_up_q;
  logic enable_q;

  // The enable has no reset of its own. This flag clears it at the first edge
  // after a core reset asserts and the group copy follows at the second, so
  // the memory enables are already low in the cycle before the change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  // The enable falls in the second drain cycle, which leaves the SRAMs a
  // quiet cycle after the last operation.
  always_ff @(posedge clk) begin
    if (!core_up_q) begin
      enable_q <= 1'b0;
    end else if (start) begin
      enable_q <= 1'b1;
    end else if (closing) begin
      enable_q <= 1'b0;
    end
  end

  // The group select holds through a reset for the same reason. Bits of
  // groups that are not built are ignored, so a select with none of the
  // existing groups takes them all.
  logic [N_GROUPS-1:0] select_q;
  logic                select_all;

  assign select_all = group_sel[N_GROUPS-1:0] == '0;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int g = 0; g < N_GROUPS; g++) begin
        select_q[g] <= select_all | group_sel[g];
      end
    end
  end

  // ==========================================================================
  // Drive
  // ==========================================================================

  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic       din_q;
  logic [1:0] compare_q;
  logic [1:0] expect_q;
  logic       clear_q;

  // enables and compare flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q     <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
      compare_q <= '0;
      clear_q   <= 1'b0;
    end else begin
      men_q     <= marching;
      wen_q     <= write_op;
      ren_q     <= marching & ~write_op;
      compare_q <= {compare_q[0], ren_q};
      clear_q   <= start;
    end
  end

  // The second and fourth elements write ones, the others zeros. A read
  // expects the complement of its element's write data.
  always_ff @(posedge clk) begin
    addr_q   <= count_q ^ {8{down}};
    din_q    <= ~element_q[0];
    expect_q <= {expect_q[0], ~din_q};
  end

  // The compare leaves two cycles after its address, because the read data
  // reaches the capture register two cycles after the address reaches the SRAM.
  assign bist.bist_en     = enable_q;
  assign bist.men         = men_q;
  assign bist.wen         = wen_q;
  assign bist.ren         = ren_q;
  assign bist.addr        = addr_q;
  assign bist.din         = {32{din_q}};
  assign bist.compare     = compare_q[1];
  assign bist.expect_data = {32{expect_q[1]}};
  assign bist.clear_fail  = clear_q;
  assign bist_sel         = select_q;

  // ==========================================================================
  // Status
  // ==========================================================================

  logic done_q;
  logic busy_q;

  // Busy leaves as a register because the TAP synchronizes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (finish) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (start) begin
      done_q <= 1'b0;
    end else if (finish) begin
      done_q <= 1'b1;
    end
  end

  // The map reads zero until done, so that a start clears it at once.
  assign busy     = busy_q;
  assign done     = done_q;
  assign fail_map = {N_SRAMS{done_q}} & fail;

endmodule
