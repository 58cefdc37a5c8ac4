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

  // tile datapath
  localparam int PRODUCT_W = STATE_W + COEF_W;
  localparam int BOOTH_DIGITS = COEF_W / 2;
  localparam int OFFSET_SHIFT = 10;
  localparam int PWL_TABLES = 2;
  localparam int PWL_ROWS = 8;
  localparam int PWL_ROW_W = 64;
  localparam int PWL_BP_LSB = 36;
  localparam int PWL_SLOPE_LSB = 18;
  localparam int PWL_OFFSET_LSB = 0;

  // lane operand sources
  localparam logic [1:0] MULTIPLICAND_A = 2'd0;
  localparam logic [1:0] MULTIPLICAND_V = 2'd1;
  localparam logic [1:0] MULTIPLICAND_PWL = 2'd2;
  localparam logic [1:0] COEFFICIENT_K = 2'd0;
  localparam logic [1:0] COEFFICIENT_MODE = 2'd1;
  localparam logic [1:0] COEFFICIENT_SLOPE = 2'd2;
  localparam logic [2:0] DIRECT_ZERO = 3'd0;
  localparam logic [2:0] DIRECT_SUM = 3'd1;
  localparam logic [2:0] DIRECT_DIFFERENCE = 3'd2;
  localparam logic [2:0] DIRECT_A = 3'd3;
  localparam logic [2:0] DIRECT_FRACTION = 3'd4;
  localparam logic [2:0] DIRECT_DEAD_ZONE = 3'd5;
  localparam logic [2:0] DIRECT_OFFSET = 3'd6;

  // conduction mode
  localparam logic [1:0] MODE_BLOCKING = 2'b00;
  localparam logic [1:0] MODE_POSITIVE = 2'b01;
  localparam logic [1:0] MODE_NEGATIVE = 2'b11;
  localparam logic [COEF_W-1:0] COEFFICIENT_PLUS_ONE = 18'h10000;
  localparam logic [COEF_W-1:0] COEFFICIENT_MINUS_ONE = 18'h30000;

  // tile control
  localparam int WINDOW_W = 2;
  localparam int HIGH_TIME_W = 8;
  localparam int DROP_COUNT_W = 8;
  localparam int FRACTION_W = 6;
  localparam int FRACTION_SHIFT = 16;
  localparam int VOLTAGE_SHIFT = 16;
  localparam int BOUNDARY_DELAY = 5;
  localparam int DIVIDE_STEPS = 6;
  localparam int HOST_WRITE_DELAY = 4;
  localparam int MONITORS = 4;
  localparam int SUBSTEP_W = 16;
  localparam int EVENT_W = 32;
  localparam int LOAD_DATA_W = 64;
  localparam int READBACK_W = 32;
  localparam int PROBE_W = 64;

  // cluster pipeline
  localparam int EV_TO_TILE = 3;
  localparam int OP_STATIONS = 2;
  localparam int CONTROL_LATENCY = 2;
  localparam int FETCH_LATENCY = 2;
  localparam int COUNTDOWN_W = 9;
  localparam int DROP_W = 16;

  // APB map
  localparam logic [31:0] CLUSTER_ID = 32'h534C_5601;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PROG_LEN = 12'h00C;
  localparam logic [11:0] ADDR_SUBSTEP = 12'h010;
  localparam logic [11:0] ADDR_HOST_STEP = 12'h014;
  localparam logic [11:0] ADDR_EV_DROP = 12'h018;
  localparam logic [11:0] ADDR_PR_DROP = 12'h01C;
  localparam logic [11:0] ADDR_SRAM_ADDR = 12'h020;
  localparam logic [11:0] ADDR_SRAM_WLO = 12'h024;
  localparam logic [11:0] ADDR_SRAM_WHI = 12'h028;
  localparam logic [11:0] ADDR_SRAM_READ = 12'h02C;
  localparam logic [11:0] ADDR_SRAM_RLO = 12'h030;
  localparam logic [11:0] ADDR_SRAM_RHI = 12'h034;
  localparam logic [11:0] ADDR_TILE_ADDR = 12'h040;
  localparam logic [11:0] ADDR_TILE_WDATA = 12'h044;
  localparam logic [11:0] ADDR_TILE_READ = 12'h048;
  localparam logic [11:0] ADDR_TILE_RDATA = 12'h04C;
  localparam logic [11:0] ADDR_TILE_CONFIG = 12'h050;
  localparam logic [11:0] ADDR_TABLE_LOAD = 12'h054;
  localparam logic [7:0] PROG_LAST_RESET = 8'd31;

endpackage
