package rtu_pkg;

  // sizing
  localparam int STACK_DEPTH = 8;
  localparam int LANES = 4;
  localparam int SLOTS = 64;
  localparam int CHILDREN = 6;
  localparam int LEVELS = 64;

  // field widths
  localparam int TAG_W = 8;
  localparam int LANE_W = 2;
  localparam int SLOT_W = 6;
  localparam int PTR_W = 25;
  localparam int LEVEL_W = 6;
  localparam int DIST_W = 32;
  localparam int PRIM_W = 24;
  localparam int INST_W = 20;
  localparam int RAY_ID_W = 16;
  localparam int FLAGS_W = 12;
  localparam int RESTART_W = 8;
  localparam int VEC_W = 192;
  localparam int RAY_W = 256;
  localparam int TRAIL_W = 4;
  localparam int ENTRY_W = 32;
  localparam int COUNT_W = 16;

  // port widths
  localparam int SH_IN_W = 288;
  localparam int HIT_W = 96;
  localparam int NC_REQ_W = 64;
  localparam int ISECT_RAY_W = 280;
  localparam int NODE_RES_W = 416;
  localparam int OBJ_RAY_W = 224;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 43;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  // bist
  localparam int MACROS = 2 + 3 * LANES;

  // sh_in packet kinds
  localparam logic [3:0] KIND_RAY = 4'd0;
  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_BIST = 4'd2;
  localparam logic [3:0] KIND_STATUS = 4'd3;

  // configuration registers
  localparam logic [3:0] REG_RESTART_LIMIT = 4'd0;
  localparam logic [3:0] REG_ROOT = 4'd1;

  // node_res kinds
  localparam logic [1:0] RES_INTERNAL = 2'd0;
  localparam logic [1:0] RES_LEAF_HIT = 2'd1;
  localparam logic [1:0] RES_LEAF_MISS = 2'd2;
  localparam logic [1:0] RES_INSTANCE = 2'd3;

  // hit_data record kinds
  localparam logic [1:0] REC_HIT = 2'd0;
  localparam logic [1:0] REC_STATUS = 2'd1;

  // distances
  localparam logic [DIST_W-1:0] DIST_INF = 32'h7f80_0000;
  localparam logic [INST_W-1:0] INST_NONE = {INST_W{1'b1}};

  // a NaN becomes +inf and any other value with the sign bit set becomes +0.0
  function automatic logic [DIST_W-1:0] clean_dist(input logic [DIST_W-1:0] value);
    if (value[30:23] == 8'hff && value[22:0] != 23'd0) begin
      clean_dist = DIST_INF;
    end else if (value[31]) begin
      clean_dist = '0;
    end else begin
      clean_dist = value;
    end
  endfunction

endpackage
