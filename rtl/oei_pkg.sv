package oei_pkg;

  // array size
  localparam int NUM_TILES = 14;
  localparam int TILE_ID_W = 4;
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 7;
  localparam int TOP_APB_CHAINS = 1;
  localparam int SCAN_CHAINS = 2 * TILE_CHAINS + TOP_CLK_CHAINS + TOP_APB_CHAINS;

  // tile storage
  localparam int OPERAND_REGS = 16;
  localparam int WORK_REGS = 48;
  localparam int BOYS_ORDERS = 12;
  localparam int CONST_REGS = 16;

  // micro-op fields
  localparam int UOP_W = 48;
  localparam int OP_W = 4;
  localparam int DST_W = 6;
  localparam int SRC_W = 7;
  localparam int IMM_W = 14;

  typedef enum logic [OP_W-1:0] {
    OP_NOP     = 4'd0,
    OP_MUL     = 4'd1,
    OP_ADD     = 4'd2,
    OP_SUB     = 4'd3,
    OP_ACC     = 4'd4,
    OP_SPLIT   = 4'd5,
    OP_SEL     = 4'd6,
    OP_MAX     = 4'd7,
    OP_RSQ     = 4'd8,
    OP_SETW    = 4'd9,
    OP_CLR     = 4'd10,
    OP_LANEOFF = 4'd11
  } opcode_t;

  typedef struct packed {
    opcode_t             op;        // 47:44
    logic [DST_W-1:0]    dst;       // 43:38
    logic [SRC_W-1:0]    src_a;     // 37:31
    logic [SRC_W-1:0]    src_b;     // 30:24
    logic [1:0]          acc;       // 23:22
    logic                buf_sel;   // 21
    logic                red_en;    // 20
    logic [TILE_ID_W-1:0] red_tile; // 19:16
    logic [1:0]          red_acc;   // 15:14
    logic [IMM_W-1:0]    imm;       // 13:0
  } uop_t;

  // source address map
  localparam logic [SRC_W-1:0] SRC_OPERAND = 7'd0;
  localparam logic [SRC_W-1:0] SRC_WORK = 7'd16;
  localparam logic [SRC_W-1:0] SRC_LAND0 = 7'd64;
  localparam logic [SRC_W-1:0] SRC_LAND1 = 7'd80;
  localparam logic [SRC_W-1:0] SRC_CONST = 7'd96;

  // feed kinds
  typedef enum logic [1:0] {
    FEED_PAIR = 2'd0,
    FEED_WORK = 2'd1,
    FEED_BOYS = 2'd2
  } feed_kind_t;

  // fixed latencies, in cycles at the tile
  localparam int LAT_FP = 6;
  localparam int LAT_BOYS_REQ = 4;
  localparam int LAT_RED = 2;

  // accumulator
  localparam int ACC_W = 128;
  localparam int WRAP_W = 14;

  // load packet kinds
  localparam logic [3:0] LOAD_BOYS = 4'd0;
  localparam logic [3:0] LOAD_CHARGE = 4'd1;
  localparam logic [3:0] LOAD_PAIR = 4'd2;

endpackage
