// ============================================================================
// msp_link_rx.sv
// Station link pin registers, frame assembly and checks
// ============================================================================

module msp_link_rx
  import msp_pkg::*;
#(
  parameter int LINK = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] st_data,
  input  logic        st_frame,
  input  logic [1:0]  phase,
  input  logic        accepted,
  input  logic        masked,
  output logic        marker,
  output station_t    segs,
  output logic        err_marker,
  output logic        err_header,
  output logic        err_trailer,
  output logic [11:0] xnum,
  output logic        ok
);

  localparam logic [3:0] HEADER_CODE  = 4'hC;
  localparam logic [3:0] TRAILER_CODE = 4'hE;
  localparam logic [1:0] STATION      = 2'(LINK - 1);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic [63:0] data_q;
  logic        frame_q;

  always_ff @(posedge clk) begin
    data_q <= st_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= 1'b0;
    end else begin
      frame_q <= st_frame;
    end
  end

  assign marker = frame_q;

  // ==========================================================================
  // Frame assembly
  // ==========================================================================

  logic [31:0] header_word;
  logic [31:0] trailer_word;

  assign header_word  = data_q[31:0];
  assign trailer_word = data_q[63:32];

  logic header_bad;

  assign header_bad = (header_word[31:28] != HEADER_CODE)
                    | (header_word[27:26] != STATION)
                    | (header_word[25:23] > 3'd6)
                    | (header_word[22:12] != '0);

  // crossing state, taken in the phase 0 cycle
  logic        active_q;
  logic        marker_bad_q;
  logic        header_bad_q;
  logic [2:0]  count_q;
  logic [11:0] header_xnum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      marker_bad_q <= 1'b0;
      header_bad_q <= 1'b0;
    end else if (phase == 2'd0) begin
      active_q     <= accepted & ~masked;
      marker_bad_q <= ~frame_q;
      header_bad_q <= header_bad;
    end else if (frame_q) begin
      marker_bad_q <= 1'b1;
    end
  end

  // segments 0 to 4 wait for beat 3
  segment_t seg_q [N_SEGS-1];

  always_ff @(posedge clk) begin
    if (phase == 2'd0 && accepted && !masked) begin
      count_q       <= header_word[25:23];
      header_xnum_q <= header_word[11:0];
      seg_q[0]      <= data_q[63:32];
    end
    if (phase == 2'd1 && active_q) begin
      seg_q[1] <= data_q[31:0];
      seg_q[2] <= data_q[63:32];
    end
    if (phase == 2'd2 && active_q) begin
      seg_q[3] <= data_q[31:0];
      seg_q[4] <= data_q[63:32];
    end
  end

  // ==========================================================================
  // Checks on beat 3
  // ==========================================================================

  logic trailer_bad;

  assign trailer_bad = (trailer_word[31:28] != TRAILER_CODE)
                     | (trailer_word[27:26] != STATION)
                     | (trailer_word[25:12] != '0)
                     | (trailer_word[11:0] != header_xnum_q);

  logic              marker_fail;
  logic              header_fail;
  logic              trailer_fail;
  logic              pass;
  segment_t          frame_seg [N_SEGS];
  logic [N_SEGS-1:0] seg_keep;

  always_comb begin
    marker_fail  = active_q & (marker_bad_q | frame_q);
    header_fail  = active_q & ~marker_fail & header_bad_q;
    trailer_fail = active_q & ~marker_fail & ~header_bad_q & trailer_bad;
    pass         = active_q & ~marker_fail & ~header_bad_q & ~trailer_bad;
    for (int i = 0; i < N_SEGS - 1; i++) begin
      frame_seg[i] = seg_q[i];
    end
    frame_seg[N_SEGS-1] = data_q[31:0];
    for (int i = 0; i < N_SEGS; i++) begin
      seg_keep[i] = pass & frame_seg[i].valid & (3'(i) < count_q);
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic [N_SEGS-1:0] seg_valid_q;
  logic [30:0]       seg_data_q [N_SEGS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid_q <= '0;
      err_marker  <= 1'b0;
      err_header  <= 1'b0;
      err_trailer <= 1'b0;
      ok          <= 1'b0;
    end else if (phase == 2'd3) begin
      seg_valid_q <= seg_keep;
      err_marker  <= marker_fail;
      err_header  <= header_fail;
      err_trailer <= trailer_fail;
      ok          <= pass;
    end
  end

  // segments that are not kept are all zero
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      xnum <= active_q ? header_xnum_q : '0;
      for (int i = 0; i < N_SEGS; i++) begin
        seg_data_q[i] <= seg_keep[i] ? frame_seg[i][30:0] : '0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N_SEGS; i++) begin
      segs[i] = {seg_valid_q[i], seg_data_q[i]};
    end
  end

endmodule
