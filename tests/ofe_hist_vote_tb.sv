// Histogram vote path testbench

`timescale 1ns / 1ps

module ofe_hist_vote_tb;

  import ofe_pkg::*;

  // Credit timing at the vote ports
  // A word sent in cycle t stands in the port register in t + 1 and, in an empty queue, in slot 0 from
  // t + 2, the first cycle in which it can be granted. A pop in cycle p shows as a credit in p + 1, so
  // a lone vote is credited in t + 3.
  localparam int ARRIVAL_CYCLES = 2;
  localparam int LONE_CREDIT_CYCLES = ARRIVAL_CYCLES + 1;

  // Credit gap bound
  // The oldest vote of a queue waits at most XBAR_WAIT_CYCLES without a grant, so a queue with a vote in
  // slot 0 pops at least once in every XBAR_WAIT_CYCLES + 1 cycles. The ports show that slot 0 held a
  // vote in cycle c - 1 when a vote sent by c - 3 (port register and slot write) was still uncredited
  // in c - 1 with no uncredited WINDOW word sent ahead of it, and the pop of that cycle shows in c
  // (credit register). A lane in that state in CREDIT_GAP_LIMIT port cycles in a row must see a credit
  // among them, so a vote sent in cycle t into an empty queue is credited by t + 12.
  localparam int CREDIT_GAP_LIMIT = XBAR_WAIT_CYCLES + 1;

  // Initial clear
  // Each bank clears its 200 used words after reset, one SRAM write a cycle, so idle cannot show the
  // clear done within CLEAR_CYCLES edges of the reset release.
  localparam int CLEAR_CYCLES = 2 * TILES;

  localparam int COUNTER_MAX = 65535;
  localparam int STALL_LIMIT = 5000;

  // Ports
  logic                             clk = 1'b0;
  logic                             rst_n = 1'b0;
  logic [LANES-1:0]                 vote_valid = '0;
  logic [LANES-1:0][VOTE_WIDTH-1:0] vote_data = '0;
  logic [LANES-1:0]                 vote_credit;
  logic                             out_valid;
  logic [127:0]                     out_data;
  logic                             out_last;
  logic                             out_ready = 1'b0;
  logic                             idle;
  logic [HIST_CHAINS-1:0]           scan_out;

  ofe_hist dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .vote0_valid  (vote_valid[0]),
    .vote0_data   (vote_data[0]),
    .vote0_credit (vote_credit[0]),
    .vote1_valid  (vote_valid[1]),
    .vote1_data   (vote_data[1]),
    .vote1_credit (vote_credit[1]),
    .vote2_valid  (vote_valid[2]),
    .vote2_data   (vote_data[2]),
    .vote2_credit (vote_credit[2]),
    .vote3_valid  (vote_valid[3]),
    .vote3_data   (vote_data[3]),
    .vote3_credit (vote_credit[3]),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .idle         (idle),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Repeatable random numbers, the same in every simulator
  class bench_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
      if (state == 0)
        state = 32'h2545_f491;
      repeat (4)
        void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Vote words
  function automatic logic [VOTE_WIDTH-1:0] vote_word(int tile, int direction, int speed, int weight);
    logic [VOTE_WIDTH-1:0] word;
    word = '0;
    word[VOTE_KIND_LSB] = VOTE_KIND_VOTE;
    word[VOTE_TILE_LSB +: 7] = 7'(tile);
    word[VOTE_DIR_LSB +: 4] = 4'(direction);
    word[VOTE_SPEED_LSB +: 3] = 3'(speed);
    word[VOTE_WEIGHT_LSB +: 2] = 2'(weight);
    return word;
  endfunction

  function automatic logic [VOTE_WIDTH-1:0] window_word();
    logic [VOTE_WIDTH-1:0] word;
    word = '0;
    word[VOTE_KIND_LSB] = VOTE_KIND_WINDOW;
    return word;
  endfunction

  function automatic bit is_window(logic [VOTE_WIDTH-1:0] word);
    return word[VOTE_KIND_LSB] == VOTE_KIND_WINDOW;
  endfunction

  function automatic int word_tile(logic [VOTE_WIDTH-1:0] word);
    return int'(word[VOTE_TILE_LSB +: 7]);
  endfunction

  function automatic int word_direction(logic [VOTE_WIDTH-1:0] word);
    return int'(word[VOTE_DIR_LSB +: 4]);
  endfunction

  function automatic int bank_of(int tile, int direction);
    return (direction + tile) % HIST_BANKS;
  endfunction

  function automatic int address_of(int tile, int direction);
    return (direction / 8) * TILES + tile;
  endfunction

  // Distinct words of one bank: tiles bank + 8 j, directions 0 and 8
  function automatic int tile_in_bank(int bank, int index);
    return bank + HIST_BANKS * (index % 12);
  endfunction

  function automatic int direction_in_bank(int index);
    return ((index / 12) % 2) * 8;
  endfunction

  // Bench state
  bench_random stimulus;
  bench_random sender_random;
  bench_random ready_random;
  string       test_name = "pointer";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  int          cycle = 0;
  int          cycle_limit = 200000;
  bit          bench_on = 1'b0;
  int          last_progress = 0;

  string       failed_checks[$];
  string       first_failure = "";
  int          first_failure_cycle = -1;

  // Lane senders
  typedef struct {
    logic [VOTE_WIDTH-1:0] data;
    int                    at;
  } outgoing_t;

  outgoing_t   outgoing [LANES][$];
  int          credits [LANES];
  int          send_percent [LANES];
  int          words_sent [LANES];
  int          words_credited [LANES];
  int          votes_sent [LANES];
  int          votes_open [LANES];
  int          tokens_sent [LANES];
  int          votes_credited [LANES];
  int          votes_ripe [LANES];
  int          unripe_votes [LANES][$];
  int          token_marks [LANES][$];
  int          last_credit = 0;

  // Wait and latency checks
  int          quiet [LANES];
  int          longest_quiet [LANES];
  int          armed_cycles = 0;
  int          lone_due [LANES];
  int          lone_sent [LANES];
  int          lone_checked = 0;

  // Idle checks
  // A word sent in cycle t stands in the port register in t + 1, so the registered idle is low from
  // t + 2 until the cycle after its credit.
  int          release_edges = 0;
  int          idle_rise = -1;
  int          sent_ago [2][LANES];
  int          credited_ago [LANES];
  int          idle_judged = 0;

  // Expected credit cycles of the directed cases
  bit          order_on = 1'b0;
  string       order_check = "order";
  string       case_name = "";
  int          case_base = 0;
  int          expected_credits [LANES][$];
  int          credits_after_tokens [LANES][$];
  int          order_checked = 0;
  int          cases_checked = 0;

  // Reference of the vote path
  typedef struct {
    bit token;
    int bank;
    int address;
    int at;
  } entry_t;

  entry_t      model_arriving [LANES][$];
  entry_t      model_queue [LANES][$];
  int          model_pointer [HIST_BANKS];
  logic [2:0]  model_grants [HIST_BANKS];
  bit          model_broken = 1'b0;
  int          timed_credits = 0;

  // Scoreboard
  int unsigned expected [int];
  int          drained_windows = 0;
  int          word_index = 0;
  int          words_compared = 0;
  int          counters_nonzero = 0;
  logic        ready_one_ago = 1'b0;
  logic        ready_two_ago = 1'b0;

  // Generated traffic
  localparam int GEN_OFF = 0;
  localparam int GEN_BANKS = 1;
  localparam int GEN_POOL = 2;
  localparam int GEN_TRIPLES = 3;

  int          gen_mode = GEN_OFF;
  int          gen_banks[$];
  int          pool_tile[$];
  int          pool_direction[$];
  int          pool_speed = -1;
  int          pool_weight = -1;
  int          token_per_mille = 0;
  int          vote_limit [LANES];
  int          tokens_owed [LANES];
  int          triple_left [LANES];
  int          triple_tile [LANES];
  int          triple_direction [LANES];
  int          triple_speed [LANES];
  int          ready_percent = 100;
  int          ready_hold_per_mille = 0;
  int          ready_hold_longest = 0;
  int          ready_hold = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      credits[lane] = VOTE_QUEUE_DEPTH;
      send_percent[lane] = 100;
      words_sent[lane] = 0;
      words_credited[lane] = 0;
      votes_sent[lane] = 0;
      votes_open[lane] = 0;
      tokens_sent[lane] = 0;
      votes_credited[lane] = 0;
      votes_ripe[lane] = 0;
      quiet[lane] = 0;
      longest_quiet[lane] = 0;
      lone_due[lane] = -1;
      lone_sent[lane] = -1;
      vote_limit[lane] = -1;
      tokens_owed[lane] = 0;
      triple_left[lane] = 0;
      triple_tile[lane] = 0;
      triple_direction[lane] = 0;
      triple_speed[lane] = 0;
      sent_ago[0][lane] = 0;
      sent_ago[1][lane] = 0;
      credited_ago[lane] = 0;
    end
    for (int bank = 0; bank < HIST_BANKS; bank++) begin
      model_pointer[bank] = 0;
      model_grants[bank] = '0;
    end
  end

  // Failures
  // Each check reports its first failure at once. The run goes on to its end, so that every check
  // that the same fault trips reports, and then ends with the first failure.
  function automatic void fail(string check, string message);
    foreach (failed_checks[index])
      if (failed_checks[index] == check)
        return;
    failed_checks.push_back(check);
    $display("check %s failed in cycle %0d: %s", check, cycle, message);
    if (first_failure_cycle < 0) begin
      first_failure_cycle = cycle;
      first_failure = $sformatf("%s: %s (test %s, cycle %0d)", check, message, test_name, cycle);
    end
  endfunction

  function automatic void end_run();
    if (failed_checks.size() != 0) begin
      string names;
      names = "";
      foreach (failed_checks[index]) begin
        if (index != 0)
          names = {names, ", "};
        names = {names, failed_checks[index]};
      end
      $display("failed checks: %s", names);
      $display("BENCH FAIL %s", first_failure);
      $error("%s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Lane bookkeeping
  function automatic int votes_ahead(int lane);
    return token_marks[lane].size() != 0 ? token_marks[lane][0] : votes_sent[lane];
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += words_sent[lane] - words_credited[lane];
    return count;
  endfunction

  function automatic bit all_credited();
    for (int lane = 0; lane < LANES; lane++)
      if (words_sent[lane] != words_credited[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int closed_windows();
    int count;
    count = tokens_sent[0];
    for (int lane = 1; lane < LANES; lane++)
      if (tokens_sent[lane] < count)
        count = tokens_sent[lane];
    return count;
  endfunction

  function automatic bit senders_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (outgoing[lane].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit written_words_sent();
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < outgoing[lane].size(); index++)
        if (outgoing[lane][index].at >= 0)
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic int counter_key(int window, int word, int speed);
    return (window * HIST_WORDS + word) * SPEEDS + speed;
  endfunction

  // Record a word as it is sent
  function automatic void record_send(int lane, logic [VOTE_WIDTH-1:0] data, int at);
    entry_t entry;
    credits[lane]--;
    words_sent[lane]++;
    entry.token = is_window(data);
    entry.bank = bank_of(word_tile(data), word_direction(data));
    entry.address = address_of(word_tile(data), word_direction(data));
    entry.at = at + ARRIVAL_CYCLES;
    model_arriving[lane].push_back(entry);
    if (entry.token) begin
      token_marks[lane].push_back(votes_sent[lane]);
      tokens_sent[lane]++;
      votes_open[lane] = 0;
    end else begin
      int key;
      votes_sent[lane]++;
      votes_open[lane]++;
      unripe_votes[lane].push_back(at);
      key = counter_key(tokens_sent[lane], word_tile(data) * DIRECTIONS + word_direction(data),
                        int'(data[VOTE_SPEED_LSB +: 3]));
      if (expected.exists(key))
        expected[key] = expected[key] + int'(data[VOTE_WEIGHT_LSB +: 2]);
      else
        expected[key] = int'(data[VOTE_WEIGHT_LSB +: 2]);
    end
  endfunction

  // Reference step
  // Steps the vote path of the cycle before, whose pops are the credits seen now. Token pops come from
  // the drain, whose timing rests on its output buffer, so they are taken from the ports and judged
  // only as a whole: all four lanes at once, with a WINDOW word in slot 0 of every queue.
  function automatic void model_step(logic [LANES-1:0] credit);
    int                    step;
    int                    pick [LANES];
    logic [HIST_BANKS-1:0] ready;
    logic [HIST_BANKS-1:0] granted;
    logic [LANES-1:0]      predicted;
    bit                    all_tokens;
    string                 differences;

    if (model_broken)
      return;
    step = cycle - 1;

    // Take in the words that reach a slot or the buffer
    for (int lane = 0; lane < LANES; lane++)
      while (model_arriving[lane].size() != 0 && model_arriving[lane][0].at <= step)
        model_queue[lane].push_back(model_arriving[lane].pop_front());

    // Offer slot 0 if its bank is ready, else slot 1 if its bank is ready, never past a WINDOW word
    for (int bank = 0; bank < HIST_BANKS; bank++)
      ready[bank] = !model_grants[bank][2];
    for (int lane = 0; lane < LANES; lane++) begin
      pick[lane] = -1;
      for (int slot = 0; slot < VOTE_SLOTS; slot++) begin
        if (slot >= model_queue[lane].size() || model_queue[lane][slot].token)
          break;
        if (ready[model_queue[lane][slot].bank]) begin
          pick[lane] = slot;
          break;
        end
      end
    end

    // Grant the first lane at or after the pointer, and every lane offering the same word
    predicted = '0;
    granted = '0;
    for (int bank = 0; bank < HIST_BANKS; bank++) begin
      int winner;
      winner = -1;
      for (int offset = 0; offset < LANES; offset++) begin
        int lane;
        lane = (model_pointer[bank] + offset) % LANES;
        if (winner < 0 && pick[lane] >= 0 && model_queue[lane][pick[lane]].bank == bank)
          winner = lane;
      end
      if (winner >= 0) begin
        for (int lane = 0; lane < LANES; lane++)
          if (pick[lane] >= 0 && model_queue[lane][pick[lane]].bank == bank
              && model_queue[lane][pick[lane]].address == model_queue[winner][pick[winner]].address)
            predicted[lane] = 1'b1;
        model_pointer[bank] = (winner + 1) % LANES;
        granted[bank] = 1'b1;
      end
    end

    // Take the token pops from the ports
    all_tokens = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (model_queue[lane].size() == 0 || !model_queue[lane][0].token)
        all_tokens = 1'b0;
    if (all_tokens && credit == '1)
      predicted = '1;

    if (predicted != credit) begin
      differences = "";
      for (int lane = 0; lane < LANES; lane++) begin
        if (predicted[lane] && !credit[lane])
          differences = {differences, $sformatf(" lane %0d not credited, one due", lane)};
        if (!predicted[lane] && credit[lane])
          differences = {differences, $sformatf(" lane %0d credited, none due", lane)};
      end
      fail("credit timing", $sformatf("credits %b, the vote path rules give %b:%s", credit, predicted, differences));
      model_broken = 1'b1;
      return;
    end

    // Pop the granted slots and the tokens
    for (int lane = 0; lane < LANES; lane++) begin
      if (predicted[lane]) begin
        timed_credits++;
        if (all_tokens)
          void'(model_queue[lane].pop_front());
        else
          model_queue[lane].delete(pick[lane]);
      end
    end
    for (int bank = 0; bank < HIST_BANKS; bank++)
      model_grants[bank] = {model_grants[bank][1:0], granted[bank]};
  endfunction

  // Credits of one cycle
  function automatic void check_credits(logic [LANES-1:0] credit);
    logic [LANES-1:0] token_credit;
    logic [LANES-1:0] armed;

    token_credit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      // Classify the credit: a vote while one is uncredited ahead of the next WINDOW word, else that word
      while (unripe_votes[lane].size() != 0 && unripe_votes[lane][0] <= cycle - ARRIVAL_CYCLES - 1) begin
        void'(unripe_votes[lane].pop_front());
        votes_ripe[lane]++;
      end
      armed[lane] = (votes_ripe[lane] < votes_ahead(lane) ? votes_ripe[lane] : votes_ahead(lane))
                    > votes_credited[lane];
      if (credit[lane]) begin
        last_credit = cycle;
        last_progress = cycle;
        words_credited[lane]++;
        credits[lane]++;
        if (credits[lane] > VOTE_QUEUE_DEPTH)
          fail("credit count", $sformatf("lane %0d holds %0d credits, more than the queue's %0d entries",
                                         lane, credits[lane], VOTE_QUEUE_DEPTH));
        if (votes_credited[lane] < votes_ahead(lane)) begin
          votes_credited[lane]++;
        end else if (token_marks[lane].size() != 0) begin
          void'(token_marks[lane].pop_front());
          token_credit[lane] = 1'b1;
        end
      end

      // Bound the gap between credits while slot 0 holds a vote
      if (armed[lane]) begin
        armed_cycles++;
        quiet[lane] = credit[lane] ? 0 : quiet[lane] + 1;
      end else begin
        quiet[lane] = 0;
      end
      if (quiet[lane] > longest_quiet[lane])
        longest_quiet[lane] = quiet[lane];
      if (quiet[lane] >= CREDIT_GAP_LIMIT)
        fail("wait", $sformatf("lane %0d has held an uncredited vote in slot 0 for %0d cycles without a credit, bound %0d",
                               lane, quiet[lane], XBAR_WAIT_CYCLES));

      // Time a lone vote's credit
      if (lone_due[lane] >= 0) begin
        if (credit[lane] && cycle != lone_due[lane]) begin
          fail("latency", $sformatf("lane %0d: lone vote sent in cycle %0d credited in cycle %0d, due in %0d",
                                    lane, lone_sent[lane], cycle, lone_due[lane]));
          lone_due[lane] = -1;
        end else if (cycle == lone_due[lane]) begin
          if (!credit[lane])
            fail("latency", $sformatf("lane %0d: lone vote sent in cycle %0d not credited in cycle %0d",
                                      lane, lone_sent[lane], lone_due[lane]));
          else
            lone_checked++;
          lone_due[lane] = -1;
        end
      end
    end

    // Compare vote credits with the cycles written out for the directed case
    if (order_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit due;
        due = expected_credits[lane].size() != 0 && expected_credits[lane][0] == cycle;
        if (credit[lane] && !token_credit[lane]) begin
          if (due) begin
            order_checked++;
          end else begin
            string next_due;
            next_due = "none";
            if (expected_credits[lane].size() != 0)
              next_due = $sformatf("+%0d", expected_credits[lane][0] - case_base);
            fail(order_check, $sformatf("%s: lane %0d credited at +%0d, next credit due at %s", case_name,
                                        lane, cycle - case_base, next_due));
          end
        end else if (due) begin
          fail(order_check, $sformatf("%s: lane %0d credit due at +%0d did not come", case_name, lane,
                                      cycle - case_base));
        end
        if (due)
          void'(expected_credits[lane].pop_front());
      end
      if (token_credit == '1) begin
        for (int lane = 0; lane < LANES; lane++)
          while (credits_after_tokens[lane].size() != 0)
            insert_expected(lane, cycle + credits_after_tokens[lane].pop_front());
      end
    end

    model_step(credit);
  endfunction

  function automatic void insert_expected(int lane, int at);
    int index;
    index = 0;
    while (index < expected_credits[lane].size() && expected_credits[lane][index] <= at)
      index++;
    expected_credits[lane].insert(index, at);
  endfunction

  // Idle of one cycle, judged before the credits of the cycle are counted
  function automatic void check_idle();
    if (rst_n !== 1'b1) begin
      release_edges = 0;
      return;
    end
    release_edges++;

    // Low through the initial clear
    if (idle !== 1'b0 && release_edges <= CLEAR_CYCLES)
      fail("idle clear", $sformatf("idle is %b %0d cycles after the reset release, before the %0d words of each bank can be cleared",
                                   idle, release_edges, CLEAR_CYCLES));
    if (idle === 1'b1 && idle_rise < 0)
      idle_rise = release_edges;

    // Low while a word sent two or more cycles ago waits for its credit
    for (int lane = 0; lane < LANES; lane++) begin
      if (sent_ago[1][lane] > credited_ago[lane]) begin
        idle_judged++;
        if (idle !== 1'b0)
          fail("idle vote", $sformatf("idle is %b while lane %0d has a word sent by cycle %0d and not credited by then",
                                      idle, lane, cycle - 2));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      sent_ago[1][lane] = sent_ago[0][lane];
      sent_ago[0][lane] = words_sent[lane];
      credited_ago[lane] = words_credited[lane];
    end
  endfunction

  // Histogram words
  function automatic void check_output();
    if (out_valid === 1'b1 && ready_two_ago !== 1'b1)
      fail("ready rule", "a histogram word left although out_ready was low two cycles before");
    ready_two_ago = ready_one_ago;
    ready_one_ago = out_ready;

    if (out_valid === 1'b1) begin
      last_progress = cycle;
      if (drained_windows >= closed_windows()) begin
        fail("drain", $sformatf("a histogram word left with %0d windows drained and %0d closed",
                                drained_windows, closed_windows()));
      end else begin
        for (int speed = 0; speed < SPEEDS; speed++) begin
          int key;
          int unsigned want;
          key = counter_key(drained_windows, word_index, speed);
          want = 0;
          if (expected.exists(key)) begin
            want = expected[key] > COUNTER_MAX ? COUNTER_MAX : expected[key];
            expected.delete(key);
          end
          if (want != 0)
            counters_nonzero++;
          if (out_data[16 * speed +: 16] !== 16'(want))
            fail("scoreboard", $sformatf("window %0d word %0d (tile %0d, direction %0d) speed %0d: expected %0d, got %0d",
                                         drained_windows, word_index, word_index / DIRECTIONS,
                                         word_index % DIRECTIONS, speed, want, out_data[16 * speed +: 16]));
        end
        words_compared++;
        if (out_last !== (word_index == HIST_WORDS - 1))
          fail("drain", $sformatf("out_last is %b with word %0d of window %0d", out_last, word_index, drained_windows));
        word_index++;
        if (word_index == HIST_WORDS) begin
          $display("window %0d drained by cycle %0d", drained_windows, cycle);
          drained_windows++;
          word_index = 0;
        end
      end
    end
  endfunction

  // Next generated word of a lane
  function automatic logic [VOTE_WIDTH-1:0] generate_word(int lane);
    int tile;
    int direction;
    int speed;
    int weight;

    if (tokens_owed[lane] > 0) begin
      tokens_owed[lane]--;
      return window_word();
    end
    if (triple_left[lane] == 0 && token_per_mille > 0 && stimulus.range(0, 999) < token_per_mille)
      return window_word();

    speed = stimulus.range(0, SPEEDS - 1);
    weight = stimulus.range(1, 2);
    case (gen_mode)
      GEN_POOL: begin
        int index;
        index = stimulus.range(0, pool_tile.size() - 1);
        tile = pool_tile[index];
        direction = pool_direction[index];
        if (pool_speed >= 0)
          speed = pool_speed;
        if (pool_weight >= 0)
          weight = pool_weight;
      end
      GEN_TRIPLES: begin
        // Three votes of one event: d, d - 1 and d + 1 of one tile, on three adjacent banks
        if (triple_left[lane] == 0) begin
          int bank;
          bank = gen_banks[stimulus.range(0, gen_banks.size() - 1)];
          triple_tile[lane] = stimulus.range(0, TILES - 1);
          triple_direction[lane] = (bank - triple_tile[lane] % HIST_BANKS + HIST_BANKS) % HIST_BANKS
                                   + HIST_BANKS * stimulus.range(0, 1);
          triple_speed[lane] = stimulus.range(0, SPEEDS - 1);
          triple_left[lane] = 3;
        end
        tile = triple_tile[lane];
        speed = triple_speed[lane];
        case (triple_left[lane])
          3: begin
            direction = triple_direction[lane];
            weight = 2;
          end
          2: begin
            direction = (triple_direction[lane] + DIRECTIONS - 1) % DIRECTIONS;
            weight = 1;
          end
          default: begin
            direction = (triple_direction[lane] + 1) % DIRECTIONS;
            weight = 1;
          end
        endcase
        triple_left[lane]--;
      end
      default: begin
        int bank;
        bank = gen_banks[stimulus.range(0, gen_banks.size() - 1)];
        tile = stimulus.range(0, TILES - 1);
        direction = (bank - tile % HIST_BANKS + HIST_BANKS) % HIST_BANKS + HIST_BANKS * stimulus.range(0, 1);
      end
    endcase
    return vote_word(tile, direction, speed, weight);
  endfunction

  // Drive the next cycle
  task automatic drive();
    logic [LANES-1:0]                 valid;
    logic [LANES-1:0][VOTE_WIDTH-1:0] data;
    logic                             ready;
    int                               next;
    bit                               quiet_lanes;

    next = cycle + 1;

    // Hold out_ready as the run asks
    if (ready_hold == 0 && ready_hold_per_mille > 0 && ready_random.range(0, 999) < ready_hold_per_mille)
      ready_hold = ready_random.range(10, ready_hold_longest);
    if (ready_hold > 0) begin
      ready = 1'b0;
      ready_hold--;
    end else begin
      ready = ready_random.chance(ready_percent);
    end

    // Generate words for lanes with nothing queued
    for (int lane = 0; lane < LANES; lane++)
      if (outgoing[lane].size() == 0 && (tokens_owed[lane] > 0 || (gen_mode != GEN_OFF
          && (vote_limit[lane] < 0 || votes_sent[lane] < vote_limit[lane])))) begin
        outgoing_t item;
        item.data = generate_word(lane);
        item.at = -1;
        outgoing[lane].push_back(item);
      end

    // Send within the credits, at the written cycle or at the lane's rate
    valid = '0;
    data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (outgoing[lane].size() != 0) begin
        outgoing_t item;
        bit send;
        item = outgoing[lane][0];
        send = 1'b0;
        if (item.at >= 0 && item.at < next) begin
          fail("bench", $sformatf("lane %0d could not send its word of cycle %0d, %0d credits", lane, item.at,
                                   credits[lane]));
          void'(outgoing[lane].pop_front());
        end else if (item.at == next) begin
          if (credits[lane] == 0) begin
            fail("bench", $sformatf("lane %0d has no credit for its word of cycle %0d", lane, item.at));
            void'(outgoing[lane].pop_front());
          end else begin
            send = 1'b1;
          end
        end else if (item.at < 0 && credits[lane] > 0) begin
          send = sender_random.chance(send_percent[lane]);
        end
        if (send) begin
          valid[lane] = 1'b1;
          data[lane] = item.data;
          void'(outgoing[lane].pop_front());
        end
      end
    end

    // Time each lone vote: nothing else outstanding, and no other vote to its bank in the same cycle
    quiet_lanes = all_credited();
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid[lane] && !is_window(data[lane]) && quiet_lanes) begin
        bit lone;
        int bank;
        lone = 1'b1;
        bank = bank_of(word_tile(data[lane]), word_direction(data[lane]));
        for (int other = 0; other < LANES; other++)
          if (other != lane && valid[other] && !is_window(data[other])
              && bank_of(word_tile(data[other]), word_direction(data[other])) == bank)
            lone = 1'b0;
        if (lone) begin
          lone_sent[lane] = next;
          lone_due[lane] = next + LONE_CREDIT_CYCLES;
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++)
      if (valid[lane]) begin
        record_send(lane, data[lane], next);
        last_progress = cycle;
      end

    vote_valid <= valid;
    vote_data <= data;
    out_ready <= ready;
  endtask

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Check every cycle and drive the next
  always @(posedge clk) begin
    if (rst_n === 1'b1)
      bench_on = 1'b1;
    if (bench_on) begin
      check_idle();
      check_credits(vote_credit);
      check_output();
      if (cycle > cycle_limit) begin
        fail("watchdog", $sformatf("the run did not end within %0d cycles", cycle_limit));
        end_run();
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        for (int lane = 0; lane < LANES; lane++)
          $display("lane %0d: %0d words sent, %0d credited, %0d credits, %0d WINDOW words, %0d queued in the sender at %0d %%",
                   lane, words_sent[lane], words_credited[lane], credits[lane], tokens_sent[lane], outgoing[lane].size(),
                   send_percent[lane]);
        $display("%0d windows drained, word %0d, idle %b", drained_windows, word_index, idle);
        fail("watchdog", $sformatf("no word sent, credited or drained for %0d cycles, %0d words outstanding",
                                   STALL_LIMIT, outstanding()));
        end_run();
      end
    end
    drive();
    cycle = cycle + 1;
  end

  // Steps of a run, at the falling edge
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic reset_block();
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    last_progress = cycle;
    while (idle !== 1'b1)
      @(negedge clk);
    last_progress = cycle;
    $display("reset released, histogram idle in cycle %0d", cycle);
  endtask

  // Wait until nothing is queued or outstanding and every bank has rested
  task automatic wait_quiet();
    while (!(senders_empty() && all_credited() && cycle > last_credit + 6))
      @(negedge clk);
  endtask

  function automatic void send_at(int lane, int offset, logic [VOTE_WIDTH-1:0] data);
    outgoing_t item;
    item.data = data;
    item.at = case_base + offset;
    outgoing[lane].push_back(item);
  endfunction

  function automatic void vote_at(int lane, int offset, int tile, int direction, int speed, int weight);
    send_at(lane, offset, vote_word(tile, direction, speed, weight));
  endfunction

  // Draw one field at a time, since the order in which arguments are evaluated is not defined
  function automatic void random_vote_at(int lane, int offset, int tile, int direction);
    int speed;
    int weight;
    if (tile < 0)
      tile = stimulus.range(0, TILES - 1);
    if (direction < 0)
      direction = stimulus.range(0, DIRECTIONS - 1);
    speed = stimulus.range(0, SPEEDS - 1);
    weight = stimulus.range(1, 2);
    vote_at(lane, offset, tile, direction, speed, weight);
  endfunction

  function automatic void credit_at(int lane, int offset);
    insert_expected(lane, case_base + offset);
  endfunction

  task automatic start_case(string name);
    wait_quiet();
    case_name = name;
    case_base = cycle + 2;
    order_on = 1'b1;
  endtask

  task automatic end_case();
    bit pending;
    int checked;
    checked = order_checked;
    do begin
      @(negedge clk);
      pending = !senders_empty();
      for (int lane = 0; lane < LANES; lane++)
        if (expected_credits[lane].size() != 0 || credits_after_tokens[lane].size() != 0)
          pending = 1'b1;
    end while (pending);
    wait_cycles(12);
    order_on = 1'b0;
    cases_checked++;
    $display("%s: %0d credits judged", case_name, order_checked - checked);
  endtask

  // Close every open window, wait for the drains, and judge the run
  task automatic finish_run();
    int target;

    gen_mode = GEN_OFF;
    token_per_mille = 0;
    for (int lane = 0; lane < LANES; lane++)
      send_percent[lane] = 100;
    while (!written_words_sent())
      @(negedge clk);

    // Drop generated words not yet sent, since a lane may wait for the others' WINDOW words
    for (int lane = 0; lane < LANES; lane++)
      outgoing[lane].delete();
    target = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (tokens_sent[lane] > target)
        target = tokens_sent[lane];
    for (int lane = 0; lane < LANES; lane++)
      if (tokens_sent[lane] == target && votes_open[lane] != 0)
        target++;
    for (int lane = 0; lane < LANES; lane++)
      tokens_owed[lane] = target - tokens_sent[lane];
    ready_percent = 100;
    ready_hold_per_mille = 0;
    while (!(senders_empty() && all_credited() && drained_windows == target && word_index == 0 && idle === 1'b1))
      @(negedge clk);
    wait_cycles(20);

    if (expected.num() != 0)
      fail("scoreboard", $sformatf("%0d counters expected but never drained", expected.num()));
    if (words_compared == 0)
      fail("scoreboard", "no histogram word was compared");
    if (armed_cycles == 0)
      fail("wait", "no cycle with an uncredited vote in slot 0 was judged");
    if (timed_credits == 0)
      fail("credit timing", "no credit was timed");
    if (idle_rise < 0)
      fail("idle clear", "idle never rose after the reset release");
    if (idle_judged == 0)
      fail("idle vote", "no cycle with a word waiting for its credit was judged");
    $display("summary: %0d windows, %0d words and %0d nonzero counters compared, %0d credits timed",
             drained_windows, words_compared, counters_nonzero, timed_credits);
    $display("summary: %0d lone votes timed, %0d cases and %0d credits in written cycles",
             lone_checked, cases_checked, order_checked);
    $display("summary: %0d cycles judged for the credit gap, longest gap per lane %0d %0d %0d %0d (bound %0d)",
             armed_cycles, longest_quiet[0], longest_quiet[1], longest_quiet[2], longest_quiet[3], XBAR_WAIT_CYCLES);
    $display("summary: idle first rose %0d cycles after the reset release (bound %0d), %0d lane cycles with a word waiting judged",
             idle_rise, CLEAR_CYCLES, idle_judged);
    end_run();
  endtask

  function automatic void close_windows();
    for (int lane = 0; lane < LANES; lane++)
      tokens_owed[lane]++;
  endfunction

  // Lone votes on every lane and bank
  task automatic run_latency();
    reset_block();
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < HIST_BANKS; bank++) begin
          int index;
          index = stimulus.range(0, 23);
          start_case($sformatf("lone vote, lane %0d, bank %0d", lane, bank));
          random_vote_at(lane, 0, tile_in_bank(bank, index), direction_in_bank(index));
          credit_at(lane, LONE_CREDIT_CYCLES);
          end_case();
        end
      end

      // Lone votes back to back, each sent in the cycle after its predecessor's credit
      case_base = cycle + 2;
      for (int step = 0; step < 16; step++)
        random_vote_at(stimulus.range(0, LANES - 1), (LONE_CREDIT_CYCLES + 1) * step, -1, -1);
      wait_quiet();

      // Drain a window, then a lone vote
      for (int lane = 0; lane < LANES; lane++) begin
        case_base = cycle + 2;
        send_at(lane, 0, window_word());
      end
      while (drained_windows != round + 1 || !all_credited())
        @(negedge clk);
      case_base = cycle + 1;
      vote_at(round, 0, 40 + round, 3, 5, 2);
      $display("latency round %0d: %0d lone votes timed", round, lone_checked);
    end
    wait_quiet();
    if (lone_checked < 2 * LANES * HIST_BANKS)
      fail("latency", $sformatf("only %0d lone votes were timed", lone_checked));
    finish_run();
  endtask

  // Round-robin pointers left on lanes that do not ask
  // The pointer of a bank starts at lane 0 and moves to the winner + 1 whenever a lane asks, and the
  // first lane that asks at or after it wins. A bank grants in three cycles in a row and then rests
  // for three.
  task automatic run_pointer();
    reset_block();

    // First requests of each bank, all four lanes: pointer 0, so lanes 0, 1, 2, rest, 3
    for (int bank = 0; bank < HIST_BANKS; bank++) begin
      start_case($sformatf("bank %0d, first requests", bank));
      for (int lane = 0; lane < LANES; lane++)
        vote_at(lane, 0, tile_in_bank(bank, lane), direction_in_bank(lane), lane, 1 + lane % 2);
      credit_at(0, 3);
      credit_at(1, 4);
      credit_at(2, 5);
      credit_at(3, 9);
      end_case();
    end

    for (int bank = 0; bank < HIST_BANKS; bank++) begin
      for (int first = 0; first < LANES; first++) begin
        int second;
        int third;
        second = (first + 2) % LANES;
        third = (first + 3) % LANES;
        start_case($sformatf("bank %0d, pointer past lane %0d", bank, first));

        // Lane A alone moves the pointer to A + 1
        vote_at(first, 0, tile_in_bank(bank, 0), 0, first, 2);
        credit_at(first, 3);

        // A, A + 2 and A + 3 ask with the pointer on A + 1: A + 2, A + 3, then A
        vote_at(first, 10, tile_in_bank(bank, 1), 0, 0, 1);
        vote_at(second, 10, tile_in_bank(bank, 2), 0, 1, 2);
        vote_at(third, 10, tile_in_bank(bank, 3), 0, 2, 1);
        credit_at(second, 13);
        credit_at(third, 14);
        credit_at(first, 15);

        // A + 2 and A + 3 ask twice with the pointer on A + 1 again: A + 2, A + 3, A + 2, rest, A + 3
        vote_at(second, 20, tile_in_bank(bank, 4), 8, 3, 1);
        vote_at(third, 20, tile_in_bank(bank, 5), 8, 4, 2);
        vote_at(second, 21, tile_in_bank(bank, 6), 8, 5, 1);
        vote_at(third, 21, tile_in_bank(bank, 7), 8, 6, 2);
        credit_at(second, 23);
        credit_at(third, 24);
        credit_at(second, 25);
        credit_at(third, 29);
        end_case();
      end
    end
    finish_run();
  endtask

  // Pointers left on lanes that do not ask
  // A lone vote of lane P - 1 leaves the pointer on P. Lanes P to P + K - 1 then stay silent while lane
  // P + K asks, alone or with the lanes after it, so the winner stands K steps past the pointer. All
  // four lanes then ask, and the first credit shows where the pointer went.
  task automatic run_silent();
    reset_block();
    order_check = "silent order";
    for (int bank = 0; bank < HIST_BANKS; bank++) begin
      for (int pointer = 0; pointer < LANES; pointer++) begin
        for (int skip = 1; skip < LANES; skip++) begin
          for (int group = 0; group < 2; group++) begin
            int askers;
            int following;
            if (group == 1 && skip == LANES - 1)
              continue;
            askers = group == 0 ? 1 : LANES - skip;
            start_case($sformatf("bank %0d, pointer on lane %0d, lane %0d wins with %0d asking", bank, pointer,
                                 (pointer + skip) % LANES, askers));

            // Leave the pointer on the chosen lane
            vote_at((pointer + LANES - 1) % LANES, 0, tile_in_bank(bank, 0), 0, 1, 2);
            credit_at((pointer + LANES - 1) % LANES, 3);

            // Winner K steps past the pointer, then the lanes after it in turn
            for (int rank = 0; rank < askers; rank++) begin
              int lane;
              lane = (pointer + skip + rank) % LANES;
              vote_at(lane, 10, tile_in_bank(bank, 1 + rank), 0, 2 + rank, 1 + rank % 2);
              credit_at(lane, 13 + rank);
            end
            following = (pointer + skip + askers) % LANES;

            // Every lane asks: the pointer's lane and the two after it, a rest, then the last
            for (int rank = 0; rank < LANES; rank++) begin
              int lane;
              lane = (following + rank) % LANES;
              vote_at(lane, 20, tile_in_bank(bank, 4 + rank), 8, rank, 2 - rank % 2);
              credit_at(lane, rank < 3 ? 23 + rank : 29);
            end
            end_case();
          end
        end
      end
    end
    order_check = "order";
    finish_run();
  endtask

  // Slot 1 taken while slot 0 waits for a busy bank
  // In shapes 0 and 1, lanes 1 to 3 keep bank b busy in cycles 2 to 4 and it rests in 5 to 7, while
  // lane 0 queues votes behind one for bank b. Every pointer rests on lane 0 or 1 when such a case
  // starts, so lanes 1 to 3 win in that order.
  task automatic run_overtake();
    reset_block();
    for (int shape = 0; shape < 3; shape++) begin
      for (int bank = 0; bank < HIST_BANKS; bank++) begin
        int next_bank;
        int far_bank;
        next_bank = (bank + 1) % HIST_BANKS;
        far_bank = (bank + 2) % HIST_BANKS;
        start_case($sformatf("bank %0d busy, lane 0 queue shape %0d", bank, shape));
        if (shape != 2) begin
          for (int lane = 1; lane < LANES; lane++)
            vote_at(lane, 0, tile_in_bank(bank, lane), 0, lane, 1);
          credit_at(1, 3);
          credit_at(2, 4);
          credit_at(3, 5);
        end
        case (shape)
          0: begin
            // X(b) waits, Y(b + 1) and Z(b + 2) behind it go first
            vote_at(0, 3, tile_in_bank(bank, 4), 8, 0, 2);
            vote_at(0, 4, tile_in_bank(next_bank, 5), 0, 1, 1);
            vote_at(0, 5, tile_in_bank(far_bank, 6), 8, 2, 2);
            credit_at(0, 7);
            credit_at(0, 8);
            credit_at(0, 9);
          end
          1: begin
            // X and Y (b) fill both slots, so Z(b + 1) and W(b + 2) in the buffer wait behind them
            vote_at(0, 1, tile_in_bank(bank, 4), 0, 3, 1);
            vote_at(0, 2, tile_in_bank(bank, 5), 8, 4, 2);
            vote_at(0, 3, tile_in_bank(next_bank, 6), 0, 5, 1);
            vote_at(0, 4, tile_in_bank(far_bank, 7), 8, 6, 2);
            credit_at(0, 9);
            credit_at(0, 10);
            credit_at(0, 11);
            credit_at(0, 12);
          end
          default: begin
            // Banks b and b + 1 rest in cycle 5 only. X(b) waits in slot 0, Y(b + 1) joins it in slot 1,
            // and in cycle 6 both banks are ready: X goes alone, so lane 2's V(b + 1) meets no other
            // request, and Y follows in cycle 7.
            vote_at(1, 0, tile_in_bank(bank, 1), 0, 1, 1);
            vote_at(3, 0, tile_in_bank(next_bank, 3), 8, 3, 2);
            vote_at(0, 3, tile_in_bank(bank, 4), 0, 4, 2);
            vote_at(0, 4, tile_in_bank(next_bank, 5), 8, 5, 1);
            vote_at(2, 4, tile_in_bank(next_bank, 6), 0, 6, 2);
            credit_at(1, 3);
            credit_at(3, 3);
            credit_at(0, 7);
            credit_at(2, 7);
            credit_at(0, 8);
          end
        endcase
        end_case();
      end
    end
    finish_run();
  endtask

  // Votes to one word that meet, and updates of one word back to back
  task automatic run_merge();
    reset_block();

    start_case("two lanes, one word");
    vote_at(0, 0, 0, 0, 3, 2);
    vote_at(2, 0, 0, 0, 3, 1);
    credit_at(0, 3);
    credit_at(2, 3);
    end_case();

    start_case("four lanes, one word, two speeds");
    for (int lane = 0; lane < LANES; lane++)
      vote_at(lane, 0, 1, 0, lane < 2 ? 5 : 6, 2);
    for (int lane = 0; lane < LANES; lane++)
      credit_at(lane, 3);
    end_case();

    start_case("four lanes, one word, one speed");
    for (int lane = 0; lane < LANES; lane++)
      vote_at(lane, 0, 9, 8, 7, 2);
    for (int lane = 0; lane < LANES; lane++)
      credit_at(lane, 3);
    end_case();

    // Bank 2, pointer at lane 0: lanes 0 and 1 share a word, lane 2 waits
    start_case("bank 2, lanes 0 and 1 merged ahead of lane 2");
    vote_at(0, 0, 2, 0, 1, 2);
    vote_at(1, 0, 2, 0, 2, 1);
    vote_at(2, 0, 10, 0, 3, 2);
    credit_at(0, 3);
    credit_at(1, 3);
    credit_at(2, 4);
    end_case();

    // Pointer at lane 3: lane 3 wins and takes lane 1 along
    start_case("bank 2, lanes 3 and 1 merged ahead of lane 2");
    vote_at(1, 0, 2, 0, 4, 2);
    vote_at(3, 0, 2, 0, 4, 2);
    vote_at(2, 0, 10, 0, 5, 1);
    credit_at(1, 3);
    credit_at(3, 3);
    credit_at(2, 4);
    end_case();

    // Pointer at lane 3, which does not ask: lane 0 wins and takes lane 2 along
    start_case("bank 2, lanes 0 and 2 merged ahead of lane 1");
    vote_at(0, 0, 18, 8, 6, 1);
    vote_at(2, 0, 18, 8, 6, 2);
    vote_at(1, 0, 2, 0, 7, 1);
    credit_at(0, 3);
    credit_at(2, 3);
    credit_at(1, 4);
    end_case();

    // Pointer at lane 2, which does not ask: lane 3 alone goes ahead of the merged pair
    start_case("bank 2, lane 3 ahead of lanes 0 and 1 merged");
    vote_at(0, 0, 26, 0, 0, 2);
    vote_at(1, 0, 26, 0, 0, 2);
    vote_at(3, 0, 2, 0, 1, 2);
    credit_at(3, 3);
    credit_at(0, 4);
    credit_at(1, 4);
    end_case();

    // Six updates of one word from one lane: three in a row, a rest of three, three more
    start_case("bank 3, six votes of lane 0 to one word");
    for (int step = 0; step < 6; step++)
      vote_at(0, step, 3, 0, step % 2, 1 + step % 2);
    credit_at(0, 3);
    credit_at(0, 4);
    credit_at(0, 5);
    credit_at(0, 9);
    credit_at(0, 10);
    credit_at(0, 11);
    end_case();

    start_case("bank 4, lanes 1 and 2 merged three times in a row");
    for (int step = 0; step < 3; step++) begin
      vote_at(1, step, 4, 0, 2, 2);
      vote_at(2, step, 4, 0, 2, 1 + step % 2);
      credit_at(1, 3 + step);
      credit_at(2, 3 + step);
    end
    end_case();
    finish_run();
  endtask

  // WINDOW words with votes queued behind them
  task automatic run_window();
    reset_block();

    // Lane 0's vote X waits for bank 0 while its WINDOW word and two votes queue behind it. The two votes
    // are offered only once the drain has popped the tokens, and go in the two cycles after.
    start_case("votes behind a WINDOW word");
    for (int lane = 1; lane < LANES; lane++)
      vote_at(lane, 0, tile_in_bank(0, lane), 0, lane, 2);
    credit_at(1, 3);
    credit_at(2, 4);
    credit_at(3, 5);
    vote_at(0, 3, tile_in_bank(0, 4), 0, 4, 1);
    send_at(0, 4, window_word());
    vote_at(0, 5, tile_in_bank(1, 5), 0, 5, 2);
    vote_at(0, 6, tile_in_bank(2, 6), 0, 6, 1);
    credit_at(0, 9);
    credits_after_tokens[0].push_back(1);
    credits_after_tokens[0].push_back(2);
    for (int lane = 1; lane < LANES; lane++) begin
      send_at(lane, 20, window_word());
      vote_at(lane, 21, tile_in_bank(lane + 2, 0), 0, lane, 1);
      credits_after_tokens[lane].push_back(1);
    end
    end_case();

    // Two WINDOW words in a row close an empty window, drained right behind the first
    start_case("empty window");
    for (int lane = 0; lane < LANES; lane++) begin
      send_at(lane, 0, window_word());
      send_at(lane, 1 + lane, window_word());
    end
    end_case();
    while (drained_windows != 3)
      @(negedge clk);

    // A held drain: every lane fills its queue behind its WINDOW word until its credits run out
    $display("window: drain held with full queues behind it");
    wait_quiet();
    ready_hold = 400;
    case_base = cycle + 2;
    for (int lane = 0; lane < LANES; lane++) begin
      send_at(lane, lane, window_word());
      for (int step = 0; step < VOTE_QUEUE_DEPTH - 1; step++)
        random_vote_at(lane, 4 + lane + step, -1, -1);
    end
    while (drained_windows != 4)
      @(negedge clk);

    // WINDOW words that arrive while a drain runs, with random out_ready
    $display("window: WINDOW words during a drain");
    wait_quiet();
    ready_percent = 60;
    case_base = cycle + 2;
    for (int lane = 0; lane < LANES; lane++) begin
      send_at(lane, lane, window_word());
      if (lane != 1)
        for (int step = 0; step < 6; step++)
          random_vote_at(lane, 100 + 3 * step + lane, -1, -1);
      send_at(lane, 200 + lane, window_word());
    end
    finish_run();
  endtask

  // All four lanes voting events into three adjacent banks
  task automatic run_adjacent();
    int centres[3];
    centres = '{0, 3, 6};
    reset_block();
    gen_mode = GEN_TRIPLES;
    ready_percent = 90;
    token_per_mille = 3;
    foreach (centres[index]) begin
      gen_banks.delete();
      gen_banks.push_back(centres[index]);
      $display("adjacent: banks %0d to %0d", (centres[index] + HIST_BANKS - 1) % HIST_BANKS,
               (centres[index] + 1) % HIST_BANKS);
      wait_cycles(2000);
    end

    // All four lanes on one bank, where the oldest vote can wait the whole bound
    gen_mode = GEN_BANKS;
    gen_banks.delete();
    gen_banks.push_back(5);
    $display("adjacent: bank 5 alone");
    wait_cycles(1500);
    finish_run();
  endtask

  // One counter driven past 65,535 in one window, and counted from 0 in the next
  task automatic run_saturate();
    reset_block();
    gen_mode = GEN_POOL;
    pool_tile.push_back(37);
    pool_direction.push_back(5);
    pool_speed = 6;
    pool_weight = 2;
    for (int lane = 0; lane < LANES; lane++)
      vote_limit[lane] = 9000;
    while (!(votes_sent[0] >= 9000 && votes_sent[1] >= 9000 && votes_sent[2] >= 9000 && votes_sent[3] >= 9000)) begin
      wait_cycles(1000);
      $display("saturate: %0d votes sent by cycle %0d", votes_sent[0] + votes_sent[1] + votes_sent[2] + votes_sent[3],
               cycle);
    end
    close_windows();
    for (int lane = 0; lane < LANES; lane++)
      vote_limit[lane] = 9010;
    while (votes_sent[0] + votes_sent[1] + votes_sent[2] + votes_sent[3] < 4 * 9010)
      @(negedge clk);
    finish_run();
  endtask

  // Random votes, WINDOW words and out_ready stalls
  task automatic run_random();
    reset_block();
    for (int phase = 0; phase < 10; phase++) begin
      int mode;
      int span;
      int start;
      int length;

      mode = stimulus.range(0, 3);
      gen_banks.delete();
      pool_tile.delete();
      pool_direction.delete();
      pool_speed = -1;
      pool_weight = -1;
      case (mode)
        0: begin
          gen_mode = GEN_BANKS;
          span = stimulus.range(1, HIST_BANKS);
          start = stimulus.range(0, HIST_BANKS - 1);
          for (int count = 0; count < span; count++)
            gen_banks.push_back((start + count) % HIST_BANKS);
        end
        1: begin
          gen_mode = GEN_POOL;
          span = stimulus.range(1, 6);
          for (int count = 0; count < span; count++) begin
            pool_tile.push_back(stimulus.range(0, TILES - 1));
            pool_direction.push_back(stimulus.range(0, 15));
          end
        end
        default: begin
          gen_mode = GEN_TRIPLES;
          span = stimulus.range(1, 3);
          start = stimulus.range(0, HIST_BANKS - 1);
          for (int count = 0; count < span; count++)
            gen_banks.push_back((start + 3 * count) % HIST_BANKS);
        end
      endcase
      for (int lane = 0; lane < LANES; lane++)
        send_percent[lane] = stimulus.chance(20) ? 0 : stimulus.range(5, 100);
      token_per_mille = stimulus.chance(30) ? 0 : stimulus.range(1, 15);
      ready_percent = stimulus.chance(40) ? 100 : stimulus.range(20, 95);
      ready_hold_per_mille = stimulus.chance(30) ? stimulus.range(1, 3) : 0;
      ready_hold_longest = stimulus.range(20, 600);
      length = stimulus.range(300, 1200);
      $display("random phase %0d: mode %0d over %0d, lanes at %0d %0d %0d %0d %%, WINDOW words %0d per mille, out_ready %0d %%, holds %0d per mille, %0d cycles",
               phase, gen_mode, span, send_percent[0], send_percent[1], send_percent[2], send_percent[3],
               token_per_mille, ready_percent, ready_hold_per_mille, length);
      wait_cycles(length);

      // Let the queues empty now and then, so that lone votes follow
      if (stimulus.chance(30)) begin
        gen_mode = GEN_OFF;
        wait_cycles(stimulus.range(5, 40));
      end
    end
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed * 3 + 1);
    sender_random = new(seed * 3 + 2);
    ready_random = new(seed * 3 + 3);
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "latency": run_latency();
      "pointer": run_pointer();
      "silent": run_silent();
      "overtake": run_overtake();
      "merge": run_merge();
      "window": run_window();
      "adjacent": run_adjacent();
      "saturate": run_saturate();
      "random": run_random();
      default: begin
        fail("bench", $sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
