// Histogram vote queues

module vote_rx
  import ofe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            vote_valid,
  input  logic [LANES-1:0][17:0]      vote_data,
  output logic [LANES-1:0]            vote_credit,
  input  logic [LANES-1:0]            pop,
  output logic [LANES-1:0]            head_valid,
  output logic [LANES-1:0]            head_token,
  output logic [LANES-1:0][2:0]       head_bank,
  output logic [LANES-1:0][7:0]       head_address,
  output logic [LANES-1:0][2:0]       head_speed,
  output logic [LANES-1:0][1:0]       head_weight,
  output logic [LANES-1:0]            port_vote,
  output logic [LANES-1:0][2:0]       port_bank,
  output logic [LANES-1:0][7:0]       port_address,
  output logic [LANES-1:0]            queue_empty,
  output logic [LANES-1:0][HIST_BANKS-1:0] bank_queued,
  output logic                        empty
);

  localparam int DEPTH = VOTE_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Queue entry fields
  typedef struct packed {
    logic       token;
    logic [2:0] bank;
    logic [7:0] address;
    logic [2:0] speed;
    logic [1:0] weight;
  } entry_t;

  logic [LANES-1:0]            input_valid_q;
  logic [LANES-1:0][17:0]      input_data_q;
  logic [LANES-1:0]            credit_q;
  entry_t [LANES-1:0]          incoming;
  logic [LANES-1:0][COUNT_BITS-1:0] count_q;

  // Register the vote ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= '0;
    end else begin
      input_valid_q <= vote_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= vote_data;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] kind;
    logic [6:0] tile;
    logic [3:0] direction;
    entry_t     entries_q [DEPTH];
    logic [COUNT_BITS-1:0] write_slot;

    assign kind = input_data_q[lane][VOTE_KIND_LSB +: 2];
    assign tile = input_data_q[lane][VOTE_TILE_LSB +: 7];
    assign direction = input_data_q[lane][VOTE_DIR_LSB +: 4];

    // Decode bank and word address once, on entry
    // A reserved kind is queued as a vote of weight 0, so it costs one bank slot and changes no count.
    assign incoming[lane].token = (kind == VOTE_KIND_WINDOW);
    assign incoming[lane].bank = direction[2:0] + tile[2:0];
    assign incoming[lane].address = direction[3] ? {1'b0, tile} + 8'd100 : {1'b0, tile};
    assign incoming[lane].speed = input_data_q[lane][VOTE_SPEED_LSB +: 3];
    assign incoming[lane].weight = (kind == VOTE_KIND_VOTE) ? input_data_q[lane][VOTE_WEIGHT_LSB +: 2] : 2'd0;

    assign port_vote[lane] = input_valid_q[lane] && !incoming[lane].token;
    assign port_bank[lane] = incoming[lane].bank;
    assign port_address[lane] = incoming[lane].address;

    // Shift queue, entry 0 is the head
    assign write_slot = count_q[lane] - COUNT_BITS'(pop[lane]);

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      entry_t behind;

      if (slot < DEPTH - 1) begin : g_shift
        assign behind = entries_q[slot + 1];
      end else begin : g_last
        assign behind = entries_q[slot];
      end

      always_ff @(posedge clk) begin
        if (input_valid_q[lane] && write_slot == COUNT_BITS'(slot)) begin
          entries_q[slot] <= incoming[lane];
        end else if (pop[lane]) begin
          entries_q[slot] <= behind;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[lane] <= '0;
      end else begin
        count_q[lane] <= count_q[lane] + COUNT_BITS'(input_valid_q[lane]) - COUNT_BITS'(pop[lane]);
      end
    end

    assign head_valid[lane] = (count_q[lane] != '0);
    assign head_token[lane] = entries_q[0].token;
    assign head_bank[lane] = entries_q[0].bank;
    assign head_address[lane] = entries_q[0].address;
    assign head_speed[lane] = entries_q[0].speed;
    assign head_weight[lane] = entries_q[0].weight;
    assign queue_empty[lane] = (count_q[lane] == '0);

    // Banks with a vote waiting in this queue
    always_comb begin
      bank_queued[lane] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (COUNT_BITS'(slot) < count_q[lane] && !entries_q[slot].token) begin
          bank_queued[lane][entries_q[slot].bank] = 1'b1;
        end
      end
    end

    // Check the lane keeps within its credits
    assert property (@(posedge clk) disable iff (!rst_n)
      input_valid_q[lane] |-> (count_q[lane] < COUNT_BITS'(DEPTH) || pop[lane]));

    assert property (@(posedge clk) disable iff (!rst_n)
      pop[lane] |-> head_valid[lane]);
  end

  // Return one credit per pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= pop;
    end
  end

  assign vote_credit = credit_q;
  assign empty = (input_valid_q == '0) && (queue_empty == '1) && (credit_q == '0);

endmodule
