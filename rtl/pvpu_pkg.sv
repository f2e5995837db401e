package pvpu_pkg;

  // lane count per partition: 4 ships, 3 is kept for a derivative
  parameter int LANES = 4;
  parameter int PARTS = 4;
  parameter int CLUSTER_LANES = LANES * PARTS;

  // register file
  parameter int RF_DEPTH = 128;
  parameter int RF_AW = 7;
  parameter int RF_WORD = 64;
  parameter int ELEM_W = 32;

  // data widths
  parameter int DATA_W = 16;
  parameter int COEF_W = 12;
  parameter int ACC_W = 40;
  parameter int SUM_W = ACC_W + 2;
  parameter int TOTAL_W = ACC_W + 4;
  parameter int EXP_W = 6;
  parameter int EXP_MAX = ACC_W - 1;

  // coefficient store
  parameter int COEF_DEPTH = 256;
  parameter int COEF_AW = 8;

  // window operations
  typedef enum logic [1:0] {
    WIN_HOLD = 2'd0,
    WIN_ALIGNED = 2'd1,
    WIN_SLIDING = 2'd2,
    WIN_SHIFT = 2'd3
  } win_op_e;

  // accumulator operations
  typedef enum logic [1:0] {
    MAC_HOLD = 2'd0,
    MAC_START = 2'd1,
    MAC_ACCUMULATE = 2'd2,
    MAC_RESERVED = 2'd3
  } mac_op_e;

  // micro-op broadcast to each partition on bc_uop
  typedef struct packed {
    logic [1:0] rd_en;
    logic [RF_AW-1:0] rd_addr0;
    logic [RF_AW-1:0] rd_addr1;
    win_op_e win_op;
    logic win_swap;
    mac_op_e mac_op;
    logic dump;
    logic [LANES-1:0] lane_en;
    logic wr_en;
    logic wr_bank;
    logic [RF_AW-1:0] wr_addr;
    logic wr_src;
    logic [LANES-1:0] wr_lanes;
    logic [EXP_W-1:0] exp;
    logic rdo_en;
    logic rdo_bank;
  } uop_t;

  parameter int UOP_W = $bits(uop_t);

  // write data sources
  parameter logic WR_SRC_SAMPLE = 1'b0;
  parameter logic WR_SRC_SCALER = 1'b1;

endpackage
