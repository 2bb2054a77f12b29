// Vote path checker

`timescale 1ns / 1ps

module vote_path_checker
  import ofe_pkg::*;
(
  input  logic                             clk,
  input  logic                             partition_rst_n,
  input  logic                             hist_idle,
  input  logic [LANES-1:0]                 lane_vote_valid,
  input  logic [LANES-1:0][VOTE_WIDTH-1:0] lane_vote_data,
  input  logic [LANES-1:0]                 hist_vote_valid,
  input  logic [LANES-1:0][VOTE_WIDTH-1:0] hist_vote_data,
  input  logic [LANES-1:0]                 hist_vote_credit
);

  // Sample the pins at the falling edge
  // A netlist's partition pins change a few zero-delay steps after the rising edge of clk, behind the
  // clock tree, so every pin is read half a cycle later, where it has settled in the RTL and the netlist.
  // The link stages take the core reset, which clears with the partitions' rst_n and releases one edge
  // after it, so the link counts as out of reset one sample after that pin. Nothing is judged before
  // that pin has been seen low, since a random start may hold it high.
  logic link_rst_n_q = 1'b0;
  logic link_active;
  bit   checks_on = 1'b0;
  bit   hist_started = 1'b0;
  int unsigned edge_count_q = 0;

  assign link_active = link_rst_n_q && partition_rst_n === 1'b1;

  always @(negedge clk) begin
    edge_count_q <= edge_count_q + 1;
    link_rst_n_q <= partition_rst_n === 1'b1;
    if (partition_rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
    if (!link_active) begin
      hist_started <= 1'b0;
    end else if (hist_idle) begin
      hist_started <= 1'b1;
    end
  end

  int unsigned latency_checked [LANES];
  int unsigned latency_worst [LANES];
  int unsigned wait_checked [LANES];
  int          wait_worst [LANES];
  int unsigned failures [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      latency_checked[lane] = 0;
      latency_worst[lane] = 0;
      wait_checked[lane] = 0;
      wait_worst[lane] = 0;
      failures[lane] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    int unsigned           sent_q = 0;
    int unsigned           received_q = 0;
    int unsigned           sent_edge_q [VOTE_QUEUE_DEPTH];
    logic [VOTE_WIDTH-1:0] sent_data_q [VOTE_QUEUE_DEPTH];
    int unsigned           link_cycles;
    logic [VOTE_WIDTH-1:0] link_data;

    int unsigned           arrived_q = 0;
    int unsigned           credited_q = 0;
    int unsigned           arrival_edge_q [VOTE_QUEUE_DEPTH];
    bit                    arrival_token_q [VOTE_QUEUE_DEPTH];
    int unsigned           last_credit_q = 0;
    int                    head_start;
    int                    waited;
    logic                  head_vote;

    // Track the words through the link and the histogram queue
    always @(negedge clk) begin
      if (!link_active) begin
        sent_q <= 0;
        received_q <= 0;
        arrived_q <= 0;
        credited_q <= 0;
        last_credit_q <= 0;
      end else begin
        if (lane_vote_valid[lane]) begin
          sent_edge_q[sent_q % VOTE_QUEUE_DEPTH] <= edge_count_q;
          sent_data_q[sent_q % VOTE_QUEUE_DEPTH] <= lane_vote_data[lane];
          sent_q <= sent_q + 1;
        end
        if (hist_vote_valid[lane]) begin
          received_q <= received_q + 1;
          arrival_edge_q[arrived_q % VOTE_QUEUE_DEPTH] <= edge_count_q;
          arrival_token_q[arrived_q % VOTE_QUEUE_DEPTH] <= hist_vote_data[lane][VOTE_KIND_LSB] == VOTE_KIND_WINDOW;
          arrived_q <= arrived_q + 1;
        end
        if (hist_vote_credit[lane]) begin
          credited_q <= credited_q + 1;
          last_credit_q <= edge_count_q;
        end
      end
    end

    assign link_cycles = edge_count_q - sent_edge_q[received_q % VOTE_QUEUE_DEPTH];
    assign link_data = sent_data_q[received_q % VOTE_QUEUE_DEPTH];

    // Cycles without a pop while the oldest queued word is a vote
    // A credit does not tell which slot was popped, and slot 1 may leave before slot 0. No pop passes a
    // WINDOW word, so the word at the credit count is a WINDOW word exactly when the oldest word is one.
    // The wait runs from the last credit, or from a vote's arrival at an empty queue, so it bounds the
    // gap between pops of a queue that holds a vote. That gap is never longer than the oldest vote's own
    // wait, but an oldest vote passed over while slot 1 keeps popping shows only in vote_xbar's assertion.
    always_comb begin
      head_vote = arrived_q != credited_q && !arrival_token_q[credited_q % VOTE_QUEUE_DEPTH];
      head_start = int'(arrival_edge_q[credited_q % VOTE_QUEUE_DEPTH]) + 2;
      if (int'(last_credit_q) > head_start) begin
        head_start = int'(last_credit_q);
      end
      waited = int'(edge_count_q) - head_start - int'(hist_vote_credit[lane]);
    end

    // Judge each cycle once the reset has been seen
    always @(negedge clk) begin
      if (link_active && checks_on) begin
        if (hist_vote_valid[lane]) begin
          if (sent_q == received_q || hist_vote_data[lane] !== link_data) begin
            $error("vote path: lane %0d vote %0d reached the histogram out of order", lane, received_q);
            failures[lane]++;
          end else if (hist_vote_data[lane][VOTE_KIND_LSB] == VOTE_KIND_VOTE) begin
            latency_checked[lane] <= latency_checked[lane] + 1;
            if (link_cycles > latency_worst[lane]) begin
              latency_worst[lane] <= link_cycles;
            end
            if (link_cycles + HIST_VOTE_WRITE_CYCLES >= VOTE_LATENCY_LIMIT) begin
              $error("vote path: a lane %0d vote is written %0d edges after leaving the lane, %0d of them on the link, limit %0d",
                     lane, link_cycles + HIST_VOTE_WRITE_CYCLES, link_cycles, VOTE_LATENCY_LIMIT);
              failures[lane]++;
            end
          end
        end

        if (hist_vote_credit[lane] && arrived_q == credited_q) begin
          $error("vote path: histogram queue %0d returned a credit with no word queued", lane);
          failures[lane]++;
        end

        if (hist_started && head_vote) begin
          wait_checked[lane] <= wait_checked[lane] + 1;
          if (waited > wait_worst[lane]) begin
            wait_worst[lane] <= waited;
          end
          if (waited > XBAR_WAIT_CYCLES) begin
            $error("vote path: histogram queue %0d held a vote %0d cycles without a pop, bound %0d",
                   lane, waited, XBAR_WAIT_CYCLES);
            failures[lane]++;
          end
        end
      end
    end
  end

  // Report what was judged, and fail a run in which no vote was seen
  final begin
    int unsigned votes;
    int unsigned waits;
    int unsigned failed;

    votes = 0;
    waits = 0;
    failed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("vote path: lane %0d: %0d votes checked, link at most %0d edges; pop wait checked in %0d cycles, longest %0d",
               lane, latency_checked[lane], latency_worst[lane], wait_checked[lane], wait_worst[lane]);
      votes += latency_checked[lane];
      waits += wait_checked[lane];
      failed += failures[lane];
    end
    $display("VOTE_PATH %s %0d votes checked, %0d pop wait cycles, %0d failures",
             votes != 0 && failed == 0 ? "PASS" : "FAIL", votes, waits, failed);
    if (votes == 0) begin
      $error("vote path: no vote reached the histogram, so nothing was checked");
    end
  end

endmodule

// Read the partition pins of every cartmel_ofe, RTL or netlist
bind cartmel_ofe vote_path_checker u_vote_path_checker (
  .clk              (clk),
  .partition_rst_n  (u_hist.rst_n),
  .hist_idle        (u_hist.idle),
  .lane_vote_valid  ({u_lane3.vote_valid, u_lane2.vote_valid, u_lane1.vote_valid, u_lane0.vote_valid}),
  .lane_vote_data   ({u_lane3.vote_data, u_lane2.vote_data, u_lane1.vote_data, u_lane0.vote_data}),
  .hist_vote_valid  ({u_hist.vote3_valid, u_hist.vote2_valid, u_hist.vote1_valid, u_hist.vote0_valid}),
  .hist_vote_data   ({u_hist.vote3_data, u_hist.vote2_data, u_hist.vote1_data, u_hist.vote0_data}),
  .hist_vote_credit ({u_hist.vote3_credit, u_hist.vote2_credit, u_hist.vote1_credit, u_hist.vote0_credit})
);
