// Vote crossbar and bank arbitration

module vote_xbar
  import ofe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             enable,
  input  logic [LANES-1:0]                 head_valid,
  input  logic [LANES-1:0]                 head_token,
  input  logic [LANES-1:0][2:0]            head_bank,
  input  logic [LANES-1:0][7:0]            head_address,
  input  logic [HIST_BANKS-1:0]            bank_ready,
  output logic [LANES-1:0]                 pop,
  output logic [HIST_BANKS-1:0]            grant_valid,
  output logic [HIST_BANKS-1:0][7:0]       grant_address,
  output logic [HIST_BANKS-1:0][LANES-1:0] grant_lanes
);

  logic [LANES-1:0]                 eligible;
  logic [LANES-1:0][LANES-1:0]      same_word;
  logic [HIST_BANKS-1:0][LANES-1:0] granted;

  assign eligible = enable ? (head_valid & ~head_token) : '0;

  // Compare the head addresses pairwise
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_word[lane][other] = (head_address[lane] == head_address[other]);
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
        request[lane] = eligible[lane] && head_bank[lane] == 3'(bank) && bank_ready[bank];
      end
    end

    // Pick the first request at or after the pointer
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
        grant_address[bank] = grant_address[bank] | (head_address[lane] & {8{winner[lane]}});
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

  // Pop every granted head
  always_comb begin
    pop = '0;
    for (int bank = 0; bank < HIST_BANKS; bank++) begin
      pop = pop | granted[bank];
    end
  end

  // Judge nothing before a clock edge has seen the reset, since registers start in any state
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the round-robin bound
  // A bank is ready unless it took an update three cycles before, so a bank with requests grants in up
  // to three cycles in a row and then rests three. The pointer lets at most three other lanes win before
  // a waiting lane, so the fourth grant, at most nine cycles after the vote is first eligible, is its
  // own. waited_q counts the cycles in which the head vote has already waited.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fairness
    int unsigned waited_q = 0;

    always @(posedge clk) begin
      if (!rst_n || !eligible[lane] || pop[lane]) begin
        waited_q <= 0;
      end else begin
        waited_q <= waited_q + 1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      eligible[lane] && !pop[lane] |-> waited_q < XBAR_WAIT_CYCLES)
      else $error("vote_xbar: the head vote of lane %0d waits a cycle more after %0d cycles without a grant",
                  lane, waited_q);
  end

endmodule
