// Histogram vote queues

module vote_rx
  import ofe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            vote_valid,
  input  logic [LANES-1:0][VOTE_WIDTH-1:0]      vote_data,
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
  localparam int RING = DEPTH - 1;
  localparam int RING_BITS = $clog2(RING);

  // Queue entry fields
  typedef struct packed {
    logic       token;
    logic [2:0] bank;
    logic [7:0] address;
    logic [2:0] speed;
    logic [1:0] weight;
  } entry_t;

  logic [LANES-1:0]            input_valid_q;
  logic [LANES-1:0][VOTE_WIDTH-1:0]      input_data_q;
  logic [LANES-1:0]            credit_q;
  entry_t [LANES-1:0]          incoming;
  logic [LANES-1:0][COUNT_BITS-1:0] count_q;

  function automatic logic [RING_BITS-1:0] next_slot(logic [RING_BITS-1:0] slot);
    return (slot == RING_BITS'(RING - 1)) ? '0 : slot + 1'b1;
  endfunction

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
    logic       kind;
    logic [6:0] tile;
    logic [3:0] direction;

    assign kind = input_data_q[lane][VOTE_KIND_LSB];
    assign tile = input_data_q[lane][VOTE_TILE_LSB +: 7];
    assign direction = input_data_q[lane][VOTE_DIR_LSB +: 4];

    // Decode bank and word address once, on entry
    assign incoming[lane].token = (kind == VOTE_KIND_WINDOW);
    assign incoming[lane].bank = direction[2:0] + tile[2:0];
    assign incoming[lane].address = direction[3] ? {1'b0, tile} + 8'd100 : {1'b0, tile};
    assign incoming[lane].speed = input_data_q[lane][VOTE_SPEED_LSB +: 3];
    assign incoming[lane].weight = input_data_q[lane][VOTE_WEIGHT_LSB +: 2];

    assign port_vote[lane] = input_valid_q[lane] && !incoming[lane].token;
    assign port_bank[lane] = incoming[lane].bank;
    assign port_address[lane] = incoming[lane].address;

    // Circular buffer behind a head register
    // A pop only loads the head register and the pointers, to keep the arbitration off the buffer's
    // enables. The buffer holds the entries behind the head, so it is one shorter than the queue.
    logic                  has_two;
    logic                  ring_write;
    logic                  ring_read;
    logic [RING_BITS-1:0]  write_ptr_q;
    logic [RING_BITS-1:0]  read_ptr_q;
    entry_t                head_q;
    entry_t                ring_q [RING];

    assign has_two = count_q[lane] >= COUNT_BITS'(2);
    assign ring_write = input_valid_q[lane] && count_q[lane] != '0;
    assign ring_read = pop[lane] && (has_two || input_valid_q[lane]);

    always_ff @(posedge clk) begin
      if (ring_write) begin
        ring_q[write_ptr_q] <= incoming[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
      end else begin
        if (ring_write) begin
          write_ptr_q <= next_slot(write_ptr_q);
        end
        if (ring_read) begin
          read_ptr_q <= next_slot(read_ptr_q);
        end
      end
    end

    // Load the head from the buffer, or straight from the port when the buffer is empty
    always_ff @(posedge clk) begin
      if (pop[lane] || count_q[lane] == '0) begin
        head_q <= has_two ? ring_q[read_ptr_q] : incoming[lane];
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
    assign head_token[lane] = head_q.token;
    assign head_bank[lane] = head_q.bank;
    assign head_address[lane] = head_q.address;
    assign head_speed[lane] = head_q.speed;
    assign head_weight[lane] = head_q.weight;
    assign queue_empty[lane] = (count_q[lane] == '0);

    // Banks with a vote waiting in this queue
    always_comb begin
      logic [RING_BITS-1:0] slot;

      bank_queued[lane] = '0;
      if (head_valid[lane] && !head_q.token) begin
        bank_queued[lane][head_q.bank] = 1'b1;
      end
      slot = read_ptr_q;
      for (int held = 1; held < DEPTH; held++) begin
        if (COUNT_BITS'(held) < count_q[lane] && !ring_q[slot].token) begin
          bank_queued[lane][ring_q[slot].bank] = 1'b1;
        end
        slot = next_slot(slot);
      end
    end

    // Judge nothing before a clock edge has seen the reset, since registers start in any state
    bit checks_on = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        checks_on <= 1'b1;
      end
    end

    // Check the lane keeps within its credits
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      input_valid_q[lane] |-> (count_q[lane] < COUNT_BITS'(DEPTH) || pop[lane]));

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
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
