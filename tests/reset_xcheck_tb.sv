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

  // Clocks, asynchronous to each other
  initial begin
    clk = 1'bx;
    #(CORE_PERIOD);
    forever begin
      clk = 1'b0;
      #(CORE_PERIOD / 2);
      clk = 1'b1;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    reg_clk = 1'bx;
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
      reg_clk = 1'b1;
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
      if ($isunknown(scan_out)) begin
        unknowns++;
        $error("reset xcheck: scan_out is %b at %0t", scan_out, $realtime);
      end
      if (hist_valid === 1'b1) begin
        hist_words++;
      end
    end
  end

  // Sample the register port acknowledge at every register clock edge
  always @(posedge reg_clk) begin
    if (reg_edges_in_reset >= SETTLE_EDGES) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        unknowns++;
        $error("reset xcheck: reg_ack is %b at %0t", reg_ack, $realtime);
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
    repeat (RESET_CORE_CYCLES) @(posedge clk);

    // Release the core reset, then the register port reset on its own clock
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("reset xcheck: resets released at %0t after %0d core and %0d register clock edges",
             $realtime, core_edges_in_reset, reg_edges_in_reset);

    // Wait for the map clears, then enable and send a few events and a window end
    repeat (MAP_CLEAR_CYCLES) @(posedge clk);
    register_write(8'h00, 32'd1);
    $display("reset xcheck: ENABLE written at %0t", $realtime);
    for (int index = 0; index < EVENTS; index++) begin
      send_word({2'd0, 12'd0, 9'(100 + 2 * index), 9'(20 + 40 * index), 32'(1000 + 10 * index)});
    end
    send_word({2'd1, 62'd0});
    $display("reset xcheck: %0d words taken by %0t", events_sent, $realtime);

    // Run on into the drain, so that the histogram port is seen in use
    while ($realtime < (RESET_CORE_CYCLES + run_core_cycles + 2) * CORE_PERIOD) begin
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
    if (unknowns == 0 && core_samples > 0 && reg_samples > 0) begin
      $display("reset xcheck: no unknown control output");
    end else begin
      $error("reset xcheck: %0d problems", unknowns);
    end
    $finish;
  end

endmodule
