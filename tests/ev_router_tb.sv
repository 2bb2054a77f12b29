// Event router testbench

`timescale 1ns / 1ps

module ev_router_tb;

  import ofe_pkg::*;

  localparam int CYCLE_LIMIT = 60000;
  localparam int DRAIN_LIMIT = 2000;

  // Count lag
  // The register port can raise its request just after edge T, and the register file then takes a
  // counter into its read data at edge T + 3 (two edges through its request synchronizer, one for the
  // read data), with the count pulses sampled up to edge T + 2. A word taken at edge T must therefore
  // show on its count output at edge T + 2 at the latest, however long the lanes hold back their credits.
  localparam int COUNT_LAG = 2;

  localparam int EVENTS = 0;
  localparam int DROPPED = 1;
  localparam int WINDOWS = 2;

  // Ports
  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic [63:0]                    ev_data = '0;
  logic                           ev_valid = 1'b0;
  logic                           ev_ready;
  logic                           port_open = 1'b1;
  logic                           enable = 1'b1;
  logic [CFG_TS_SHIFT_BITS-1:0]   ts_shift = '0;
  logic [1:0]                     polarity = 2'b11;
  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][IN_WIDTH-1:0] lane_data;
  logic [LANES-1:0]               lane_credit = '0;
  logic                           event_accepted;
  logic                           word_dropped;
  logic                           window_accepted;
  logic                           idle;

  ev_router dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ev_data         (ev_data),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .port_open       (port_open),
    .enable          (enable),
    .ts_shift        (ts_shift),
    .polarity        (polarity),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_credit     (lane_credit),
    .event_accepted  (event_accepted),
    .word_dropped    (word_dropped),
    .window_accepted (window_accepted),
    .idle            (idle)
  );

  always #0.5 clk = ~clk;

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
      return range(0, 99) < percent;
    endfunction
  endclass

  string       test_name = "clear";
  int          seed = 1;
  bench_random random_numbers;
  int          cycle = 0;
  string       failed_checks [$];
  string       first_failure = "";

  // Reference state of the router, updated in port order
  logic [31:0]         last_time [LANES];
  bit                  has_time [LANES];
  bit                  fresh_pending = 1'b0;
  bit                  enable_seen = 1'b0;
  logic [IN_WIDTH-1:0] expected [LANES][$];
  int                  words_taken = 0;
  int                  events_expected = 0;
  int                  dropped_expected = 0;
  int                  windows_expected = 0;
  int                  events_counted = 0;
  int                  dropped_counted = 0;
  int                  windows_counted = 0;
  int                  words_received = 0;
  int                  clears_received = 0;
  int                  filtered_expected = 0;

  // Edges at which the words not yet counted were taken, one queue per counter
  int                  uncounted [3][$];
  int                  longest_lag = 0;
  int                  lag_judged = 0;

  // Lane side: credits owed and the cycle each one is due, and whether the lanes hold them back
  int                  credit_due [LANES][$];
  int                  credit_delay_max = 4;
  bit                  credits_withheld = 1'b0;

  // Failures
  // Each check reports its first failure at once, and the run ends with the first failure.
  function automatic void fail(string check, string message);
    foreach (failed_checks[index])
      if (failed_checks[index] == check)
        return;
    failed_checks.push_back(check);
    $display("check %s failed in cycle %0d: %s", check, cycle, message);
    if (first_failure == "")
      first_failure = $sformatf("%s: %s (test %s, cycle %0d)", check, message, test_name, cycle);
  endfunction

  function automatic void end_run();
    $display("router bench: %0d words taken, %0d lane words received (%0d CLEAR), %0d events, %0d dropped (%0d filtered), %0d windows, cycle %0d",
             words_taken, words_received, clears_received, events_counted, dropped_counted, filtered_expected,
             windows_counted, cycle);
    $display("router bench: %0d counts timed, longest lag from take to count %0d edges (bound %0d)", lag_judged,
             longest_lag, COUNT_LAG);
    if (failed_checks.size() != 0) begin
      $display("BENCH FAIL %s", first_failure);
      $error("%s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Build an event port word
  function automatic logic [63:0] event_word(logic [1:0] kind, int x, int y, logic [31:0] timestamp);
    logic [63:0] word = '0;
    word[EV_KIND_LSB +: 2] = kind;
    word[EV_Y_LSB +: 9] = 9'(y);
    word[EV_X_LSB +: 9] = 9'(x);
    word[EV_TIME_LSB +: 32] = timestamp;
    return word;
  endfunction

  // Lane link words of the specification
  function automatic logic [IN_WIDTH-1:0] link_word(logic [1:0] kind, int gx, int gy, int column, logic [15:0] t16);
    logic [IN_WIDTH-1:0] word = '0;
    word[IN_KIND_LSB +: IN_KIND_BITS] = kind;
    word[IN_GX_LSB +: 8] = 8'(gx);
    word[IN_GY_LSB +: 8] = 8'(gy);
    word[IN_LC_LSB +: 6] = 6'(column);
    word[IN_TIME_LSB +: 16] = t16;
    return word;
  endfunction

  // Expected items of a word taken by the port, in port order
  function automatic void model_take(logic [63:0] word, bit fresh);
    logic [1:0]  kind = word[EV_KIND_LSB +: 2];
    int          x = int'(word[EV_X_LSB +: 9]);
    int          y = int'(word[EV_Y_LSB +: 9]);
    logic [31:0] converted = word[EV_TIME_LSB +: 32] >> ts_shift;
    int          gx = x / 2;
    int          gy = y / 2;

    if (converted[15:0] == 16'd0)
      converted[0] = 1'b1;
    words_taken++;

    if (kind == EV_KIND_WINDOW_END) begin
      windows_expected++;
      uncounted[WINDOWS].push_back(cycle);
      for (int lane = 0; lane < LANES; lane++)
        expected[lane].push_back(link_word(IN_KIND_WINDOW, 0, 0, 0, 16'd0));
    end else if (kind == EV_KIND_EVENT && x < 320 && y < 320 && polarity[word[EV_POLARITY]]) begin
      events_expected++;
      uncounted[EVENTS].push_back(cycle);
      for (int lane = 0; lane < LANES; lane++) begin
        int  column = gx - STRIPE_WIDTH * lane + HALO;
        bit  halo = gx / STRIPE_WIDTH != lane;
        if (column < 0 || column >= LANE_COLUMNS)
          continue;
        if (!has_time[lane] || fresh || converted - last_time[lane] >= 32'(CLEAR_GAP))
          expected[lane].push_back(link_word(IN_KIND_CLEAR, 0, 0, 0, converted[15:0]));
        expected[lane].push_back(link_word(halo ? IN_KIND_HALO : IN_KIND_FIT, gx, gy, column, converted[15:0]));
        last_time[lane] = converted;
        has_time[lane] = 1'b1;
      end
    end else begin
      dropped_expected++;
      uncounted[DROPPED].push_back(cycle);
      if (kind == EV_KIND_EVENT && x < 320 && y < 320)
        filtered_expected++;
    end

    // A fresh word clears the flag of every lane that it does not reach
    if (fresh)
      for (int lane = 0; lane < LANES; lane++)
        if (!(kind == EV_KIND_EVENT && x < 320 && y < 320 && polarity[word[EV_POLARITY]]
              && gx - STRIPE_WIDTH * lane + HALO >= 0
              && gx - STRIPE_WIDTH * lane + HALO < LANE_COLUMNS))
          has_time[lane] = 1'b0;
  endfunction

  function automatic void model_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      has_time[lane] = 1'b0;
      expected[lane].delete();
      credit_due[lane].delete();
    end
    fresh_pending = 1'b0;
    enable_seen = 1'b0;
    events_expected = 0;
    dropped_expected = 0;
    windows_expected = 0;
    events_counted = 0;
    dropped_counted = 0;
    windows_counted = 0;
    filtered_expected = 0;
    for (int counter = 0; counter < 3; counter++)
      uncounted[counter].delete();
  endfunction

  // Match the count pulses of this edge with the oldest uncounted takes, then judge the lag of the rest
  function automatic void check_count_lag(logic [2:0] pulses);
    string names [3] = '{"event_accepted", "word_dropped", "window_accepted"};
    for (int counter = 0; counter < 3; counter++) begin
      if (pulses[counter]) begin
        if (uncounted[counter].size() == 0) begin
          fail("count_lag", $sformatf("%s pulsed with no word taken for it", names[counter]));
        end else begin
          if (cycle - uncounted[counter][0] > longest_lag)
            longest_lag = cycle - uncounted[counter][0];
          lag_judged++;
          void'(uncounted[counter].pop_front());
        end
      end
      if (uncounted[counter].size() != 0 && cycle - uncounted[counter][0] >= COUNT_LAG)
        fail("count_lag", $sformatf("a word taken at cycle %0d shows no %s pulse by cycle %0d, %0d edges after the take",
                                    uncounted[counter][0], names[counter], cycle, COUNT_LAG));
    end
  endfunction

  // Sample the ports at each edge, before the edge takes effect
  bit in_reset_edge = 1'b0;

  always @(posedge clk) begin
    cycle++;

    // Reset values: the reset is synchronous, so every output is at rest after the first reset edge
    if (in_reset_edge) begin
      if (ev_ready !== 1'b0)
        fail("ready_in_reset", $sformatf("ev_ready is %b after a reset edge, with port_open %b and ev_valid %b",
                                         ev_ready, port_open, ev_valid));
      if (lane_valid !== '0)
        fail("valid_in_reset", $sformatf("lane_valid is %b after a reset edge", lane_valid));
    end

    if (rst_n !== 1'b1) begin
      model_reset();
    end else begin
      // Count pulses against the words taken up to the edge before
      check_count_lag({window_accepted === 1'b1, word_dropped === 1'b1, event_accepted === 1'b1});

      // Words taken, with the mark of the first word after an enable rise
      if (ev_valid && ev_ready === 1'b1) begin
        model_take(ev_data, fresh_pending);
        fresh_pending = 1'b0;
      end
      if (enable && !enable_seen)
        fresh_pending = 1'b1;
      enable_seen = enable;

      // Lane words against the model
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] === 1'b1) begin
          words_received++;
          if (lane_data[lane][IN_KIND_LSB +: IN_KIND_BITS] == IN_KIND_CLEAR)
            clears_received++;
          if (expected[lane].size() == 0) begin
            fail("lane_word", $sformatf("lane %0d sent %h with no item expected", lane, lane_data[lane]));
          end else if (lane_data[lane] !== expected[lane][0]) begin
            fail("lane_word", $sformatf("lane %0d sent %h, the specification gives %h", lane, lane_data[lane],
                                        expected[lane][0]));
          end
          if (expected[lane].size() != 0)
            void'(expected[lane].pop_front());
          credit_due[lane].push_back(cycle + random_numbers.range(1, credit_delay_max));
        end else if (lane_valid[lane] !== 1'b0) begin
          fail("lane_valid", $sformatf("lane_valid[%0d] is %b", lane, lane_valid[lane]));
        end
      end

      events_counted += event_accepted === 1'b1;
      dropped_counted += word_dropped === 1'b1;
      windows_counted += window_accepted === 1'b1;
    end
    in_reset_edge = rst_n !== 1'b1;

    if (cycle > CYCLE_LIMIT) begin
      fail("time", $sformatf("the run passed %0d cycles", CYCLE_LIMIT));
      end_run();
    end
  end

  // Drive the inputs between edges
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_credit[lane] <= !credits_withheld && credit_due[lane].size() != 0 && credit_due[lane][0] <= cycle;
      if (!credits_withheld && credit_due[lane].size() != 0 && credit_due[lane][0] <= cycle)
        void'(credit_due[lane].pop_front());
    end
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Offer one word until the port takes it
  task automatic offer(logic [63:0] word);
    @(negedge clk);
    ev_data = word;
    ev_valid = 1'b1;
    do
      @(posedge clk);
    while (ev_ready !== 1'b1);
    @(negedge clk);
    ev_valid = 1'b0;
    ev_data = '0;
  endtask

  // Offer words back to back until all are taken or the port has taken none for idle_limit edges, and
  // withdraw the rest
  task automatic feed(ref logic [63:0] words [$], input int idle_limit);
    int idle_edges = 0;
    while (words.size() != 0 && idle_edges < idle_limit) begin
      @(negedge clk);
      ev_data = words[0];
      ev_valid = 1'b1;
      @(posedge clk);
      if (ev_ready === 1'b1) begin
        void'(words.pop_front());
        idle_edges = 0;
      end else begin
        idle_edges++;
      end
    end
    @(negedge clk);
    ev_valid = 1'b0;
    ev_data = '0;
  endtask

  // Reset with port_open, enable and ev_valid high, so that only the reset can hold the port closed
  task automatic apply_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    port_open = 1'b1;
    ev_valid = 1'b1;
    ev_data = event_word(EV_KIND_EVENT, 20, 20, 32'd5);
    wait_cycles(edges);
    ev_valid = 1'b0;
    ev_data = '0;
    rst_n = 1'b1;
  endtask

  // Wait until every item has reached its lane and every credit is home
  task automatic drain();
    int waited = 0;
    int left;
    do begin
      @(negedge clk);
      waited++;
      left = 0;
      for (int lane = 0; lane < LANES; lane++)
        left += expected[lane].size() + credit_due[lane].size();
    end while ((left != 0 || idle !== 1'b1) && waited < DRAIN_LIMIT);
    if (left != 0)
      fail("drain", $sformatf("%0d items or credits still outstanding %0d cycles after the last word", left, waited));
    else if (idle !== 1'b1)
      fail("idle", $sformatf("idle is %b with nothing buffered and every credit home", idle));
  endtask

  // Map clears of each kind, each followed by its event item, over FIFO entries already used
  task automatic run_clear();
    logic [31:0] now = 32'd1000;

    // First event after reset on each lane, then enough events to wrap every FIFO
    for (int round = 0; round < 3; round++)
      for (int gx = 0; gx < GRID_SIZE; gx += 7) begin
        offer(event_word(EV_KIND_EVENT, 2 * gx, 2 * ((gx + round) % GRID_SIZE), now));
        now += 3;
      end
    drain();

    // A gap of 2^15 ticks, just under it, and a time that goes backwards
    offer(event_word(EV_KIND_EVENT, 50, 60, now + 32'(CLEAR_GAP)));
    now += 32'(CLEAR_GAP);
    offer(event_word(EV_KIND_EVENT, 52, 60, now + 32'(CLEAR_GAP) - 1));
    now += 32'(CLEAR_GAP) - 1;
    offer(event_word(EV_KIND_EVENT, 54, 62, now - 10));
    now -= 10;
    drain();

    // An enable rise marks the next word, which clears the lanes it reaches
    @(negedge clk);
    enable = 1'b0;
    wait_cycles(3);
    enable = 1'b1;
    wait_cycles(2);
    offer(event_word(EV_KIND_EVENT, 158, 10, now + 5));
    offer(event_word(EV_KIND_EVENT, 162, 10, now + 6));
    now += 6;
    drain();
    $display("router bench: map clears after reset, after gaps of 2^15 ticks, after a backward time and after an enable rise");
  endtask

  // Resets in the middle of traffic, with port_open high throughout
  task automatic run_resets();
    logic [31:0] now = 32'd200;
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 12; index++) begin
        offer(event_word(EV_KIND_EVENT, random_numbers.range(0, 319), random_numbers.range(0, 319), now));
        now += 40;
      end
      apply_reset(random_numbers.range(1, 4));
      wait_cycles(2);
    end
    offer(event_word(EV_KIND_EVENT, 100, 100, now));
    drain();
    $display("router bench: 6 resets of 1 to 4 edges in the middle of traffic");
  endtask

  // Lane credits withheld until the FIFOs, the decode register and the skid buffer are full, with the
  // port offered pairs of words back to back: an event of lane 0 and a word of another counter. The count
  // lag is judged at every edge, and the router must count every word it took while the lanes hold their
  // credits for 600 cycles. Polarity 1 is filtered throughout.
  task automatic run_held();
    logic [31:0] now = 32'd500;
    logic [63:0] words [$];
    logic [63:0] partner;
    string       partners [5] = '{"reserved kind 3", "filtered events", "window ends", "reserved kind 2 and events out of range", "a mix"};
    int          taken;

    polarity = 2'b01;
    credit_delay_max = 3;
    for (int round = 0; round < 5; round++) begin
      credits_withheld = 1'b1;
      words.delete();
      for (int index = 0; index < 200; index++) begin
        now += 32'(random_numbers.range(1, 6));
        words.push_back(event_word(EV_KIND_EVENT, random_numbers.range(0, 75), random_numbers.range(0, 319), now));
        case (round == 4 ? random_numbers.range(0, 4) : round)
          0: partner = event_word(2'd3, 10, 10, now);
          1: begin
            partner = event_word(EV_KIND_EVENT, random_numbers.range(0, 75), random_numbers.range(0, 319), now);
            partner[EV_POLARITY] = 1'b1;
          end
          2: partner = event_word(EV_KIND_WINDOW_END, 0, 0, now);
          default: begin
            if (random_numbers.chance(50))
              partner = event_word(2'd2, 10, 10, now);
            else
              partner = event_word(EV_KIND_EVENT, random_numbers.range(320, 511), random_numbers.range(0, 511), now);
          end
        endcase
        words.push_back(partner);
      end

      // Offer until the port stops, then hold the credits back a while longer
      taken = words_taken;
      feed(words, 40);
      taken = words_taken - taken;
      if (words.size() == 0)
        fail("held", $sformatf("round %0d: the port took all 400 words with every lane credit withheld", round));
      wait_cycles(600);
      $display("router bench: held round %0d with %s: the port took %0d words and stopped, %0d counted so far",
               round, partners[round], taken, events_counted + dropped_counted + windows_counted);
      if (events_counted != events_expected || dropped_counted != dropped_expected || windows_counted != windows_expected)
        fail("held counts", $sformatf("round %0d, credits withheld: %0d events, %0d dropped, %0d windows counted, the words taken give %0d, %0d, %0d",
                                      round, events_counted, dropped_counted, windows_counted,
                                      events_expected, dropped_expected, windows_expected));

      // Give the credits back and let every item reach its lane
      credits_withheld = 1'b0;
      drain();
    end
  endtask

  // Random words, gaps, credits, enable pulses and timestamp shift
  task automatic run_random();
    logic [31:0] now = 32'(random_numbers.next());
    ts_shift = CFG_TS_SHIFT_BITS'(random_numbers.range(0, 3));
    credit_delay_max = random_numbers.range(1, 12);
    polarity = 2'(random_numbers.range(1, 3));
    for (int index = 0; index < 3000; index++) begin
      int choice = random_numbers.range(0, 99);
      logic [63:0] word;
      if (choice < 80) begin
        if (random_numbers.chance(3))
          now += 32'(CLEAR_GAP) << ts_shift;
        else if (random_numbers.chance(2))
          now -= 32'(random_numbers.range(1, 100));
        else
          now += 32'(random_numbers.range(0, 200));
        word = event_word(EV_KIND_EVENT, random_numbers.range(0, 330), random_numbers.range(0, 330), now);
        word[EV_POLARITY] = random_numbers.chance(50);
        offer(word);
      end else if (choice < 86) begin
        offer(event_word(EV_KIND_WINDOW_END, 0, 0, now));
      end else if (choice < 89) begin
        offer(event_word(2'(random_numbers.range(2, 3)), 10, 10, now));
      end else if (choice < 92) begin
        @(negedge clk);
        enable = ~enable;
      end else begin
        wait_cycles(random_numbers.range(1, 20));
      end
    end
    @(negedge clk);
    enable = 1'b1;
    drain();
    $display("router bench: random run, ts_shift %0d, credits back within %0d cycles, polarity %b", ts_shift,
             credit_delay_max, polarity);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_numbers = new(seed);
    $display("router bench: test %s, seed %0d", test_name, seed);

    apply_reset(4);
    wait_cycles(2);

    case (test_name)
      "clear": run_clear();
      "resets": run_resets();
      "random": run_random();
      "held": run_held();
      default: fail("test", $sformatf("no test named %s", test_name));
    endcase

    // Counters of the words taken since the last reset
    if (events_counted != events_expected || dropped_counted != dropped_expected || windows_counted != windows_expected)
      fail("counts", $sformatf("%0d events, %0d dropped, %0d windows counted, the words taken give %0d, %0d, %0d",
                               events_counted, dropped_counted, windows_counted,
                               events_expected, dropped_expected, windows_expected));
    end_run();
  end

endmodule
