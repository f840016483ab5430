// ============================================================================
// msp_pkg.sv
// Sizes, field types and unit interfaces
// ============================================================================

package msp_pkg;

  // sizing
  parameter int N_UNITS      = 12;
  parameter int N_GROUPS     = N_UNITS / 4;
  parameter int N_TABLES     = 5;
  parameter int N_SRAMS      = N_GROUPS * N_TABLES;
  parameter int N_LINKS      = 4;
  parameter int N_SEGS       = 6;
  parameter int MAX_GROUPS   = 4;

  // segment word
  typedef struct packed {
    logic              valid;
    logic [3:0]        quality;
    logic [6:0]        eta;
    logic signed [7:0] bend;
    logic [11:0]       phi;
  } segment_t;

  typedef segment_t [N_SEGS-1:0] station_t;

  // seed given to one unit, station 0 to 2 for stations 1 to 3
  typedef struct packed {
    logic       valid;
    logic [1:0] station;
    logic [2:0] index;
    segment_t   seg;
  } seed_t;

  // segment index used in one station, 7 for none
  parameter logic [2:0] NO_SEGMENT = 3'd7;

  // candidate from one unit
  typedef struct packed {
    logic                 valid;
    logic [8:0]           pt;
    logic                 charge;
    logic [3:0]           quality;
    logic [9:0]           phi;
    logic [6:0]           eta;
    logic [3:0][2:0]      seg_id;
  } candidate_t;

  // configuration from the registers
  typedef struct packed {
    logic [2:0][2:0][7:0] coef;
    logic [6:0]           eta_win1;
    logic [6:0]           eta_win0;
    logic [2:0][63:0]     seed_en;
    logic [3:0]           link_mask;
    logic [3:0]           qual_min;
  } config_t;

  // table access from the register block, core clock
  typedef struct packed {
    logic        req;
    logic        write;
    logic        broadcast;
    logic [1:0]  group;
    logic [2:0]  table_sel;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] bm;
  } table_req_t;

  // BIST port drive, common to every SRAM of a group
  typedef struct packed {
    logic        bist_en;
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [31:0] din;
    logic        compare;
    logic [31:0] expect_data;
    logic        clear_fail;
  } bist_drive_t;

endpackage
