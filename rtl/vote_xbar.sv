// Vote crossbar and bank arbitration

module vote_xbar
  import ofe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             enable,
  input  logic [LANES-1:0][VOTE_SLOTS-1:0] slot_valid,
  input  logic [LANES-1:0][VOTE_SLOTS-1:0] slot_token,
  input  logic [LANES-1:0][VOTE_SLOTS-1:0][2:0] slot_bank,
  input  logic [LANES-1:0][VOTE_SLOTS-1:0][7:0] slot_address,
  input  logic [LANES-1:0][VOTE_SLOTS-1:0][2:0] slot_speed,
  input  logic [LANES-1:0][VOTE_SLOTS-1:0][1:0] slot_weight,
  input  logic [HIST_BANKS-1:0]            bank_ready,
  output logic [LANES-1:0]                 pop,
  output logic [LANES-1:0][VOTE_SLOT_BITS-1:0] pop_slot,
  output logic [LANES-1:0][2:0]            pick_speed,
  output logic [LANES-1:0][1:0]            pick_weight,
  output logic [HIST_BANKS-1:0]            grant_valid,
  output logic [HIST_BANKS-1:0][7:0]       grant_address,
  output logic [HIST_BANKS-1:0][LANES-1:0] grant_lanes
);

  logic [LANES-1:0]                 picked;
  logic [LANES-1:0][VOTE_SLOT_BITS-1:0] pick_slot;
  logic [LANES-1:0][2:0]            pick_bank;
  logic [LANES-1:0][7:0]            pick_address;
  logic [LANES-1:0][LANES-1:0]      same_word;
  logic [HIST_BANKS-1:0][LANES-1:0] granted;

  // Offer the oldest slot whose bank is ready
  // No slot behind a WINDOW word or an empty slot is offered, and the oldest asks whenever its bank is
  // ready, as a lone head would.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic blocked;

      picked[lane] = 1'b0;
      pick_slot[lane] = '0;
      blocked = !enable;
      for (int slot = 0; slot < VOTE_SLOTS; slot++) begin
        if (!slot_valid[lane][slot] || slot_token[lane][slot]) begin
          blocked = 1'b1;
        end
        if (!blocked && !picked[lane] && bank_ready[slot_bank[lane][slot]]) begin
          picked[lane] = 1'b1;
          pick_slot[lane] = VOTE_SLOT_BITS'(slot);
        end
      end
      pick_bank[lane] = slot_bank[lane][pick_slot[lane]];
      pick_address[lane] = slot_address[lane][pick_slot[lane]];
      pick_speed[lane] = slot_speed[lane][pick_slot[lane]];
      pick_weight[lane] = slot_weight[lane][pick_slot[lane]];
    end
  end

  // Compare the picked addresses pairwise
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_word[lane][other] = (pick_address[lane] == pick_address[other]);
      end
    end
  end

  for (genvar bank = 0; bank < HIST_BANKS; bank++) begin : g_bank
    logic [LANES-1:0] request;
    logic [LANES-1:0] winner;
    logic [1:0]       winner_index;
    logic [1:0]       pointer_q;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[lane] = picked[lane] && pick_bank[lane] == 3'(bank);
      end
    end

    // Pick the first request at or after the pointer
    // The pointer moves past the winner only, whichever lanes merge with it.
    always_comb begin
      winner = '0;
      winner_index = '0;
      for (int step = LANES - 1; step >= 0; step--) begin
        if (request[2'(pointer_q + 2'(step))]) begin
          winner = '0;
          winner[2'(pointer_q + 2'(step))] = 1'b1;
          winner_index = 2'(pointer_q + 2'(step));
        end
      end
    end

    // Grant every request to the winner's word
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        granted[bank][lane] = request[lane] && (same_word[lane] & winner) != '0;
      end
    end

    always_comb begin
      grant_address[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        grant_address[bank] = grant_address[bank] | (pick_address[lane] & {8{winner[lane]}});
      end
    end

    assign grant_valid[bank] = (request != '0);
    assign grant_lanes[bank] = granted[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_q <= '0;
      end else if (request != '0) begin
        pointer_q <= winner_index + 2'd1;
      end
    end
  end

  // Pop every granted pick
  always_comb begin
    pop = '0;
    for (int bank = 0; bank < HIST_BANKS; bank++) begin
      pop = pop | granted[bank];
    end
  end

  assign pop_slot = pick_slot;

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the round-robin bound
  // A bank is ready unless it took an update three cycles before, so a bank with requests grants in up
  // to three cycles in a row and then rests three. The oldest vote of a queue asks whenever its bank is
  // ready, and the pointer lets at most three other lanes win before it, so the fourth grant, at most
  // nine cycles after the vote is first eligible, is its own. waited_q counts the cycles in which the
  // oldest vote has already waited.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fairness
    int unsigned waited_q = 0;
    logic        eligible;
    logic        head_taken;

    assign eligible = enable && slot_valid[lane][0] && !slot_token[lane][0];
    assign head_taken = pop[lane] && pick_slot[lane] == '0;

    always @(posedge clk) begin
      if (!rst_n || !eligible || head_taken) begin
        waited_q <= 0;
      end else begin
        waited_q <= waited_q + 1;
      end
    end

    // Check that a later slot is taken only while every older slot's bank is not ready
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      pop[lane] |-> !slot_token[lane][pick_slot[lane]]
        && (pick_slot[lane] == '0 || !bank_ready[slot_bank[lane][0]]))
      else $error("vote_xbar: lane %0d took slot %0d while an older slot could ask", lane, pick_slot[lane]);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      eligible && !head_taken |-> waited_q < XBAR_WAIT_CYCLES)
      else $error("vote_xbar: the oldest vote of lane %0d waits a cycle more after %0d cycles without a grant",
                  lane, waited_q);
  end

endmodule
