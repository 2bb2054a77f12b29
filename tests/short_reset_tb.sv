// Short core reset testbench

`timescale 1ns / 1ps

module short_reset_tb;

  import ofe_pkg::*;
  import ofe_model_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int REG_ACK_CYCLES = 16;
  localparam int CYCLE_LIMIT = 3000000;
  localparam int DRAIN_LIMIT = 60000;

  // Voting events: one edge per stripe sweeping east, a column of SWEEP_ROWS cells at a time, so that
  // each event finds the cells of the columns to its west a few hundred ticks older and votes
  localparam int SWEEP_ROWS = 16;

  // Block ports
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    reg_clk = 1'b0;
  logic                    reg_rst_n = 1'b1;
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

  // Clocks, with reg_clk at 5 ns and a phase of its own
  always #0.5 clk = !clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = !reg_clk;
  end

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
  string       test_name = "pulses";
  int unsigned seed = 1;
  int          pulse_count = 60;
  bench_random random_numbers;
  ofe_model    model;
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
      first_failure = $sformatf("%s: %s (test %s, seed %0d, cycle %0d)", check, message, test_name, seed, cycle);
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

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("time-out", $sformatf("the run took more than %0d cycles", CYCLE_LIMIT));
      end_run();
    end
  end

  // Event stream of voting events in all four lanes
  logic [63:0] ev_queue [$];
  int          sweep_column [LANES] = '{0, 0, 0, 0};
  int          sweep_row [LANES] = '{0, 0, 0, 0};
  int          event_time = 1000;
  int          next_lane = 0;
  bit          streaming = 1'b0;
  int          lane_votes [LANES] = '{0, 0, 0, 0};

  function automatic logic [63:0] sweep_event(int lane);
    logic [63:0] word;
    int          gx;
    gx = STRIPE_WIDTH * lane + HALO + sweep_column[lane];
    event_time += random_numbers.range(1, 3);
    word = '0;
    word[EV_KIND_LSB +: 2] = EV_KIND_EVENT;
    word[EV_X_LSB +: 9] = 9'(2 * gx + random_numbers.range(0, 1));
    word[EV_Y_LSB +: 9] = 9'(2 * (40 + sweep_row[lane]));
    word[EV_TIME_LSB +: 32] = 32'(event_time);
    sweep_row[lane]++;
    if (sweep_row[lane] == SWEEP_ROWS) begin
      sweep_row[lane] = 0;
      sweep_column[lane] = (sweep_column[lane] + 1) % (STRIPE_WIDTH - 2 * HALO);
    end
    return word;
  endfunction

  function automatic logic [63:0] window_word();
    logic [63:0] word;
    word = '0;
    word[EV_KIND_LSB +: 2] = EV_KIND_WINDOW_END;
    return word;
  endfunction

  // Hand each word taken to the model at the edge that takes it, and offer the next at the falling edge
  always @(posedge clk) begin
    if (ev_valid && ev_ready === 1'b1) begin
      model.event_word(ev_data);
      if (ev_data[EV_KIND_LSB +: 2] == EV_KIND_EVENT && model.last_fit.vote)
        lane_votes[int'(ev_data[EV_X_LSB +: 9]) / (2 * STRIPE_WIDTH)]++;
      if (ev_queue.size() != 0)
        void'(ev_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (streaming && ev_queue.size() < 4) begin
      ev_queue.push_back(sweep_event(next_lane));
      next_lane = (next_lane + 1) % LANES;
    end
    ev_valid <= rst_n === 1'b1 && ev_queue.size() != 0;
    ev_data <= ev_queue.size() != 0 ? ev_queue[0] : '0;
  end

  // Histogram port against the model's closed windows
  int rx_index = 0;
  int rx_windows = 0;

  always @(posedge clk) begin
    if (hist_valid === 1'b1 && hist_ready === 1'b1) begin
      if (model.expected.size() == 0) begin
        fail("histogram", $sformatf("histogram word %0d with no window closed", rx_index));
      end else begin
        logic [127:0] expected;
        expected = model.expected.pop_front();
        if (hist_data !== expected)
          fail("histogram", $sformatf("window %0d word %0d (tile %0d, direction %0d): expected %h, got %h", rx_windows,
                                      rx_index, rx_index / DIRECTIONS, rx_index % DIRECTIONS, expected, hist_data));
      end
      if (hist_last !== (rx_index == HIST_WORDS - 1))
        fail("histogram", $sformatf("hist_last is %b with word %0d", hist_last, rx_index));
      rx_index++;
      if (rx_index == HIST_WORDS) begin
        rx_index = 0;
        rx_windows++;
      end
    end
  end

  // Four-phase access at the register port, driven and sampled at the falling edge of reg_clk
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_ACK_CYCLES) begin
        fail("reg_ack", $sformatf("no reg_ack within %0d reg_clk cycles at address 0x%02h", REG_ACK_CYCLES, address));
        end_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_ACK_CYCLES) begin
        fail("reg_ack", $sformatf("reg_ack still high %0d reg_clk cycles after the request fell", REG_ACK_CYCLES));
        end_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] unused;
    model.register_write(address, value, 1'b1);
    register_access(1'b1, address, value, unused);
  endtask

  // Wait for the initial clear after a core reset, then open the port
  task automatic recover(string step);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      register_read(REG_STATUS, value);
      polls++;
      if (polls > 2000) begin
        fail("recovery", $sformatf("%s: STATUS.INIT_BUSY never fell", step));
        end_run();
      end
    end while (value[1] !== 1'b0);
    register_read(REG_CTRL, value);
    if (value !== 32'd0)
      fail("recovery", $sformatf("%s: CTRL reads %h after the core reset", step, value));
    register_write(REG_CTRL, 32'd1);
  endtask

  // Close a window after the events already offered and wait for its histogram
  task automatic drain_window(string step);
    int waited;
    streaming = 1'b0;
    ev_queue.push_back(window_word());
    waited = 0;
    while (ev_queue.size() != 0 || ev_valid === 1'b1 || model.expected.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail("recovery", $sformatf("%s: %0d words queued and %0d histogram words due %0d cycles after the window end",
                                   step, ev_queue.size(), model.expected.size(), DRAIN_LIMIT));
        end_run();
      end
    end
  endtask

  // Pulse rst_n low inside one clk cycle, or across one rising edge, at the given offset after an edge
  int pulses_spanning = 0;
  int pulses_inside = 0;

  task automatic pulse(int phase_ps, int width_ps);
    @(posedge clk);
    #(phase_ps * 1ps);
    rst_n = 1'b0;
    model.reset();
    ev_queue.delete();
    rx_index = 0;
    #(width_ps * 1ps);
    rst_n = 1'b1;
    if (phase_ps + width_ps > 1000)
      pulses_spanning++;
    else
      pulses_inside++;
  endtask

  // Voting traffic, a short core reset at a random phase, recovery and one window checked, and again
  task automatic run_pulses();
    logic [31:0] value;
    int          votes_before [LANES];

    model = new();

    // Bring the block up and open the event port
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    model.reset();
    recover("bring-up");

    for (int index = 0; index < pulse_count; index++) begin
      int phase_ps;
      int width_ps;

      // The first pulse is 205 ps wide from 775 ps after an edge. The others are drawn, one in four
      // across the next rising edge and the rest inside the cycle, with neither end on a rising edge.
      if (index == 0) begin
        phase_ps = 775;
        width_ps = 205;
      end else begin
        width_ps = random_numbers.range(10, 980);
        if (random_numbers.range(0, 3) == 0)
          phase_ps = random_numbers.range(1001 - width_ps, 999);
        else
          phase_ps = random_numbers.range(1, 999 - width_ps);
      end

      // Voting traffic in all four lanes up to the pulse
      streaming = 1'b1;
      repeat (random_numbers.range(300, 1500))
        @(negedge clk);
      pulse(phase_ps, width_ps);
      $display("pulse %0d: rst_n low for %0d ps from %0d ps after a rising edge of clk%s, cycle %0d", index, width_ps,
               phase_ps, phase_ps + width_ps > 1000 ? ", across the next edge" : "", cycle);

      // Recovery, then a window of voting traffic and its histogram
      streaming = 1'b0;
      recover($sformatf("pulse %0d", index));
      votes_before = lane_votes;
      streaming = 1'b1;
      repeat (random_numbers.range(400, 800))
        @(negedge clk);
      drain_window($sformatf("pulse %0d", index));
      for (int lane = 0; lane < LANES; lane++)
        if (lane_votes[lane] == votes_before[lane])
          fail("traffic", $sformatf("pulse %0d: no event of lane %0d voted in the window after the reset", index, lane));
    end

    // Counters of the last window against the model
    register_read(REG_EVENTS, value);
    if (value !== model.events)
      fail("counters", $sformatf("EVENTS reads %0d, the model gives %0d", value, model.events));
    register_read(REG_WINDOWS, value);
    if (value !== model.windows)
      fail("counters", $sformatf("WINDOWS reads %0d, the model gives %0d", value, model.windows));

    $display("short resets: %0d pulses inside a clk cycle, %0d across one edge, %0d windows checked, votes by lane %0d %0d %0d %0d, cycle %0d",
             pulses_inside, pulses_spanning, rx_windows, lane_votes[0], lane_votes[1], lane_votes[2], lane_votes[3],
             cycle);
    if (pulses_inside == 0 || pulses_spanning == 0)
      fail("coverage", "the pulses did not fall both inside a clk cycle and across an edge");
    end_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pulses=%d", pulse_count));
    random_numbers = new(seed);
    $display("short reset bench: test %s, seed %0d, %0d pulses", test_name, seed, pulse_count);
    case (test_name)
      "pulses": run_pulses();
      default: begin
        fail("test", $sformatf("no test named %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
