// Register port testbench

`timescale 1ns / 1ps

module reg_port_tb;

  import ofe_pkg::*;

  // Core-alive level: seven clk edges after the release of rst_n (two in the synchronizer, three reset
  // stages and two in the core-alive synchronizer). reg_ack then rises at the second reg_clk edge after it.
  localparam int ALIVE_EDGES = 7;
  localparam int ACK_EDGES_AFTER_ALIVE = 2;
  localparam int ACK_LIMIT = 400;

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

  // Flops of the RTL under test, listed from it before the run, for a drawn power-up state
  dut_flops flops ();

  // Clocks: clk at 1.0 ns, reg_clk at 5 ns with its edges 0.2 ns off those of clk. A stopped clock
  // stays low and starts with a rising edge.
  bit clk_running = 1'b1;
  bit reg_clk_running = 1'b1;

  always #0.5 clk = clk_running ? ~clk : 1'b0;

  // Run reg_clk at 200 MHz, or slower with +reg_half_ns
  realtime reg_half = 2.5;

  initial begin
    void'($value$plusargs("reg_half_ns=%f", reg_half));
    #0.2;
    forever #(reg_half) reg_clk = reg_clk_running ? ~reg_clk : 1'b0;
  end

  string test_name = "core_resets";
  string failed_checks [$];
  string first_failure = "";
  int    reg_cycle = 0;
  int    resets_applied = 0;
  int    acks_timed = 0;

  function automatic void fail(string check, string message);
    foreach (failed_checks[index])
      if (failed_checks[index] == check)
        return;
    failed_checks.push_back(check);
    $display("check %s failed at %0.1f ns, reg_clk cycle %0d: %s", check, $realtime, reg_cycle, message);
    if (first_failure == "")
      first_failure = $sformatf("%s: %s (test %s, reg_clk cycle %0d)", check, message, test_name, reg_cycle);
  endfunction

  function automatic void end_run();
    $display("register port bench: %0d resets applied, %0d acknowledges timed after a core reset, reg_clk cycle %0d",
             resets_applied, acks_timed, reg_cycle);
    if (failed_checks.size() != 0) begin
      $display("BENCH FAIL %s", first_failure);
      $error("%s", first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Core reset state seen from the pins: in reset from the fall of rst_n to the core-alive level
  bit core_in_reset = 1'b1;
  bit rise_due = 1'b0;
  int clk_edges_after_release = -1;
  int reg_edges_after_alive = -1;

  always @(negedge rst_n) begin
    core_in_reset = 1'b1;
    clk_edges_after_release = -1;
    reg_edges_after_alive = -1;
  end

  always @(posedge rst_n)
    clk_edges_after_release = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && clk_edges_after_release >= 0 && core_in_reset) begin
      clk_edges_after_release++;
      if (clk_edges_after_release == ALIVE_EDGES) begin
        core_in_reset = 1'b0;
        reg_edges_after_alive = 0;
      end
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (reg_edges_after_alive >= 0)
      reg_edges_after_alive++;
  end

  // reg_ack is low while the core is in reset, and rises at the second reg_clk edge after the core-alive
  // level when an acknowledged request is held across the reset
  // Judge reg_ack only once the resets have been asserted, since a drawn power-up state can hold it high
  bit powered = 1'b1;

  always @(posedge reg_ack) begin
    if (powered && core_in_reset && reg_rst_n === 1'b1)
      fail("ack_in_core_reset", $sformatf("reg_ack rose %0d clk edges after the release of rst_n, before the core-alive level at %0d",
                                          clk_edges_after_release, ALIVE_EDGES));
    if (rise_due && !core_in_reset) begin
      if (reg_edges_after_alive != ACK_EDGES_AFTER_ALIVE)
        fail("ack_after_core_reset", $sformatf("reg_ack rose at reg_clk edge %0d after the core-alive level, not at edge %0d",
                                               reg_edges_after_alive, ACK_EDGES_AFTER_ALIVE));
      acks_timed++;
      rise_due = 1'b0;
    end
  end

  // The block lowers reg_ack only after reg_req falls, or when a reset is asserted
  always @(negedge reg_ack) begin
    if (reg_req === 1'b1 && rst_n === 1'b1 && reg_rst_n === 1'b1)
      fail("ack_fell_with_request", "reg_ack fell while reg_req is high and neither reset is asserted");
  end

  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && reg_rdata !== BLOCK_ID && reg_addr == REG_ID && !reg_we)
      fail("read_data", $sformatf("ID read returned %h with reg_ack high", reg_rdata));
  end

  // Register port reset: asserted at once, and released through the block's two-flop reset
  // synchronizer on reg_clk (integration notes, section Resets), whose output reg_rst_n_sync is still
  // low after the first reg_clk edge that follows the rise of reg_rst_n and high after the second.
  // reg_ack falls as soon as reg_rst_n is asserted (interface specification, section Reset behaviour).
  int port_edges_after_release = -1;
  int port_releases_timed = 0;

  always @(negedge reg_rst_n) begin
    port_edges_after_release = -1;
    #0.01;
    if (dut.reg_rst_n_sync !== 1'b0)
      fail("port_reset_assert", $sformatf("the port's synchronized reset is %b just after reg_rst_n fell", dut.reg_rst_n_sync));
    if (reg_ack !== 1'b0)
      fail("port_reset_ack", $sformatf("reg_ack is %b just after reg_rst_n fell", reg_ack));
  end

  always @(posedge reg_rst_n)
    port_edges_after_release = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1 && port_edges_after_release >= 0)
      port_edges_after_release++;
  end

  always @(negedge reg_clk) begin
    if (reg_rst_n === 1'b1 && port_edges_after_release == 1 && dut.reg_rst_n_sync !== 1'b0)
      fail("port_reset_release", $sformatf("the port's synchronized reset is %b after the first reg_clk edge since reg_rst_n rose, not 0 until the second",
                                           dut.reg_rst_n_sync));
    if (reg_rst_n === 1'b1 && port_edges_after_release == 2) begin
      if (dut.reg_rst_n_sync !== 1'b1)
        fail("port_reset_release", $sformatf("the port's synchronized reset is %b after the second reg_clk edge since reg_rst_n rose", dut.reg_rst_n_sync));
      port_releases_timed++;
      port_edges_after_release = -1;
    end
  end

  task automatic wait_reg_cycles(int count);
    repeat (count)
      @(negedge reg_clk);
  endtask

  task automatic wait_ack(bit level);
    int waited = 0;
    while (reg_ack !== level && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== level)
      fail("ack_timeout", $sformatf("reg_ack not %b within %0d reg_clk cycles", level, ACK_LIMIT));
  endtask

  // Short core resets, each inside one reg_clk cycle, with an acknowledged ID read held across them.
  // The release sweeps the phases of clk against reg_clk.
  task automatic run_core_resets();
    reg_we = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    wait_ack(1'b1);
    for (int step = 0; step < 10; step++) begin
      real delay = 0.3 + 0.1 * step;
      real width = (step % 2 == 0) ? 0.4 : 1.3;
      @(posedge reg_clk);
      #(delay);
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
      resets_applied++;
      rise_due = 1'b1;
      wait_ack(1'b1);
      wait_reg_cycles(6);
      if (rise_due)
        fail("ack_after_core_reset", "reg_ack did not rise again after the core reset");
    end
    $display("register port bench: %0d core resets of 0.4 and 1.3 ns inside one reg_clk cycle, held ID read acknowledged again after each",
             resets_applied);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);

    // Serve a new read after the resets
    @(negedge reg_clk);
    reg_req = 1'b1;
    wait_ack(1'b1);
    $display("register port bench: a new ID read after the core resets acknowledged");
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  // Register port resets of 0.4 ns to three reg_clk cycles, with an ID read held across them, released
  // at phases that sweep a reg_clk cycle. The held request is a new access once the port is out of
  // reset, so reg_ack rises again after each.
  task automatic run_port_resets();
    int timed_before = port_releases_timed;
    reg_we = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    wait_ack(1'b1);
    for (int step = 0; step < 12; step++) begin
      real delay = 0.3 + 0.4 * step;
      real width = (step % 3 == 0) ? 0.4 : (step % 3 == 1) ? 3.1 : 14.7;
      @(posedge reg_clk);
      #(delay);
      reg_rst_n = 1'b0;
      #(width);
      reg_rst_n = 1'b1;
      resets_applied++;
      wait_ack(1'b1);
      wait_reg_cycles(3);
      if (reg_ack !== 1'b1)
        fail("ack_after_port_reset", "reg_ack did not stay high for the held request after the port reset");
    end
    if (port_releases_timed - timed_before != resets_applied)
      fail("port_reset_release", $sformatf("%0d of %0d port reset releases timed", port_releases_timed - timed_before, resets_applied));
    $display("register port bench: %0d port resets of 0.4 to 14.7 ns, %0d releases timed, held ID read acknowledged again after each",
             resets_applied, port_releases_timed - timed_before);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  // Bring-up from power-up with both clocks stopped and both resets asserted. clk starts, rst_n is
  // released 4 to 12 clk cycles later and the core runs for 770 ns with reg_clk stopped. reg_clk then
  // starts and reg_rst_n is released 10 ns later (order late_port) or before the first rising edge of
  // reg_clk (order early_port). reg_req stays low until the first STATUS read, so no access may reach
  // the core before it. A seed of 0 leaves every flop unknown at power-up, any other draws its value.
  localparam int BRING_UP_ACK_CYCLES = 16;

  bit bring_up_watch = 1'b0;
  int power_up_accesses = 0;

  always @(negedge clk) begin
    if (bring_up_watch && rst_n === 1'b1 && (dut.u_reg_file.access !== 1'b0 || dut.u_reg_file.ack !== 1'b0)) begin
      power_up_accesses++;
      fail("access_at_power_up", $sformatf("the core's access strobe is %b and its acknowledge %b with reg_req low since power-up",
                                           dut.u_reg_file.access, dut.u_reg_file.ack));
    end
  end

  always @(posedge reg_clk) begin
    if (test_name == "bring_up" && port_releases_timed > 0 && $isunknown(reg_ack))
      fail("ack_unknown", "reg_ack is unknown after the port reset");
  end

  task automatic bring_up_read(logic [7:0] address, string name, output logic [31:0] value);
    int waited = 0;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < BRING_UP_ACK_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      fail("bring_up_ack", $sformatf("%s not acknowledged within %0d reg_clk cycles", name, BRING_UP_ACK_CYCLES));
    else if ($isunknown(value))
      fail("bring_up_data", $sformatf("%s returned %h", name, value));
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic run_bring_up();
    string   order = "late_port";
    int      seed = 0;
    int      release_cycles;
    realtime first_edge;
    logic [31:0] value;

    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("seed=%d", seed));
    if (order != "late_port" && order != "early_port")
      fail("test", $sformatf("no bring-up order named %s", order));

    // Power up: both clocks stopped, the flops unknown or drawn, then both resets asserted
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    if (seed != 0) begin
      void'($urandom(seed));
      flops.power_up();
    end
    #0.001;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    powered = 1'b1;
    release_cycles = 4 + (seed % 9);
    $display("register port bench: bring-up %s, %s power-up state, rst_n released %0d clk cycles after clk starts",
             order, seed == 0 ? "unknown" : $sformatf("drawn (seed %0d)", seed), release_cycles);

    // Start clk and release the core reset
    #5;
    bring_up_watch = 1'b1;
    clk_running = 1'b1;
    repeat (release_cycles)
      @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    // Run the core alone, then start reg_clk and release the port reset
    #770;
    first_edge = 0.2 + 2.5 * ($floor(($realtime - 0.2) / 2.5) + 2);
    #(first_edge - 2.4 - $realtime);
    reg_clk_running = 1'b1;
    if (order == "early_port") begin
      #(first_edge - 1.0 - $realtime);
      reg_rst_n = 1'b1;
    end else begin
      #10;
      reg_rst_n = 1'b1;
    end
    $display("register port bench: reg_clk first rising edge at %0.1f ns, reg_rst_n released at %0.1f ns",
             first_edge, $realtime);

    // First STATUS read, then CTRL and ID
    wait_reg_cycles(4);
    bring_up_watch = 1'b0;
    bring_up_read(REG_STATUS, "the first STATUS read", value);
    $display("register port bench: STATUS reads %h, %0d clk cycles with a core access before it", value, power_up_accesses);
    if (value[2] !== 1'b0)
      fail("cfg_rejected", $sformatf("STATUS reads CFG_REJECTED = %b after bring-up", value[2]));
    bring_up_read(REG_CTRL, "the CTRL read", value);
    $display("register port bench: CTRL reads %h", value);
    if (value !== 32'd0)
      fail("ctrl_after_bring_up", $sformatf("CTRL reads %h after bring-up", value));
    bring_up_read(REG_ID, "the ID read", value);
    if (value !== BLOCK_ID)
      fail("id_after_bring_up", $sformatf("ID reads %h after bring-up", value));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("register port bench: test %s", test_name);
    if (test_name == "bring_up") begin
      powered = 1'b0;
      clk_running = 1'b0;
      reg_clk_running = 1'b0;
      run_bring_up();
      end_run();
    end

    // Both resets, then one plain access
    #20;
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg_cycles(4);
    reg_addr = REG_ID;
    reg_req = 1'b1;
    wait_ack(1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
    $display("register port bench: first ID read acknowledged with %h", reg_rdata);

    case (test_name)
      "core_resets": run_core_resets();
      "port_resets": run_port_resets();
      default: fail("test", $sformatf("no test named %s", test_name));
    endcase
    end_run();
  end

endmodule
