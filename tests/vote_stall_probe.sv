// Vote path stall probe

`timescale 1ns / 1ps

module vote_stall_probe
  import ofe_pkg::*;
#(
  parameter int FIRST_SEED = 2,
  parameter int LONG_STALL = 20
) (
  input  logic                             clk,
  input  longint                           cycle,
  input  longint                           measure_start,
  input  longint                           measure_end,
  input  longint                           drain_start,

  input  logic                             xbar_enable,
  input  logic [LANES-1:0]                 head_valid,
  input  logic [LANES-1:0]                 head_token,
  input  logic [LANES-1:0][VOTE_SLOTS-1:0][2:0] slot_bank,
  input  logic [LANES-1:0]                 pop,
  input  logic [LANES-1:0][VOTE_SLOT_BITS-1:0] pop_slot,
  input  logic [LANES-1:0][4:0]            queue_count,
  input  logic [HIST_BANKS-1:0]            bank_ready,
  input  logic [HIST_BANKS-1:0][LANES-1:0] grant_lanes,

  input  logic [LANES-1:0][4:0]            credits,
  input  logic [LANES-1:0]                 fit_ready,
  input  logic [LANES-1:0]                 result_room,
  input  logic [LANES-1:0]                 item_prepared
);

  // Measured span: from the first word taken to the first histogram word of the closing window
  bit      active = 1'b0;
  int      measurement = 0;
  longint  span_start;

  function automatic string label(int index);
    return index == 0 ? "pan" : $sformatf("seed %0d", FIRST_SEED + index - 1);
  endfunction

  function automatic string lane_list(int counts [LANES]);
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (counts[lane] != 0)
        text = {text, text == "" ? "" : ", ", $sformatf("lane %0d %0d", lane, counts[lane])};
    return text == "" ? "none" : text;
  endfunction

  // Head waits of one vote queue
  int wait_cycles [LANES];
  int wait_bank [LANES];
  longint wait_start [LANES];
  int wait_busy [LANES];
  int wait_lost [LANES];
  int wait_off [LANES];
  int wait_no_credit [LANES];
  int wait_held [LANES];
  int wait_full [LANES];
  int wait_grants [LANES][LANES];
  int wait_winners [LANES][LANES];

  // Lane stalls: admission held by a full result queue, with holds up to two event slots apart joined.
  // The head waits of a stall are counted until it closes, two event slots after its last hold.
  localparam int STALL_GAP = 2 * EVENT_SLOT;
  bit stall_open [LANES];
  longint stall_start [LANES];
  longint stall_last [LANES];
  int stall_held [LANES];
  int stall_no_credit [LANES];
  int stall_full [LANES];
  int stall_off [LANES];
  int stall_busy [LANES][HIST_BANKS];
  int stall_lost [LANES][HIST_BANKS];
  int stall_grants [LANES][HIST_BANKS][LANES];

  // Totals of the span
  int long_waits;
  int longest_wait;
  string longest_wait_at;
  int long_stalls;
  int longest_stall;
  string longest_stall_at;
  int held_total [LANES];
  int starved [LANES];
  int bank_grants [HIST_BANKS];
  int slot_pops [LANES][VOTE_SLOTS];

  // Lanes and spans with no vote taken from a later slot
  int window_unused = 0;

  function automatic void clear_span();
    long_waits = 0;
    longest_wait = 0;
    longest_wait_at = "none";
    long_stalls = 0;
    longest_stall = 0;
    longest_stall_at = "none";
    for (int lane = 0; lane < LANES; lane++) begin
      wait_cycles[lane] = 0;
      stall_open[lane] = 1'b0;
      held_total[lane] = 0;
      starved[lane] = 0;
      for (int slot = 0; slot < VOTE_SLOTS; slot++)
        slot_pops[lane][slot] = 0;
    end
    for (int bank = 0; bank < HIST_BANKS; bank++)
      bank_grants[bank] = 0;
  endfunction

  function automatic void end_wait(int lane);
    int winners [LANES];
    int grants [LANES];
    if (wait_cycles[lane] > longest_wait) begin
      longest_wait = wait_cycles[lane];
      longest_wait_at = $sformatf("lane %0d bank %0d", lane, wait_bank[lane]);
    end
    if (wait_cycles[lane] > LONG_STALL) begin
      for (int other = 0; other < LANES; other++) begin
        winners[other] = wait_winners[lane][other];
        grants[other] = wait_grants[lane][other];
      end
      long_waits++;
      $display("head %s: lane %0d waited %0d cycles on bank %0d from cycle %0d; bank busy %0d, lost arbitration %0d (%s), crossbar off %0d; bank updates meanwhile %s; queue full %0d, credits 0 for %0d, admission held %0d",
               label(measurement), lane, wait_cycles[lane], wait_bank[lane], wait_start[lane],
               wait_busy[lane], wait_lost[lane], lane_list(winners), wait_off[lane], lane_list(grants),
               wait_full[lane], wait_no_credit[lane], wait_held[lane]);
    end
    wait_cycles[lane] = 0;
  endfunction

  function automatic void end_stall(int lane);
    int length;
    int grants [LANES];
    string banks;
    length = int'(stall_last[lane] - stall_start[lane]) + 1;
    if (length > longest_stall) begin
      longest_stall = length;
      longest_stall_at = $sformatf("lane %0d", lane);
    end
    if (length > LONG_STALL) begin
      banks = "";
      for (int bank = 0; bank < HIST_BANKS; bank++) begin
        if (stall_busy[lane][bank] + stall_lost[lane][bank] == 0)
          continue;
        for (int other = 0; other < LANES; other++)
          grants[other] = stall_grants[lane][bank][other];
        banks = {banks, banks == "" ? "" : "; ", $sformatf("bank %0d busy %0d, lost %0d, updates %s", bank,
                 stall_busy[lane][bank], stall_lost[lane][bank], lane_list(grants))};
      end
      long_stalls++;
      $display("stall %s: lane %0d from cycle %0d for %0d cycles, admission held %0d by a full result queue; credits 0 for %0d, vote queue full %0d, crossbar off %0d; head waits: %s",
               label(measurement), lane, stall_start[lane], length, stall_held[lane], stall_no_credit[lane],
               stall_full[lane], stall_off[lane], banks == "" ? "none" : banks);
    end
    stall_open[lane] = 1'b0;
  endfunction

  function automatic void end_span();
    string held_text;
    string starved_text;
    string grant_text;
    string later_text;
    for (int lane = 0; lane < LANES; lane++) begin
      if (wait_cycles[lane] > 0)
        end_wait(lane);
      if (stall_open[lane])
        end_stall(lane);
    end
    held_text = "";
    starved_text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      held_text = {held_text, $sformatf(" %0d", held_total[lane])};
      starved_text = {starved_text, $sformatf(" %0d", starved[lane])};
    end
    grant_text = "";
    for (int bank = 0; bank < HIST_BANKS; bank++)
      grant_text = {grant_text, $sformatf(" %0d", bank_grants[bank])};
    later_text = "";
    for (int slot = 1; slot < VOTE_SLOTS; slot++) begin
      later_text = {later_text, $sformatf("; votes from slot %0d per lane:", slot)};
      for (int lane = 0; lane < LANES; lane++)
        later_text = {later_text, $sformatf(" %0d", slot_pops[lane][slot])};
    end
    $display("summary %s: %0d cycles from %0d; stalls above %0d cycles %0d (longest %0d, %s); head waits above %0d cycles %0d (longest %0d, %s); admission held per lane:%s; no item prepared per lane:%s; updates per bank:%s%s",
             label(measurement), cycle - span_start, span_start, LONG_STALL, long_stalls, longest_stall, longest_stall_at,
             LONG_STALL, long_waits, longest_wait, longest_wait_at, held_text, starved_text, grant_text, later_text);

    // Flag a lane whose later slots gave nothing on a seed
    // The pan votes into the same few directions throughout, so a lane can go through it without ever
    // finding its slot 0 bank busy. Only the seeds' spans are judged.
    for (int lane = 0; lane < LANES && measurement > 0; lane++) begin
      int later;
      later = 0;
      for (int slot = 1; slot < VOTE_SLOTS; slot++)
        later += slot_pops[lane][slot];
      if (later == 0) begin
        window_unused++;
        $display("stall probe: lane %0d took no vote from a later slot in the span of %s", lane, label(measurement));
      end
    end
  endfunction

  always @(posedge clk) begin
    // Follow the span
    if (!active && measure_start >= 0 && cycle >= measure_start && drain_start < measure_end) begin
      active = 1'b1;
      span_start = measure_start;
      clear_span();
    end else if (active && drain_start >= measure_end) begin
      end_span();
      active = 1'b0;
      measurement++;
    end

    // Count each cycle of the span
    if (active) begin
      for (int bank = 0; bank < HIST_BANKS; bank++)
        if (grant_lanes[bank] != '0)
          bank_grants[bank]++;

      for (int lane = 0; lane < LANES; lane++) begin
        int bank;
        bit head_taken;
        bank = slot_bank[lane][0];
        head_taken = pop[lane] && pop_slot[lane] == '0;

        // Count the pops by slot
        if (pop[lane])
          slot_pops[lane][pop_slot[lane]]++;

        // Classify a head that is not taken in this cycle
        if (head_valid[lane] && !head_token[lane] && !head_taken) begin
          if (wait_cycles[lane] == 0) begin
            wait_start[lane] = cycle;
            wait_bank[lane] = bank;
            wait_busy[lane] = 0;
            wait_lost[lane] = 0;
            wait_off[lane] = 0;
            wait_no_credit[lane] = 0;
            wait_held[lane] = 0;
            wait_full[lane] = 0;
            for (int other = 0; other < LANES; other++) begin
              wait_grants[lane][other] = 0;
              wait_winners[lane][other] = 0;
            end
          end
          wait_cycles[lane]++;
          if (!xbar_enable)
            wait_off[lane]++;
          else if (!bank_ready[bank])
            wait_busy[lane]++;
          else begin
            wait_lost[lane]++;
            for (int other = 0; other < LANES; other++)
              if (grant_lanes[bank][other])
                wait_winners[lane][other]++;
          end
          for (int other = 0; other < LANES; other++)
            if (grant_lanes[bank][other])
              wait_grants[lane][other]++;
          if (credits[lane] == '0)
            wait_no_credit[lane]++;
          if (queue_count[lane] == 5'(VOTE_QUEUE_DEPTH))
            wait_full[lane]++;
          if (fit_ready[lane] && !result_room[lane])
            wait_held[lane]++;
        end else if (wait_cycles[lane] > 0) begin
          end_wait(lane);
        end

        // Lane stalls on the result queue
        if (fit_ready[lane] && !result_room[lane]) begin
          if (stall_open[lane] && cycle - stall_last[lane] > STALL_GAP)
            end_stall(lane);
          if (!stall_open[lane]) begin
            stall_open[lane] = 1'b1;
            stall_start[lane] = cycle;
            stall_held[lane] = 0;
            stall_no_credit[lane] = 0;
            stall_full[lane] = 0;
            stall_off[lane] = 0;
            for (int other = 0; other < HIST_BANKS; other++) begin
              stall_busy[lane][other] = 0;
              stall_lost[lane][other] = 0;
              for (int winner = 0; winner < LANES; winner++)
                stall_grants[lane][other][winner] = 0;
            end
          end
          stall_last[lane] = cycle;
          stall_held[lane]++;
          held_total[lane]++;
        end else if (stall_open[lane] && cycle - stall_last[lane] > STALL_GAP) begin
          end_stall(lane);
        end
        if (stall_open[lane]) begin
          if (credits[lane] == '0)
            stall_no_credit[lane]++;
          if (queue_count[lane] == 5'(VOTE_QUEUE_DEPTH))
            stall_full[lane]++;
          if (head_valid[lane] && !head_token[lane] && !head_taken) begin
            if (!xbar_enable)
              stall_off[lane]++;
            else if (bank_ready[bank])
              stall_lost[lane][bank]++;
            else
              stall_busy[lane][bank]++;
            for (int other = 0; other < LANES; other++)
              if (grant_lanes[bank][other])
                stall_grants[lane][bank][other]++;
          end
        end

        if (!item_prepared[lane])
          starved[lane]++;
      end
    end
  end

  final begin
    if (active)
      end_span();
    $display("stall probe: %0d measured spans", measurement);
    if (window_unused != 0)
      $error("stall probe: %0d times a lane took no vote from a later slot in a seed's span", window_unused);
  end

endmodule

// Monitors on the vote queues, the crossbar, the banks and each lane's result admission
bind cartmel_ofe_tb vote_stall_probe #(
  .FIRST_SEED (SEED_FIRST)
) u_stall_probe (
  .clk           (clk),
  .cycle         (cycle),
  .measure_start (measure_start),
  .measure_end   (measure_end),
  .drain_start   (drain_start),
  .xbar_enable   (dut.u_hist.xbar_enable),
  .head_valid    (dut.u_hist.head_valid),
  .head_token    (dut.u_hist.head_token),
  .slot_bank     (dut.u_hist.slot_bank),
  .pop           (dut.u_hist.pop),
  .pop_slot      (dut.u_hist.pop_slot),
  .queue_count   (dut.u_hist.u_rx.count_q),
  .bank_ready    (dut.u_hist.bank_ready),
  .grant_lanes   (dut.u_hist.grant_lanes),
  .credits       ({dut.u_lane3.u_votes.credits, dut.u_lane2.u_votes.credits,
                   dut.u_lane1.u_votes.credits, dut.u_lane0.u_votes.credits}),
  .fit_ready     ({dut.u_lane3.u_map.prep_valid && dut.u_lane3.u_map.prep.kind == ofe_pkg::IN_KIND_FIT && dut.u_lane3.u_map.slot_free,
                   dut.u_lane2.u_map.prep_valid && dut.u_lane2.u_map.prep.kind == ofe_pkg::IN_KIND_FIT && dut.u_lane2.u_map.slot_free,
                   dut.u_lane1.u_map.prep_valid && dut.u_lane1.u_map.prep.kind == ofe_pkg::IN_KIND_FIT && dut.u_lane1.u_map.slot_free,
                   dut.u_lane0.u_map.prep_valid && dut.u_lane0.u_map.prep.kind == ofe_pkg::IN_KIND_FIT && dut.u_lane0.u_map.slot_free}),
  .result_room   ({dut.u_lane3.u_map.result_room, dut.u_lane2.u_map.result_room,
                   dut.u_lane1.u_map.result_room, dut.u_lane0.u_map.result_room}),
  .item_prepared    ({dut.u_lane3.u_map.prep_valid, dut.u_lane2.u_map.prep_valid,
                   dut.u_lane1.u_map.prep_valid, dut.u_lane0.u_map.prep_valid})
);
