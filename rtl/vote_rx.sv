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
  input  logic [LANES-1:0][VOTE_SLOT_BITS-1:0] pop_slot,
  output logic [LANES-1:0][VOTE_SLOTS-1:0] slot_valid,
  output logic [LANES-1:0][VOTE_SLOTS-1:0] slot_token,
  output logic [LANES-1:0][VOTE_SLOTS-1:0][2:0] slot_bank,
  output logic [LANES-1:0][VOTE_SLOTS-1:0][7:0] slot_address,
  output logic [LANES-1:0][VOTE_SLOTS-1:0][2:0] slot_speed,
  output logic [LANES-1:0][VOTE_SLOTS-1:0][1:0] slot_weight,
  output logic [LANES-1:0]            head_valid,
  output logic [LANES-1:0]            head_token,
  output logic [LANES-1:0]            port_vote,
  output logic [LANES-1:0][2:0]       port_bank,
  output logic [LANES-1:0][7:0]       port_address,
  output logic [LANES-1:0]            queue_empty,
  output logic [LANES-1:0][HIST_BANKS-1:0] bank_queued,
  output logic                        empty
);

  localparam int DEPTH = VOTE_QUEUE_DEPTH;
  localparam int SLOTS = VOTE_SLOTS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int RING = DEPTH - SLOTS;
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

    // The oldest entries stand in slot registers, which the crossbar reads, and the rest wait in a
    // circular buffer behind them. Occupied slots always start at slot 0. A pop takes one slot out and
    // closes the gap, and an arriving entry takes the first slot left free. A pop only loads the slots
    // and the pointers, to keep the arbitration off the buffer's enables: an entry is written to the
    // buffer whenever the slots were full, and read back in the same cycle when a pop leaves room for
    // it in the last slot.
    logic                  ring_write;
    logic                  ring_read;
    logic                  slots_full;
    logic [RING_BITS-1:0]  write_ptr_q;
    logic [RING_BITS-1:0]  read_ptr_q;
    entry_t                slot_q [SLOTS];
    entry_t                ring_q [RING];

    assign slots_full = count_q[lane] >= COUNT_BITS'(SLOTS);
    assign ring_write = input_valid_q[lane] && slots_full;
    assign ring_read = pop[lane] && slots_full && (count_q[lane] > COUNT_BITS'(SLOTS) || input_valid_q[lane]);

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

    // Each slot keeps its entry, takes the next one's when a slot ahead of it or itself is popped, or
    // takes the arriving entry when it is the first free slot
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic   shift;
      logic   fill;
      entry_t after;

      assign shift = pop[lane] && pop_slot[lane] <= VOTE_SLOT_BITS'(slot);

      // The entry that follows this slot: the next slot's, the buffer's oldest, or the arriving one
      if (slot < SLOTS - 1) begin : g_inner
        assign after = (count_q[lane] > COUNT_BITS'(slot + 1)) ? slot_q[slot + 1] : incoming[lane];
      end else begin : g_last
        assign after = (count_q[lane] > COUNT_BITS'(SLOTS)) ? ring_q[read_ptr_q] : incoming[lane];
      end

      assign fill = count_q[lane] == COUNT_BITS'(slot);

      always_ff @(posedge clk) begin
        if (shift) begin
          slot_q[slot] <= after;
        end else if (fill) begin
          slot_q[slot] <= incoming[lane];
        end
      end

      assign slot_valid[lane][slot] = count_q[lane] > COUNT_BITS'(slot);
      assign slot_token[lane][slot] = slot_q[slot].token;
      assign slot_bank[lane][slot] = slot_q[slot].bank;
      assign slot_address[lane][slot] = slot_q[slot].address;
      assign slot_speed[lane][slot] = slot_q[slot].speed;
      assign slot_weight[lane][slot] = slot_q[slot].weight;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[lane] <= '0;
      end else begin
        count_q[lane] <= count_q[lane] + COUNT_BITS'(input_valid_q[lane]) - COUNT_BITS'(pop[lane]);
      end
    end

    assign head_valid[lane] = (count_q[lane] != '0);
    assign head_token[lane] = slot_q[0].token;
    assign queue_empty[lane] = (count_q[lane] == '0);

    // Banks with a vote waiting in this queue
    always_comb begin
      logic [RING_BITS-1:0] ring_slot;

      bank_queued[lane] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (COUNT_BITS'(slot) < count_q[lane] && !slot_q[slot].token) begin
          bank_queued[lane][slot_q[slot].bank] = 1'b1;
        end
      end
      ring_slot = read_ptr_q;
      for (int held = SLOTS; held < DEPTH; held++) begin
        if (COUNT_BITS'(held) < count_q[lane] && !ring_q[ring_slot].token) begin
          bank_queued[lane][ring_q[ring_slot].bank] = 1'b1;
        end
        ring_slot = next_slot(ring_slot);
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
      pop[lane] |-> int'(pop_slot[lane]) < SLOTS && slot_valid[lane][pop_slot[lane]]);

    // Check that no vote leaves past a WINDOW word
    for (genvar slot = 1; slot < SLOTS; slot++) begin : g_order
      assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        pop[lane] && int'(pop_slot[lane]) == slot |-> !slot_q[0].token)
        else $error("vote_rx: lane %0d popped slot %0d with a WINDOW word ahead of it", lane, slot);
    end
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
