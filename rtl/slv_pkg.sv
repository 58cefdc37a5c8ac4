package slv_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int STEP_CYCLES = 96 / LANES;
  localparam int TILES = 12;

  // number formats
  localparam int STATE_W = 28;
  localparam int STATE_FRAC = 22;
  localparam int COEF_W = 18;
  localparam int COEF_FRAC = 16;
  localparam int OFFSET_W = 18;
  localparam int EDGE_W = 6;

  // register file
  localparam int RF_ENTRIES = 32;
  localparam int RF_ADDR_W = 5;

  // microword
  localparam int LANE_OP_W = 20;
  localparam int UWORD_W = 64;
  localparam int UWORD_HOST_BIT = 60;

  // lane operation fields
  localparam int OPC_LSB = 0;
  localparam int SRCA_LSB = 4;
  localparam int SRCB_LSB = 9;
  localparam int DST_LSB = 14;
  localparam int WE_BIT = 19;

  // opcodes
  localparam logic [3:0] OP_HOLD = 4'd0;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_MAC = 4'd2;
  localparam logic [3:0] OP_ADD = 4'd3;
  localparam logic [3:0] OP_SUB = 4'd4;
  localparam logic [3:0] OP_MOV = 4'd5;
  localparam logic [3:0] OP_PWLM = 4'd6;
  localparam logic [3:0] OP_PWLI = 4'd7;
  localparam logic [3:0] OP_MULV = 4'd8;
  localparam logic [3:0] OP_MACV = 4'd9;
  localparam logic [3:0] OP_MULS = 4'd10;
  localparam logic [3:0] OP_MACS = 4'd11;
  localparam logic [3:0] OP_MOVZ = 4'd12;
  localparam logic [3:0] OP_DZON = 4'd13;
  localparam logic [3:0] OP_MACB = 4'd14;

  // load bus kinds
  localparam logic [2:0] LD_RF_WRITE = 3'd0;
  localparam logic [2:0] LD_RF_READ = 3'd1;
  localparam logic [2:0] LD_STATUS_READ = 3'd2;
  localparam logic [2:0] LD_TABLE_ROW = 3'd3;
  localparam logic [2:0] LD_CONFIG = 3'd4;
  localparam logic [3:0] LD_ALL_TILES = 4'd15;

  // events
  localparam logic [3:0] EV_CONTROL_ID = 4'd15;
  localparam logic [3:0] CMD_START = 4'd0;
  localparam logic [3:0] CMD_REALIGN = 4'd1;
  localparam logic [3:0] CMD_STOP = 4'd2;
  localparam int START_DELAY = 64;
  localparam int REALIGN_DELAY = 320;
  localparam int EV_LEAD = 8;
  localparam int EV_BUFFER_DEPTH = 4;

  // probes
  localparam int PROBE_FIFO_DEPTH = 32;

  // scan
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 6;

endpackage
