// Cartmel-OFE top level

module cartmel_ofe
  import ofe_pkg::*;
#(
  parameter int IN_STAGES [LANES] = '{1, 1, 2, 2},
  parameter int VOTE_STAGES [LANES] = '{3, 2, 2, 1},
  parameter int HIST_IDLE_STAGES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic [63:0]              ev_data,
  input  logic                     ev_valid,
  output logic                     ev_ready,
  output logic [127:0]             hist_data,
  output logic                     hist_valid,
  output logic                     hist_last,
  input  logic                     hist_ready,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [BLOCK_CHAINS-1:0]  scan_in,
  output logic [BLOCK_CHAINS-1:0]  scan_out
);

  // Stages from the reset synchronizer to the partitions' rst_n pins
  localparam int RESET_STAGES = 2;
  localparam int CFG_WIDTH = 2 * STALE_BITS + CFG_MIN_NEIGHBOURS_BITS + CFG_SPEED_SHIFT_BITS;

  // Resets
  logic                              core_rst_n_sync;
  logic                              reg_rst_n_sync;
  logic [RESET_STAGES-1:0]           reset_pipe_q;
  logic                              partition_rst_n;
  logic                              core_rst_n;

  // Router and lane links
  logic                              router_ready;
  logic                              port_open;
  logic                              enable;
  logic [LANES-1:0]                  router_valid;
  logic [LANES-1:0][IN_WIDTH-1:0]    router_data;
  logic [LANES-1:0]                  router_credit;
  logic                              event_accepted;
  logic                              word_dropped;
  logic                              window_accepted;
  logic                              router_idle;

  logic [LANES-1:0]                  lane_in_valid;
  logic [LANES-1:0][IN_WIDTH-1:0]    lane_in_data;
  logic [LANES-1:0]                  lane_in_credit;
  logic [LANES-1:0][CFG_WIDTH-1:0]   lane_cfg;
  logic [LANES-1:0]                  lane_idle;
  logic [LANES-1:0]                  lane_idle_seen;
  logic [LANES-1:0]                  lane_vote_valid;
  logic [LANES-1:0][VOTE_WIDTH-1:0]  lane_vote_data;
  logic [LANES-1:0]                  lane_vote_credit;
  logic [LANES-1:0]                  lane_scan_out;

  logic [LANES-1:0]                  hist_vote_valid;
  logic [LANES-1:0][VOTE_WIDTH-1:0]  hist_vote_data;
  logic [LANES-1:0]                  hist_vote_credit;
  logic [LANES-1:0]                  event_link_busy;
  logic [LANES-1:0]                  vote_link_busy;

  // Configuration
  logic [CFG_TS_SHIFT_BITS-1:0]       cfg_ts_shift;
  logic [STALE_BITS-1:0]              cfg_stale_age;
  logic [STALE_BITS-1:0]              cfg_outlier_step;
  logic [CFG_MIN_NEIGHBOURS_BITS-1:0] cfg_min_neighbours;
  logic [CFG_SPEED_SHIFT_BITS-1:0]    cfg_speed_shift;
  logic [1:0]                         cfg_polarity;

  // Histogram
  logic                              hist_out_valid;
  logic [127:0]                      hist_out_data;
  logic                              hist_out_last;
  logic                              hist_out_ready;
  logic                              hist_idle;
  logic [HIST_IDLE_STAGES-1:0]       hist_idle_q;
  logic [HIST_CHAINS-1:0]            hist_scan_out;
  logic                              hist_head_valid;

  // Register port crossing
  logic                              core_alive;
  logic                              core_serving;
  logic                              core_seen;
  logic                              access_req;
  logic                              access_we;
  logic [7:0]                        access_addr;
  logic [STALE_BITS-1:0]             access_wdata;
  logic                              access_ack;
  logic [31:0]                       access_rdata;

  // Synchronize the resets
  rst_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  rst_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  // Stage the core reset to the partitions
  // Each partition registers rst_n once more inside, so the top's own logic takes one extra stage. Every
  // stage clears at once with the synchronizer, so all levels see the reset asserted before the next
  // clock edge, and releases one edge after the stage before it.
  always_ff @(posedge clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      reset_pipe_q <= '0;
      core_rst_n <= 1'b0;
    end else begin
      reset_pipe_q <= {reset_pipe_q[RESET_STAGES-2:0], 1'b1};
      core_rst_n <= reset_pipe_q[RESET_STAGES-1];
    end
  end

  assign partition_rst_n = reset_pipe_q[RESET_STAGES-1];

  // Event port and router
  ev_router u_router (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_data         (ev_data),
    .ev_valid        (ev_valid),
    .ev_ready        (router_ready),
    .port_open       (port_open),
    .enable          (enable),
    .ts_shift        (cfg_ts_shift),
    .polarity        (cfg_polarity),
    .lane_valid      (router_valid),
    .lane_data       (router_data),
    .lane_credit     (router_credit),
    .event_accepted  (event_accepted),
    .word_dropped    (word_dropped),
    .window_accepted (window_accepted),
    .idle            (router_idle)
  );

  // Hold the handshake outputs low from the reset's assertion until the staged reset has reached the logic
  // behind them, so that a short reset cannot release them while their registers still hold old state.
  assign ev_ready = router_ready && core_rst_n_sync && core_rst_n;

  // Event links, configuration and idle to each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_event_link
    logic [IN_STAGES[lane]:0]                valid;
    logic [IN_STAGES[lane]:0][IN_WIDTH-1:0]  data;
    logic [IN_STAGES[lane]:0]                credit;
    logic [IN_STAGES[lane]:0][CFG_WIDTH-1:0] cfg_q;
    logic [IN_STAGES[lane]:0]                idle_q;

    assign valid[0] = router_valid[lane];
    assign data[0] = router_data[lane];
    assign router_credit[lane] = credit[0];
    assign lane_in_valid[lane] = valid[IN_STAGES[lane]];
    assign lane_in_data[lane] = data[IN_STAGES[lane]];
    assign credit[IN_STAGES[lane]] = lane_in_credit[lane];

    for (genvar stage = 0; stage < IN_STAGES[lane]; stage++) begin : g_stage
      link_stage #(
        .WIDTH (IN_WIDTH)
      ) u_stage (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .up_valid    (valid[stage]),
        .up_data     (data[stage]),
        .up_credit   (credit[stage]),
        .down_valid  (valid[stage + 1]),
        .down_data   (data[stage + 1]),
        .down_credit (credit[stage + 1])
      );
    end

    // Carry the configuration through as many stages as the events
    assign cfg_q[0] = {cfg_stale_age, cfg_outlier_step, cfg_min_neighbours, cfg_speed_shift};

    always_ff @(posedge clk) begin
      for (int stage = 1; stage <= IN_STAGES[lane]; stage++) begin
        cfg_q[stage] <= cfg_q[stage - 1];
      end
    end

    assign lane_cfg[lane] = cfg_q[IN_STAGES[lane]];

    // Bring the lane's idle back the same way
    assign idle_q[IN_STAGES[lane]] = lane_idle[lane];

    always_ff @(posedge clk) begin
      for (int stage = 0; stage < IN_STAGES[lane]; stage++) begin
        if (!core_rst_n) begin
          idle_q[stage] <= 1'b0;
        end else begin
          idle_q[stage] <= idle_q[stage + 1];
        end
      end
    end

    assign lane_idle_seen[lane] = idle_q[0];
    assign event_link_busy[lane] = valid[IN_STAGES[lane]:1] != '0 || credit[IN_STAGES[lane]-1:0] != '0;
  end

  // Lanes
  ofe_lane u_lane0 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .in_valid           (lane_in_valid[0]),
    .in_data            (lane_in_data[0]),
    .in_credit          (lane_in_credit[0]),
    .vote_valid         (lane_vote_valid[0]),
    .vote_data          (lane_vote_data[0]),
    .vote_credit        (lane_vote_credit[0]),
    .cfg_stale_age      (lane_cfg[0][CFG_WIDTH-1 -: STALE_BITS]),
    .cfg_outlier_step   (lane_cfg[0][CFG_WIDTH-STALE_BITS-1 -: STALE_BITS]),
    .cfg_min_neighbours (lane_cfg[0][CFG_SPEED_SHIFT_BITS +: CFG_MIN_NEIGHBOURS_BITS]),
    .cfg_speed_shift    (lane_cfg[0][0 +: CFG_SPEED_SHIFT_BITS]),
    .idle               (lane_idle[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0]),
    .scan_out           (lane_scan_out[0])
  );

  ofe_lane u_lane1 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .in_valid           (lane_in_valid[1]),
    .in_data            (lane_in_data[1]),
    .in_credit          (lane_in_credit[1]),
    .vote_valid         (lane_vote_valid[1]),
    .vote_data          (lane_vote_data[1]),
    .vote_credit        (lane_vote_credit[1]),
    .cfg_stale_age      (lane_cfg[1][CFG_WIDTH-1 -: STALE_BITS]),
    .cfg_outlier_step   (lane_cfg[1][CFG_WIDTH-STALE_BITS-1 -: STALE_BITS]),
    .cfg_min_neighbours (lane_cfg[1][CFG_SPEED_SHIFT_BITS +: CFG_MIN_NEIGHBOURS_BITS]),
    .cfg_speed_shift    (lane_cfg[1][0 +: CFG_SPEED_SHIFT_BITS]),
    .idle               (lane_idle[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1]),
    .scan_out           (lane_scan_out[1])
  );

  ofe_lane u_lane2 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .in_valid           (lane_in_valid[2]),
    .in_data            (lane_in_data[2]),
    .in_credit          (lane_in_credit[2]),
    .vote_valid         (lane_vote_valid[2]),
    .vote_data          (lane_vote_data[2]),
    .vote_credit        (lane_vote_credit[2]),
    .cfg_stale_age      (lane_cfg[2][CFG_WIDTH-1 -: STALE_BITS]),
    .cfg_outlier_step   (lane_cfg[2][CFG_WIDTH-STALE_BITS-1 -: STALE_BITS]),
    .cfg_min_neighbours (lane_cfg[2][CFG_SPEED_SHIFT_BITS +: CFG_MIN_NEIGHBOURS_BITS]),
    .cfg_speed_shift    (lane_cfg[2][0 +: CFG_SPEED_SHIFT_BITS]),
    .idle               (lane_idle[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[2]),
    .scan_out           (lane_scan_out[2])
  );

  ofe_lane u_lane3 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .in_valid           (lane_in_valid[3]),
    .in_data            (lane_in_data[3]),
    .in_credit          (lane_in_credit[3]),
    .vote_valid         (lane_vote_valid[3]),
    .vote_data          (lane_vote_data[3]),
    .vote_credit        (lane_vote_credit[3]),
    .cfg_stale_age      (lane_cfg[3][CFG_WIDTH-1 -: STALE_BITS]),
    .cfg_outlier_step   (lane_cfg[3][CFG_WIDTH-STALE_BITS-1 -: STALE_BITS]),
    .cfg_min_neighbours (lane_cfg[3][CFG_SPEED_SHIFT_BITS +: CFG_MIN_NEIGHBOURS_BITS]),
    .cfg_speed_shift    (lane_cfg[3][0 +: CFG_SPEED_SHIFT_BITS]),
    .idle               (lane_idle[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3]),
    .scan_out           (lane_scan_out[3])
  );

  // Vote links to the histogram
  for (genvar lane = 0; lane < LANES; lane++) begin : g_vote_link
    logic [VOTE_STAGES[lane]:0]                 valid;
    logic [VOTE_STAGES[lane]:0][VOTE_WIDTH-1:0] data;
    logic [VOTE_STAGES[lane]:0]                 credit;

    assign valid[0] = lane_vote_valid[lane];
    assign data[0] = lane_vote_data[lane];
    assign lane_vote_credit[lane] = credit[0];
    assign hist_vote_valid[lane] = valid[VOTE_STAGES[lane]];
    assign hist_vote_data[lane] = data[VOTE_STAGES[lane]];
    assign credit[VOTE_STAGES[lane]] = hist_vote_credit[lane];

    for (genvar stage = 0; stage < VOTE_STAGES[lane]; stage++) begin : g_stage
      link_stage #(
        .WIDTH (VOTE_WIDTH)
      ) u_stage (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .up_valid    (valid[stage]),
        .up_data     (data[stage]),
        .up_credit   (credit[stage]),
        .down_valid  (valid[stage + 1]),
        .down_data   (data[stage + 1]),
        .down_credit (credit[stage + 1])
      );
    end

    assign vote_link_busy[lane] = valid[VOTE_STAGES[lane]:1] != '0 || credit[VOTE_STAGES[lane]-1:0] != '0;
  end

  // Histogram partition
  ofe_hist u_hist (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .vote0_valid  (hist_vote_valid[0]),
    .vote0_data   (hist_vote_data[0]),
    .vote0_credit (hist_vote_credit[0]),
    .vote1_valid  (hist_vote_valid[1]),
    .vote1_data   (hist_vote_data[1]),
    .vote1_credit (hist_vote_credit[1]),
    .vote2_valid  (hist_vote_valid[2]),
    .vote2_data   (hist_vote_data[2]),
    .vote2_credit (hist_vote_credit[2]),
    .vote3_valid  (hist_vote_valid[3]),
    .vote3_data   (hist_vote_data[3]),
    .vote3_credit (hist_vote_credit[3]),
    .out_valid    (hist_out_valid),
    .out_data     (hist_out_data),
    .out_last     (hist_out_last),
    .out_ready    (hist_out_ready),
    .idle         (hist_idle),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (hist_scan_out)
  );

  // Bring the histogram's idle back to the register file
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hist_idle_q <= '0;
    end else begin
      hist_idle_q <= {hist_idle_q[HIST_IDLE_STAGES-2:0], hist_idle};
    end
  end

  // Histogram port
  hist_out u_hist_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (hist_out_valid),
    .in_data    (hist_out_data),
    .in_last    (hist_out_last),
    .in_ready   (hist_out_ready),
    .hist_valid (hist_head_valid),
    .hist_data  (hist_data),
    .hist_last  (hist_last),
    .hist_ready (hist_ready)
  );

  assign hist_valid = hist_head_valid && core_rst_n_sync && core_rst_n;

  // Register port and register file
  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .rst_n        (reg_rst_n_sync),
    .core_rst_n   (core_rst_n_sync),
    .core_alive   (core_alive),
    .core_serving (core_serving),
    .core_seen    (core_seen),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata[STALE_BITS-1:0]),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .req          (access_req),
    .req_we       (access_we),
    .req_addr     (access_addr),
    .req_wdata    (access_wdata),
    .ack          (access_ack),
    .ack_rdata    (access_rdata)
  );

  reg_file u_reg_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (core_rst_n_sync),
    .core_alive         (core_alive),
    .core_serving       (core_serving),
    .core_seen          (core_seen),
    .req                (access_req),
    .req_we             (access_we),
    .req_addr           (access_addr),
    .req_wdata          (access_wdata),
    .ack                (access_ack),
    .ack_rdata          (access_rdata),
    .router_idle        (router_idle),
    .links_idle         (event_link_busy == '0 && vote_link_busy == '0),
    .lane_idle          (lane_idle_seen),
    .hist_idle          (hist_idle_q[HIST_IDLE_STAGES-1]),
    .event_accepted     (event_accepted),
    .word_dropped       (word_dropped),
    .window_accepted    (window_accepted),
    .enable             (enable),
    .port_open          (port_open),
    .cfg_ts_shift       (cfg_ts_shift),
    .cfg_stale_age      (cfg_stale_age),
    .cfg_outlier_step   (cfg_outlier_step),
    .cfg_min_neighbours (cfg_min_neighbours),
    .cfg_speed_shift    (cfg_speed_shift),
    .cfg_polarity       (cfg_polarity)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the vote latency end to end
  // A vote leaves its lane at the edge that ends its cycle in the lane's output register, and the link
  // delivers it to the histogram port link_cycles edges later. ofe_hist asserts the write of an
  // uncontended vote HIST_VOTE_WRITE_CYCLES edges after that, so the write edge must come no later than
  // VOTE_LATENCY_LIMIT - 1 edges after the vote left, the limit counting the vote's own cycle in the
  // output register. Each link keeps its words in order and holds at most one a credit.
  int unsigned edge_count_q = 0;

  always @(posedge clk) begin
    edge_count_q <= edge_count_q + 1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vote_latency
    int unsigned                 sent_q = 0;
    int unsigned                 received_q = 0;
    int unsigned                 sent_edge_q [VOTE_QUEUE_DEPTH];
    logic [VOTE_WIDTH-1:0]       sent_data_q [VOTE_QUEUE_DEPTH];
    int unsigned                 link_cycles;
    logic [VOTE_WIDTH-1:0]       link_data;

    always @(posedge clk) begin
      if (!core_rst_n) begin
        sent_q <= 0;
        received_q <= 0;
      end else begin
        if (lane_vote_valid[lane]) begin
          sent_edge_q[sent_q % VOTE_QUEUE_DEPTH] <= edge_count_q;
          sent_data_q[sent_q % VOTE_QUEUE_DEPTH] <= lane_vote_data[lane];
          sent_q <= sent_q + 1;
        end
        if (hist_vote_valid[lane]) begin
          received_q <= received_q + 1;
        end
      end
    end

    assign link_cycles = edge_count_q - sent_edge_q[received_q % VOTE_QUEUE_DEPTH];
    assign link_data = sent_data_q[received_q % VOTE_QUEUE_DEPTH];

    assert property (@(posedge clk) disable iff (!core_rst_n || !checks_on)
      hist_vote_valid[lane] |-> sent_q != received_q && hist_vote_data[lane] == link_data)
      else $error("cartmel_ofe: lane %0d vote %0d reached the histogram out of order", lane, received_q);

    assert property (@(posedge clk) disable iff (!core_rst_n || !checks_on)
      hist_vote_valid[lane] && hist_vote_data[lane][VOTE_KIND_LSB] == VOTE_KIND_VOTE
      |-> link_cycles + HIST_VOTE_WRITE_CYCLES < VOTE_LATENCY_LIMIT)
      else $error("cartmel_ofe: a lane %0d vote is written %0d edges after leaving the lane, %0d of them on the link",
                  lane, link_cycles + HIST_VOTE_WRITE_CYCLES, link_cycles);
  end

  // Check the crossbar wait from the histogram's vote ports
  // vote_xbar asserts the wait inside; this copy reads only the ports of u_hist, so that it also judges
  // the histogram's netlist. A word reaches the head of its queue two cycles after it stands at the port,
  // or in the cycle in which the credit of the word before it returns, whichever is later. A credit
  // returns one cycle after its pop, and no drain runs while a vote is at a head.
  bit hist_started = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      hist_started <= 1'b0;
    end else if (hist_idle) begin
      hist_started <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vote_wait
    int unsigned arrived_q = 0;
    int unsigned credited_q = 0;
    int unsigned arrival_edge_q [VOTE_QUEUE_DEPTH];
    bit          arrival_token_q [VOTE_QUEUE_DEPTH];
    int unsigned last_credit_q = 0;
    int          head_start;
    int          waited;
    logic        head_vote;

    always @(posedge clk) begin
      if (!core_rst_n) begin
        arrived_q <= 0;
        credited_q <= 0;
        last_credit_q <= 0;
      end else begin
        if (hist_vote_credit[lane]) begin
          credited_q <= credited_q + 1;
          last_credit_q <= edge_count_q;
        end
        if (hist_vote_valid[lane]) begin
          arrival_edge_q[arrived_q % VOTE_QUEUE_DEPTH] <= edge_count_q;
          arrival_token_q[arrived_q % VOTE_QUEUE_DEPTH] <= hist_vote_data[lane][VOTE_KIND_LSB] == VOTE_KIND_WINDOW;
          arrived_q <= arrived_q + 1;
        end
      end
    end

    always_comb begin
      head_vote = arrived_q != credited_q && !arrival_token_q[credited_q % VOTE_QUEUE_DEPTH];
      head_start = int'(arrival_edge_q[credited_q % VOTE_QUEUE_DEPTH]) + 2;
      if (int'(last_credit_q) > head_start) begin
        head_start = int'(last_credit_q);
      end
      waited = int'(edge_count_q) - head_start - int'(hist_vote_credit[lane]);
    end

    // Without a credit now, the queue has popped nothing in the cycles from head_start to the last one
    // A pop of a later slot also returns a credit, so this bounds the gaps between pops of a queue that
    // holds a vote, and the wait of its oldest vote is bounded inside ofe_hist.
    assert property (@(posedge clk) disable iff (!core_rst_n || !checks_on || !hist_started)
      head_vote |-> waited <= XBAR_WAIT_CYCLES)
      else $error("cartmel_ofe: the head vote of histogram queue %0d waited %0d cycles without a grant", lane, waited);

    assert property (@(posedge clk) disable iff (!core_rst_n || !checks_on)
      hist_vote_credit[lane] |-> arrived_q != credited_q)
      else $error("cartmel_ofe: histogram queue %0d returned a credit with no word queued", lane);
  end

endmodule
