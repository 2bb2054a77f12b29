// Core-side register file

module reg_file
  import ofe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               port_rst_n,
  output logic                               core_alive,
  output logic                               core_serving,
  input  logic                               core_seen,
  input  logic                               req,
  input  logic                               req_we,
  input  logic [7:0]                         req_addr,
  input  logic [STALE_BITS-1:0]              req_wdata,
  output logic                               ack,
  output logic [31:0]                        ack_rdata,
  input  logic                               router_idle,
  input  logic                               links_idle,
  input  logic [LANES-1:0]                   lane_idle,
  input  logic                               hist_idle,
  input  logic                               event_accepted,
  input  logic                               word_dropped,
  input  logic                               window_accepted,
  output logic                               enable,
  output logic                               port_open,
  output logic [CFG_TS_SHIFT_BITS-1:0]       cfg_ts_shift,
  output logic [STALE_BITS-1:0]              cfg_stale_age,
  output logic [STALE_BITS-1:0]              cfg_outlier_step,
  output logic [CFG_MIN_NEIGHBOURS_BITS-1:0] cfg_min_neighbours,
  output logic [CFG_SPEED_SHIFT_BITS-1:0]    cfg_speed_shift,
  output logic [1:0]                         cfg_polarity
);

  // Cycles that every idle input must hold before STATUS.IDLE rises. It covers
  // the hand-offs between units that no idle input shows, such as a vote between
  // the last link stage and the histogram's queue.
  localparam int QUIET_CYCLES = 15;
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);

  logic                  req_sync;
  logic                  seen_sync;
  logic                  armed_q;
  logic                  access;
  logic                  write;
  logic                  config_address;
  logic                  config_allowed;
  logic [31:0]           read_value;

  logic                  enable_q;
  logic                  rejected_q;
  logic                  all_idle_q;
  logic [QUIET_BITS-1:0] quiet_q;
  logic                  idle_q;
  logic [LANES:0]        seen_idle_q;
  logic                  init_done_q;
  logic                  port_open_q;
  logic [31:0]           events_q;
  logic [31:0]           dropped_q;
  logic [31:0]           windows_q;

  // Tell the register port when the core is out of reset
  // The synchronizer clears at once on the unstaged reset and rises only after the staged reset has ended.
  sync_2ff u_alive (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (rst_n),
    .q     (core_alive)
  );

  // Tell the register port's handshake when the core serves requests
  // This level clears at once on the unstaged reset like core_alive, but rises only once the register
  // port has seen it low, so that the handshake sees every core reset, however slow reg_clk is.
  sync_2ff u_serving (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (armed_q),
    .q     (core_serving)
  );

  // Take the request level across
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Bring back the register port's view of the core-alive level
  sync_2ff u_seen_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (core_seen),
    .q     (seen_sync)
  );

  // Serve no request after a reset until the register port has seen the core down
  // Until then the port may still hold a request whose acknowledge it took from before the reset, and
  // would raise it again once it sees the reset. seen_sync holds samples taken after the reset here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!seen_sync) begin
      armed_q <= 1'b1;
    end
  end

  // Serve each request once, hold the acknowledge until the request falls
  // The address and data from the port are stable from before the request rises until the acknowledge is seen.
  assign access = req_sync && armed_q && !ack;
  assign write = access && req_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    case (req_addr)
      REG_CTRL:           read_value = {31'd0, enable_q};
      REG_STATUS:         read_value = {29'd0, rejected_q, !init_done_q, idle_q};
      REG_TS_SHIFT:       read_value = 32'(cfg_ts_shift);
      REG_STALE_AGE:      read_value = 32'(cfg_stale_age);
      REG_OUTLIER_STEP:   read_value = 32'(cfg_outlier_step);
      REG_MIN_NEIGHBOURS: read_value = 32'(cfg_min_neighbours);
      REG_SPEED_SHIFT:    read_value = 32'(cfg_speed_shift);
      REG_POLARITY:       read_value = 32'(cfg_polarity);
      REG_EVENTS:         read_value = events_q;
      REG_DROPPED:        read_value = dropped_q;
      REG_WINDOWS:        read_value = windows_q;
      REG_ID:             read_value = BLOCK_ID;
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_rdata <= 32'd0;
    end else if (access) begin
      ack_rdata <= read_value;
    end
  end

  // Write control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else if (write && req_addr == REG_CTRL) begin
      enable_q <= req_wdata[0];
    end
  end

  assign config_address = req_addr >= REG_TS_SHIFT && req_addr <= REG_POLARITY;
  assign config_allowed = !enable_q && idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected_q <= 1'b0;
    end else if (write && config_address && !config_allowed) begin
      rejected_q <= 1'b1;
    end else if (write && req_addr == REG_STATUS && req_wdata[2]) begin
      rejected_q <= 1'b0;
    end
  end

  // Write the configuration only while stopped and empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ts_shift <= RESET_TS_SHIFT;
      cfg_stale_age <= RESET_STALE_AGE;
      cfg_outlier_step <= RESET_OUTLIER_STEP;
      cfg_min_neighbours <= RESET_MIN_NEIGHBOURS;
      cfg_speed_shift <= RESET_SPEED_SHIFT;
      cfg_polarity <= RESET_POLARITY;
    end else if (write && config_allowed) begin
      case (req_addr)
        REG_TS_SHIFT:       cfg_ts_shift <= req_wdata[CFG_TS_SHIFT_BITS-1:0];
        REG_STALE_AGE:      cfg_stale_age <= req_wdata[STALE_BITS-1:0];
        REG_OUTLIER_STEP:   cfg_outlier_step <= req_wdata[STALE_BITS-1:0];
        REG_MIN_NEIGHBOURS: cfg_min_neighbours <= req_wdata[CFG_MIN_NEIGHBOURS_BITS-1:0];
        REG_SPEED_SHIFT:    cfg_speed_shift <= req_wdata[CFG_SPEED_SHIFT_BITS-1:0];
        REG_POLARITY:       cfg_polarity <= req_wdata[1:0];
        default:            ;
      endcase
    end
  end

  // Filter the idle inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle_q <= 1'b0;
      quiet_q <= '0;
      idle_q <= 1'b0;
    end else begin
      all_idle_q <= router_idle && links_idle && lane_idle == '1 && hist_idle;
      if (!all_idle_q) begin
        quiet_q <= '0;
      end else if (quiet_q != QUIET_BITS'(QUIET_CYCLES)) begin
        quiet_q <= quiet_q + 1'b1;
      end
      idle_q <= all_idle_q && quiet_q == QUIET_BITS'(QUIET_CYCLES);
    end
  end

  // Open the event port once every partition has finished its first clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_idle_q <= '0;
      init_done_q <= 1'b0;
      port_open_q <= 1'b0;
    end else begin
      seen_idle_q <= seen_idle_q | {hist_idle, lane_idle};
      init_done_q <= seen_idle_q == '1;
      port_open_q <= enable_q && init_done_q;
    end
  end

  // Count events, dropped words and windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= 32'd0;
      dropped_q <= 32'd0;
      windows_q <= 32'd0;
    end else begin
      events_q <= events_q + 32'(event_accepted);
      dropped_q <= dropped_q + 32'(word_dropped);
      windows_q <= windows_q + 32'(window_accepted);
    end
  end

  assign enable = enable_q;
  assign port_open = port_open_q;

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the IDLE filter at every cycle
  // STATUS.IDLE is 1 exactly when every idle input was 1 in each of the QUIET_CYCLES + 1 cycles that end
  // two cycles before, one cycle for the input register and one for IDLE's own.
  logic [QUIET_CYCLES+1:0] quiet_history_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_history_q <= '0;
    end else begin
      quiet_history_q <= {quiet_history_q[QUIET_CYCLES:0], router_idle && links_idle && lane_idle == '1 && hist_idle};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    idle_q == (quiet_history_q[QUIET_CYCLES+1:1] == '1))
    else $error("reg_file: STATUS.IDLE is %b against its inputs of the last %0d cycles", idle_q, QUIET_CYCLES + 1);

endmodule
