// Scan shift testbench

module scan_shift_tb;
  import scan_shift_config::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLOCK_PERIOD = 10.0;
  localparam realtime REG_CLOCK_OFFSET = 6.0;
  localparam realtime REG_CLOCK_SLOW_PERIOD = 10.01;
  localparam bit [7:0] HEADER = 8'b0011_0101;
  localparam int MISMATCHES_SHOWN = 5;
  localparam int PROGRESS_EDGES = 2000;

  // Every chain shifts this many bits a phase, so the shortest chain sees its stream for as long
  // as the longest, and each chain checks at least its length plus 16 bits
  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = (LENGTH[k] > longest) ? LENGTH[k] : longest;
    end
    return longest;
  endfunction

  localparam int EDGES = 2 * longest_chain() + 16;
  localparam int PHASES = (REG_CLOCK_CHAINS != 0) ? 2 : 1;

  logic clk;
  logic reg_clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  realtime reg_clock_period = CLOCK_PERIOD;
  int phase = -1;
  logic [CHAINS-1:0] finished;
  logic [CHAINS-1:0] failed = '0;

  scan_shift_harness harness (
    .clk(clk),
    .reg_clk(reg_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Core clock
  initial begin
    clk = 1'b0;
    forever begin
      #(CLOCK_PERIOD / 2) clk = 1'b1;
      #(CLOCK_PERIOD / 2) clk = 1'b0;
    end
  end

  // Register port clock, rising 6 ns after the core clock, then drifting with its own period
  initial begin
    reg_clk = 1'b0;
    #(CLOCK_PERIOD / 2 + REG_CLOCK_OFFSET);
    forever begin
      reg_clk = 1'b1;
      #(reg_clock_period / 2) reg_clk = 1'b0;
      #(reg_clock_period / 2);
    end
  end

  // One stream a chain and phase: bits go in at each falling edge of the chain's clock, and bit i
  // must come out LENGTH edges later, inverted once for each flop since the scan flops drive QN
  for (genvar k = 0; k < CHAINS; k++) begin : chain
    wire shift_clock = REG_CLOCK_CHAINS[k] ? reg_clk : clk;

    initial begin
      bit stream[$];
      bit [31:0] lfsr;
      bit expected;
      bit inverting;
      int mismatches;
      int checked;

      scan_in[k] = 1'b0;
      inverting = LENGTH[k] % 2;
      for (int p = 0; p < PHASES; p++) begin
        wait (phase == p);
        stream.delete();
        lfsr = 32'h1d87_2b41 ^ (k * 32'h0101_0101) ^ p;
        mismatches = 0;
        checked = 0;
        for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
          @(negedge shift_clock);

          // Check the bit that entered LENGTH edges ago
          if (edge_index >= LENGTH[k]) begin
            expected = stream[edge_index - LENGTH[k]] ^ inverting;
            checked++;
            if (scan_out[k] !== expected) begin
              mismatches++;
              if (mismatches <= MISMATCHES_SHOWN) begin
                $display("scan shift: chain %0d phase %0d edge %0d: scan_out is %b, expected %b",
                         k, p, edge_index, scan_out[k], expected);
              end
            end
          end

          // Drive the next bit: the header, then a pseudo-random sequence
          if (edge_index < 8) begin
            stream.push_back(HEADER[7 - edge_index]);
          end else begin
            stream.push_back(lfsr[0]);
            lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'ha300_0000 : 32'h0);
          end
          scan_in[k] = stream[edge_index];
        end
        if (mismatches != 0) begin
          failed[k] = 1'b1;
        end
        $display("scan shift: chain %0d phase %0d on %s: %0d flops, %0s, %0d bits checked, %0d mismatches, %0s",
                 k, p, REG_CLOCK_CHAINS[k] ? "reg_clk" : "clk", LENGTH[k],
                 inverting ? "inverting" : "not inverting", checked, mismatches,
                 (mismatches == 0 && checked >= LENGTH[k] + 16) ? "pass" : "FAIL");
        finished[k] = 1'b1;
      end
    end
  end

  // Progress on the core clock
  initial begin
    forever begin
      repeat (PROGRESS_EDGES) @(posedge clk);
      $display("scan shift: %0.0f ns, phase %0d, %0d of %0d chains finished", $realtime, phase, $countones(finished), CHAINS);
    end
  end

  // Phases: reg_clk at the core clock's period 6 ns behind it, then at 10.01 ns
  initial begin
    $display("scan shift: %s, %0d chains, %0d edges a chain in each of %0d phases", LEVEL, CHAINS, EDGES, PHASES);
    for (int p = 0; p < PHASES; p++) begin
      finished = '0;
      if (p == 1) begin
        reg_clock_period = REG_CLOCK_SLOW_PERIOD;
      end
      if (REG_CLOCK_CHAINS != 0) begin
        $display("scan shift: phase %0d, reg_clk period %.2f ns", p, reg_clock_period);
      end
      phase = p;
      wait (&finished);
    end
    if (failed != '0) begin
      $error("scan shift: %0d of %0d chains FAIL", $countones(failed), CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
