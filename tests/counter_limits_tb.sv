// Counter limits testbench

`timescale 1ns / 1ps

module counter_limits_tb;

  import ofe_pkg::*;

  // Register port bounds
  // reg_ack rises and falls within 16 reg_clk cycles of reg_req. A word taken at the event port is counted
  // within three clock edges, so eight cycles after the last transfer every counter is settled.
  localparam int REG_ACK_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RESET_CYCLES = 12;

  localparam int EVENTS = 0;
  localparam int DROPPED = 1;
  localparam int WINDOWS = 2;
  localparam int COUNTERS = 3;

  localparam int COUNTER_MAX = 65535;
  localparam int CYCLE_LIMIT = 2000000;

  // Block ports
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    reg_clk = 1'b0;
  logic                    reg_rst_n = 1'b0;
  logic [63:0]             ev_data = '0;
  logic                    ev_valid = 1'b0;
  logic                    ev_ready;
  logic [127:0]            hist_data;
  logic                    hist_valid;
  logic                    hist_last;
  logic                    hist_ready = 1'b1;
  logic                    reg_req = 1'b0;
  logic                    reg_we = 1'b0;
  logic [7:0]              reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic [BLOCK_CHAINS-1:0] scan_out;

  cartmel_ofe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ev_data    (ev_data),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .hist_data  (hist_data),
    .hist_valid (hist_valid),
    .hist_last  (hist_last),
    .hist_ready (hist_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Bank ports
  logic                  bank_clk = 1'b0;
  logic                  bank_rst_n = 1'b0;
  logic                  update_valid = 1'b0;
  logic [7:0]            update_address = '0;
  logic [LANES-1:0]      update_lanes = '0;
  logic [LANES-1:0][2:0] update_speed = '0;
  logic [LANES-1:0][1:0] update_weight = '0;
  logic                  bank_ready;
  logic                  bank_busy;
  logic                  bank_init_done;
  logic                  drain_read = 1'b0;
  logic [7:0]            drain_address = '0;
  logic [127:0]          read_data;
  logic                  ram_write;
  logic [7:0]            ram_address;

  hist_bank bank (
    .clk            (bank_clk),
    .rst_n          (bank_rst_n),
    .update_valid   (update_valid),
    .update_address (update_address),
    .update_lanes   (update_lanes),
    .update_speed   (update_speed),
    .update_weight  (update_weight),
    .ready          (bank_ready),
    .busy           (bank_busy),
    .init_done      (bank_init_done),
    .drain_read     (drain_read),
    .drain_address  (drain_address),
    .read_data      (read_data),
    .ram_write      (ram_write),
    .ram_address    (ram_address)
  );

  // Clocks, each running only in the run that uses it
  bit block_clocks = 1'b0;
  bit bank_clock = 1'b0;

  always #0.5 if (block_clocks) clk = !clk;
  always #2.5 if (block_clocks) reg_clk = !reg_clk;
  always #0.5 if (bank_clock) bank_clk = !bank_clk;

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
  endclass

  // Run state
  string       test_name = "registers";
  int unsigned seed = 1;
  bench_random random_numbers;
  int          cycle = 0;
  string       failed_checks [$];
  string       first_failure = "";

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

  function automatic void end_run();
    if (failed_checks.size() != 0) begin
      string names;
      names = "";
      foreach (failed_checks[index])
        names = {names, index == 0 ? "" : ", ", failed_checks[index]};
      $display("failed checks: %s", names);
      $display("BENCH FAIL %s", first_failure);
      $error("%s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  always @(posedge clk or posedge bank_clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("time-out", $sformatf("the run took more than %0d cycles", CYCLE_LIMIT));
      end_run();
    end
  end

  // Register counters of the block

  typedef struct {
    bit          bubble;
    logic [63:0] word;
  } feed_t;

  feed_t       feed [$];
  logic [31:0] expected [COUNTERS];
  int          transfers [COUNTERS];
  int          event_time = 1000;
  logic [1:0]  polarity = 2'b11;
  string       counter_names [COUNTERS] = '{"EVENTS", "DROPPED", "WINDOWS"};
  logic [7:0]  counter_addresses [COUNTERS] = '{REG_EVENTS, REG_DROPPED, REG_WINDOWS};
  int          reads_done = 0;
  int          slowest_ack = 0;

  // Event port words
  function automatic logic [63:0] port_word(logic [1:0] kind, int x, int y);
    logic [63:0] word;
    word = '0;
    word[EV_KIND_LSB +: 2] = kind;
    word[EV_X_LSB +: 9] = 9'(x);
    word[EV_Y_LSB +: 9] = 9'(y);
    word[EV_TIME_LSB +: 32] = 32'(event_time);
    event_time += 10;
    return word;
  endfunction

  // The counter that a word goes to, by the event port's rules and the POLARITY in use
  function automatic int counter_of(logic [63:0] word);
    logic [1:0] kind;
    kind = word[EV_KIND_LSB +: 2];
    if (kind == EV_KIND_WINDOW_END)
      return WINDOWS;
    if (kind == EV_KIND_EVENT && word[EV_X_LSB +: 9] < 9'd320 && word[EV_Y_LSB +: 9] < 9'd320
        && polarity[word[EV_POLARITY]])
      return EVENTS;
    return DROPPED;
  endfunction

  // One word for a counter, spread over the lanes and over the reasons for a drop
  function automatic logic [63:0] word_for(int counter, int index);
    case (counter)
      EVENTS:  return port_word(EV_KIND_EVENT, 20 + 80 * (index % LANES), 30 + 7 * (index % 5));
      WINDOWS: return port_word(EV_KIND_WINDOW_END, 0, 0);
      default: begin
        case (index % 4)
          0: return port_word(2'd2, 10, 10);
          1: return port_word(2'd3, 10, 10);
          2: return port_word(EV_KIND_EVENT, 320, 10);
          default: return port_word(EV_KIND_EVENT, 10, 400);
        endcase
      end
    endcase
  endfunction

  function automatic void send(int counter, int index, int gap);
    feed_t entry;
    entry.bubble = 1'b0;
    entry.word = word_for(counter, index);
    feed.push_back(entry);
    entry.bubble = 1'b1;
    repeat (gap)
      feed.push_back(entry);
  endfunction

  // Count each transfer at the edge that takes it, and offer the next word at the falling edge
  // A transfer is counted from the port's pins, so that words can be withdrawn from the feed at any time.
  int last_transfer = 0;

  always @(posedge clk) begin
    if (ev_valid && ev_ready === 1'b1) begin
      transfers[counter_of(ev_data)]++;
      expected[counter_of(ev_data)] += 32'd1;
      last_transfer = cycle;
    end
    if (feed.size() != 0 && (feed[0].bubble || (ev_valid && ev_ready === 1'b1)))
      void'(feed.pop_front());
  end

  always @(negedge clk) begin
    ev_valid <= feed.size() != 0 && !feed[0].bubble;
    ev_data <= feed.size() != 0 ? feed[0].word : '0;
  end

  // Four-phase access at the register port, driven and sampled at the falling edge of reg_clk
  // The transfer counts as the request rises and as the acknowledge is seen bound the count that a read
  // taken while words are counted may return.
  int dropped_at_request;
  int dropped_at_ack;
  int taken_at_request [COUNTERS];
  int taken_at_ack [COUNTERS];

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    dropped_at_request = transfers[DROPPED];
    taken_at_request = transfers;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_ACK_CYCLES) begin
        fail("reg_ack", $sformatf("no reg_ack within %0d reg_clk cycles at address 0x%02h", REG_ACK_CYCLES, address));
        break;
      end
    end while (reg_ack !== 1'b1);
    dropped_at_ack = transfers[DROPPED];
    taken_at_ack = transfers;
    read_data = reg_rdata;
    if (waited > slowest_ack)
      slowest_ack = waited;
    reads_done++;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_ACK_CYCLES) begin
        fail("reg_ack", $sformatf("reg_ack still high %0d reg_clk cycles after the request fell", REG_ACK_CYCLES));
        break;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] unused;
    register_access(1'b1, address, value, unused);
  endtask

  // Wait until every word offered has been taken and counted
  task automatic settle();
    while (feed.size() != 0)
      @(negedge clk);
    repeat (SETTLE_CYCLES)
      @(negedge clk);
  endtask

  // Read the three counters and compare each with its expected count
  task automatic check_counters(string step);
    logic [31:0] value [COUNTERS];
    for (int counter = 0; counter < COUNTERS; counter++) begin
      register_read(counter_addresses[counter], value[counter]);
      if (value[counter] !== expected[counter])
        fail($sformatf("%s count", counter_names[counter]),
             $sformatf("%s: %s reads 0x%08h, expected 0x%08h", step, counter_names[counter], value[counter],
                       expected[counter]));
    end
    $display("registers: %s: EVENTS 0x%08h, DROPPED 0x%08h, WINDOWS 0x%08h", step, value[EVENTS], value[DROPPED],
             value[WINDOWS]);
  endtask

  // Deposit a count just below the limit
  // The counter is forced for a moment in the low phase of clk and released, so that it holds the value
  // until the next edge counts from it. No word may be on its way when this is done.
  logic [31:0] deposit_value;

  task automatic deposit(int counter, logic [31:0] value);
    @(negedge clk);
    deposit_value = value;
    case (counter)
      EVENTS:  force dut.u_reg_file.events_q = deposit_value;
      DROPPED: force dut.u_reg_file.dropped_q = deposit_value;
      default: force dut.u_reg_file.windows_q = deposit_value;
    endcase
    #0.1;
    case (counter)
      EVENTS:  release dut.u_reg_file.events_q;
      DROPPED: release dut.u_reg_file.dropped_q;
      default: release dut.u_reg_file.windows_q;
    endcase
    expected[counter] = value;
  endtask

  task automatic block_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int counter = 0; counter < COUNTERS; counter++)
      expected[counter] = '0;
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("bring-up", "STATUS.INIT_BUSY never fell");
        end_run();
      end
    end while (status[1] !== 1'b0);
  endtask

  // One word at a time from three below the limit, then four in consecutive cycles across it
  task automatic wrap_one(int counter);
    string name;
    name = counter_names[counter];
    settle();
    deposit(counter, 32'hffff_fffd);
    check_counters($sformatf("%s deposited", name));
    for (int step = 0; step < 4; step++) begin
      send(counter, step, 0);
      settle();
      check_counters($sformatf("%s after word %0d", name, step + 1));
    end
    deposit(counter, 32'hffff_fffe);
    for (int step = 0; step < 4; step++)
      send(counter, step, 0);
    settle();
    check_counters($sformatf("%s after 4 words back to back", name));
  endtask

  // One word from 2^k - 1 for k = 1 to 31, so that the carry of every bit is read once
  task automatic carry_each_bit(int counter);
    logic [31:0] value;
    int          wrong;
    wrong = 0;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      settle();
      deposit(counter, (32'd1 << bit_index) - 32'd1);
      send(counter, bit_index, 0);
      settle();
      register_read(counter_addresses[counter], value);
      if (value !== expected[counter]) begin
        fail($sformatf("%s carry", counter_names[counter]),
             $sformatf("%s reads 0x%08h one word after 0x%08h", counter_names[counter], value,
                       (32'd1 << bit_index) - 32'd1));
        wrong++;
      end
    end
    $display("registers: %s counted one word from 2^k - 1 for k = 1 to 31, %0d reads wrong", counter_names[counter],
             wrong);
  endtask

  // DROPPED read again and again while words are counted across the wrap
  // Each read must return the count of some cycle between the rise of reg_req and the rise of reg_ack.
  task automatic read_while_counting();
    logic [31:0] base;
    logic [31:0] value;
    int          offset;
    int          before_wrap;
    int          after_wrap;
    int          straddling;
    int          start;
    int          low;
    int          high;
    settle();
    base = 32'hffff_ffc0;
    deposit(DROPPED, base);
    start = transfers[DROPPED];
    for (int index = 0; index < 160; index++)
      send(DROPPED, index, index % 3);
    before_wrap = 0;
    after_wrap = 0;
    straddling = 0;
    while (feed.size() != 0) begin
      register_read(REG_DROPPED, value);
      offset = int'(value - base);
      low = dropped_at_request - start;
      high = dropped_at_ack - start;
      if (offset < low || offset > high)
        fail("DROPPED while counting",
             $sformatf("read 0x%08h, which is %0d words past the deposit, outside the %0d to %0d taken while the read ran",
                       value, offset, low, high));
      if (offset < 64)
        before_wrap++;
      else
        after_wrap++;
      if (low < 64 && high >= 64)
        straddling++;
    end
    settle();
    check_counters("DROPPED after reads while counting");
    $display("registers: %0d reads while counting, %0d before the wrap, %0d after it, %0d with the wrap inside the read",
             before_wrap + after_wrap, before_wrap, after_wrap, straddling);
    if (before_wrap == 0 || after_wrap == 0 || straddling == 0)
      fail("read coverage", "no read on each side of the wrap, or none with the wrap inside it");
  endtask

  task automatic run_registers();
    block_clocks = 1'b1;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expected[counter] = '0;
      transfers[counter] = 0;
    end

    // Bring the block up and open the event port
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_init_done();
    register_write(REG_CTRL, 32'd1);
    check_counters("after reset");

    // Each counter across its wrap, then the carry into each bit
    for (int counter = 0; counter < COUNTERS; counter++)
      wrap_one(counter);
    for (int counter = 0; counter < COUNTERS; counter++)
      carry_each_bit(counter);

    // All three at the limit, one word each in consecutive cycles
    settle();
    for (int counter = 0; counter < COUNTERS; counter++)
      deposit(counter, 32'hffff_ffff);
    check_counters("all three deposited");
    for (int counter = 0; counter < COUNTERS; counter++)
      send(counter, counter, 0);
    settle();
    check_counters("all three after one word each");

    read_while_counting();

    // A register port reset leaves the counters, a core reset clears them
    settle();
    for (int counter = 0; counter < COUNTERS; counter++)
      deposit(counter, 32'hffff_ffff);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2)
      @(negedge reg_clk);
    check_counters("after a register port reset");
    block_reset();
    check_counters("after a core reset");
    wait_init_done();

    $display("registers: %0d events, %0d dropped and %0d window words taken, %0d register accesses, slowest reg_ack %0d reg_clk cycles",
             transfers[EVENTS], transfers[DROPPED], transfers[WINDOWS], reads_done, slowest_ack);
    end_run();
  endtask

  // Counters while the lanes are full

  // Voting events: one edge per stripe sweeping east, a column of SWEEP_ROWS cells at a time, so that
  // each event finds the cells of the columns to its west a few hundred ticks older and votes
  localparam int SWEEP_ROWS = 16;
  localparam int STALL_READ_WAIT = 8000;
  localparam int STOP_EDGES = 400;

  int sweep_column [LANES] = '{0, 0, 0, 0};
  int sweep_row [LANES] = '{0, 0, 0, 0};
  int reads_checked [COUNTERS] = '{0, 0, 0};
  int reads_stalled = 0;
  int reads_behind = 0;

  function automatic logic [63:0] sweep_event(int lane, bit polarity_bit);
    logic [63:0] word;
    int          gx;
    gx = STRIPE_WIDTH * lane + HALO + sweep_column[lane];
    word = port_word(EV_KIND_EVENT, 2 * gx + random_numbers.range(0, 1), 2 * (40 + sweep_row[lane]));
    word[EV_POLARITY] = polarity_bit;
    sweep_row[lane]++;
    if (sweep_row[lane] == SWEEP_ROWS) begin
      sweep_row[lane] = 0;
      sweep_column[lane] = (sweep_column[lane] + 1) % (STRIPE_WIDTH - 2 * HALO);
    end
    return word;
  endfunction

  // A counter read, judged against the words taken before reg_req rose and before reg_ack was seen
  task automatic bounded_read(int counter, string phase, string step, output logic [31:0] value);
    register_read(counter_addresses[counter], value);
    reads_checked[counter]++;
    if (int'(value) < taken_at_request[counter] || int'(value) > taken_at_ack[counter])
      fail($sformatf("%s read %s", counter_names[counter], phase),
           $sformatf("%s: %s reads %0d, but %0d words were taken before reg_req rose and %0d before reg_ack was seen",
                     step, counter_names[counter], value, taken_at_request[counter], taken_at_ack[counter]));
    if (int'(value) < taken_at_request[counter])
      reads_behind++;
  endtask

  // Configuration writes need ENABLE at 0 and IDLE at 1
  task automatic write_polarity(logic [1:0] value);
    logic [31:0] status;
    int          polls;
    settle();
    register_write(REG_CTRL, 32'd0);
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
      if (polls > 2000) begin
        fail("bring-up", "STATUS.IDLE never rose");
        end_run();
      end
    end while (status[0] !== 1'b1);
    register_write(REG_POLARITY, 32'(value));
    register_read(REG_POLARITY, status);
    if (status[1:0] !== value)
      fail("bring-up", $sformatf("POLARITY reads %b after a write of %b", status[1:0], value));
    polarity = value;
    register_write(REG_CTRL, 32'd1);
  endtask

  // A window end with hist_ready held low stops the drain, and the lane queues fill behind it. Then 200
  // pairs are offered back to back, an event of lane 0 and a partner word, until the port stops. Every
  // counter read 8,000 cycles later must hold every word taken.
  task automatic full_lanes(string partner_name, bit filtered_partner);
    logic [31:0] value [COUNTERS];
    int          offered;
    int          partners_taken;

    settle();
    hist_ready = 1'b0;
    send(WINDOWS, 0, 0);
    settle();
    offered = 0;
    for (int index = 0; index < 200; index++) begin
      feed_t entry;
      entry.bubble = 1'b0;
      entry.word = sweep_event(0, 1'b0);
      feed.push_back(entry);
      if (filtered_partner) begin
        entry.word = sweep_event(0, 1'b1);
      end else begin
        entry.word = port_word(2'd3, 10, 10);
      end
      feed.push_back(entry);
      offered += 2;
    end
    partners_taken = transfers[DROPPED];

    // Take until the port stops, then withdraw the rest
    last_transfer = cycle;
    while (feed.size() != 0 && cycle - last_transfer < STOP_EDGES)
      @(negedge clk);
    partners_taken = transfers[DROPPED] - partners_taken;
    $display("registers: %s: the port took %0d of %0d words (%0d %s) and stopped, %0d left",
             partner_name, offered - feed.size(), offered, partners_taken, partner_name, feed.size());
    if (feed.size() == 0)
      fail("full lanes", $sformatf("%s: the port took every word with hist_ready low", partner_name));
    feed.delete();

    repeat (STALL_READ_WAIT)
      @(negedge clk);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      bounded_read(counter, $sformatf("with %s", partner_name), $sformatf("%s, port stopped", partner_name),
                   value[counter]);
      reads_stalled++;
    end
    $display("registers: %s: %0d cycles after the last transfer EVENTS %0d, DROPPED %0d, WINDOWS %0d, taken %0d, %0d, %0d",
             partner_name, cycle - last_transfer, value[EVENTS], value[DROPPED], value[WINDOWS], transfers[EVENTS],
             transfers[DROPPED], transfers[WINDOWS]);

    // Let the drain run and every word through
    hist_ready = 1'b1;
    settle();
    repeat (4000)
      @(negedge clk);
    check_counters($sformatf("%s, after the stall", partner_name));
  endtask

  // Mixed words in every lane, window ends, drops and filtered events, with hist_ready stalls of random
  // length, and counter reads at random times
  bit mixed_on = 1'b0;
  bit stalls_on = 1'b0;
  int stall_cycles = 0;

  task automatic mixed_feed();
    while (mixed_on) begin
      if (feed.size() < 8) begin
        feed_t entry;
        int    choice;
        entry.bubble = 1'b0;
        choice = random_numbers.range(0, 99);
        if (choice < 80)
          entry.word = sweep_event(random_numbers.range(0, LANES - 1), random_numbers.range(0, 99) < 80 ? 1'b0 : 1'b1);
        else if (choice < 81)
          entry.word = port_word(EV_KIND_WINDOW_END, 0, 0);
        else
          entry.word = word_for(DROPPED, random_numbers.range(0, 3));
        feed.push_back(entry);
        if (random_numbers.range(0, 9) == 0) begin
          entry.bubble = 1'b1;
          repeat (random_numbers.range(1, 20))
            feed.push_back(entry);
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic ready_stalls();
    while (stalls_on) begin
      hist_ready = 1'b1;
      repeat (random_numbers.range(20, 2000))
        @(negedge clk);
      if (!stalls_on)
        break;
      hist_ready = 1'b0;
      repeat (random_numbers.range(20, 1200)) begin
        @(negedge clk);
        stall_cycles++;
      end
    end
    hist_ready = 1'b1;
  endtask

  task automatic mixed_reads(int count);
    logic [31:0] value;
    mixed_on = 1'b1;
    stalls_on = 1'b1;
    fork
      mixed_feed();
      ready_stalls();
    join_none
    for (int index = 0; index < count; index++) begin
      repeat (random_numbers.range(0, 600))
        @(negedge clk);
      bounded_read(random_numbers.range(0, COUNTERS - 1), "in mixed traffic", $sformatf("read %0d in mixed traffic", index),
                   value);
      if (cycle - last_transfer > 20)
        reads_stalled++;
      if (index % 25 == 24)
        $display("registers: mixed traffic: %0d reads by cycle %0d, %0d words taken, hist_ready low for %0d cycles",
                 index + 1, cycle, transfers[EVENTS] + transfers[DROPPED] + transfers[WINDOWS], stall_cycles);
    end
    mixed_on = 1'b0;
    stalls_on = 1'b0;
    wait fork;
    feed.delete();
    settle();
    repeat (4000)
      @(negedge clk);
    check_counters("after mixed traffic");
  endtask

  task automatic run_stalls();
    block_clocks = 1'b1;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expected[counter] = '0;
      transfers[counter] = 0;
    end

    // Bring the block up and open the event port
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_init_done();
    register_write(REG_CTRL, 32'd1);

    full_lanes("reserved words of kind 3", 1'b0);
    write_polarity(2'b01);
    full_lanes("filtered events", 1'b1);
    mixed_reads(150);

    $display("registers: reads judged: EVENTS %0d, DROPPED %0d, WINDOWS %0d, %0d with the port stopped, %0d short of the words taken before reg_req",
             reads_checked[EVENTS], reads_checked[DROPPED], reads_checked[WINDOWS], reads_stalled, reads_behind);
    $display("registers: %0d events, %0d dropped and %0d window words taken, hist_ready low for %0d cycles, slowest reg_ack %0d reg_clk cycles",
             transfers[EVENTS], transfers[DROPPED], transfers[WINDOWS], stall_cycles, slowest_ack);
    end_run();
  endtask

  // Histogram bank counters

  typedef struct {
    logic [7:0]            address;
    logic [LANES-1:0]      lanes;
    logic [LANES-1:0][2:0] speed;
    logic [LANES-1:0][1:0] weight;
  } update_t;

  typedef struct {
    logic [7:0]   address;
    logic [127:0] word;
    int           base [SPEEDS];
    int           increment [SPEEDS];
  } written_t;

  // Reference counters, indexed by bank address
  int       counters [256][SPEEDS];
  written_t writes_due [$];
  int       sources_seen [$];
  int       last_update_edge [256];
  int       updates_issued = 0;
  int       writes_checked = 0;
  int       words_drained = 0;

  // Limit coverage: per speed, a counter landing on 65,535, passing it, or held at it with a nonzero
  // increment; per forward source of the bank (SRAM, stage D, stage E), the counters passing or held
  localparam int SOURCE_SRAM = 0;
  localparam int SOURCE_D = 1;
  localparam int SOURCE_E = 2;

  int    landed [SPEEDS];
  int    passed [SPEEDS];
  int    held [SPEEDS];
  int    passed_from [3];
  int    held_from [3];
  string source_names [3] = '{"SRAM", "stage D", "stage E"};

  function automatic logic [127:0] reference_word(logic [7:0] address);
    logic [127:0] word;
    for (int speed = 0; speed < SPEEDS; speed++)
      word[16 * speed +: 16] = 16'(counters[address][speed]);
    return word;
  endfunction

  // Counters of a word, speed 0 first
  function automatic string word_text(logic [127:0] word);
    string text;
    text = "";
    for (int speed = 0; speed < SPEEDS; speed++)
      text = {text, speed == 0 ? "" : " ", $sformatf("%0d", word[16 * speed +: 16])};
    return text;
  endfunction

  // Source of the update in stage C, in update order
  always @(negedge bank_clk) begin
    if (bank_rst_n && bank.c_valid_q)
      sources_seen.push_back(bank.c_from_d_q ? SOURCE_D : bank.c_from_e_q ? SOURCE_E : SOURCE_SRAM);
  end

  // Check each SRAM write of the bank against the reference, before the edge that writes it
  // After the initial clear, a write with no update due must be the clear of a drained word.
  logic [7:0] clear_due_address;
  bit         clear_due = 1'b0;

  always @(negedge bank_clk) begin
    if (bank_rst_n && bank_init_done && ram_write === 1'b1) begin
      if (writes_due.size() != 0) begin
        written_t due;
        int       source;
        due = writes_due.pop_front();
        source = SOURCE_SRAM;
        if (sources_seen.size() != 0)
          source = sources_seen.pop_front();
        else
          fail("source", $sformatf("word %0d written with no update seen in stage C", ram_address));
        if (ram_address !== due.address || bank.u_ram.wdata !== due.word)
          fail("write", $sformatf("word %0d written with %s, expected word %0d with %s", ram_address,
                                  word_text(bank.u_ram.wdata), due.address, word_text(due.word)));
        for (int speed = 0; speed < SPEEDS; speed++) begin
          if (due.increment[speed] == 0 || due.base[speed] + due.increment[speed] < COUNTER_MAX)
            continue;
          if (due.base[speed] == COUNTER_MAX) begin
            held[speed]++;
            held_from[source]++;
          end else if (due.base[speed] + due.increment[speed] == COUNTER_MAX) begin
            landed[speed]++;
          end else begin
            passed[speed]++;
            passed_from[source]++;
          end
        end
        writes_checked++;
      end else if (clear_due) begin
        if (ram_address !== clear_due_address || bank.u_ram.wdata !== '0)
          fail("clear", $sformatf("word %0d written with %s where word %0d is cleared", ram_address,
                                  word_text(bank.u_ram.wdata), clear_due_address));
        clear_due = 1'b0;
      end else begin
        fail("write", $sformatf("word %0d written with no update due", ram_address));
      end
    end
  end

  // Issue one update once the bank is ready and at least gap edges after the last update of its word
  // Called at a falling edge, it drives the update for the next rising edge and returns at the falling
  // edge after it, so that updates can follow in consecutive cycles.
  task automatic issue(update_t update, int gap);
    written_t due;
    while (bank_ready !== 1'b1 || cycle + 1 - last_update_edge[update.address] < gap) begin
      update_valid = 1'b0;
      @(negedge bank_clk);
    end
    update_valid = 1'b1;
    update_address = update.address;
    update_lanes = update.lanes;
    update_speed = update.speed;
    update_weight = update.weight;

    // Saturating sums of the update, per speed
    due.address = update.address;
    for (int speed = 0; speed < SPEEDS; speed++) begin
      due.base[speed] = counters[update.address][speed];
      due.increment[speed] = 0;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (update.lanes[lane])
        due.increment[update.speed[lane]] += int'(update.weight[lane]);
    for (int speed = 0; speed < SPEEDS; speed++) begin
      counters[update.address][speed] += due.increment[speed];
      if (counters[update.address][speed] > COUNTER_MAX)
        counters[update.address][speed] = COUNTER_MAX;
    end
    due.word = reference_word(update.address);
    writes_due.push_back(due);
    last_update_edge[update.address] = cycle + 1;
    updates_issued++;

    @(negedge bank_clk);
    update_valid = 1'b0;
    update_lanes = '0;
  endtask

  // Lanes of an update for a share of one speed, at most 3 a lane; 0 if the lanes left are too few
  function automatic bit add_share(ref update_t update, input int speed, input int increment);
    int lanes_needed;
    int free;
    lanes_needed = increment == 0 ? 1 : (increment + 2) / 3;
    free = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (!update.lanes[lane])
        free++;
    if (free < lanes_needed)
      return 1'b0;
    for (int lane = 0; lane < LANES && lanes_needed != 0; lane++) begin
      if (!update.lanes[lane]) begin
        update.lanes[lane] = 1'b1;
        update.speed[lane] = 3'(speed);
        update.weight[lane] = 2'(increment > 3 ? 3 : increment);
        increment -= increment > 3 ? 3 : increment;
        lanes_needed--;
      end
    end
    return 1'b1;
  endfunction

  function automatic update_t empty_update(logic [7:0] address);
    update_t update;
    update.address = address;
    update.lanes = '0;
    update.speed = '0;
    update.weight = '0;
    return update;
  endfunction

  // Climb every speed of two words to its target, alternating the words, the largest need first
  task automatic climb(logic [7:0] words [2], int targets [2][SPEEDS]);
    bit climbing;
    do begin
      climbing = 1'b0;
      for (int index = 0; index < 2; index++) begin
        update_t update;
        int      need [SPEEDS];
        update = empty_update(words[index]);
        for (int speed = 0; speed < SPEEDS; speed++)
          need[speed] = targets[index][speed] - counters[words[index]][speed];
        for (int lane = 0; lane < LANES; lane++) begin
          int best;
          best = 0;
          for (int speed = 1; speed < SPEEDS; speed++)
            if (need[speed] > need[best])
              best = speed;
          if (need[best] <= 0)
            break;
          update.lanes[lane] = 1'b1;
          update.speed[lane] = 3'(best);
          update.weight[lane] = 2'(need[best] > 3 ? 3 : need[best]);
          need[best] -= int'(update.weight[lane]);
        end
        if (update.lanes != '0) begin
          issue(update, 1);
          climbing = 1'b1;
        end
      end
    end while (climbing);
  endtask

  // Read a word through the drain port and compare it, after every update has been written
  task automatic drain_check(logic [7:0] address, string step);
    logic [127:0] expected_word;
    while (writes_due.size() != 0 || bank_busy !== 1'b0 || clear_due)
      @(negedge bank_clk);
    @(negedge bank_clk);
    expected_word = reference_word(address);
    drain_read = 1'b1;
    drain_address = address;
    clear_due = 1'b1;
    clear_due_address = address;
    @(negedge bank_clk);
    drain_read = 1'b0;
    @(negedge bank_clk);
    if (read_data !== expected_word)
      fail("drain", $sformatf("%s: word %0d reads %s, expected %s", step, address, word_text(read_data),
                              word_text(expected_word)));
    for (int speed = 0; speed < SPEEDS; speed++)
      counters[address][speed] = 0;
    words_drained++;
    $display("histogram: %s: word %0d reads %s", step, address, word_text(read_data));
  endtask

  // Offsets below the limit and increments per speed: lands, passes by one, lands with the largest
  // merged increment (4 lanes of weight 3), passes with it, approaches, and holds
  int table_offset [SPEEDS] = '{1, 1, 12, 11, 5, 2, 3, 0};
  int table_steps [SPEEDS][$] = '{'{1, 3, 2}, '{2, 1}, '{12, 12}, '{12, 1}, '{3, 3, 3}, '{1, 1, 1},
                                   '{7, 2}, '{1, 5}};

  // Gaps in edges between updates of one word, so that the base comes from stage D (1), stage E (2)
  // and the SRAM (4 or more)
  int gaps [3] = '{1, 2, 4};

  task automatic limit_round(int round, logic [7:0] words [2]);
    int targets [2][SPEEDS];
    int entry [2][SPEEDS];
    int longest;

    // Climb to the offsets of this round's table entries
    for (int index = 0; index < 2; index++)
      for (int speed = 0; speed < SPEEDS; speed++) begin
        entry[index][speed] = (speed + 3 * round + 4 * index) % SPEEDS;
        targets[index][speed] = COUNTER_MAX - table_offset[entry[index][speed]];
      end
    $display("histogram: round %0d, words %0d and %0d climb to their offsets", round, words[0], words[1]);
    climb(words, targets);

    // Steps across the limit, packed into updates, the two words interleaved
    longest = 0;
    foreach (table_steps[index])
      if (table_steps[index].size() > longest)
        longest = table_steps[index].size();
    for (int step = 0; step < longest; step++) begin
      for (int index = 0; index < 2; index++) begin
        update_t update;
        update = empty_update(words[index]);
        for (int speed = 0; speed < SPEEDS; speed++) begin
          int steps_of_speed;
          steps_of_speed = table_steps[entry[index][speed]].size();
          if (step >= steps_of_speed)
            continue;
          if (!add_share(update, speed, table_steps[entry[index][speed]][step])) begin
            issue(update, gaps[random_numbers.range(0, 2)]);
            update = empty_update(words[index]);
            void'(add_share(update, speed, table_steps[entry[index][speed]][step]));
          end
        end
        if (update.lanes != '0)
          issue(update, gaps[random_numbers.range(0, 2)]);
      end
    end

    // Random updates at the limit, weight 0 among them, at random gaps
    $display("histogram: round %0d, every counter at the limit takes 200 more updates", round);
    for (int count = 0; count < 200; count++) begin
      update_t update;
      update = empty_update(words[random_numbers.range(0, 1)]);
      for (int lane = 0; lane < LANES; lane++) begin
        update.lanes[lane] = random_numbers.range(0, 3) != 0;
        update.speed[lane] = 3'(random_numbers.range(0, SPEEDS - 1));
        update.weight[lane] = 2'(random_numbers.range(0, 3));
      end
      issue(update, random_numbers.range(1, 5));
    end

    // Drain both words, read them again cleared, then count from 0
    drain_check(words[0], $sformatf("round %0d at the limit", round));
    drain_check(words[1], $sformatf("round %0d at the limit", round));
    drain_check(words[0], $sformatf("round %0d cleared", round));
    for (int speed = 0; speed < SPEEDS; speed++) begin
      update_t update;
      update = empty_update(words[1]);
      void'(add_share(update, speed, speed + 1));
      issue(update, 1);
    end
    drain_check(words[1], $sformatf("round %0d counted from 0", round));
  endtask

  task automatic run_histogram();
    logic [7:0] words [2];
    bank_clock = 1'b1;
    for (int address = 0; address < 256; address++) begin
      last_update_edge[address] = -100;
      for (int speed = 0; speed < SPEEDS; speed++)
        counters[address][speed] = 0;
    end
    for (int speed = 0; speed < SPEEDS; speed++) begin
      landed[speed] = 0;
      passed[speed] = 0;
      held[speed] = 0;
    end
    for (int source = 0; source < 3; source++) begin
      passed_from[source] = 0;
      held_from[source] = 0;
    end

    // Reset and the initial clear of the 200 used words
    repeat (4)
      @(negedge bank_clk);
    bank_rst_n = 1'b1;
    while (bank_init_done !== 1'b1)
      @(negedge bank_clk);

    words = '{8'd0, 8'd199};
    limit_round(0, words);
    words = '{8'd100, 8'd57};
    limit_round(1, words);
    words = '{8'd12, 8'd13};
    limit_round(2, words);
    words = '{8'd150, 8'd99};
    limit_round(3, words);

    // Coverage of the limit
    for (int speed = 0; speed < SPEEDS; speed++) begin
      $display("histogram: speed %0d: landed on 65535 %0d times, passed it %0d times, held at it %0d times",
               speed, landed[speed], passed[speed], held[speed]);
      if (landed[speed] == 0 || passed[speed] == 0 || held[speed] == 0)
        fail("limit coverage", $sformatf("speed %0d did not land on, pass and hold the limit", speed));
    end
    for (int source = 0; source < 3; source++) begin
      $display("histogram: base from %s: %0d counters passed the limit, %0d held at it", source_names[source],
               passed_from[source], held_from[source]);
      if (passed_from[source] == 0 || held_from[source] == 0)
        fail("limit coverage", $sformatf("no counter passed and held the limit with its base from %s",
                                         source_names[source]));
    end
    if (writes_due.size() != 0)
      fail("write", $sformatf("%0d updates never written", writes_due.size()));
    $display("histogram: %0d updates, %0d writes checked, %0d words drained, cycle %0d", updates_issued,
             writes_checked, words_drained, cycle);
    end_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_numbers = new(seed);
    $display("counter limits bench: test %s, seed %0d", test_name, seed);
    case (test_name)
      "registers": run_registers();
      "histogram": run_histogram();
      "stalls": run_stalls();
      default: begin
        fail("test", $sformatf("no test named %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
