// Reset unknown-state testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  import ofe_pkg::*;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime REG_PHASE = 1.3;
  localparam int RESET_CORE_CYCLES = 30;
  localparam int MAP_CLEAR_CYCLES = 260;
  localparam int SETTLE_EDGES = 4;
  localparam int READY_TIMEOUT = 400;
  localparam int ACK_TIMEOUT = 40;
  localparam int EVENTS = 8;

  logic                    clk;
  logic                    rst_n;
  logic                    reg_clk;
  logic                    reg_rst_n;
  logic [63:0]             ev_data;
  logic                    ev_valid;
  logic                    ev_ready;
  logic [127:0]            hist_data;
  logic                    hist_valid;
  logic                    hist_last;
  logic                    hist_ready;
  logic                    reg_req;
  logic                    reg_we;
  logic [7:0]              reg_addr;
  logic [31:0]             reg_wdata;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    scan_en;
  logic                    test_mode;
  logic [BLOCK_CHAINS-1:0] scan_in;
  logic [BLOCK_CHAINS-1:0] scan_out;

  int core_edges_in_reset;
  int reg_edges_in_reset;
  int core_samples;
  int reg_samples;
  int unknowns;
  int events_sent;
  int hist_words;
  int run_core_cycles;
  int reg_edges_after_release;
  int reads;
  bit clk_running;
  bit reg_clk_running;
  bit reading;
  string order;
  realtime release_time;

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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks, asynchronous to each other. A stopped clock stays low.
  initial begin
    clk = 1'bx;
    #(CORE_PERIOD);
    forever begin
      clk = 1'b0;
      #(CORE_PERIOD / 2);
      clk = clk_running;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    reg_clk = 1'bx;
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
      reg_clk = reg_clk_running;
      #(REG_PERIOD / 2);
    end
  end

  // Count edges under reset, so that sampling starts once reset has acted
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_edges_in_reset <= reg_edges_in_reset + 1;
    end else if (reg_rst_n === 1'b1) begin
      reg_edges_after_release <= reg_edges_after_release + 1;
    end
  end

  // Sample the core control outputs at every core edge
  always @(posedge clk) begin
    if (core_edges_in_reset >= SETTLE_EDGES) begin
      core_samples++;
      if ($isunknown(ev_ready)) begin
        unknowns++;
        $error("reset xcheck: ev_ready is %b at %0t", ev_ready, $realtime);
      end
      if ($isunknown(hist_valid)) begin
        unknowns++;
        $error("reset xcheck: hist_valid is %b at %0t", hist_valid, $realtime);
      end
      if ($isunknown(hist_last)) begin
        unknowns++;
        $error("reset xcheck: hist_last is %b at %0t", hist_last, $realtime);
      end
      // The register file's access strobe must be known once the core is out of reset. Its if
      // statements take an unknown strobe as false, so the outputs alone can hide an unknown request.
      if (rst_n === 1'b1 && dut.u_reg_file.rst_n === 1'b1 && $isunknown(dut.u_reg_file.access)) begin
        unknowns++;
        $error("reset xcheck: the register file's access strobe is %b at %0t", dut.u_reg_file.access, $realtime);
      end
      if ($isunknown(scan_out)) begin
        unknowns++;
        $error("reset xcheck: scan_out is %b at %0t", scan_out, $realtime);
      end
      if (hist_valid === 1'b1) begin
        hist_words++;
      end
    end
  end

  // Sample the register port acknowledge at every register clock edge, and the read data while a read
  // is acknowledged. A port reset released before the settle edges is judged from the synchronizer's
  // release on.
  always @(posedge reg_clk) begin
    if (reg_edges_in_reset >= SETTLE_EDGES || reg_edges_after_release >= 2) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        unknowns++;
        $error("reset xcheck: reg_ack is %b at %0t", reg_ack, $realtime);
      end
      if (reading && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        unknowns++;
        $error("reset xcheck: reg_rdata is %h at %0t", reg_rdata, $realtime);
      end
    end
  end

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    reg_we <= 1'b1;
    reg_addr <= address;
    reg_wdata <= value;
    reg_req <= 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      unknowns++;
      $error("reset xcheck: no acknowledge to the write of 0x%02h", address);
    end
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    reg_we <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
  endtask

  task automatic register_read(input logic [7:0] address);
    int waited;
    @(posedge reg_clk);
    reg_we <= 1'b0;
    reg_addr <= address;
    reg_req <= 1'b1;
    reading = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      unknowns++;
      $error("reset xcheck: no acknowledge to the read of 0x%02h", address);
    end
    reads++;
    $display("reset xcheck: read of 0x%02h returned %h at %0t", address, reg_rdata, $realtime);
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    reading = 1'b0;
    reg_addr <= 'x;
  endtask

  task automatic send_word(input logic [63:0] word);
    int waited;
    ev_data <= word;
    ev_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ev_ready !== 1'b1 && waited < READY_TIMEOUT);
    ev_valid <= 1'b0;
    ev_data <= 'x;
    if (ev_ready === 1'b1) begin
      events_sent++;
    end
  endtask

  initial begin
    core_edges_in_reset = 0;
    reg_edges_in_reset = 0;
    core_samples = 0;
    reg_samples = 0;
    unknowns = 0;
    events_sent = 0;
    hist_words = 0;
    reg_edges_after_release = 0;
    reads = 0;
    reading = 1'b0;
    order = "default";
    void'($value$plusargs("order=%s", order));
    if (order != "default" && order != "late_port" && order != "early_port") begin
      $error("reset xcheck: no order named %s", order);
      $finish;
    end
    clk_running = order == "default";
    reg_clk_running = order == "default";
    if (!$value$plusargs("cycles=%d", run_core_cycles)) begin
      run_core_cycles = 800;
    end

    // Start with every input unknown
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    ev_data = 'x;
    ev_valid = 1'bx;
    hist_ready = 1'bx;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    #(2 * CORE_PERIOD);

    // Assert both resets with the controls idle and the data left unknown
    $display("reset xcheck: resets asserted at %0t", $realtime);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ev_valid = 1'b0;
    hist_ready = 1'b1;
    reg_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    if (order == "default") begin
      repeat (RESET_CORE_CYCLES) @(posedge clk);

      // Release the core reset, then the register port reset on its own clock
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
    end else begin
      // Bring up from stopped clocks: start clk and release the core reset, run the core alone for
      // 770 ns, then start reg_clk and release the port reset 10 ns later (late_port) or before the
      // first rising edge of reg_clk (early_port)
      #(10 * CORE_PERIOD);
      clk_running = 1'b1;
      repeat (8) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      #770;

      // Start reg_clk just after a rising tick of its generator, so that its first rising edge comes
      // one period later
      #(REG_PHASE + REG_PERIOD / 2 + REG_PERIOD * ($floor(($realtime - REG_PHASE - REG_PERIOD / 2) / REG_PERIOD) + 1)
        + 0.5 - $realtime);
      reg_clk_running = 1'b1;
      if (order == "early_port") begin
        #1.0;
      end else begin
        #10;
      end
      reg_rst_n = 1'b1;
    end
    release_time = $realtime;
    $display("reset xcheck: order %s, resets released by %0t after %0d core and %0d register clock edges",
             order, $realtime, core_edges_in_reset, reg_edges_in_reset);

    // Wait for the map clears, then enable and send a few events and a window end
    repeat (MAP_CLEAR_CYCLES) @(posedge clk);
    register_read(8'h01);
    register_read(8'h00);
    register_write(8'h00, 32'd1);
    $display("reset xcheck: ENABLE written at %0t", $realtime);
    for (int index = 0; index < EVENTS; index++) begin
      send_word({2'd0, 12'd0, 9'(100 + 2 * index), 9'(20 + 40 * index), 32'(1000 + 10 * index)});
    end
    send_word({2'd1, 62'd0});
    $display("reset xcheck: %0d words taken by %0t", events_sent, $realtime);

    // Run on into the drain, so that the histogram port is seen in use
    while ($realtime < release_time + run_core_cycles * CORE_PERIOD) begin
      @(posedge clk);
    end

    $display("reset xcheck: %0d core and %0d register clock samples, %0d unknown, %0d histogram words seen",
             core_samples, reg_samples, unknowns, hist_words);
    if (events_sent != EVENTS + 1) begin
      $error("reset xcheck: only %0d of %0d words taken, so the port never opened", events_sent, EVENTS + 1);
      unknowns++;
    end
    if (hist_words == 0) begin
      $error("reset xcheck: no histogram word left the block, so its port was not seen in use");
      unknowns++;
    end
    if (reads != 2) begin
      $error("reset xcheck: %0d of 2 reads made", reads);
      unknowns++;
    end
    if (unknowns == 0 && core_samples > 0 && reg_samples > 0) begin
      $display("reset xcheck: no unknown control output");
    end else begin
      $error("reset xcheck: %0d problems", unknowns);
    end
    $finish;
  end

endmodule
