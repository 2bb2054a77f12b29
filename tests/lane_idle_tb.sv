// Lane idle testbench

`timescale 1ns / 1ps

module lane_idle_tb;

  import ofe_pkg::*;

  // Idle timing at the lane ports
  // A word with in_valid high at clock edge a is in the input register after a and can first show in
  // idle, which is registered, after edge a + 1. The testbench samples the ports at each edge before the
  // edge takes effect, so idle must read 0 from the sample at a + 2 until the sample that sees the
  // word's credit, and in every sample that sees a vote word.
  localparam int IDLE_DELAY = 2;

  // The initial clear writes the 240 map words of every bank once, one word a cycle
  localparam int CLEAR_CYCLES = MAP_WORDS;

  // Bounds of the liveness checks, far above the pipeline depth. Each CLEAR word sent since the lane
  // was last idle may still hold it for a whole clear.
  localparam int RISE_LIMIT = CLEAR_CYCLES + 100;
  localparam int QUIET_LIMIT = 100;
  localparam int CYCLE_LIMIT = 40000;

  // Ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic [IN_WIDTH-1:0]    in_data = '0;
  logic                   in_credit;
  logic                   vote_valid;
  logic [VOTE_WIDTH-1:0]  vote_data;
  logic                   vote_credit = 1'b0;
  logic                   idle;
  logic [LANE_CHAINS-1:0] scan_out;

  ofe_lane dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_credit          (in_credit),
    .vote_valid         (vote_valid),
    .vote_data          (vote_data),
    .vote_credit        (vote_credit),
    .cfg_stale_age      (RESET_STALE_AGE),
    .cfg_outlier_step   (RESET_OUTLIER_STEP),
    .cfg_min_neighbours (RESET_MIN_NEIGHBOURS),
    .cfg_speed_shift    (RESET_SPEED_SHIFT),
    .idle               (idle),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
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

  // Lane link words of lane 0, whose column is gx + 2
  function automatic logic [IN_WIDTH-1:0] link_word(logic [1:0] kind, int gx, int gy, int t16);
    logic [IN_WIDTH-1:0] word;
    word = '0;
    word[IN_KIND_LSB +: IN_KIND_BITS] = kind;
    if (kind == IN_KIND_FIT || kind == IN_KIND_HALO) begin
      word[IN_GX_LSB +: 8] = 8'(gx);
      word[IN_GY_LSB +: 8] = 8'(gy);
      word[IN_LC_LSB +: 6] = 6'(gx + HALO);
    end
    if (kind != IN_KIND_WINDOW)
      word[IN_TIME_LSB +: 16] = 16'(t16);
    return word;
  endfunction

  // Run state
  string       test_name = "single";
  int unsigned seed = 1;
  real         period_ns;
  bench_random random_numbers;
  int          cycle = 0;
  bit          bench_on = 1'b0;
  int          reset_edge = -1;
  int          idle_edge = -1;
  int          last_activity = 0;
  int          in_credits = LANE_IN_DEPTH;
  int          words_sent = 0;
  int          clears_pending = 0;
  int          clear_sent_edge = -1;
  int          credits_seen = 0;
  int          votes_seen = 0;
  int          windows_seen = 0;
  int          items_since_reset = 0;
  int          resets_applied = 0;
  int          sent_edge [$];
  int          credit_due [$];
  int          event_time = 100;
  string       failed_checks [$];
  string       first_failure = "";

  // Words waiting to be sent, with the cycles to wait before each
  logic [IN_WIDTH-1:0] outgoing [$];
  int                  outgoing_gap [$];

  // Failures
  // Each check reports its first failure at once. The run goes on to its end, so that every check
  // that the same fault trips reports, and then ends with the first failure.
  function automatic void fail(string check, string message);
    foreach (failed_checks[index])
      if (failed_checks[index] == check)
        return;
    failed_checks.push_back(check);
    $display("check %s failed in cycle %0d: %s", check, cycle, message);
    if (first_failure == "")
      first_failure = $sformatf("%s: %s (test %s, cycle %0d)", check, message, test_name, cycle);
  endfunction


  // Cycle trace of the lane's outputs, against a record of the same run on the frozen RTL
  // With +trace_write=FILE the run writes a digest of every output pin in every cycle from the first
  // reset on, one line each TRACE_STEP cycles and one at the end; with +trace_read=FILE it compares its
  // own digests with those lines and fails at the first that differs. A record judges the RTL's own
  // cycle schedule, which the specification leaves free in places (a take one cycle later or earlier),
  // and not the specification: a change of the RTL that moves any output by a cycle fails it until
  // the record is written again.
  localparam int TRACE_STEP = 1000;
  string       trace_write_file = "";
  string       trace_read_file = "";
  int          trace_channel = 0;
  int unsigned trace_digest = 32'h811c_9dc5;
  int          trace_lines = 0;

  function automatic void trace_fold(int unsigned value);
    trace_digest = (trace_digest ^ value) * 32'h0100_0193;
  endfunction

  // Next line of the record that is not a comment, false at its end or on a line that does not parse
  function automatic bit trace_next(output string kind, output int line_cycle, output int unsigned digest);
    string text;
    while ($fgets(text, trace_channel) != 0) begin
      if (text.len() == 0 || text[0] == "#")
        continue;
      return $sscanf(text, "%s %d %h", kind, line_cycle, digest) == 3;
    end
    return 1'b0;
  endfunction

  function automatic void trace_line(string kind);
    string expected_kind;
    int    expected_cycle;
    int unsigned expected_digest;
    if (trace_write_file != "") begin
      $fdisplay(trace_channel, "%s %0d %08x", kind, cycle, trace_digest);
    end else if (trace_read_file != "") begin
      if (!trace_next(expected_kind, expected_cycle, expected_digest))
        fail("trace", $sformatf("the record %s ends, or its next line does not parse, before %s line %0d", trace_read_file, kind, trace_lines + 1));
      else if (expected_kind != kind || expected_cycle != cycle || expected_digest != trace_digest)
        fail("trace", $sformatf("outputs differ from the record %s at line %0d: %s %0d %08x recorded, %s %0d %08x here",
                                trace_read_file, trace_lines + 1, expected_kind, expected_cycle, expected_digest,
                                kind, cycle, trace_digest));
    end
    trace_lines++;
  endfunction

  // Fold the pins sampled at this edge: the reset alone while it is low, else the credit, idle and vote
  // valid outputs and the vote word while it is valid
  function automatic void trace_cycle();
    if (trace_channel == 0)
      return;
    if (rst_n !== 1'b1) begin
      trace_fold(32'h0000_0010);
    end else begin
      if ($isunknown({in_credit, vote_valid, idle}) || (vote_valid === 1'b1 && $isunknown(vote_data)))
        fail("trace_known", "an output is unknown out of reset");
      trace_fold({29'(0), in_credit === 1'b1, vote_valid === 1'b1, idle === 1'b1});
    end
    if (rst_n === 1'b1 && vote_valid === 1'b1)
      for (int low = 0; low < VOTE_WIDTH; low += 32)
        trace_fold(32'(vote_data >> low));
    if (cycle % TRACE_STEP == 0)
      trace_line("step");
  endfunction

  function automatic void trace_open();
    void'($value$plusargs("trace_write=%s", trace_write_file));
    void'($value$plusargs("trace_read=%s", trace_read_file));
    if (trace_write_file != "") begin
      trace_channel = $fopen(trace_write_file, "w");
      if (trace_channel == 0)
        fail("trace", $sformatf("cannot write %s", trace_write_file));
      else
        $fdisplay(trace_channel, "# Generated by make lane-trace-record: digests of the lane's outputs in the lane idle testbench, test %s, seed %0d, one line each %0d cycles",
                  test_name, seed, TRACE_STEP);
    end else if (trace_read_file != "") begin
      trace_channel = $fopen(trace_read_file, "r");
      if (trace_channel == 0)
        fail("trace", $sformatf("cannot read %s", trace_read_file));
    end
  endfunction

  function automatic void trace_close();
    string       extra;
    int          extra_cycle;
    int unsigned extra_digest;
    if (trace_channel == 0)
      return;
    trace_line("end");
    if (trace_read_file != "" && trace_next(extra, extra_cycle, extra_digest))
      fail("trace", $sformatf("the record %s goes on after the end of this run", trace_read_file));
    if (trace_read_file != "" && failed_checks.size() == 0)
      $display("lane idle bench: outputs equal the record %s in all %0d lines", trace_read_file, trace_lines);
    $fclose(trace_channel);
    trace_channel = 0;
  endfunction

  function automatic void end_run();
    trace_close();
    $display("lane idle bench: %0d words sent, %0d credited, %0d votes, %0d window words, cycle %0d",
             words_sent, credits_seen, votes_seen, windows_seen, cycle);
    if (failed_checks.size() != 0) begin
      $display("BENCH FAIL %s", first_failure);
      $error("%s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Checks of the idle output, on the values sampled at each edge
  function automatic void check_idle();
    // Reset and initial clear. The reset is synchronous, so idle is low from the second edge of reset.
    if (rst_n !== 1'b1) begin
      if (reset_edge >= 0 && cycle > reset_edge + 1 && idle !== 1'b0)
        fail("idle_in_reset", $sformatf("idle is %b while rst_n is low", idle));
      return;
    end
    if (cycle <= reset_edge + CLEAR_CYCLES && idle !== 1'b0)
      fail("idle_in_clear", $sformatf("idle is %b %0d cycles after reset, before the initial clear of %0d words can be done",
                                      idle, cycle - reset_edge, CLEAR_CYCLES));
    if (idle_edge < 0 && idle === 1'b1) begin
      idle_edge = cycle;
      $display("lane idle bench: idle after the initial clear in cycle %0d, %0d cycles after reset", cycle,
               cycle - reset_edge);
    end
    if (idle_edge < 0 && cycle > reset_edge + RISE_LIMIT)
      fail("idle_rise", $sformatf("idle did not rise within %0d cycles of reset", RISE_LIMIT));

    // Work held at the ports
    if (sent_edge.size() != 0 && cycle >= sent_edge[0] + IDLE_DELAY && idle !== 1'b0)
      fail("idle_with_word", $sformatf("idle is %b %0d cycles after a word was taken and before its credit returned",
                                       idle, cycle - sent_edge[0]));
    if (vote_valid === 1'b1 && idle !== 1'b0)
      fail("idle_with_vote", $sformatf("idle is %b while a vote word leaves", idle));
    if (idle !== 1'b0 && idle !== 1'b1)
      fail("idle_known", $sformatf("idle is %b after reset", idle));

    // Return to idle once the lane has gone quiet. An idle sample taken before a CLEAR word can show in
    // idle does not end that CLEAR.
    if (idle === 1'b1 && cycle >= clear_sent_edge + IDLE_DELAY)
      clears_pending = 0;
    if (idle_edge >= 0 && sent_edge.size() == 0 && outgoing.size() == 0 && idle !== 1'b1
        && cycle > last_activity + QUIET_LIMIT + clears_pending * CLEAR_CYCLES)
      fail("idle_quiet", $sformatf("idle is %b %0d cycles after the last word, credit or vote, %0d CLEAR words pending",
                                   idle, cycle - last_activity, clears_pending));
  endfunction

  // Link bookkeeping at each edge
  function automatic void track_links();
    if (rst_n !== 1'b1)
      return;
    if (in_valid) begin
      sent_edge.push_back(cycle);
      words_sent++;
      if (in_data[IN_KIND_LSB +: IN_KIND_BITS] == IN_KIND_CLEAR) begin
        clears_pending++;
        clear_sent_edge = cycle;
      end
      if (in_data[IN_KIND_LSB +: IN_KIND_BITS] == IN_KIND_FIT || in_data[IN_KIND_LSB +: IN_KIND_BITS] == IN_KIND_WINDOW)
        items_since_reset++;
      last_activity = cycle;
    end
    if (in_credit === 1'b1) begin
      if (sent_edge.size() == 0)
        fail("credit_count", "in_credit with no word outstanding");
      else
        void'(sent_edge.pop_front());
      credits_seen++;
      in_credits++;
      last_activity = cycle;
    end
    if (vote_valid === 1'b1) begin
      if (items_since_reset == 0)
        fail("vote_after_reset", $sformatf("a vote word leaves %0d cycles after reset, before any FIT or WINDOW word was sent",
                                           cycle - reset_edge));
      if (vote_data[VOTE_KIND_LSB] == VOTE_KIND_WINDOW)
        windows_seen++;
      else
        votes_seen++;
      credit_due.push_back(cycle + random_numbers.range(1, 6));
      last_activity = cycle;
    end
  endfunction

  // Drive the next cycle: one word while a credit is held, one vote credit a cycle
  function automatic void drive();
    in_valid <= 1'b0;
    vote_credit <= 1'b0;
    if (rst_n !== 1'b1)
      return;
    if (outgoing.size() != 0 && in_credits > 0) begin
      if (outgoing_gap[0] > 0) begin
        outgoing_gap[0]--;
      end else begin
        in_valid <= 1'b1;
        in_data <= outgoing.pop_front();
        void'(outgoing_gap.pop_front());
        in_credits--;
      end
    end
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      vote_credit <= 1'b1;
      void'(credit_due.pop_front());
    end
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0 && reset_edge < 0)
      reset_edge = cycle;
    if (reset_edge >= 0)
      bench_on = 1'b1;
    if (bench_on) begin
      check_idle();
      track_links();
      trace_cycle();
      if (cycle > CYCLE_LIMIT) begin
        fail("watchdog", $sformatf("the run did not end within %0d cycles", CYCLE_LIMIT));
        end_run();
      end
    end
    drive();
  end

  // Steps of a run, at the falling edge
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_idle();
    while (!(outgoing.size() == 0 && sent_edge.size() == 0 && credit_due.size() == 0 && idle === 1'b1))
      @(negedge clk);
  endtask

  // Reset the lane for a number of cycles, dropping every word and credit in flight
  task automatic reset_lane(int length);
    rst_n = 1'b0;
    outgoing.delete();
    outgoing_gap.delete();
    sent_edge.delete();
    credit_due.delete();
    in_credits = LANE_IN_DEPTH;
    clears_pending = 0;
    items_since_reset = 0;
    resets_applied++;
    reset_edge = cycle + 1;
    idle_edge = -1;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  function automatic void send(logic [1:0] kind, int gx, int gy, int t16, int gap);
    outgoing.push_back(link_word(kind, gx, gy, t16));
    outgoing_gap.push_back(gap);
  endfunction

  function automatic int next_time(int step);
    event_time = event_time + step;
    return event_time;
  endfunction

  // One word of each kind into an idle lane
  task automatic run_single();
    logic [1:0] kinds [4] = '{IN_KIND_FIT, IN_KIND_HALO, IN_KIND_WINDOW, IN_KIND_CLEAR};
    for (int round = 0; round < 3; round++) begin
      foreach (kinds[index]) begin
        send(kinds[index], 10 + 7 * round, 20 + 5 * index, next_time(30), 0);
        wait_idle();
        wait_cycles(random_numbers.range(1, 20));
      end
    end
  endtask

  // A moving edge swept over a patch, so that its fits vote, then a window end
  task automatic run_sweep(int gx_base, int gy_base, int gap);
    for (int column = 0; column < 6; column++)
      for (int row = 0; row < 6; row++)
        send(IN_KIND_FIT, gx_base + column, gy_base + row, next_time(row == 0 ? 20 : 1), gap);
    send(IN_KIND_WINDOW, 0, 0, 0, 0);
  endtask

  task automatic run_burst();
    run_sweep(12, 40, 0);
    wait_idle();
    run_sweep(30, 90, 0);
    send(IN_KIND_HALO, 40, 92, next_time(2), 0);
    send(IN_KIND_HALO, 41, 93, next_time(2), 0);
    wait_idle();
    wait_cycles(5);
    run_sweep(2, 150, 3);
    wait_idle();
  endtask

  // Random items with gaps long and short, so that the lane goes idle and wakes often
  task automatic run_random();
    for (int group = 0; group < 40; group++) begin
      int gx_base;
      int gy_base;
      gx_base = random_numbers.range(0, 36);
      gy_base = random_numbers.range(0, 155);
      for (int item = random_numbers.range(1, 12); item > 0; item--) begin
        int chooser;
        int gap;
        chooser = random_numbers.range(0, 99);
        gap = random_numbers.chance(30) ? random_numbers.range(1, 40) : 0;
        if (chooser < 70)
          send(IN_KIND_FIT, gx_base + random_numbers.range(0, 3), gy_base + random_numbers.range(0, 4),
               next_time(random_numbers.range(0, 15)), gap);
        else if (chooser < 85)
          send(IN_KIND_HALO, random_numbers.range(38, 41), gy_base + random_numbers.range(0, 4),
               next_time(random_numbers.range(0, 15)), gap);
        else if (chooser < 97)
          send(IN_KIND_WINDOW, 0, 0, 0, gap);
        else
          send(IN_KIND_CLEAR, 0, 0, next_time(random_numbers.range(1, 15)), gap);
      end
      if (random_numbers.chance(50))
        wait_idle();
      wait_cycles(random_numbers.range(0, 30));
    end
    wait_idle();
  endtask

  // Resets of one and two cycles at each step of the fits of a small moving edge, whose later fits
  // vote. A reset drops the work in flight, so no vote may follow it before a new item, and the lane
  // must come back to idle.
  task automatic run_resets();
    int gx_base;
    int gy_base;
    for (int length = 1; length <= 2; length++) begin
      for (int delay = 16; delay < 52; delay++) begin
        gx_base = 2 + 4 * (delay % 9);
        gy_base = 10 + 60 * (length - 1) + 2 * (delay / 9);
        for (int column = 0; column < 3; column++)
          for (int row = 0; row < 3; row++)
            send(IN_KIND_FIT, gx_base + column, gy_base + row, next_time(row == 0 ? 20 : 1), 0);
        while (outgoing.size() != 0)
          wait_cycles(1);
        wait_cycles(delay);
        reset_lane(length);
        wait_idle();
        send(IN_KIND_FIT, gx_base, gy_base, next_time(2), 0);
        wait_cycles(IDLE_DELAY + 1);
        wait_idle();
      end
    end
    $display("lane idle bench: %0d resets of 1 and 2 cycles, %0d votes", resets_applied, votes_seen);
  endtask

  // Items just inside the stall rule, 1 to 4 ticks short of 2^15 after the time of a CLEAR, at every
  // value of the low time bits. Each must be taken without waiting for a scrub pass. The ingress output
  // register holds one more item than the map, so the credit of the fourth word shows that the second
  // was taken.
  localparam int STALL_SPAN = 1 << 15;
  localparam int STALL_CREDIT_LIMIT = 60;

  task automatic run_stall();
    int clear_time;
    int late_time;
    int waited;
    int rounds_held = 0;
    for (int low = 0; low < 8; low++) begin
      for (int ahead = 1; ahead <= 4; ahead++) begin
        clear_time = ((event_time + 64) & ~7) + low;
        late_time = clear_time + STALL_SPAN - ahead;
        send(IN_KIND_CLEAR, 0, 0, clear_time, 0);
        wait_cycles(IDLE_DELAY + 1);
        wait_idle();
        send(IN_KIND_FIT, 12 + low, 40 + ahead, clear_time + 8, 0);
        send(IN_KIND_FIT, 13 + low, 40 + ahead, late_time, 0);
        send(IN_KIND_FIT, 14 + low, 40 + ahead, late_time, 0);
        send(IN_KIND_FIT, 15 + low, 40 + ahead, late_time, 0);
        waited = 0;
        while ((outgoing.size() != 0 || sent_edge.size() != 0) && waited < STALL_CREDIT_LIMIT) begin
          wait_cycles(1);
          waited++;
        end
        if (outgoing.size() != 0 || sent_edge.size() != 0) begin
          rounds_held++;
          fail("stall_fresh", $sformatf("an item %0d ticks after its CLEAR (time %0d) still holds a word back after %0d cycles",
                                        late_time - clear_time, clear_time % 65536, waited));
        end
        event_time = late_time;
        wait_idle();
      end
    end
    $display("lane idle bench: 32 rounds with items 1 to 4 ticks inside the stall rule, %0d held a word back over %0d cycles",
             rounds_held, STALL_CREDIT_LIMIT);
  endtask

  // A moving edge, then lane time carried past 2^16 ticks in steps that the stall rule lets through,
  // with long waits so that the scrub passes run. A FIT that continues the edge 2^16 ticks later reads
  // the same 16-bit times, but the scrub must have dropped them, so it finds no neighbour and sends no
  // vote.
  localparam int WRAP_SPAN = 1 << 16;
  localparam int WRAP_STEP = 20000;
  localparam int WRAP_WAIT = 3000;

  task automatic run_wrap();
    int edge_time;
    int votes_before;
    send(IN_KIND_CLEAR, 0, 0, next_time(10), 0);
    wait_cycles(IDLE_DELAY + 1);
    wait_idle();
    edge_time = event_time;
    for (int column = 0; column < 3; column++)
      for (int row = 0; row < 3; row++)
        send(IN_KIND_FIT, 20 + column, 50 + row, edge_time + 20 * column + row, 0);
    wait_cycles(IDLE_DELAY + 1);
    wait_idle();
    for (int step = 1; step * WRAP_STEP < WRAP_SPAN; step++) begin
      send(IN_KIND_FIT, 2, 150, edge_time + step * WRAP_STEP, 0);
      wait_cycles(WRAP_WAIT);
      wait_idle();
    end
    votes_before = votes_seen;
    send(IN_KIND_FIT, 23, 51, edge_time + WRAP_SPAN + 60, 0);
    wait_cycles(IDLE_DELAY + 1);
    wait_idle();
    if (votes_seen != votes_before)
      fail("wrap_stale", $sformatf("a FIT 2^16 ticks after its neighbours sent %0d vote words", votes_seen - votes_before));
    event_time = edge_time + WRAP_SPAN + 60;
    $display("lane idle bench: a FIT 2^16 ticks after a moving edge sent %0d vote words", votes_seen - votes_before);
  endtask

  // The same wrap with event writes in every scrub pass: a moving edge in two rows of bank 1, then FIT
  // items at one far cell of bank 1, one each event slot, until the lane time has passed 2^16 ticks. The
  // scrub must still drop the edge's slots, so a FIT that continues the edge 2^16 ticks later finds no
  // neighbour and sends no vote. The far FITs read bank 1 in more cycles of the slot than HALO items do,
  // which leaves the scrub of each edge word a window that holds a write of the far cell. With HALO items,
  // a few scrub passes fell between two writes and the run could not tell a cancel of the wrong word.
  localparam int BUSY_STEP = 40;

  task automatic run_busy_wrap();
    int edge_time;
    int votes_before;
    int far_time;
    send(IN_KIND_CLEAR, 0, 0, next_time(10), 0);
    wait_cycles(IDLE_DELAY + 1);
    wait_idle();
    edge_time = event_time;
    for (int column = 23; column < 28; column++) begin
      send(IN_KIND_FIT, column, 49, edge_time + 20 * (column - 23), 0);
      send(IN_KIND_FIT, column, 53, edge_time + 20 * (column - 23), 0);
    end
    wait_cycles(IDLE_DELAY + 1);
    wait_idle();
    for (far_time = edge_time + 200; far_time < edge_time + WRAP_SPAN; far_time += BUSY_STEP)
      send(IN_KIND_FIT, 2, 149, far_time, 0);
    wait_cycles(IDLE_DELAY + 1);
    wait_idle();
    votes_before = votes_seen;
    send(IN_KIND_FIT, 25, 51, edge_time + WRAP_SPAN + 40, 0);
    wait_cycles(IDLE_DELAY + 1);
    wait_idle();
    if (votes_seen != votes_before)
      fail("busy_wrap_stale", $sformatf("a FIT 2^16 ticks after its neighbours, with event writes in every scrub pass, sent %0d vote words",
                                        votes_seen - votes_before));
    event_time = edge_time + WRAP_SPAN + 40;
    $display("lane idle bench: a FIT 2^16 ticks after a moving edge, with event writes in every scrub pass, sent %0d vote words",
             votes_seen - votes_before);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_numbers = new(seed);
    $display("lane idle bench: test %s, seed %0d", test_name, seed);
    trace_open();

    // Reset, then the initial clear
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_idle();

    case (test_name)
      "single": run_single();
      "burst": run_burst();
      "random": run_random();
      "resets": run_resets();
      "stall": run_stall();
      "wrap": run_wrap();
      "busy_wrap": run_busy_wrap();
      default: fail("test", $sformatf("no test named %s", test_name));
    endcase

    // Stay quiet long enough for the liveness check, then reset in the middle of a burst
    wait_cycles(QUIET_LIMIT + 10);
    run_sweep(20, 60, 0);
    wait_cycles(30);
    reset_lane(3);
    wait_idle();
    send(IN_KIND_FIT, 5, 5, next_time(5), 0);
    wait_idle();
    end_run();
  end

endmodule
