// Cartmel-OFE block testbench, with the POLARITY register

`timescale 1ns / 1ps

package ofe_stimulus_pkg;

  import ofe_pkg::*;

  // Repeatable random numbers, the same in every simulator
  class ofe_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e37_79b9 ^ 32'h2545_f491;
      if (state == 0)
        state = 32'h1234_5678;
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
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Lanes that take an item for an event at column gx, one bit per lane
  function automatic logic [3:0] lane_mask(int gx);
    int stripe;
    int offset;
    logic [3:0] mask;
    stripe = gx / STRIPE_WIDTH;
    offset = gx % STRIPE_WIDTH;
    mask = '0;
    mask[stripe] = 1'b1;
    if (offset < HALO && stripe > 0)
      mask[stripe - 1] = 1'b1;
    if (offset >= STRIPE_WIDTH - HALO && stripe < LANES - 1)
      mask[stripe + 1] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] event_word(int gx, int gy, logic [31:0] timestamp, ofe_random random);
    logic [63:0] word;
    int x_low;
    int y_low;
    x_low = int'(random.next() & 1);
    y_low = int'(random.next() & 1);
    word = '0;
    word[EV_TIME_LSB +: 32] = timestamp;
    word[EV_X_LSB +: 9] = 9'(2 * gx + x_low);
    word[EV_Y_LSB +: 9] = 9'(2 * gy + y_low);
    word[EV_POLARITY] = random.next() & 1;
    return word;
  endfunction

  function automatic logic [63:0] window_word();
    logic [63:0] word;
    word = '0;
    word[EV_KIND_LSB +: 2] = EV_KIND_WINDOW_END;
    return word;
  endfunction

  // Words that are dropped, or carry fields that must be ignored
  function automatic logic [63:0] junk_word(ofe_random random, logic [31:0] timestamp);
    logic [63:0] word;
    logic [31:0] high;
    logic [31:0] low;
    high = random.next();
    low = random.next();
    word = {high, low};
    word[EV_TIME_LSB +: 32] = timestamp;
    case (random.range(0, 4))
      0: word[EV_KIND_LSB +: 2] = 2'd2;
      1: word[EV_KIND_LSB +: 2] = 2'd3;
      2: begin
        word[EV_KIND_LSB +: 2] = EV_KIND_EVENT;
        word[EV_X_LSB +: 9] = 9'(random.range(320, 511));
      end
      3: begin
        word[EV_KIND_LSB +: 2] = EV_KIND_EVENT;
        word[EV_Y_LSB +: 9] = 9'(random.range(320, 511));
      end
      default: word[EV_KIND_LSB +: 2] = EV_KIND_WINDOW_END;
    endcase
    return word;
  endfunction

  // Straight edge crossing a square patch, pixels in the order the edge reaches them
  class edge_patch;
    int column[$];
    int row[$];
    int position;

    function new(int left, int top, int size, int angle_tenths, ofe_random random);
      real angle;
      real key[$];
      angle = angle_tenths * 3.14159265358979 / 1800.0;
      position = 0;
      for (int y = top; y < top + size; y++) begin
        for (int x = left; x < left + size; x++) begin
          real projection;
          int slot;
          if (x < 0 || x >= GRID_SIZE || y < 0 || y >= GRID_SIZE)
            continue;
          projection = (x - left) * $cos(angle) + (y - top) * $sin(angle) + random.range(0, 99) * 0.003;
          slot = key.size();
          while (slot > 0 && key[slot - 1] > projection)
            slot--;
          key.insert(slot, projection);
          column.insert(slot, x);
          row.insert(slot, y);
        end
      end
    endfunction

    function bit done();
      return position >= column.size();
    endfunction
  endclass

  virtual class event_source;
    longint lane_items [LANES];
    bit balanced;
    ofe_random random;

    pure virtual function void next_in_stripe(int stripe, output int gx, output int gy);

    function void count_items(int gx);
      logic [3:0] mask;
      mask = lane_mask(gx);
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane])
          lane_items[lane]++;
    endfunction

    // A balanced source feeds the lane with the fewest items so far, halo copies included,
    // so the lanes stay within an item or two of each other. Otherwise the stripe is random.
    function int pick_stripe();
      int start;
      int best;
      if (!balanced)
        return random.range(0, LANES - 1);
      start = random.range(0, LANES - 1);
      best = start;
      for (int step = 1; step < LANES; step++)
        if (lane_items[(start + step) % LANES] < lane_items[best])
          best = (start + step) % LANES;
      return best;
    endfunction

    function void next(output int gx, output int gy);
      next_in_stripe(pick_stripe(), gx, gy);
    endfunction
  endclass

  // Moving edges in small patches, several per stripe, each in its own direction
  class texture_source extends event_source;
    edge_patch patches[$];
    int turn [LANES];
    int per_stripe;
    int size;
    bit near_edges;

    function new(ofe_random random, int per_stripe, int size, bit near_edges);
      this.random = random;
      this.per_stripe = per_stripe;
      this.size = size;
      this.near_edges = near_edges;
      balanced = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_items[lane] = 0;
        turn[lane] = 0;
      end
      for (int stripe = 0; stripe < LANES; stripe++)
        for (int index = 0; index < per_stripe; index++)
          patches.push_back(new_patch(stripe));
    endfunction

    function edge_patch new_patch(int stripe);
      int left;
      int top;
      int angle;
      edge_patch patch;
      if (!near_edges) begin
        // Columns uniform over the stripe, so patches cross into the halo columns
        left = stripe * STRIPE_WIDTH + random.range(-size / 2, STRIPE_WIDTH - size / 2 - 1);
        left = left < 0 ? 0 : left > GRID_SIZE - size ? GRID_SIZE - size : left;
        top = random.range(0, GRID_SIZE - size);
      end else begin
        // Straddle the stripe's west boundary, or touch a grid edge or corner
        case (random.range(0, 3))
          0: left = stripe * STRIPE_WIDTH - random.range(1, size - 1);
          1: left = stripe * STRIPE_WIDTH + STRIPE_WIDTH - random.range(1, size - 1);
          2: left = stripe == 0 ? -random.range(0, 2) : stripe * STRIPE_WIDTH + random.range(0, STRIPE_WIDTH - size);
          default: left = stripe == LANES - 1 ? GRID_SIZE - size + random.range(0, 2) : stripe * STRIPE_WIDTH + random.range(0, STRIPE_WIDTH - size);
        endcase
        case (random.range(0, 2))
          0: top = -random.range(0, 2);
          1: top = GRID_SIZE - size + random.range(0, 2);
          default: top = random.range(0, GRID_SIZE - size);
        endcase
      end
      // Draw the offset before the sector, in two statements. The order of two calls in one expression
      // is left to the simulator, and this is the order that the sign-off simulator took.
      angle = random.range(-80, 80);
      angle += random.range(0, 15) * 225;
      patch = new(left, top, size, angle, random);
      return patch;
    endfunction

    virtual function void next_in_stripe(int stripe, output int gx, output int gy);
      int index;
      index = stripe * per_stripe + turn[stripe];
      while (patches[index].done())
        patches[index] = new_patch(stripe);
      gx = patches[index].column[patches[index].position];
      gy = patches[index].row[patches[index].position];
      patches[index].position++;
      turn[stripe] = (turn[stripe] + 1) % per_stripe;
      count_items(gx);
    endfunction
  endclass

  // One edge per stripe sweeping east, every row of a column in turn
  class pan_source extends event_source;
    int column [LANES];
    int row [LANES];

    function new(ofe_random random);
      this.random = random;
      balanced = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_items[lane] = 0;
        column[lane] = lane * STRIPE_WIDTH;
        row[lane] = 0;
      end
    endfunction

    virtual function void next_in_stripe(int stripe, output int gx, output int gy);
      gx = column[stripe];
      gy = row[stripe];
      row[stripe]++;
      if (row[stripe] == GRID_SIZE) begin
        row[stripe] = 0;
        column[stripe]++;
        if (column[stripe] == (stripe + 1) * STRIPE_WIDTH)
          column[stripe] = stripe * STRIPE_WIDTH;
      end
      count_items(gx);
    endfunction
  endclass

endpackage

module cartmel_ofe_tb;

  import ofe_pkg::*;
  import ofe_model_pkg::*;
  import ofe_stimulus_pkg::*;

  localparam int QUEUE_AHEAD = 32;
  localparam int REG_TIMEOUT = 400;
  localparam int REG_ACK_CYCLES = 16;
  localparam int MEASURE_CYCLES = 20000;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  // Start the resets high so that asserting them at time zero is an edge that the synchronizers see
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [63:0] ev_data = '0;
  logic ev_valid = 1'b0;
  wire ev_ready;
  wire [127:0] hist_data;
  wire hist_valid;
  wire hist_last;
  logic hist_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  cartmel_ofe dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .hist_data(hist_data),
    .hist_valid(hist_valid),
    .hist_last(hist_last),
    .hist_ready(hist_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  ofe_model model;
  ofe_random stimulus_random;
  ofe_random driver_random;
  ofe_random ready_random;
  ofe_random probe_random;
  ofe_random polarity_random;
  event_source source;
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  longint cycle = 0;
  longint cycle_limit = 600000;

  logic [63:0] ev_queue[$];
  int queue_limit = QUEUE_AHEAD;
  int ev_idle_percent = 0;
  int hist_ready_percent = 100;
  bit hist_hold_low = 1'b0;
  bit port_closed = 1'b1;

  int rx_index = 0;
  int rx_windows = 0;
  bit keep_words = 1'b0;
  int register_accesses = 0;
  int resets_with_word_held = 0;
  int slowest_ack_rise = 0;
  int slowest_ack_fall = 0;
  logic [127:0] rx_words[$];
  int windows_pushed = 0;

  longint items_total = 0;
  int unsigned words_accepted = 0;
  int unsigned polarity_accepted [2] = '{0, 0};
  longint first_accept = -1;
  longint drain_start = -1;
  int drains_started = 0;
  longint measure_start = -1;
  longint measure_end = -1;
  longint measure_idle = 0;

  int unsigned stream_time = 0;
  int step_min = 1;
  int step_max = 1;
  int window_every = 0;
  int until_window = 0;
  int junk_percent = 0;
  int gap_per_mille = 0;

  // Clocks, with reg_clk at 5 ns and a phase of its own
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    $fatal(1, "%s", message);
  endfunction

  // Event port driver and the words it hands to the model
  function automatic void accept_word(logic [63:0] word);
    int count;
    model.event_word(word);
    words_accepted++;
    if (first_accept < 0)
      first_accept = cycle;
    if (word[EV_KIND_LSB +: 2] == EV_KIND_EVENT && word[EV_X_LSB +: 9] <= 319 && word[EV_Y_LSB +: 9] <= 319) begin
      polarity_accepted[word[EV_POLARITY]]++;
      if (model.polarity[word[EV_POLARITY]]) begin
        count = $countones(lane_mask(int'(word[EV_X_LSB +: 9]) >> 1));
        items_total += count;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit)
      fail("watchdog: the run did not finish");
    if (cycle >= measure_start && cycle < measure_end && ev_valid !== 1'b1)
      measure_idle++;
    if (ev_valid && ev_ready === 1'b1) begin
      if (rst_n !== 1'b1)
        fail("event accepted while rst_n is asserted");
      if (port_closed)
        fail("event accepted while CTRL.ENABLE is 0");
      accept_word(ev_data);
      void'(ev_queue.pop_front());
      ev_valid <= 1'b0;
    end
    if (!(ev_valid && ev_ready !== 1'b1)) begin
      if (ev_queue.size() > 0 && !driver_random.chance(ev_idle_percent)) begin
        ev_valid <= 1'b1;
        ev_data <= ev_queue[0];
      end else begin
        ev_valid <= 1'b0;
      end
    end
  end

  // Histogram port monitor against the model's windows
  always @(posedge clk) begin
    logic [127:0] expected;
    if (hist_valid === 1'b1 && hist_ready) begin
      if (rst_n !== 1'b1)
        fail("histogram word taken while rst_n is asserted");
      if (model.expected.size() == 0)
        fail($sformatf("histogram word %0d with no window closed", rx_index));
      expected = model.expected.pop_front();
      if (rx_index == 0) begin
        drain_start = cycle;
        drains_started++;
      end
      if (hist_data !== expected)
        fail($sformatf("window %0d tile %0d direction %0d: expected %h, got %h",
                       rx_windows, rx_index / DIRECTIONS, rx_index % DIRECTIONS, expected, hist_data));
      if (hist_last !== (rx_index == HIST_WORDS - 1))
        fail($sformatf("hist_last is %b at word %0d", hist_last, rx_index));
      if (keep_words)
        rx_words.push_back(hist_data);
      rx_index++;
      if (rx_index == HIST_WORDS) begin
        rx_index = 0;
        rx_windows++;
        $display("window %0d drained at cycle %0d", rx_windows - 1, cycle);
      end
    end
    hist_ready <= !hist_hold_low && ready_random.chance(hist_ready_percent);
  end

  // Handshake outputs stay low while their reset is asserted
  always @(clk) begin
    if ($time > 2 && rst_n === 1'b0) begin
      if (ev_ready !== 1'b0)
        fail("ev_ready is high while rst_n is asserted");
      if (hist_valid !== 1'b0)
        fail("hist_valid is high while rst_n is asserted");
    end
  end

  always @(reg_clk) begin
    if ($time > 2 && reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack is high while reg_rst_n is asserted");
  end

  always @(negedge rst_n) begin
    #0.01;
    if (ev_ready !== 1'b0 || hist_valid !== 1'b0)
      fail("ev_ready or hist_valid still high just after rst_n fell");
  end

  always @(negedge reg_rst_n) begin
    #0.01;
    if (reg_ack !== 1'b0)
      fail("reg_ack still high just after reg_rst_n fell");
  end

  // The core reset clears the core-alive synchronizer at once, so reg_ack falls with rst_n
  always @(negedge rst_n) begin
    #0.01;
    if ($time > 2 && reg_ack !== 1'b0)
      fail("reg_ack still high just after rst_n fell");
  end

  always @(reg_clk) begin
    if ($time > 2 && rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack is high while rst_n is asserted");
  end

  // Register port master
  // Drive and sample on the falling edge of reg_clk. Inputs changed at the rising edge from a task
  // race the port's registers, and a netlist can then see a new request with an old address.
  // One process serves the accesses of every task. A task is compiled into each place that calls it,
  // and with the handshake in every copy the bench took more than twice as long to compile.
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
  } register_request_t;

  register_request_t register_requests[$];
  logic [31:0] register_replies[$];
  event register_requested;
  event register_replied;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    register_requests.push_back('{write, address, data});
    -> register_requested;
    while (register_replies.size() == 0)
      @(register_replied);
    read_data = register_replies.pop_front();
  endtask

  initial begin
    register_request_t request;
    logic [31:0] read_data;
    int waited;
    forever begin
      while (register_requests.size() == 0)
        @(register_requested);
      request = register_requests[0];

      // Raise the request and wait for the acknowledge
      @(negedge reg_clk);
      reg_we = request.write;
      reg_addr = request.address;
      reg_wdata = request.data;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > REG_ACK_CYCLES)
          fail($sformatf("no reg_ack within %0d reg_clk cycles for address 0x%02h", REG_ACK_CYCLES, request.address));
      end while (reg_ack !== 1'b1);
      read_data = reg_rdata;
      register_accesses++;
      if (waited > slowest_ack_rise)
        slowest_ack_rise = waited;

      // Hold the request a little longer: the acknowledge and the read data must stay
      repeat (2) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b1 || reg_rdata !== read_data)
          fail($sformatf("reg_ack or reg_rdata changed while reg_req was high, address 0x%02h", request.address));
      end
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > REG_ACK_CYCLES)
          fail($sformatf("reg_ack still high %0d reg_clk cycles after the request fell, address 0x%02h",
                         REG_ACK_CYCLES, request.address));
      end while (reg_ack !== 1'b0);
      if (waited > slowest_ack_fall)
        slowest_ack_fall = waited;

      // Hand the result back
      void'(register_requests.pop_front());
      register_replies.push_back(read_data);
      -> register_replied;
    end
  end

  // The bench states whether STATUS.IDLE is 1 when the write lands
  // The port may open as soon as ENABLE is written 1, and must be shut once a write of 0 is acknowledged
  task automatic register_write(logic [7:0] address, logic [31:0] data, bit idle = 1'b1);
    logic [31:0] unused;
    model.register_write(address, data, idle);
    if (address == REG_CTRL && data[0])
      port_closed = 1'b0;
    register_access(1'b1, address, data, unused);
    if (address == REG_CTRL && !data[0])
      port_closed = 1'b1;
  endtask

  task automatic register_check(logic [7:0] address, bit idle = 1'b1, bit init_busy = 1'b0,
                                logic [31:0] mask = '1);
    logic [31:0] value;
    logic [31:0] expected;
    register_access(1'b0, address, '0, value);
    expected = model.register_read(address, idle, init_busy);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h: expected %h (mask %h), got %h", address, expected, mask, value));
  endtask

  task automatic wait_status(int bit_index, bit level, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_access(1'b0, REG_STATUS, '0, status);
      polls++;
      if (polls > 3000)
        fail($sformatf("STATUS never shows %s", what));
    end while (status[bit_index] !== level);
  endtask

  task automatic wait_idle();
    wait_status(0, 1'b1, "IDLE");
  endtask

  // Event stream helpers
  task automatic wait_room();
    while (ev_queue.size() >= queue_limit)
      @(posedge clk);
  endtask

  task automatic push_event(int gx, int gy, logic [31:0] timestamp);
    ev_queue.push_back(event_word(gx, gy, timestamp, stimulus_random));
  endtask

  task automatic push_polar(int gx, int gy, logic [31:0] timestamp, bit polarity);
    logic [63:0] word;
    word = event_word(gx, gy, timestamp, stimulus_random);
    word[EV_POLARITY] = polarity;
    ev_queue.push_back(word);
  endtask

  task automatic push_window(output int index);
    ev_queue.push_back(window_word());
    index = windows_pushed;
    windows_pushed++;
  endtask

  task automatic push_window_only();
    int unused;
    push_window(unused);
  endtask

  task automatic push_from(int stripe);
    int gx;
    int gy;
    wait_room();
    stream_time += stimulus_random.range(step_min, step_max);
    if (stripe < 0)
      source.next(gx, gy);
    else
      source.next_in_stripe(stripe, gx, gy);
    push_event(gx, gy, stream_time);
  endtask

  task automatic stream(int count);
    for (int index = 0; index < count; index++) begin
      wait_room();
      if (junk_percent > 0 && stimulus_random.chance(junk_percent))
        ev_queue.push_back(junk_word(stimulus_random, stream_time));
      if (window_every > 0) begin
        until_window--;
        if (until_window <= 0) begin
          push_window_only();
          until_window = stimulus_random.range(window_every / 2, window_every * 3 / 2);
        end
      end
      if (gap_per_mille > 0 && stimulus_random.range(0, 999) < gap_per_mille)
        stream_time += stimulus_random.range(CLEAR_GAP, 4 * CLEAR_GAP);
      push_from(-1);
    end
  endtask

  task automatic wait_drained(longint limit = 400000);
    longint start;
    start = cycle;
    while (ev_queue.size() != 0 || ev_valid) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("event port stalled with %0d words queued", ev_queue.size()));
    end
    while (model.expected.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%0d histogram words never left", model.expected.size()));
    end
  endtask

  // Compare POLARITY and the counters with the model. Every accepted word is counted in exactly one of
  // EVENTS, DROPPED and WINDOWS.
  task automatic check_counters();
    logic [7:0] addresses [4] = '{POLARITY_ADDRESS, REG_EVENTS, REG_DROPPED, REG_WINDOWS};
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] total;
    total = 0;
    foreach (addresses[index]) begin
      register_access(1'b0, addresses[index], '0, value);
      expected = model.register_read(addresses[index], 1'b1, 1'b0);
      if (value !== expected)
        fail($sformatf("register 0x%02h: expected %h, got %h", addresses[index], expected, value));
      if (index > 0)
        total += value;
    end
    if (total !== words_accepted)
      fail($sformatf("EVENTS, DROPPED and WINDOWS add up to %0d, not to the %0d words accepted", total, words_accepted));
  endtask

  // Reset, initial clear, configuration and enable
  task automatic status_after_core_reset();
    register_check(REG_STATUS, 1'b0, 1'b1);
    wait_status(1, 1'b0, "INIT_BUSY clear");
    register_check(REG_STATUS, 1'b1, 1'b0);
  endtask

  task automatic configure(int ts_shift, int stale_age, int outlier_step, int min_neighbours, int speed_shift);
    register_write(REG_TS_SHIFT, ts_shift);
    register_write(REG_STALE_AGE, stale_age);
    register_write(REG_OUTLIER_STEP, outlier_step);
    register_write(REG_MIN_NEIGHBOURS, min_neighbours);
    register_write(REG_SPEED_SHIFT, speed_shift);
    register_write(REG_CTRL, 1);
  endtask

  task automatic bring_up();
    // Assert the resets a moment after time zero, where every simulator sees the falling edge
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    port_closed = 1'b1;
    repeat (12)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    model.reset();
    words_accepted = 0;
    $display("reset released at cycle %0d", cycle);
    status_after_core_reset();
  endtask

  // Stop, wait for everything in flight, and start again with a cleared map
  task automatic restart(int ts_shift, int stale_age, int outlier_step, int min_neighbours, int speed_shift);
    wait_drained();
    wait_idle();
    register_write(REG_CTRL, 0);
    configure(ts_shift, stale_age, outlier_step, min_neighbours, speed_shift);
  endtask

  // Stop between windows, write POLARITY and enable again
  task automatic set_polarity(logic [1:0] value);
    wait_drained();
    wait_idle();
    register_write(REG_CTRL, 0);
    register_write(POLARITY_ADDRESS, value);
    register_check(POLARITY_ADDRESS);
    register_write(REG_CTRL, 1);
  endtask

  task automatic finish_run();
    wait_drained();
    push_window_only();
    wait_drained();
    wait_idle();
    register_check(REG_STATUS, 1'b1, 1'b0);
    register_check(REG_CTRL);
    register_check(REG_EVENTS);
    register_check(REG_DROPPED);
    register_check(REG_WINDOWS);
    check_counters();
    $display("events %0d, dropped %0d (%0d by polarity), windows %0d, voting fits %0d, lane items %0d, cycles %0d",
             model.events, model.dropped, model.filtered, model.windows, model.fits_voted, items_total, cycle);
    $display("register accesses %0d, slowest reg_ack rise %0d and fall %0d reg_clk cycles",
             register_accesses, slowest_ack_rise, slowest_ack_fall);
    $display("BENCH PASS");
    $finish;
  endtask

  // Close a window after the queued words and wait for its first histogram word
  task automatic close_window(output longint span);
    int started;
    started = drains_started;
    push_window_only();
    while (drains_started == started)
      @(posedge clk);
    span = drain_start - first_accept;
  endtask

  // Time one item in each lane, from the first word taken to the first histogram word.
  // The events come from a random source of their own so that the measured stream stays the same.
  task automatic time_single_items(output longint span);
    wait_drained();
    first_accept = -1;
    for (int lane = 0; lane < LANES; lane++)
      ev_queue.push_back(event_word(STRIPE_WIDTH * lane + STRIPE_WIDTH / 2, GRID_SIZE / 2, stream_time, probe_random));
    close_window(span);
    wait_drained();
  endtask

  // Add events in the middle of the lighter stripes until every lane has the same items since lane_start
  task automatic even_lanes(longint lane_start [LANES]);
    longint most;
    int gx;
    most = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (source.lane_items[lane] - lane_start[lane] > most)
        most = source.lane_items[lane] - lane_start[lane];
    for (int lane = 0; lane < LANES; lane++) begin
      gx = STRIPE_WIDTH * lane + STRIPE_WIDTH / 2;
      while (source.lane_items[lane] - lane_start[lane] < most) begin
        wait_room();
        stream_time += stimulus_random.range(step_min, step_max);
        push_event(gx, int'(source.lane_items[lane] % GRID_SIZE), stream_time);
        source.count_items(gx);
      end
    end
  endtask

  // Lane items per microsecond, from the cycles the lanes need to work off a stream offered every cycle.
  // Words counted at the port over a fixed span are off by the change in buffered items between its two
  // ends, about 100 when full, and a vote stall in one lane leaves the other lanes short of that for good.
  // So the stream starts with every buffer empty and ends with a window word, and the span runs from the
  // first word taken to the first histogram word of that window. The same span for one item in each lane,
  // less one event slot, is the fixed latency that is taken off. A balanced stream is evened out at the end,
  // so that no lane finishes early.
  task automatic measure_value(string figure, output real value);
    longint latency;
    longint span;
    longint items_start;
    longint items;
    longint lane_start [LANES];
    if (hist_ready_percent != 100 || hist_hold_low || ev_idle_percent != 0)
      fail($sformatf("%s: the measurement needs both ports free", figure));

    // Time single items twice, since the first item of each lane after ENABLE also clears its map
    repeat (2)
      time_single_items(latency);
    latency -= EVENT_SLOT;
    $display("%s: %0d cycles of fixed latency", figure, latency);

    // Offer the stream for the measured cycles
    first_accept = -1;
    items_start = items_total;
    for (int lane = 0; lane < LANES; lane++)
      lane_start[lane] = source.lane_items[lane];
    measure_idle = 0;
    stream(QUEUE_AHEAD);
    while (first_accept < 0)
      @(posedge clk);
    measure_start = first_accept;
    measure_end = measure_start + MEASURE_CYCLES;
    $display("%s: offering events from cycle %0d to %0d", figure, measure_start, measure_end);
    while (cycle < measure_end)
      stream(QUEUE_AHEAD);
    if (measure_idle != 0)
      fail($sformatf("%s: no event offered in %0d measured cycles", figure, measure_idle));
    if (source.balanced)
      even_lanes(lane_start);

    // Stop at the window and take off the latency
    close_window(span);
    items = items_total - items_start;
    span -= latency;
    value = 1000.0 * items / span;
    $display("%s: %0d lane items (%0d %0d %0d %0d) in %0d cycles", figure, items,
             source.lane_items[0] - lane_start[0], source.lane_items[1] - lane_start[1],
             source.lane_items[2] - lane_start[2], source.lane_items[3] - lane_start[3], span);
  endtask

  task automatic measure(string figure);
    real value;
    measure_value(figure, value);
    $display("FIGURE %s %.1f", figure, value);
    wait_drained();
  endtask

  // Hand-typed expectations for directed windows
  typedef struct {
    int tile;
    int direction;
    int speed;
  } vote_case_t;

  function automatic int received_counter(int window, int tile, int direction, int speed);
    return int'(rx_words[window * HIST_WORDS + tile * DIRECTIONS + direction][16 * speed +: 16]);
  endfunction

  function automatic int hand_count(vote_case_t cases[$], int tile, int direction, int speed);
    int total;
    total = 0;
    foreach (cases[index]) begin
      if (cases[index].tile == tile && cases[index].speed == speed) begin
        if (direction == cases[index].direction)
          total += 2;
        else if (direction == (cases[index].direction + 1) % DIRECTIONS || direction == (cases[index].direction + 15) % DIRECTIONS)
          total += 1;
      end
    end
    return total;
  endfunction

  // Every counter of the window, or of one tile when only_tile is not negative
  task automatic expect_votes(int window, vote_case_t cases[$], string label, int only_tile = -1);
    int got;
    int want;
    if (rx_words.size() < (window + 1) * HIST_WORDS)
      fail($sformatf("%s: window %0d was not received", label, window));
    for (int tile = 0; tile < TILES; tile++) begin
      if (only_tile >= 0 && tile != only_tile)
        continue;
      for (int direction = 0; direction < DIRECTIONS; direction++) begin
        for (int speed = 0; speed < SPEEDS; speed++) begin
          got = received_counter(window, tile, direction, speed);
          want = hand_count(cases, tile, direction, speed);
          if (got != want)
            fail($sformatf("%s: tile %0d direction %0d speed %0d counts %0d, expected %0d",
                           label, tile, direction, speed, got, want));
        end
      end
    end
    $display("directed %s: as expected", label);
  endtask

  // A polarity of -1 is drawn at random
  typedef struct {
    int unsigned timestamp;
    int gx;
    int gy;
    int polarity;
  } timed_event_t;

  timed_event_t schedule[$];

  task automatic plan_event(int gx, int gy, int unsigned timestamp, int polarity = -1);
    int slot;
    timed_event_t item;
    item.timestamp = timestamp;
    item.gx = gx;
    item.gy = gy;
    item.polarity = polarity;
    slot = schedule.size();
    while (slot > 0 && schedule[slot - 1].timestamp > timestamp)
      slot--;
    schedule.insert(slot, item);
  endtask

  task automatic push_schedule();
    foreach (schedule[index]) begin
      if (schedule[index].polarity < 0)
        push_event(schedule[index].gx, schedule[index].gy, schedule[index].timestamp);
      else
        push_polar(schedule[index].gx, schedule[index].gy, schedule[index].timestamp, schedule[index].polarity[0]);
    end
    schedule.delete();
  endtask

  // Edge moving east (step ticks a pixel): two columns west of the centre, five rows each
  task automatic plan_east(int gx, int gy, int unsigned start, int step, int polarity = -1);
    for (int dy = -2; dy <= 2; dy++) begin
      plan_event(gx - 2, gy + dy, start, polarity);
      plan_event(gx - 1, gy + dy, start + step, polarity);
    end
  endtask

  // In lane 0 an edge moving east of the kept polarity, with events of the other polarity in the two
  // columns east of the centre that would turn the fit if they reached the map. In lane 2 the same
  // edge of the other polarity under a centre of the kept one, and in lane 3 an edge of the kept
  // polarity under a centre of the other. Only lane 0 votes.
  task automatic polarity_edges(bit kept, int unsigned start, output int window);
    plan_east(24, 100, start, 10, kept);
    for (int dy = -2; dy <= 2; dy++) begin
      plan_event(25, 100 + dy, start, !kept);
      plan_event(26, 100 + dy, start, !kept);
    end
    plan_east(104, 100, start, 10, !kept);
    plan_east(144, 100, start, 10, kept);
    push_schedule();
    push_window_only();
    plan_event(24, 100, start + 20, kept);
    plan_event(104, 100, start + 20, kept);
    plan_event(144, 100, start + 20, !kept);
    push_schedule();
    push_window(window);
    wait_drained();
  endtask

  // Edge moving east at 10 ticks a pixel in the column west of the centre, and one older neighbour
  task automatic plan_beside(int gx, int gy, int unsigned time_stamp, int dx, int dy, int age);
    for (int row = -2; row <= 2; row++)
      plan_event(gx - 1, gy + row, time_stamp - 10);
    plan_event(gx + dx, gy + dy, time_stamp - age);
  endtask

  // West column at age west_age, east column at age 0, and three pixels of the north row at age north_age.
  // With Sxy = 0 this gives U = 320 * west_age and V = 252 * north_age.
  task automatic plan_sector(int gx, int gy, int unsigned time_stamp, int west_age, int north_age);
    for (int row = -2; row <= 2; row++) begin
      plan_event(gx - 2, gy + row, time_stamp - west_age);
      plan_event(gx + 2, gy + row, time_stamp);
    end
    for (int column = -1; column <= 1; column++)
      plan_event(gx + column, gy - 2, time_stamp - north_age);
  endtask

  // Runs
  task automatic run_workload();
    bring_up();
    configure(0, 1000, 200, 3, 8);
    source = texture_source::new(stimulus_random, 3, 8, 1'b0);
    measure("lane_mevents_per_s");
    source.balanced = 1'b0;
    measure("random_mevents_per_s");
    finish_run_with_figure();
  endtask

  task automatic finish_run_with_figure();
    wait_drained();
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

  task automatic run_pan();
    bring_up();
    configure(3, 1000, 200, 3, 8);
    source = pan_source::new(stimulus_random);
    measure("pan_lane_mevents_per_s");
  endtask

  // Balanced workload on seeds of its own, each from a restart that clears the maps. A seed draws its
  // stream and its single items as the workload run does with +seed=N.
  localparam int SEED_FIRST = 2;
  localparam int SEED_COUNT = 8;

  task automatic measure_seeds();
    real value;
    real least;
    int least_seed;
    least = 0.0;
    least_seed = -1;
    for (int stream_seed = SEED_FIRST; stream_seed < SEED_FIRST + SEED_COUNT; stream_seed++) begin
      // Restart and draw the seed's stream
      restart(0, 1000, 200, 3, 8);
      stimulus_random = new(stream_seed * 7 + 1);
      probe_random = new(stream_seed * 7 + 4);
      source = texture_source::new(stimulus_random, 3, 8, 1'b0);
      measure_value($sformatf("seed %0d", stream_seed), value);
      $display("seed %0d: %.1f million lane items a second", stream_seed, value);

      // Keep the least
      if (least_seed < 0 || value < least) begin
        least = value;
        least_seed = stream_seed;
      end
      wait_drained();
    end
    $display("least of seeds %0d to %0d: %.1f at seed %0d", SEED_FIRST, SEED_FIRST + SEED_COUNT - 1, least, least_seed);
    $display("FIGURE lane_mevents_min_per_s %.1f", least);
  endtask

  task automatic run_throughput();
    run_pan();
    measure_seeds();
    finish_run();
  endtask

  task automatic run_directed();
    vote_case_t cases[$];
    vote_case_t none[$];
    int window;
    int unsigned wrap_time;
    int unsigned revisit_time;
    int unsigned held_base;
    logic [1:0] polarity_values [3] = '{2'b10, 2'b00, 2'b01};

    keep_words = 1'b1;
    bring_up();
    // A wide outlier step lets an aliased 16-bit age count, so the map must not alias
    configure(0, 1000, 1000, 3, 8);

    // First event of every lane after reset, three on grid edges, finds no neighbour
    push_event(0, 80, 500);
    push_event(40, 20, 500);
    push_event(80, 159, 500);
    push_event(159, 0, 500);
    push_window(window);
    wait_drained();
    expect_votes(window, none, "first events after reset");

    // Edges at known directions and speeds, centres fired in the next window
    plan_east(22, 24, 1000, 10);
    for (int dx = -2; dx <= 2; dx++) begin
      plan_event(56 + dx, 42, 1000);
      plan_event(56 + dx, 41, 1010);
    end
    for (int dy = -2; dy <= 2; dy++) begin
      for (int dx = -2; dx <= 2; dx++) begin
        if (dy - dx >= 1)
          plan_event(100 + dx, 72 + dy, 1040 - 10 * (dy - dx));
        if (dx - dy >= 1)
          plan_event(150 + dx, 150 + dy, 1040 - 10 * (dx - dy));
      end
    end
    plan_east(130, 104, 1000, 40);
    for (int dy = -2; dy <= 2; dy++) begin
      plan_event(72, 130 + dy, 1000);
      plan_event(71, 130 + dy, 1010);
    end
    push_schedule();
    push_window_only();
    plan_event(22, 24, 1020);
    plan_event(56, 40, 1020);
    plan_event(100, 72, 1040);
    plan_event(130, 104, 1080);
    plan_event(70, 130, 1020);
    plan_event(150, 150, 1040);
    push_schedule();
    push_window(window);
    wait_drained();
    // East at 10 and 40 ticks a pixel, north, north-east, west and south-west (north is row 0)
    cases = '{'{11, 0, 4}, '{23, 12, 4}, '{46, 14, 4}, '{68, 0, 2}, '{84, 8, 4}, '{99, 6, 4}};
    expect_votes(window, cases, "motion east, north, north-east, slow east, west, south-west");

    // Time 65536 converts to 65537, and its neighbours in that tick count with age 0
    plan_event(58, 10, 65526);
    for (int dy = -1; dy <= 1; dy++)
      plan_event(59, 10 + dy, 65536);
    push_schedule();
    push_window_only();
    push_event(60, 10, 65536);
    push_window(window);
    wait_drained();
    cases = '{'{3, 0, 6}};
    expect_votes(window, cases, "time wrap at 65536");

    // Time racing ahead of the scrub: 23000, 45000 and 67000 after neighbours at 990 and 1000
    restart(0, 1000, 1000, 3, 8);
    for (int dy = -2; dy <= 2; dy++) begin
      plan_event(28, 60 + dy, 990);
      plan_event(29, 60 + dy, 1000);
    end
    push_schedule();
    push_window_only();
    // Neighbours above and below at 66990 give the centre a vote if any entry of row 60 escaped the scrub
    push_event(30, 60, 23000);
    push_event(30, 60, 45000);
    push_event(30, 59, 66990);
    push_event(30, 61, 66990);
    push_event(30, 60, 67000);
    push_window(window);
    wait_drained();
    expect_votes(window, none, "events at 23000, 45000, 67000");

    // A queued event keeps its neighbours while another lane runs far ahead in time.
    // The histogram output is held so that lane 0 stalls on its votes with the event queued.
    restart(0, 1000, 1000, 3, 8);
    hist_hold_low = 1'b1;
    plan_east(25, 100, 1000, 10);
    push_schedule();
    push_window_only();
    for (int dy = -2; dy <= 2; dy++)
      push_event(7, 132 + dy, 1011);
    for (int index = 0; index < 24; index++)
      push_event(8, 132, 1012 + index / 3);
    push_event(25, 100, 1020);
    for (int index = 0; index < 60; index++)
      push_event(140, 20, 5000);
    push_window(window);
    while (ev_queue.size() > 1)
      @(posedge clk);
    repeat (4000)
      @(posedge clk);
    hist_hold_low = 1'b0;
    wait_drained();
    cases = '{'{61, 0, 4}};
    expect_votes(window, cases, "queued event behind a lane running ahead", 61);

    // A pixel revisited after 2^16 + 700 ticks, with lane 3 kept busy and lane 1 idle in between
    restart(0, 1000, 1000, 3, 8);
    for (int dy = -2; dy <= 2; dy++) begin
      plan_event(123, 30 + dy, 990);
      plan_event(124, 30 + dy, 1000);
      plan_event(58, 90 + dy, 990);
      plan_event(59, 90 + dy, 1000);
    end
    plan_event(125, 30, 1005);
    plan_event(60, 90, 1005);
    push_schedule();
    push_window_only();
    for (int unsigned keep_alive = 9000; keep_alive <= 65000; keep_alive += 8000)
      push_event(150, 150, keep_alive);
    revisit_time = 1000 + 65536 + 700;
    push_event(125, 30, revisit_time);
    push_event(60, 90, revisit_time);
    push_window(window);
    wait_drained();
    expect_votes(window, none, "revisit after 2^16 + 700 ticks and a long gap");

    // A rise of ENABLE clears the map
    wrap_time = revisit_time + 64;
    plan_east(90, 60, wrap_time, 10);
    push_schedule();
    push_window_only();
    restart(0, 1000, 1000, 3, 8);
    push_event(90, 60, wrap_time + 20);
    push_window(window);
    wait_drained();
    expect_votes(window, none, "first event after ENABLE rises");

    // One fit alone in each lane, sent once STATUS shows the block idle, so that its first vote
    // reaches an empty queue and an idle bank
    restart(0, 1000, 1000, 3, 8);
    for (int lane = 0; lane < LANES; lane++) begin
      plan_east(STRIPE_WIDTH * lane + 20, 100, 3000, 10);
      push_schedule();
      push_window_only();
      wait_drained();
      wait_idle();
      push_event(STRIPE_WIDTH * lane + 20, 100, 3020);
      push_window(window);
      wait_drained();
      cases = '{'{60 + (STRIPE_WIDTH * lane + 20) / 16, 0, 4}};
      expect_votes(window, cases, $sformatf("lone fit in lane %0d", lane));
    end

    // Neighbours exactly at the stale age or the outlier limit count, one tick older do not
    restart(0, 1000, 1000, 3, 8);
    plan_beside(24, 24, 40000, 0, -2, 1000);
    plan_beside(56, 24, 40000, 0, -2, 1001);
    push_schedule();
    push_window_only();
    push_event(24, 24, 40000);
    push_event(56, 24, 40000);
    push_window(window);
    wait_drained();
    cases = '{'{11, 4, 0}, '{13, 0, 4}};
    expect_votes(window, cases, "neighbour at the stale age and one tick beyond");

    restart(0, 1000, 300, 3, 8);
    plan_beside(88, 24, 40000, -2, -2, 600);
    plan_beside(120, 24, 40000, -2, -2, 601);
    plan_beside(24, 56, 40000, 1, -1, 300);
    plan_beside(56, 56, 40000, 1, -1, 301);
    push_schedule();
    push_window_only();
    push_event(88, 24, 40000);
    push_event(120, 24, 40000);
    push_event(24, 56, 40000);
    push_event(56, 56, 40000);
    push_window(window);
    wait_drained();
    cases = '{'{15, 1, 0}, '{17, 0, 4}, '{31, 7, 2}, '{33, 0, 4}};
    expect_votes(window, cases, "neighbours at the outlier limit and one tick beyond");

    // Gradients with |U| above 2^18 and |V| / |U| just either side of each sector bound
    restart(0, 8000, 4000, 3, 8);
    plan_sector(24, 88, 60000, 830, 210);
    plan_sector(56, 88, 60000, 844, 213);
    plan_sector(88, 88, 60000, 865, 734);
    plan_sector(120, 88, 60000, 830, 704);
    plan_sector(24, 120, 60000, 844, 1604);
    plan_sector(56, 120, 60000, 851, 1617);
    plan_sector(88, 120, 60000, 851, 5433);
    plan_sector(120, 120, 60000, 844, 5388);
    push_schedule();
    push_window_only();
    for (int row = 88; row <= 120; row += 32)
      for (int column = 24; column <= 120; column += 32)
        push_event(column, row, 60000);
    push_window(window);
    wait_drained();
    cases = '{'{51, 1, 0}, '{53, 0, 0}, '{55, 2, 0}, '{57, 1, 0}, '{71, 3, 0}, '{73, 2, 0}, '{75, 4, 0}, '{77, 3, 0}};
    expect_votes(window, cases, "direction at the sector bounds");

    // A flash: every neighbour at the centre's own tick gives U = V = 0 and no vote
    for (int lane = 0; lane < LANES; lane++)
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++)
          if (dx != 0 || dy != 0)
            plan_event(STRIPE_WIDTH * lane + 20 + dx, 150 + dy, 61000);
    push_schedule();
    push_window_only();
    for (int lane = 0; lane < LANES; lane++)
      push_event(STRIPE_WIDTH * lane + 20, 150, 61000);
    push_window(window);
    wait_drained();
    expect_votes(window, none, "flash with every neighbour at age 0");

    // Stale slots in a word that an event rewrites in every slot of lane 0. The scrub write of that word
    // is then always cancelled or overwritten, so only the event's own write can drop them, first at
    // exactly STALE_AGE + 1. Once the lane time is 2^16 + 581 ticks on, a slot left behind reads as a
    // neighbour at age 581 and adds a vote.
    restart(0, 1000, 1000, 2, 8);
    push_event(18, 50, 10000);
    push_event(19, 50, 10000);
    push_event(21, 50, 10000);
    for (int unsigned stamp = 10001; stamp <= 76081; stamp += 40)
      push_event(20, 50, stamp);
    push_event(20, 51, 76117);
    push_window(window);
    wait_drained();
    expect_votes(window, none, "stale slot of a word rewritten in every event slot");

    // An event held behind another keeps to the stall rule while it waits, in lanes 0 and 1. The first
    // event runs 32,700 ticks past the last completed scrub pass and the second another 32,700, so the
    // second must wait for a whole pass, over every word of every bank, that drops the neighbours
    // written 500 ticks before the last pass began.
    // Taken early, those neighbours would read at 16-bit ages of 364 and 374 and give a vote.
    restart(0, 1000, 1000, 3, 8);
    held_base = 40200;
    for (int lane = 0; lane < 2; lane++) begin
      plan_east(STRIPE_WIDTH * lane + 20, 90, held_base - 510, 10);
      plan_event(STRIPE_WIDTH * lane + 35, 20, held_base);
    end
    push_schedule();
    push_window_only();
    wait_drained();
    repeat (3000)
      @(posedge clk);
    for (int lane = 0; lane < 2; lane++)
      push_event(STRIPE_WIDTH * lane + 30, 130, held_base + 32700);
    for (int lane = 0; lane < 2; lane++)
      push_event(STRIPE_WIDTH * lane + 20, 90, held_base + 65400);
    push_window(window);
    wait_drained();
    expect_votes(window, none, "event held behind a jump of the lane time");

    // Polarity 1 alone, neither, then polarity 0 alone
    cases = '{'{61, 0, 4}};
    foreach (polarity_values[index]) begin
      set_polarity(polarity_values[index]);
      polarity_edges(!polarity_values[index][0], 110000 + 100 * index, window);
      expect_votes(window, polarity_values[index] == 2'b00 ? none : cases,
                   $sformatf("POLARITY %0d with events of both polarities", polarity_values[index]));
    end

    // The first word after ENABLE rises is filtered, and a filtered event reaches lane 2 before its
    // first kept one. Both maps must still be cleared before the centres.
    plan_east(64, 130, 110300, 10, 0);
    plan_east(104, 130, 110300, 10, 0);
    push_schedule();
    push_window_only();
    set_polarity(2'b01);
    push_polar(60, 20, 110315, 1'b1);
    push_polar(150, 20, 110316, 1'b0);
    push_polar(100, 20, 110317, 1'b1);
    push_polar(64, 130, 110320, 1'b0);
    push_polar(104, 130, 110320, 1'b0);
    push_window(window);
    wait_drained();
    expect_votes(window, none, "filtered first word after ENABLE rises");

    // A filtered event 2^16 + 10 ticks on must not stand in for the lane's last time
    plan_east(24, 60, 110400, 10, 0);
    push_schedule();
    push_window_only();
    push_polar(30, 20, 110400 + 65536 + 10, 1'b1);
    push_polar(24, 60, 110400 + 65536 + 20, 1'b0);
    push_window(window);
    wait_drained();
    expect_votes(window, none, "filtered event after a gap of 2^16 ticks");

    finish_run();
  endtask

  task automatic run_window_skew();
    int heavy;
    int light;
    bit second_window;
    bring_up();
    configure(0, 1000, 200, 3, 8);
    source = texture_source::new(stimulus_random, 2, 8, 1'b0);
    stream(400);
    for (int round = 0; round < 24; round++) begin
      heavy = stimulus_random.range(0, LANES - 1);
      light = (heavy + stimulus_random.range(1, LANES - 1)) % LANES;
      hist_ready_percent = round % 3 == 0 ? 60 : 100;
      for (int index = stimulus_random.range(10, 40); index > 0; index--)
        push_from(heavy);
      push_window_only();
      second_window = stimulus_random.chance(15);
      if (second_window)
        push_window_only();
      for (int index = stimulus_random.range(2, 8); index > 0; index--)
        push_from(light);
      stream(stimulus_random.range(0, 150));
      $display("window round %0d: heavy lane %0d, light lane %0d%s", round, heavy, light,
               second_window ? ", empty window after" : "");
    end
    merge_sweep(0, 10);
    merge_sweep(1, 10);
    merge_sweep(0, 40);
    contention_sweep('{4, 6, 5, 4});
    contention_sweep('{5, 7, 6, 5});
    contention_sweep('{2, 4, 3, 2});
    contention_sweep('{3, 1, 4, 3});
    finish_run();
  endtask

  // Every lane sweeps east through a tile of its own behind a held drain, the four tiles equal modulo 8.
  // Each vote of a fit then goes to the same bank in all four lanes, at four different words, so the
  // four queues contend for one bank at a time. The tiles lie in columns 0, 4, 6 and 8, and the rows
  // given make tile mod 8 equal 0, 2, 4 and 6 in the four calls, which cover all eight banks.
  task automatic contention_sweep(int rows [LANES]);
    int columns [LANES] = '{0, 4, 6, 8};
    int unsigned start;
    wait_drained();
    hist_hold_low = 1'b1;
    push_window_only();
    start = stream_time + 4000;
    for (int position = 0; position < 8; position++)
      for (int across = 0; across < 16; across++)
        for (int lane = 0; lane < LANES; lane++)
          push_event(16 * columns[lane] + 4 + position, 16 * rows[lane] + across, start + 10 * position);
    repeat (1500)
      @(posedge clk);
    $display("contention sweep through tiles %0d, %0d, %0d and %0d: drain released at cycle %0d",
             10 * rows[0] + columns[0], 10 * rows[1] + columns[1], 10 * rows[2] + columns[2],
             10 * rows[3] + columns[3], cycle);
    hist_hold_low = 1'b0;
    stream_time = start + 10 * 8 + 2000;
  endtask

  // Lanes 0 and 1 sweep tile 22 and lanes 2 and 3 tile 27, in step, behind a window whose drain is held.
  // Every queue then starts the next window with the first vote of a fit, so equal votes meet at the
  // crossbar and merge, up to an increment of 4.
  task automatic merge_sweep(bit north, int step);
    int unsigned start;
    int unsigned stamp;
    start = stream_time + 4000;
    wait_drained();
    hist_hold_low = 1'b1;
    push_window_only();
    for (int position = 0; position < 8; position++) begin
      stamp = start + step * position;
      for (int across = 0; across < 16; across++) begin
        if (north) begin
          push_event(32 + across, 47 - position, stamp);
          push_event(112 + across, 47 - position, stamp);
        end else begin
          push_event(32 + position, 32 + across, stamp);
          push_event(40 + position, 32 + across, stamp);
          push_event(112 + position, 32 + across, stamp);
          push_event(120 + position, 32 + across, stamp);
        end
      end
    end
    repeat (3000)
      @(posedge clk);
    $display("merge sweep %s at %0d ticks a pixel: drain released at cycle %0d", north ? "north" : "east", step, cycle);
    hist_hold_low = 1'b0;
    stream_time = start + step * 8 + 2000;
  endtask

  task automatic run_backpressure();
    bring_up();
    configure(0, 1000, 200, 3, 8);
    source = texture_source::new(stimulus_random, 3, 8, 1'b0);
    window_every = 900;
    until_window = 600;
    $display("backpressure: hist_ready always high");
    stream(2000);
    $display("backpressure: hist_ready held low for 6000 cycles");
    hist_hold_low = 1'b1;
    push_window_only();
    fork
      stream(3000);
      begin
        // Read STATUS while the drain is held with words still owed, so IDLE must be 0
        repeat (4000)
          @(posedge clk);
        if (model.expected.size() <= HIST_OUT_DEPTH)
          fail("backpressure: no drain held at the STATUS check");
        register_check(REG_STATUS, 1'b0, 1'b0);
        repeat (2000)
          @(posedge clk);
        hist_hold_low = 1'b0;
      end
    join
    $display("backpressure: hist_ready high one cycle in ten");
    hist_ready_percent = 10;
    stream(3000);
    $display("backpressure: hist_ready and ev_valid random");
    hist_ready_percent = 50;
    ev_idle_percent = 50;
    stream(3000);
    hist_ready_percent = 100;
    ev_idle_percent = 0;
    finish_run();
  endtask

  task automatic run_edges();
    bring_up();
    configure(0, 1000, 200, 2, 8);
    source = texture_source::new(stimulus_random, 3, 6, 1'b1);
    window_every = 700;
    until_window = 700;
    junk_percent = 8;
    step_min = 0;
    step_max = 3;
    stream(6000);
    finish_run();
  endtask

  task automatic run_config();
    logic [31:0] polarity_writes [3] = '{32'hffff_fffe, 32'h7fff_fffd, 32'hffff_ffff};
    logic [1:0] polarity_values [4] = '{2'b01, 2'b10, 2'b00, 2'b11};
    int polarity_counts [4] = '{1200, 1200, 800, 800};
    bring_up();

    // Events offered from here on must wait for the first write of ENABLE = 1
    for (int index = 0; index < 4; index++)
      push_event(10 + index, 10, 100 + index);

    // Reset values and the register map
    register_check(REG_CTRL);
    register_check(REG_TS_SHIFT);
    register_check(REG_STALE_AGE);
    register_check(REG_OUTLIER_STEP);
    register_check(REG_MIN_NEIGHBOURS);
    register_check(REG_SPEED_SHIFT);
    register_check(REG_EVENTS);
    register_check(REG_DROPPED);
    register_check(REG_WINDOWS);
    register_check(REG_ID);
    register_check(POLARITY_ADDRESS);
    register_check(8'h08);
    register_check(8'h0f);
    register_check(8'h13);
    register_check(8'h1e);
    register_check(8'h20);
    register_check(8'hff);

    // Writes to read-only and unused addresses are ignored, unused field bits read 0
    register_write(REG_ID, 32'h0);
    register_write(REG_EVENTS, 32'h1234);
    register_write(8'h08, 32'hffff_ffff);
    register_write(8'h1f, 32'h5555_5555);
    register_check(REG_ID);
    register_check(REG_EVENTS);
    register_check(8'h08);
    foreach (polarity_writes[index]) begin
      register_write(POLARITY_ADDRESS, polarity_writes[index]);
      register_check(POLARITY_ADDRESS);
    end
    register_write(REG_TS_SHIFT, 32'hffff_fff1);
    register_write(REG_STALE_AGE, 32'hffff_8258);
    register_write(REG_OUTLIER_STEP, 32'h7fff_0096);
    register_write(REG_MIN_NEIGHBOURS, 32'hffff_ffe4);
    register_write(REG_SPEED_SHIFT, 32'h0000_0107);
    register_check(REG_TS_SHIFT);
    register_check(REG_STALE_AGE);
    register_check(REG_OUTLIER_STEP);
    register_check(REG_MIN_NEIGHBOURS);
    register_check(REG_SPEED_SHIFT);
    register_check(REG_STATUS, 1'b1, 1'b0);
    register_write(REG_CTRL, 32'hffff_ffff);
    register_check(REG_CTRL);

    // Traffic at TS_SHIFT 1
    source = texture_source::new(stimulus_random, 3, 8, 1'b0);
    step_min = 1;
    step_max = 3;
    window_every = 800;
    until_window = 800;
    stream(2500);

    // Configuration write while enabled is ignored and flagged
    $display("config: write while enabled");
    register_write(REG_STALE_AGE, 5, 1'b0);
    register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
    register_check(REG_STALE_AGE);
    register_write(REG_STATUS, 32'hffff_fffb);
    register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
    register_write(REG_STATUS, 32'h4);
    register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
    register_write(POLARITY_ADDRESS, 32'h0, 1'b0);
    register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
    register_check(POLARITY_ADDRESS);
    register_write(REG_STATUS, 32'h4);
    register_write(8'h08, 32'h3, 1'b0);
    register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
    stream(500);

    // Drain held with events queued, then ENABLE = 0 and a configuration write that must not land
    $display("config: write while busy with ENABLE = 0");
    window_every = 0;
    hist_hold_low = 1'b1;
    queue_limit = 2000;
    stream(600);
    push_window_only();
    stream(400);
    queue_limit = QUEUE_AHEAD;
    begin
      int last_size;
      int steady;
      last_size = -1;
      steady = 0;
      while (steady < 500) begin
        @(posedge clk);
        if (ev_queue.size() == last_size)
          steady++;
        else
          steady = 0;
        last_size = ev_queue.size();
      end
    end
    register_write(REG_CTRL, 0);
    register_write(REG_STALE_AGE, 20, 1'b0);
    register_check(REG_STATUS, 1'b0, 1'b0);
    register_check(REG_STALE_AGE);
    register_check(REG_CTRL);
    register_write(REG_STATUS, 32'h4);
    register_write(POLARITY_ADDRESS, 32'h1, 1'b0);
    register_check(REG_STATUS, 1'b0, 1'b0);
    register_check(POLARITY_ADDRESS);
    hist_hold_low = 1'b0;
    while (model.expected.size() != 0)
      @(posedge clk);
    wait_idle();
    register_check(REG_STATUS, 1'b1, 1'b0);
    register_write(REG_STATUS, 32'h4);
    register_write(REG_STALE_AGE, 20);
    register_check(REG_STATUS, 1'b1, 1'b0);
    register_check(REG_STALE_AGE);
    register_write(REG_CTRL, 1);
    window_every = 700;
    stream(1500);

    // Only the histogram busy, its drain held with the router and the lanes empty
    $display("config: write while only the histogram is busy");
    window_every = 0;
    wait_drained();
    hist_hold_low = 1'b1;
    push_window_only();
    while (ev_queue.size() != 0 || ev_valid)
      @(posedge clk);
    repeat (600)
      @(posedge clk);
    register_write(REG_CTRL, 0);
    register_write(REG_SPEED_SHIFT, 3, 1'b0);
    register_check(REG_STATUS, 1'b0, 1'b0);
    register_check(REG_SPEED_SHIFT);
    register_write(REG_STATUS, 32'h4);
    register_write(POLARITY_ADDRESS, 32'h2, 1'b0);
    register_check(REG_STATUS, 1'b0, 1'b0);
    register_check(POLARITY_ADDRESS);
    hist_hold_low = 1'b0;
    while (model.expected.size() != 0)
      @(posedge clk);
    wait_idle();
    register_write(REG_STATUS, 32'h4);
    register_write(REG_CTRL, 1);
    window_every = 700;

    // Further configurations, each taking effect with the map cleared
    $display("config: further configurations");
    restart(2, 30000, 30000, 1, 0);
    step_min = 2;
    step_max = 9;
    stream(1500);
    restart(4, 200, 20, 8, 15);
    step_min = 8;
    step_max = 40;
    stream(1500);
    restart(11, 1000, 200, 3, 8);
    step_min = 1000;
    step_max = 3000;
    stream(800);
    restart(0, 700, 90, 0, 10);
    step_min = 1;
    step_max = 2;
    junk_percent = 5;
    stream(1500);
    restart(0, 1000, 200, 25, 8);
    stream(300);

    // Every POLARITY value on traffic of both polarities
    $display("config: polarity sweep");
    restart(0, 1000, 200, 3, 8);
    window_every = 400;
    gap_per_mille = 2;
    foreach (polarity_values[index])
      polarity_phase(polarity_values[index], polarity_counts[index]);
    gap_per_mille = 0;
    finish_run();
  endtask

  // Several windows at one POLARITY value, written between windows, with the counters checked after
  task automatic polarity_phase(logic [1:0] value, int count);
    int unsigned accepted_start [2];
    int unsigned filtered_start;
    int unsigned voted_start;
    int unsigned windows_start;
    int unsigned accepted [2];
    int unsigned expected_filtered;

    // Run the traffic
    set_polarity(value);
    accepted_start = polarity_accepted;
    filtered_start = model.filtered;
    voted_start = model.fits_voted;
    windows_start = model.windows;
    until_window = window_every;
    stream(count);
    push_window_only();
    wait_drained();
    wait_idle();

    check_counters();

    // See that the phase had both polarities, filtered what it should and voted
    for (int polarity = 0; polarity < 2; polarity++)
      accepted[polarity] = polarity_accepted[polarity] - accepted_start[polarity];
    expected_filtered = (value[0] ? 0 : accepted[0]) + (value[1] ? 0 : accepted[1]);
    $display("polarity %0d: %0d and %0d events of polarity 0 and 1, %0d filtered, %0d voting fits, %0d windows",
             value, accepted[0], accepted[1], model.filtered - filtered_start, model.fits_voted - voted_start,
             model.windows - windows_start);
    if (accepted[0] == 0 || accepted[1] == 0)
      fail($sformatf("polarity %0d: the traffic lacked a polarity", value));
    if (model.filtered - filtered_start != expected_filtered)
      fail($sformatf("polarity %0d: the model filtered %0d events, expected %0d", value,
                     model.filtered - filtered_start, expected_filtered));
    if ((model.fits_voted != voted_start) != (value != 2'b00))
      fail($sformatf("polarity %0d: %0d voting fits", value, model.fits_voted - voted_start));
    if (model.windows - windows_start < 3)
      fail($sformatf("polarity %0d: only %0d windows", value, model.windows - windows_start));
  endtask

  // Core reset in mid-traffic, with a register access in flight and an event offered at once.
  // With in_drain clear the reset lands while the lanes are busy, not while a drain holds them.
  // With hold_ready set the receiver is not ready across the reset, and must not see the old head word.
  // The access in flight is carried out on the state after the reset, so a write of POLARITY is
  // refused there because IDLE is 0. POLARITY is written with polarity_after before ENABLE is set again.
  task automatic core_reset_in_traffic(int hold, bit in_drain = 1'b1, bit scan_mode = 1'b0,
                                       bit hold_ready = 1'b0, bit word_held = 1'b0,
                                       logic [7:0] pending_address = REG_ID, bit pending_write = 1'b0,
                                       logic [1:0] polarity_after = 2'b11);
    int waited;
    logic [31:0] expected;

    register_write(REG_STALE_AGE, 500, 1'b0);
    waited = 0;
    while (in_drain && rx_index <= 100 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    @(negedge reg_clk);
    reg_we = pending_write;
    reg_addr = pending_address;
    reg_wdata = '0;
    reg_req = 1'b1;
    hist_ready_percent = 100;
    hist_hold_low = hold_ready || word_held;
    repeat (2)
      @(posedge clk);
    @(negedge clk);

    // Hold a word in the output register of hist_out until the reset meets it
    if (word_held) begin
      waited = 0;
      while (!(hist_valid === 1'b1 && hist_ready === 1'b0)) begin
        @(negedge clk);
        waited++;
        if (waited > 5000)
          fail("no histogram word waited in the output register for the short core reset");
      end
      resets_with_word_held++;
    end
    #0.2;
    rst_n = 1'b0;
    port_closed = 1'b1;
    test_mode = scan_mode;
    model.reset();
    words_accepted = 0;
    rx_index = 0;
    $display("core reset asserted at cycle %0d with %0d words queued%s%s", cycle, ev_queue.size(),
             scan_mode ? string'(", test_mode high") : string'(""),
             word_held ? string'(", a histogram word held at the port") : string'(""));
    repeat (hold)
      @(posedge clk);
    test_mode = 1'b0;
    hist_ready_percent = 100;
    @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail("no reg_ack for the access across the core reset");
    end while (reg_ack !== 1'b1);
    if (pending_write) begin
      model.register_write(pending_address, '0, 1'b0);
    end else begin
      expected = model.register_read(pending_address, 1'b0, 1'b1);
      if (reg_rdata !== expected)
        fail($sformatf("read of 0x%02h across the core reset gave %h, expected %h", pending_address, reg_rdata, expected));
    end
    reg_req = 1'b0;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0);
    hist_hold_low = 1'b0;
    status_after_core_reset();
    register_check(REG_STALE_AGE);
    register_check(REG_EVENTS);
    register_check(POLARITY_ADDRESS);
    register_write(POLARITY_ADDRESS, polarity_after);
    configure(0, 900, 200, 3, 8);
    hist_ready_percent = 70;
  endtask

  // An acknowledged read held across five short core resets, each released at another phase of clk
  // against reg_clk. The core-alive level rises seven clk edges after the release (two in the reset
  // synchronizer, the three reset stages of the top and the two flops of its own synchronizer), and
  // reg_ack must rise again with the same data exactly two reg_clk edges later.
  task automatic acknowledged_read_across_resets();
    int waited;

    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail("no reg_ack for the read held across core resets");
    end while (reg_ack !== 1'b1);

    for (int phase = 0; phase < 5; phase++) begin
      @(negedge clk);
      #0.2;
      rst_n = 1'b0;
      port_closed = 1'b1;
      model.reset();
      words_accepted = 0;
      rx_index = 0;
      repeat (3)
        @(posedge clk);
      do
        @(negedge clk);
      while (int'($realtime) % 5 != phase);
      rst_n = 1'b1;
      $display("core reset released at %0.1f ns with a read acknowledged", $realtime);

      // Count the release to the core-alive level, then two reg_clk edges
      repeat (7)
        @(posedge clk);
      @(posedge reg_clk);
      @(negedge reg_clk);
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack rose one reg_clk edge early after a core reset released at phase %0d", phase));
      @(negedge reg_clk);
      if (reg_ack !== 1'b1 || reg_rdata !== BLOCK_ID)
        fail($sformatf("reg_ack %b, reg_rdata %h two reg_clk edges after the core came alive, phase %0d",
                       reg_ack, reg_rdata, phase));
    end

    reg_req = 1'b0;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0);
    status_after_core_reset();
    register_check(REG_EVENTS);
    register_check(POLARITY_ADDRESS);
    configure(0, 900, 200, 3, 8);
  endtask

  // Register port reset in mid-traffic: an access abandoned, another in the first cycle after
  task automatic register_reset_in_traffic(int hold, logic [7:0] address = REG_ID);
    int waited;
    logic [31:0] expected;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = REG_CTRL;
    reg_req = 1'b1;
    repeat (2)
      @(posedge reg_clk);
    @(negedge reg_clk);
    #0.3;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    $display("register port reset asserted at cycle %0d", cycle);
    repeat (hold)
      @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail("no reg_ack for the access after the register port reset");
    end while (reg_ack !== 1'b1);
    expected = model.register_read(address, 1'b0, 1'b0);
    if (reg_rdata !== expected)
      fail($sformatf("read of 0x%02h right after the register port reset gave %h, expected %h", address, reg_rdata, expected));
    reg_req = 1'b0;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0);
    register_check(REG_CTRL);
    register_check(REG_STALE_AGE);
    register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
  endtask

  task automatic run_resets();
    bring_up();
    register_write(POLARITY_ADDRESS, 2'b10);
    configure(0, 900, 200, 3, 8);
    source = texture_source::new(stimulus_random, 3, 8, 1'b0);
    window_every = 500;
    until_window = 300;
    hist_ready_percent = 70;
    fork
      stream(12000);
      begin
        repeat (3000)
          @(posedge clk);
        register_reset_in_traffic(4);
        repeat (1500)
          @(posedge clk);
        core_reset_in_traffic(20, 1'b1, 1'b0, 1'b1, .polarity_after(2'b01));
        repeat (2000)
          @(posedge clk);
        register_reset_in_traffic(1);
        repeat (700)
          @(posedge clk);
        core_reset_in_traffic(3, .polarity_after(2'b10));
        repeat (1000)
          @(posedge clk);
        register_reset_in_traffic(9, POLARITY_ADDRESS);
        repeat (800)
          @(posedge clk);
        core_reset_in_traffic(1, 1'b1, 1'b0, 1'b0, 1'b1, .polarity_after(2'b01));
        repeat (800)
          @(posedge clk);
        core_reset_in_traffic(4, 1'b0, 1'b1, .polarity_after(2'b10));
        repeat (800)
          @(posedge clk);
        for (int pending_write = 0; pending_write < 2; pending_write++) begin
          core_reset_in_traffic(2 + 4 * pending_write, pending_write == 1, .pending_address(POLARITY_ADDRESS),
                                .pending_write(pending_write == 1), .polarity_after(pending_write == 1 ? 2'b10 : 2'b01));
          repeat (800)
            @(posedge clk);
        end
        acknowledged_read_across_resets();
      end
    join
    if (resets_with_word_held != 1)
      fail($sformatf("%0d short core resets met a held histogram word, expected 1", resets_with_word_held));
    hist_ready_percent = 100;
    finish_run();
  endtask

  task automatic run_saturate();
    int unsigned start;
    int sweeps;
    int extra;
    int window;
    cycle_limit = 1500000;
    keep_words = 1'b1;
    bring_up();
    configure(0, 1000, 200, 3, 8);

    // Edge sweeping east through tile 12 (two lanes), each sweep stale before the next
    start = 1000;
    sweeps = 0;
    extra = 0;
    while (extra < 2) begin
      for (int gx = 32; gx < 48; gx++) begin
        for (int gy = 16; gy < 32; gy++) begin
          wait_room();
          push_event(gx, gy, start + 10 * (gx - 32));
        end
      end
      start += 1200;
      sweeps++;
      if (model.counts[12][0][4] == 65535)
        extra++;
      if (sweeps % 25 == 0)
        $display("saturate: %0d sweeps, counter at %0d", sweeps, model.counts[12][0][4]);
      if (sweeps > 400)
        fail("saturate: the model counter never reached 65535");
    end
    push_window(window);
    wait_drained();
    if (received_counter(window, 12, 0, 4) != 65535)
      fail($sformatf("saturate: counter reads %0d", received_counter(window, 12, 0, 4)));
    $display("saturate: counter held at 65535 after %0d sweeps", sweeps);
    finish_run();
  endtask

  task automatic run_random();
    int phases;
    int polarity;
    bring_up();
    configure(0, 1000, 200, 3, 8);
    source = texture_source::new(stimulus_random, stimulus_random.range(1, 4), stimulus_random.range(5, 10),
                                 stimulus_random.chance(40));
    phases = 5;
    polarity = 3;
    for (int phase = 0; phase < phases; phase++) begin
      source.balanced = stimulus_random.chance(50);
      window_every = stimulus_random.range(200, 1500);
      until_window = window_every;
      junk_percent = stimulus_random.range(0, 6);
      gap_per_mille = stimulus_random.range(0, 3);
      step_min = stimulus_random.range(0, 2);
      step_max = step_min + stimulus_random.range(0, 12);
      ev_idle_percent = stimulus_random.chance(50) ? 0 : stimulus_random.range(5, 60);
      hist_ready_percent = stimulus_random.chance(50) ? 100 : stimulus_random.range(20, 95);
      $display("random phase %0d: polarity %0d, windows every %0d, junk %0d%%, gaps %0d per mille, steps %0d to %0d",
               phase, polarity, window_every, junk_percent, gap_per_mille, step_min, step_max);
      stream(stimulus_random.range(1500, 3000));

      // Draw POLARITY apart from the stream, so that the stream stays that of release 1.2
      if (phase < phases - 1 && stimulus_random.chance(70)) begin
        polarity = polarity_random.chance(50) ? 3 : polarity_random.range(0, 2);
        set_polarity(polarity);
        restart(stimulus_random.range(0, 3), stimulus_random.range(50, 4000), stimulus_random.range(10, 600),
                stimulus_random.range(1, 8), stimulus_random.range(4, 12));
      end
    end
    ev_idle_percent = 0;
    hist_ready_percent = 100;
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_random = new(seed * 7 + 1);
    driver_random = new(seed * 7 + 2);
    ready_random = new(seed * 7 + 3);
    probe_random = new(seed * 7 + 4);
    polarity_random = new(seed * 7 + 5);
    model = new();
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": run_workload();
      "throughput": run_throughput();
      "directed": run_directed();
      "window": run_window_skew();
      "backpressure": run_backpressure();
      "edges": run_edges();
      "config": run_config();
      "resets": run_resets();
      "saturate": run_saturate();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
