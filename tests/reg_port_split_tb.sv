// Register port split edge testbench

`timescale 1ns / 1ps

module reg_port_split_tb;

  import ofe_pkg::*;

  // rst_n falls this far before or after the reg_clk edge under test
  localparam realtime SKEW = 0.001;
  // Sampling and deposit point after the edge, before the next clk edge at 0.2 ns
  localparam realtime SETTLE = 0.1;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime RESET_WIDTH = 20.4;
  localparam int ACK_CYCLES = 16;
  // reg_clk cycles allowed from the release of rst_n until the core is out of reset (seven clk edges)
  localparam int CORE_RELEASE_CYCLES = 2;
  localparam int SETTLE_CYCLES = 30;
  localparam int EXTRA_EDGES = 1;
  localparam int MAX_SPLIT = 12;
  localparam int PORT_BITS_MAX = 512;

  // Ports
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    reg_clk = 1'b0;
  logic                    reg_rst_n = 1'b0;
  logic                    reg_req = 1'b0;
  logic                    reg_we = 1'b0;
  logic [7:0]              reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    ev_ready;
  logic [127:0]            hist_data;
  logic                    hist_valid;
  logic                    hist_last;
  logic [BLOCK_CHAINS-1:0] scan_out;

  cartmel_ofe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ev_data    (64'd0),
    .ev_valid   (1'b0),
    .ev_ready   (ev_ready),
    .hist_data  (hist_data),
    .hist_valid (hist_valid),
    .hist_last  (hist_last),
    .hist_ready (1'b1),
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

  // reg_clk flops of the RTL under test, listed from it before the run
  dut_flops flops ();

  // Clocks: clk at 1 ns, reg_clk at 5 ns rising 0.2 ns before an edge of clk
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  typedef enum int {NO_RESET, RESET_BEFORE, RESET_AFTER, RESET_SPLIT} mode_t;

  string access_name = "";
  string trial_name = "";
  string failed_checks [$];
  string first_failure = "";
  int    trials = 0;
  int    failed_trials = 0;
  bit    trial_failed = 1'b0;

  function automatic void fail(string check, string message);
    if (!trial_failed)
      failed_trials++;
    trial_failed = 1'b1;
    $display("check %s failed at %0.3f ns: %s, %s", check, $realtime, trial_name, message);
    foreach (failed_checks[index])
      if (failed_checks[index] == check)
        return;
    failed_checks.push_back(check);
    if (first_failure == "")
      first_failure = $sformatf("%s: %s (%s)", check, message, trial_name);
  endfunction

  // Core side accesses, counted at the rise of the core's acknowledge
  int core_accesses = 0;
  bit in_core_reset = 1'b0;
  bit watch_ack = 1'b0;

  always @(posedge dut.u_reg_file.ack)
    core_accesses++;

  // reg_ack stays low while rst_n is asserted
  always @(posedge reg_ack)
    if (in_core_reset && watch_ack)
      fail("ack_in_core_reset", "reg_ack rose while rst_n is asserted");

  // reg_ack falls only after reg_req falls, or with a reset
  always @(negedge reg_ack)
    if (watch_ack && reg_req === 1'b1 && rst_n === 1'b1 && reg_rst_n === 1'b1)
      fail("ack_fell_with_request", "reg_ack fell while reg_req is high");

  task automatic wait_reg_cycles(int count);
    repeat (count)
      @(negedge reg_clk);
  endtask

  // Wait for reg_ack at the host's sampling points, true if it came within the limit
  task automatic wait_ack(bit level, int limit, output bit seen, output int cycles);
    cycles = 0;
    while (reg_ack !== level && cycles < limit) begin
      @(negedge reg_clk);
      cycles++;
    end
    seen = reg_ack === level;
  endtask

  // One access with both domains out of reset, judged against the interface bound
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, string name, output logic [31:0] value);
    bit seen;
    int cycles;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1, ACK_CYCLES, seen, cycles);
    value = reg_rdata;
    if (!seen)
      fail("next_access", $sformatf("%s not acknowledged within %0d reg_clk cycles", name, ACK_CYCLES));
    reg_req = 1'b0;
    wait_ack(1'b0, ACK_CYCLES, seen, cycles);
    if (!seen)
      fail("next_access_release", $sformatf("reg_ack of %s still high %0d reg_clk cycles after reg_req fell", name, ACK_CYCLES));
  endtask

  // Both resets, released together, and the port left idle
  task automatic start_trial();
    watch_ack = 1'b0;
    @(negedge reg_clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    wait_reg_cycles(3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg_cycles(SETTLE_CYCLES);
    trial_failed = 1'b0;
    watch_ack = 1'b1;
  endtask

  // The access under test and its expected effects
  bit          test_write;
  logic [7:0]  test_address;
  logic [31:0] test_data;

  // One trial: the access under test with rst_n asserted at reg_clk edge target_edge after the
  // request, then released, the access finished, and two more accesses. In RESET_SPLIT the flops in
  // old_mask take the value they would have had with rst_n after the edge.
  logic [PORT_BITS_MAX-1:0] snapshot;
  logic [PORT_BITS_MAX-1:0] old_values;
  int                         ack_edge;
  int                         request_edge;

  task automatic run_trial(mode_t mode, int target_edge, logic [PORT_BITS_MAX-1:0] old_mask);
    bit      seen;
    int      cycles;
    int      before_reset;
    int      after_release;
    int      edge_count;
    realtime request_time;
    realtime edge_time;
    logic [31:0] value;
    logic [31:0] expected;

    start_trial();
    trials++;
    core_accesses = 0;
    in_core_reset = 1'b0;
    ack_edge = -1;
    request_edge = -1;

    // Raise the request, then assert rst_n at the edge under test
    @(negedge reg_clk);
    reg_we = test_write;
    reg_addr = test_address;
    reg_wdata = test_data;
    reg_req = 1'b1;
    request_time = $realtime;
    edge_count = 0;
    if (mode == NO_RESET) begin
      while (edge_count < 4 * ACK_CYCLES && ack_edge < 0) begin
        @(posedge reg_clk);
        edge_count++;
        #(SETTLE);
        if (request_edge < 0 && dut.u_reg_file.req === 1'b1)
          request_edge = edge_count;
        if (reg_ack === 1'b1)
          ack_edge = edge_count;
      end
      if (ack_edge < 0 || ack_edge > ACK_CYCLES)
        fail("ack_bound", $sformatf("reg_ack rose at reg_clk edge %0d of the undisturbed access", ack_edge));
      wait_ack(1'b1, ACK_CYCLES, seen, cycles);
      value = reg_rdata;
      before_reset = core_accesses;
      after_release = 0;
    end else begin
      edge_time = request_time + REG_PERIOD / 2 + REG_PERIOD * (target_edge - 1);
      #(edge_time + (mode == RESET_AFTER ? SKEW : -SKEW) - $realtime);
      before_reset = core_accesses;
      rst_n = 1'b0;
      in_core_reset = 1'b1;
      if (mode == RESET_AFTER)
        #(SETTLE - SKEW);
      else
        #(SKEW + SETTLE);

      // Read the flops just after the edge, or deposit the chosen old values
      if (mode == RESET_SPLIT) begin
        for (int index = 0; index < flops.PORT_BITS; index++)
          if (old_mask[index])
            flops.port_put(index, old_values[index]);
      end else begin
        for (int index = 0; index < flops.PORT_BITS; index++)
          snapshot[index] = flops.port_get(index);
      end

      #(RESET_WIDTH);
      core_accesses = 0;
      rst_n = 1'b1;
      in_core_reset = 1'b0;

      // reg_ack must rise within the bound once both domains are out of reset
      wait_ack(1'b1, CORE_RELEASE_CYCLES + ACK_CYCLES + 1, seen, cycles);
      value = reg_rdata;
      after_release = core_accesses;
      if (!seen)
        fail("ack_bound", $sformatf("reg_ack not high %0d reg_clk cycles after the release of rst_n (%0d core accesses after it)",
                                    CORE_RELEASE_CYCLES + ACK_CYCLES, after_release));
    end

    // Carried out once: again after the reset unless the core had served it before, and never twice
    if (mode == RESET_SPLIT || mode == NO_RESET) begin
      if (after_release > 1)
        fail("once", $sformatf("the core served the access %0d times after the reset", after_release));
      else if (mode == RESET_SPLIT && after_release == 0 && before_reset == 0)
        fail("once", "the core never served the access");
      if (seen && !test_write && value !== test_data)
        fail("read_data", $sformatf("the read returned %h with reg_ack high, not %h", value, test_data));
    end

    // Lower the request: reg_ack falls within the bound
    reg_req = 1'b0;
    wait_ack(1'b0, ACK_CYCLES, seen, cycles);
    if (!seen)
      fail("ack_release", $sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_CYCLES));

    // Read CTRL and ID
    if (mode == RESET_SPLIT || mode == NO_RESET) begin
      access(1'b0, REG_CTRL, 32'd0, "the CTRL read", value);
      expected = test_write && (mode == NO_RESET || after_release == 1) ? 32'd1 : 32'd0;
      if (value !== expected && !trial_failed)
        fail("ctrl_after", $sformatf("CTRL reads %h after the access, not %h", value, expected));
      access(1'b0, REG_ID, 32'd0, "the next ID read", value);
      if (value !== BLOCK_ID && !trial_failed)
        fail("id_after", $sformatf("ID reads %h", value));
    end
    watch_ack = 1'b0;
  endtask

  // Every combination of the split flops at each edge of the access
  task automatic run_access(bit write);
    int                         edges;
    int                         split [$];
    logic [PORT_BITS_MAX-1:0] new_values;
    logic [PORT_BITS_MAX-1:0] mask;
    string                      names;
    string                      label;
    int                         combinations;
    int                         failed_before;
    int                         first_request;
    int                         first_ack;

    test_write = write;
    test_address = write ? REG_CTRL : REG_POLARITY;
    test_data = write ? 32'd1 : 32'(RESET_POLARITY);
    access_name = write ? "CTRL write of ENABLE = 1" : "POLARITY read";

    // Find the edges from the undisturbed access
    trial_name = $sformatf("%s without reset", access_name);
    run_trial(NO_RESET, 0, '0);
    first_request = request_edge;
    first_ack = ack_edge;
    edges = ack_edge + EXTRA_EDGES;
    $display("register port split: %s, request edge %0d, acknowledge edge %0d", access_name, request_edge, ack_edge);
    if (ack_edge < 0 || request_edge < 0) begin
      fail("edges", "no request or acknowledge edge in the undisturbed access");
      return;
    end

    for (int target = 1; target <= edges; target++) begin
      label = target == first_request ? "request edge" : target == first_ack ? "acknowledge edge" : "edge";

      // Two references: rst_n 1 ps after and 1 ps before the edge
      trial_name = $sformatf("%s, rst_n just after %s %0d", access_name, label, target);
      run_trial(RESET_AFTER, target, '0);
      old_values = snapshot;
      trial_name = $sformatf("%s, rst_n just before %s %0d", access_name, label, target);
      run_trial(RESET_BEFORE, target, '0);
      new_values = snapshot;

      split.delete();
      names = "";
      for (int index = 0; index < flops.PORT_BITS; index++)
        if (old_values[index] !== new_values[index]) begin
          split.push_back(index);
          names = {names, " ", flops.port_name(index)};
        end
      $display("register port split: %s, %s %0d: %0d flops split:%s", access_name, label, target, split.size(), names);
      if (split.size() > MAX_SPLIT) begin
        fail("split_count", $sformatf("%0d flops split at %s %0d, more than the %0d whose combinations the bench applies",
                                      split.size(), label, target, MAX_SPLIT));
        continue;
      end

      // Apply every combination, rst_n just before the edge and the chosen flops at their old value
      combinations = 1 << split.size();
      failed_before = failed_trials;
      for (int combination = 0; combination < combinations; combination++) begin
        mask = '0;
        names = "";
        for (int bit_index = 0; bit_index < split.size(); bit_index++)
          if (combination[bit_index]) begin
            mask[split[bit_index]] = 1'b1;
            names = {names, " ", flops.port_name(split[bit_index])};
          end
        trial_name = $sformatf("%s, %s %0d, old values in:%s", access_name, label, target, names == "" ? " none" : names);
        run_trial(RESET_SPLIT, target, mask);
      end
      $display("register port split: %s, %s %0d: %0d combinations, %0d failed", access_name, label, target, combinations,
               failed_trials - failed_before);
    end
  endtask

  string test_name = "split";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (flops.PORT_BITS > PORT_BITS_MAX)
      fail("flop_list", $sformatf("%0d reg_clk flops, more than the bench holds", flops.PORT_BITS));
    $display("register port split: test %s, %0d reg_clk flops listed", test_name, flops.PORT_BITS);
    case (test_name)
      "split": begin
        run_access(1'b1);
        run_access(1'b0);
      end
      "write": run_access(1'b1);
      "read": run_access(1'b0);
      default: fail("test", $sformatf("no test named %s", test_name));
    endcase
    $display("register port split: %0d trials, %0d failed", trials, failed_trials);
    if (failed_checks.size() != 0) begin
      $display("BENCH FAIL %s", first_failure);
      $error("%s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
