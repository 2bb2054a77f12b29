// Cartmel-OFE shared definitions

package ofe_pkg;

  // Fit throughput
  localparam int NEIGHBOURS_PER_CYCLE = 5;
  localparam int FIT_CYCLES = (24 + NEIGHBOURS_PER_CYCLE - 1) / NEIGHBOURS_PER_CYCLE;
  localparam int EVENT_SLOT = (FIT_CYCLES + 1 > 5) ? FIT_CYCLES + 1 : 5;

  // Grid
  localparam int GRID_SIZE = 160;
  localparam int STRIPE_WIDTH = 40;
  localparam int LANES = 4;
  localparam int HALO = 2;
  localparam int LANE_COLUMNS = STRIPE_WIDTH + 2 * HALO;
  localparam int TILES = 100;
  localparam int DIRECTIONS = 16;
  localparam int SPEEDS = 8;
  localparam int HIST_BANKS = 8;
  localparam int HIST_WORDS = TILES * DIRECTIONS;

  // Event port word
  localparam int EV_TIME_LSB = 0;
  localparam int EV_X_LSB = 32;
  localparam int EV_Y_LSB = 41;
  localparam int EV_POLARITY = 50;
  localparam int EV_KIND_LSB = 62;
  localparam logic [1:0] EV_KIND_EVENT = 2'd0;
  localparam logic [1:0] EV_KIND_WINDOW_END = 2'd1;
  localparam logic [1:0] EV_KIND_FILTERED = 2'd2;

  // Router to lane link word
  localparam int IN_WIDTH = 40;
  localparam int IN_TIME_LSB = 0;
  localparam int IN_LC_LSB = 16;
  localparam int IN_GY_LSB = 22;
  localparam int IN_GX_LSB = 30;
  localparam int IN_KIND_LSB = 38;
  localparam int IN_KIND_BITS = 2;
  localparam logic [1:0] IN_KIND_FIT = 2'd0;
  localparam logic [1:0] IN_KIND_HALO = 2'd1;
  localparam logic [1:0] IN_KIND_WINDOW = 2'd2;
  localparam logic [1:0] IN_KIND_CLEAR = 2'd3;

  // Lane to histogram vote link word
  localparam int VOTE_WIDTH = 17;
  localparam int VOTE_WEIGHT_LSB = 0;
  localparam int VOTE_SPEED_LSB = 2;
  localparam int VOTE_DIR_LSB = 5;
  localparam int VOTE_TILE_LSB = 9;
  localparam int VOTE_KIND_LSB = 16;
  localparam int VOTE_KIND_BITS = 1;
  localparam logic VOTE_KIND_VOTE = 1'b0;
  localparam logic VOTE_KIND_WINDOW = 1'b1;

  // Link depths
  localparam int ROUTER_FIFO_DEPTH = 16;
  localparam int LANE_IN_DEPTH = 8;
  localparam int VOTE_QUEUE_DEPTH = 16;
  // Oldest entries of a vote queue that the crossbar may take
  localparam int VOTE_SLOTS = 2;
  localparam int VOTE_SLOT_BITS = 1;
  localparam int HIST_OUT_DEPTH = 4;

  // Vote latency and crossbar wait
  // Edges from a vote at a vote port of ofe_hist to the edge at which the SRAM of its bank takes the
  // write of its word, with nothing contending: one into the port register and five to the write.
  localparam int HIST_VOTE_WRITE_CYCLES = 6;
  // Cycles from a vote in the output register of its lane to the write of its counter, with nothing
  // contending, counting the vote's own cycle in that register as the first
  localparam int VOTE_LATENCY_LIMIT = 10;
  // Cycles in a row that an eligible head vote may wait for its bank without a grant
  localparam int XBAR_WAIT_CYCLES = 9;

  // Time map
  localparam int TS_BITS = 16;
  localparam int MAP_WORDS = 240;
  localparam int MAP_WORDS_PER_ROW = 6;
  localparam int STALE_BITS = 15;
  localparam int CLEAR_GAP = 1 << 15;

  // Configuration widths
  localparam int CFG_TS_SHIFT_BITS = 4;
  localparam int CFG_MIN_NEIGHBOURS_BITS = 5;
  localparam int CFG_SPEED_SHIFT_BITS = 4;

  // Configuration reset values
  localparam logic [3:0] RESET_TS_SHIFT = 4'd0;
  localparam logic [14:0] RESET_STALE_AGE = 15'd1000;
  localparam logic [14:0] RESET_OUTLIER_STEP = 15'd200;
  localparam logic [4:0] RESET_MIN_NEIGHBOURS = 5'd3;
  localparam logic [3:0] RESET_SPEED_SHIFT = 4'd8;
  localparam logic [1:0] RESET_POLARITY = 2'b11;

  // Direction sector thresholds: round(4096 * tan(11.25 + 22.5 k degrees))
  localparam int TAN_SCALE_BITS = 12;
  localparam int TAN_1 = 815;
  localparam int TAN_3 = 2737;
  localparam int TAN_5 = 6130;
  localparam int TAN_7 = 20592;

  // Register map (word addresses)
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_TS_SHIFT = 8'h02;
  localparam logic [7:0] REG_STALE_AGE = 8'h03;
  localparam logic [7:0] REG_OUTLIER_STEP = 8'h04;
  localparam logic [7:0] REG_MIN_NEIGHBOURS = 8'h05;
  localparam logic [7:0] REG_SPEED_SHIFT = 8'h06;
  localparam logic [7:0] REG_POLARITY = 8'h07;
  localparam logic [7:0] REG_EVENTS = 8'h10;
  localparam logic [7:0] REG_DROPPED = 8'h11;
  localparam logic [7:0] REG_WINDOWS = 8'h12;
  localparam logic [7:0] REG_ID = 8'h1f;
  localparam logic [31:0] BLOCK_ID = 32'h4f46_4531;

  // Scan chains
  localparam int BLOCK_CHAINS = 8;
  localparam int LANE_CHAINS = 1;
  localparam int HIST_CHAINS = 2;

endpackage
