// Histogram partition

module ofe_hist
  import ofe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   vote0_valid,
  input  logic [VOTE_WIDTH-1:0]  vote0_data,
  output logic                   vote0_credit,
  input  logic                   vote1_valid,
  input  logic [VOTE_WIDTH-1:0]  vote1_data,
  output logic                   vote1_credit,
  input  logic                   vote2_valid,
  input  logic [VOTE_WIDTH-1:0]  vote2_data,
  output logic                   vote2_credit,
  input  logic                   vote3_valid,
  input  logic [VOTE_WIDTH-1:0]  vote3_data,
  output logic                   vote3_credit,
  output logic                   out_valid,
  output logic [127:0]           out_data,
  output logic                   out_last,
  input  logic                   out_ready,
  output logic                   idle,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [HIST_CHAINS-1:0] scan_in,
  output logic [HIST_CHAINS-1:0] scan_out
);

  // Cycles that a vote spends in the port register of vote_rx, the first of HIST_VOTE_WRITE_CYCLES
  localparam int PORT_CYCLES = 1;

  logic                              rst_n_q;

  logic [LANES-1:0]                  vote_valid;
  logic [LANES-1:0][VOTE_WIDTH-1:0]  vote_data;
  logic [LANES-1:0]                  vote_credit;

  logic [LANES-1:0]                  pop;
  logic [LANES-1:0][VOTE_SLOT_BITS-1:0] pop_slot;
  logic [LANES-1:0][VOTE_SLOTS-1:0] slot_valid;
  logic [LANES-1:0][VOTE_SLOTS-1:0] slot_token;
  logic [LANES-1:0][VOTE_SLOTS-1:0][2:0] slot_bank;
  logic [LANES-1:0][VOTE_SLOTS-1:0][7:0] slot_address;
  logic [LANES-1:0][VOTE_SLOTS-1:0][2:0] slot_speed;
  logic [LANES-1:0][VOTE_SLOTS-1:0][1:0] slot_weight;
  logic [LANES-1:0]                  head_valid;
  logic [LANES-1:0]                  head_token;
  logic [LANES-1:0][2:0]             pick_speed;
  logic [LANES-1:0][1:0]             pick_weight;
  logic [LANES-1:0]                  port_vote;
  logic [LANES-1:0][2:0]             port_bank;
  logic [LANES-1:0][7:0]             port_address;
  logic [LANES-1:0]                  queue_empty;
  logic [LANES-1:0][HIST_BANKS-1:0]  bank_queued;
  logic                              queues_empty;

  logic                              xbar_enable;
  logic [HIST_BANKS-1:0]             grant_valid;
  logic [HIST_BANKS-1:0][7:0]        grant_address;
  logic [HIST_BANKS-1:0][LANES-1:0]  grant_lanes;

  logic [HIST_BANKS-1:0]             bank_ready;
  logic [HIST_BANKS-1:0]             bank_busy;
  logic [HIST_BANKS-1:0]             bank_init_done;
  logic [HIST_BANKS-1:0][127:0]      bank_read_data;
  logic [HIST_BANKS-1:0]             bank_write;
  logic [HIST_BANKS-1:0][7:0]        bank_write_address;
  logic                              banks_ready;
  logic                              banks_busy;

  logic [HIST_BANKS-1:0]             drain_read;
  logic [7:0]                        drain_address;
  logic                              drain_running;
  logic                              pop_tokens;
  logic                              drain_empty;

  logic                              idle_q;

  // Register the reset at the boundary: it asserts at once and releases on the next clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_n_q <= 1'b0;
    end else begin
      rst_n_q <= 1'b1;
    end
  end

  // Gather the vote ports
  assign vote_valid = {vote3_valid, vote2_valid, vote1_valid, vote0_valid};
  assign vote_data = {vote3_data, vote2_data, vote1_data, vote0_data};
  assign vote0_credit = vote_credit[0];
  assign vote1_credit = vote_credit[1];
  assign vote2_credit = vote_credit[2];
  assign vote3_credit = vote_credit[3];

  vote_rx u_rx (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .vote_valid   (vote_valid),
    .vote_data    (vote_data),
    .vote_credit  (vote_credit),
    .pop          (pop | {LANES{pop_tokens}}),
    .pop_slot     (pop_slot),
    .slot_valid   (slot_valid),
    .slot_token   (slot_token),
    .slot_bank    (slot_bank),
    .slot_address (slot_address),
    .slot_speed   (slot_speed),
    .slot_weight  (slot_weight),
    .head_valid   (head_valid),
    .head_token   (head_token),
    .port_vote    (port_vote),
    .port_bank    (port_bank),
    .port_address (port_address),
    .queue_empty  (queue_empty),
    .bank_queued  (bank_queued),
    .empty        (queues_empty)
  );

  assign xbar_enable = banks_ready && !drain_running;

  vote_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .enable        (xbar_enable),
    .slot_valid    (slot_valid),
    .slot_token    (slot_token),
    .slot_bank     (slot_bank),
    .slot_address  (slot_address),
    .slot_speed    (slot_speed),
    .slot_weight   (slot_weight),
    .bank_ready    (bank_ready),
    .pop           (pop),
    .pop_slot      (pop_slot),
    .pick_speed    (pick_speed),
    .pick_weight   (pick_weight),
    .grant_valid   (grant_valid),
    .grant_address (grant_address),
    .grant_lanes   (grant_lanes)
  );

  hist_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .update_valid   (grant_valid[0]),
    .update_address (grant_address[0]),
    .update_lanes   (grant_lanes[0]),
    .update_speed   (pick_speed),
    .update_weight  (pick_weight),
    .ready          (bank_ready[0]),
    .busy           (bank_busy[0]),
    .init_done      (bank_init_done[0]),
    .drain_read     (drain_read[0]),
    .drain_address  (drain_address),
    .read_data      (bank_read_data[0]),
    .ram_write      (bank_write[0]),
    .ram_address    (bank_write_address[0])
  );

  hist_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .update_valid   (grant_valid[1]),
    .update_address (grant_address[1]),
    .update_lanes   (grant_lanes[1]),
    .update_speed   (pick_speed),
    .update_weight  (pick_weight),
    .ready          (bank_ready[1]),
    .busy           (bank_busy[1]),
    .init_done      (bank_init_done[1]),
    .drain_read     (drain_read[1]),
    .drain_address  (drain_address),
    .read_data      (bank_read_data[1]),
    .ram_write      (bank_write[1]),
    .ram_address    (bank_write_address[1])
  );

  hist_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .update_valid   (grant_valid[2]),
    .update_address (grant_address[2]),
    .update_lanes   (grant_lanes[2]),
    .update_speed   (pick_speed),
    .update_weight  (pick_weight),
    .ready          (bank_ready[2]),
    .busy           (bank_busy[2]),
    .init_done      (bank_init_done[2]),
    .drain_read     (drain_read[2]),
    .drain_address  (drain_address),
    .read_data      (bank_read_data[2]),
    .ram_write      (bank_write[2]),
    .ram_address    (bank_write_address[2])
  );

  hist_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .update_valid   (grant_valid[3]),
    .update_address (grant_address[3]),
    .update_lanes   (grant_lanes[3]),
    .update_speed   (pick_speed),
    .update_weight  (pick_weight),
    .ready          (bank_ready[3]),
    .busy           (bank_busy[3]),
    .init_done      (bank_init_done[3]),
    .drain_read     (drain_read[3]),
    .drain_address  (drain_address),
    .read_data      (bank_read_data[3]),
    .ram_write      (bank_write[3]),
    .ram_address    (bank_write_address[3])
  );

  hist_bank u_bank4 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .update_valid   (grant_valid[4]),
    .update_address (grant_address[4]),
    .update_lanes   (grant_lanes[4]),
    .update_speed   (pick_speed),
    .update_weight  (pick_weight),
    .ready          (bank_ready[4]),
    .busy           (bank_busy[4]),
    .init_done      (bank_init_done[4]),
    .drain_read     (drain_read[4]),
    .drain_address  (drain_address),
    .read_data      (bank_read_data[4]),
    .ram_write      (bank_write[4]),
    .ram_address    (bank_write_address[4])
  );

  hist_bank u_bank5 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .update_valid   (grant_valid[5]),
    .update_address (grant_address[5]),
    .update_lanes   (grant_lanes[5]),
    .update_speed   (pick_speed),
    .update_weight  (pick_weight),
    .ready          (bank_ready[5]),
    .busy           (bank_busy[5]),
    .init_done      (bank_init_done[5]),
    .drain_read     (drain_read[5]),
    .drain_address  (drain_address),
    .read_data      (bank_read_data[5]),
    .ram_write      (bank_write[5]),
    .ram_address    (bank_write_address[5])
  );

  hist_bank u_bank6 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .update_valid   (grant_valid[6]),
    .update_address (grant_address[6]),
    .update_lanes   (grant_lanes[6]),
    .update_speed   (pick_speed),
    .update_weight  (pick_weight),
    .ready          (bank_ready[6]),
    .busy           (bank_busy[6]),
    .init_done      (bank_init_done[6]),
    .drain_read     (drain_read[6]),
    .drain_address  (drain_address),
    .read_data      (bank_read_data[6]),
    .ram_write      (bank_write[6]),
    .ram_address    (bank_write_address[6])
  );

  hist_bank u_bank7 (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .update_valid   (grant_valid[7]),
    .update_address (grant_address[7]),
    .update_lanes   (grant_lanes[7]),
    .update_speed   (pick_speed),
    .update_weight  (pick_weight),
    .ready          (bank_ready[7]),
    .busy           (bank_busy[7]),
    .init_done      (bank_init_done[7]),
    .drain_read     (drain_read[7]),
    .drain_address  (drain_address),
    .read_data      (bank_read_data[7]),
    .ram_write      (bank_write[7]),
    .ram_address    (bank_write_address[7])
  );

  assign banks_ready = (bank_init_done == '1);
  assign banks_busy = (bank_busy != '0);

  hist_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .head_valid     (head_valid),
    .head_token     (head_token),
    .banks_busy     (banks_busy),
    .banks_ready    (banks_ready),
    .bank_read_data (bank_read_data),
    .drain_read     (drain_read),
    .drain_address  (drain_address),
    .running        (drain_running),
    .pop_tokens     (pop_tokens),
    .empty          (drain_empty),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_ready      (out_ready)
  );

  // Report idle once the banks are cleared and nothing is queued or drained
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= banks_ready && queues_empty && !banks_busy && drain_empty;
    end
  end

  assign idle = idle_q;
  assign scan_out = '0;

  // Count the edges since the last one that sampled the reset
  // The checks that look back wait for this count, because disable iff ends with the reset while their
  // look-back can still reach the first edge of a short reset, whose samples show the state from before it.
  int unsigned edges_out_of_reset = 0;

  always @(posedge clk or negedge rst_n_q) begin
    if (!rst_n_q) begin
      edges_out_of_reset <= 0;
    end else if (edges_out_of_reset < HIST_VOTE_WRITE_CYCLES) begin
      edges_out_of_reset <= edges_out_of_reset + 1;
    end
  end

  // Check the uncontended vote latency, from the vote port to the SRAM write edge of the word
  // The antecedent holds for a vote that enters an empty queue while no other vote is queued, arriving or in flight for its bank.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_latency
    logic uncontended;

    always_comb begin
      uncontended = port_vote[lane] && queue_empty[lane] && banks_ready && !drain_running
        && !bank_busy[port_bank[lane]];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          if (bank_queued[other][port_bank[lane]]) begin
            uncontended = 1'b0;
          end
          if (port_vote[other] && port_bank[other] == port_bank[lane]) begin
            uncontended = 1'b0;
          end
        end
      end
    end

    for (genvar bank = 0; bank < HIST_BANKS; bank++) begin : g_bank
      // Judge nothing before a clock edge has seen the reset, since registers start in any state
      bit checks_on = 1'b0;

      always @(posedge clk) begin
        if (!rst_n_q) begin
          checks_on <= 1'b1;
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n_q || !checks_on)
        edges_out_of_reset >= HIST_VOTE_WRITE_CYCLES - PORT_CYCLES
        && $past(uncontended && port_bank[lane] == 3'(bank), HIST_VOTE_WRITE_CYCLES - PORT_CYCLES)
        |-> bank_write[bank]
            && bank_write_address[bank] == $past(port_address[lane], HIST_VOTE_WRITE_CYCLES - PORT_CYCLES));
    end

    // The vote reaches the port register one cycle after the port, so that the write above comes
    // HIST_VOTE_WRITE_CYCLES after the vote stood at the port
    bit port_checks_on = 1'b0;

    always @(posedge clk) begin
      if (!rst_n_q) begin
        port_checks_on <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n_q || !port_checks_on)
      edges_out_of_reset >= PORT_CYCLES
      |-> port_vote[lane] == $past(vote_valid[lane] && vote_data[lane][VOTE_KIND_LSB] == VOTE_KIND_VOTE, PORT_CYCLES));
  end

endmodule
