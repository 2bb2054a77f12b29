--- a/tb/cartmel_ofe_tb.sv
+++ b/tb/cartmel_ofe_tb.sv
@@ -330,6 +330,7 @@
   ofe_random driver_random;
   ofe_random ready_random;
   ofe_random probe_random;
+  ofe_random polarity_random;
   event_source source;
   string test_name = "workload";
   int unsigned seed = 1;
@@ -355,6 +356,8 @@
   int windows_pushed = 0;
 
   longint items_total = 0;
+  int unsigned words_accepted = 0;
+  int unsigned polarity_accepted [2] = '{0, 0};
   longint first_accept = -1;
   longint drain_start = -1;
   int drains_started = 0;
@@ -391,11 +394,15 @@
   function automatic void accept_word(logic [63:0] word);
     int count;
     model.event_word(word);
+    words_accepted++;
     if (first_accept < 0)
       first_accept = cycle;
     if (word[EV_KIND_LSB +: 2] == EV_KIND_EVENT && word[EV_X_LSB +: 9] <= 319 && word[EV_Y_LSB +: 9] <= 319) begin
-      count = $countones(lane_mask(int'(word[EV_X_LSB +: 9]) >> 1));
-      items_total += count;
+      polarity_accepted[word[EV_POLARITY]]++;
+      if (model.polarity[word[EV_POLARITY]]) begin
+        count = $countones(lane_mask(int'(word[EV_X_LSB +: 9]) >> 1));
+        items_total += count;
+      end
     end
   endfunction
 
@@ -583,6 +590,13 @@
     ev_queue.push_back(event_word(gx, gy, timestamp, stimulus_random));
   endtask
 
+  task automatic push_polar(int gx, int gy, logic [31:0] timestamp, bit polarity);
+    logic [63:0] word;
+    word = event_word(gx, gy, timestamp, stimulus_random);
+    word[EV_POLARITY] = polarity;
+    ev_queue.push_back(word);
+  endtask
+
   task automatic push_window(output int index);
     ev_queue.push_back(window_word());
     index = windows_pushed;
@@ -639,6 +653,19 @@
     end
   endtask
 
+  // Every accepted word is counted in exactly one of EVENTS, DROPPED and WINDOWS
+  task automatic check_word_total();
+    logic [31:0] events;
+    logic [31:0] dropped;
+    logic [31:0] windows;
+    register_access(1'b0, REG_EVENTS, '0, events);
+    register_access(1'b0, REG_DROPPED, '0, dropped);
+    register_access(1'b0, REG_WINDOWS, '0, windows);
+    if (events + dropped + windows !== words_accepted)
+      fail($sformatf("EVENTS %0d, DROPPED %0d and WINDOWS %0d do not add up to the %0d words accepted",
+                     events, dropped, windows, words_accepted));
+  endtask
+
   // Reset, initial clear, configuration and enable
   task automatic status_after_core_reset();
     register_check(REG_STATUS, 1'b0, 1'b1);
@@ -667,18 +694,32 @@
     rst_n = 1'b1;
     reg_rst_n = 1'b1;
     model.reset();
+    words_accepted = 0;
     $display("reset released at cycle %0d", cycle);
     status_after_core_reset();
   endtask
 
   // Stop, wait for everything in flight, and start again with a cleared map
-  task automatic restart(int ts_shift, int stale_age, int outlier_step, int min_neighbours, int speed_shift);
+  task automatic restart(int ts_shift, int stale_age, int outlier_step, int min_neighbours, int speed_shift,
+                         int polarity = -1);
     wait_drained();
     wait_idle();
     register_write(REG_CTRL, 0);
+    if (polarity >= 0)
+      register_write(POLARITY_ADDRESS, polarity);
     configure(ts_shift, stale_age, outlier_step, min_neighbours, speed_shift);
   endtask
 
+  // Stop between windows, write POLARITY and enable again
+  task automatic set_polarity(logic [1:0] value);
+    wait_drained();
+    wait_idle();
+    register_write(REG_CTRL, 0);
+    register_write(POLARITY_ADDRESS, value);
+    register_check(POLARITY_ADDRESS);
+    register_write(REG_CTRL, 1);
+  endtask
+
   task automatic finish_run();
     wait_drained();
     push_window_only();
@@ -686,11 +727,13 @@
     wait_idle();
     register_check(REG_STATUS, 1'b1, 1'b0);
     register_check(REG_CTRL);
+    register_check(POLARITY_ADDRESS);
     register_check(REG_EVENTS);
     register_check(REG_DROPPED);
     register_check(REG_WINDOWS);
-    $display("events %0d, dropped %0d, windows %0d, voting fits %0d, lane items %0d, cycles %0d",
-             model.events, model.dropped, model.windows, model.fits_voted, items_total, cycle);
+    check_word_total();
+    $display("events %0d, dropped %0d (%0d by polarity), windows %0d, voting fits %0d, lane items %0d, cycles %0d",
+             model.events, model.dropped, model.filtered, model.windows, model.fits_voted, items_total, cycle);
     $display("register accesses %0d, slowest reg_ack rise %0d and fall %0d reg_clk cycles",
              register_accesses, slowest_ack_rise, slowest_ack_fall);
     $display("BENCH PASS");
@@ -842,20 +885,23 @@
     $display("directed %s: as expected", label);
   endtask
 
+  // A polarity of -1 is drawn at random
   typedef struct {
     int unsigned timestamp;
     int gx;
     int gy;
+    int polarity;
   } timed_event_t;
 
   timed_event_t schedule[$];
 
-  task automatic plan_event(int gx, int gy, int unsigned timestamp);
+  task automatic plan_event(int gx, int gy, int unsigned timestamp, int polarity = -1);
     int slot;
     timed_event_t item;
     item.timestamp = timestamp;
     item.gx = gx;
     item.gy = gy;
+    item.polarity = polarity;
     slot = schedule.size();
     while (slot > 0 && schedule[slot - 1].timestamp > timestamp)
       slot--;
@@ -863,17 +909,43 @@
   endtask
 
   task automatic push_schedule();
-    foreach (schedule[index])
-      push_event(schedule[index].gx, schedule[index].gy, schedule[index].timestamp);
+    foreach (schedule[index]) begin
+      if (schedule[index].polarity < 0)
+        push_event(schedule[index].gx, schedule[index].gy, schedule[index].timestamp);
+      else
+        push_polar(schedule[index].gx, schedule[index].gy, schedule[index].timestamp, schedule[index].polarity[0]);
+    end
     schedule.delete();
   endtask
 
   // Edge moving east (step ticks a pixel): two columns west of the centre, five rows each
-  task automatic plan_east(int gx, int gy, int unsigned start, int step);
+  task automatic plan_east(int gx, int gy, int unsigned start, int step, int polarity = -1);
+    for (int dy = -2; dy <= 2; dy++) begin
+      plan_event(gx - 2, gy + dy, start, polarity);
+      plan_event(gx - 1, gy + dy, start + step, polarity);
+    end
+  endtask
+
+  // In lane 0 an edge moving east of the kept polarity, with events of the other polarity in the two
+  // columns east of the centre that would turn the fit if they reached the map. In lane 2 the same
+  // edge of the other polarity under a centre of the kept one, and in lane 3 an edge of the kept
+  // polarity under a centre of the other. Only lane 0 votes.
+  task automatic polarity_edges(bit kept, int unsigned start, output int window);
+    plan_east(24, 100, start, 10, kept);
     for (int dy = -2; dy <= 2; dy++) begin
-      plan_event(gx - 2, gy + dy, start);
-      plan_event(gx - 1, gy + dy, start + step);
+      plan_event(25, 100 + dy, start, !kept);
+      plan_event(26, 100 + dy, start, !kept);
     end
+    plan_east(104, 100, start, 10, !kept);
+    plan_east(144, 100, start, 10, kept);
+    push_schedule();
+    push_window_only();
+    plan_event(24, 100, start + 20, kept);
+    plan_event(104, 100, start + 20, kept);
+    plan_event(144, 100, start + 20, !kept);
+    push_schedule();
+    push_window(window);
+    wait_drained();
   endtask
 
   // Edge moving east at 10 ticks a pixel in the column west of the centre, and one older neighbour
@@ -1215,6 +1287,50 @@
     wait_drained();
     expect_votes(window, none, "event held behind a jump of the lane time");
 
+    // Each polarity kept alone, then neither
+    set_polarity(2'b01);
+    polarity_edges(1'b0, 110000, window);
+    cases = '{'{61, 0, 4}};
+    expect_votes(window, cases, "POLARITY 1 with events of both polarities");
+    set_polarity(2'b10);
+    polarity_edges(1'b1, 110100, window);
+    expect_votes(window, cases, "POLARITY 2 with events of both polarities");
+    set_polarity(2'b00);
+    plan_east(24, 100, 110200, 10);
+    push_schedule();
+    push_window_only();
+    push_event(24, 100, 110220);
+    push_window(window);
+    wait_drained();
+    expect_votes(window, none, "POLARITY 0");
+
+    // The first word after ENABLE rises is filtered, and a filtered event reaches lane 2 before its
+    // first kept one. Both maps must still be cleared before the centres.
+    set_polarity(2'b11);
+    plan_east(64, 130, 110300, 10);
+    plan_east(104, 130, 110300, 10);
+    push_schedule();
+    push_window_only();
+    set_polarity(2'b01);
+    push_polar(60, 20, 110315, 1'b1);
+    push_polar(150, 20, 110316, 1'b0);
+    push_polar(100, 20, 110317, 1'b1);
+    push_polar(64, 130, 110320, 1'b0);
+    push_polar(104, 130, 110320, 1'b0);
+    push_window(window);
+    wait_drained();
+    expect_votes(window, none, "filtered first word after ENABLE rises");
+
+    // A filtered event 2^16 + 10 ticks on must not stand in for the lane's last time
+    plan_east(24, 60, 110400, 10, 0);
+    push_schedule();
+    push_window_only();
+    push_polar(30, 20, 110400 + 65536 + 10, 1'b1);
+    push_polar(24, 60, 110400 + 65536 + 20, 1'b0);
+    push_window(window);
+    wait_drained();
+    expect_votes(window, none, "filtered event after a gap of 2^16 ticks");
+
     finish_run();
   endtask
 
@@ -1375,7 +1491,8 @@
     register_check(REG_DROPPED);
     register_check(REG_WINDOWS);
     register_check(REG_ID);
-    register_check(8'h07);
+    register_check(POLARITY_ADDRESS);
+    register_check(8'h08);
     register_check(8'h0f);
     register_check(8'h13);
     register_check(8'h1e);
@@ -1385,11 +1502,17 @@
     // Writes to read-only and unused addresses are ignored, unused field bits read 0
     register_write(REG_ID, 32'h0);
     register_write(REG_EVENTS, 32'h1234);
-    register_write(8'h07, 32'hffff_ffff);
+    register_write(8'h08, 32'hffff_ffff);
     register_write(8'h1f, 32'h5555_5555);
     register_check(REG_ID);
     register_check(REG_EVENTS);
-    register_check(8'h07);
+    register_check(8'h08);
+    register_write(POLARITY_ADDRESS, 32'hffff_fffe);
+    register_check(POLARITY_ADDRESS);
+    register_write(POLARITY_ADDRESS, 32'h7fff_fffd);
+    register_check(POLARITY_ADDRESS);
+    register_write(POLARITY_ADDRESS, 32'hffff_ffff);
+    register_check(POLARITY_ADDRESS);
     register_write(REG_TS_SHIFT, 32'hffff_fff1);
     register_write(REG_STALE_AGE, 32'hffff_8258);
     register_write(REG_OUTLIER_STEP, 32'h7fff_0096);
@@ -1421,6 +1544,12 @@
     register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
     register_write(REG_STATUS, 32'h4);
     register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
+    register_write(POLARITY_ADDRESS, 32'h0, 1'b0);
+    register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
+    register_check(POLARITY_ADDRESS);
+    register_write(REG_STATUS, 32'h4);
+    register_write(8'h08, 32'h3, 1'b0);
+    register_check(REG_STATUS, 1'b0, 1'b0, 32'hffff_fffe);
     stream(500);
 
     // Drain held with events queued, then ENABLE = 0 and a configuration write that must not land
@@ -1451,6 +1580,10 @@
     register_check(REG_STATUS, 1'b0, 1'b0);
     register_check(REG_STALE_AGE);
     register_check(REG_CTRL);
+    register_write(REG_STATUS, 32'h4);
+    register_write(POLARITY_ADDRESS, 32'h1, 1'b0);
+    register_check(REG_STATUS, 1'b0, 1'b0);
+    register_check(POLARITY_ADDRESS);
     hist_hold_low = 1'b0;
     while (model.expected.size() != 0)
       @(posedge clk);
@@ -1478,6 +1611,10 @@
     register_write(REG_SPEED_SHIFT, 3, 1'b0);
     register_check(REG_STATUS, 1'b0, 1'b0);
     register_check(REG_SPEED_SHIFT);
+    register_write(REG_STATUS, 32'h4);
+    register_write(POLARITY_ADDRESS, 32'h2, 1'b0);
+    register_check(REG_STATUS, 1'b0, 1'b0);
+    register_check(POLARITY_ADDRESS);
     hist_hold_low = 1'b0;
     while (model.expected.size() != 0)
       @(posedge clk);
@@ -1507,15 +1644,76 @@
     stream(1500);
     restart(0, 1000, 200, 25, 8);
     stream(300);
+
+    // Every POLARITY value on traffic of both polarities
+    $display("config: polarity sweep");
+    restart(0, 1000, 200, 3, 8);
+    window_every = 400;
+    gap_per_mille = 2;
+    polarity_phase(2'b01, 1200);
+    polarity_phase(2'b10, 1200);
+    polarity_phase(2'b00, 800);
+    polarity_phase(2'b11, 800);
+    gap_per_mille = 0;
     finish_run();
   endtask
 
+  // Several windows at one POLARITY value, written between windows, with the counters checked after
+  task automatic polarity_phase(logic [1:0] value, int count);
+    int unsigned accepted_start [2];
+    int unsigned filtered_start;
+    int unsigned voted_start;
+    int unsigned windows_start;
+    int unsigned accepted [2];
+    int unsigned expected_filtered;
+
+    // Run the traffic
+    set_polarity(value);
+    accepted_start = polarity_accepted;
+    filtered_start = model.filtered;
+    voted_start = model.fits_voted;
+    windows_start = model.windows;
+    until_window = window_every;
+    stream(count);
+    push_window_only();
+    wait_drained();
+    wait_idle();
+
+    // Compare the counters
+    register_check(REG_EVENTS);
+    register_check(REG_DROPPED);
+    register_check(REG_WINDOWS);
+    check_word_total();
+
+    // See that the phase had both polarities, filtered what it should and voted
+    for (int polarity = 0; polarity < 2; polarity++)
+      accepted[polarity] = polarity_accepted[polarity] - accepted_start[polarity];
+    expected_filtered = (value[0] ? 0 : accepted[0]) + (value[1] ? 0 : accepted[1]);
+    $display("polarity %0d: %0d and %0d events of polarity 0 and 1, %0d filtered, %0d voting fits, %0d windows",
+             value, accepted[0], accepted[1], model.filtered - filtered_start, model.fits_voted - voted_start,
+             model.windows - windows_start);
+    if (accepted[0] == 0 || accepted[1] == 0)
+      fail($sformatf("polarity %0d: the traffic lacked a polarity", value));
+    if (model.filtered - filtered_start != expected_filtered)
+      fail($sformatf("polarity %0d: the model filtered %0d events, expected %0d", value,
+                     model.filtered - filtered_start, expected_filtered));
+    if ((model.fits_voted != voted_start) != (value != 2'b00))
+      fail($sformatf("polarity %0d: %0d voting fits", value, model.fits_voted - voted_start));
+    if (model.windows - windows_start < 3)
+      fail($sformatf("polarity %0d: only %0d windows", value, model.windows - windows_start));
+  endtask
+
   // Core reset in mid-traffic, with a register access in flight and an event offered at once.
   // With in_drain clear the reset lands while the lanes are busy, not while a drain holds them.
   // With hold_ready set the receiver is not ready across the reset, and must not see the old head word.
+  // The access in flight is carried out on the state after the reset, so a write of POLARITY is
+  // refused there because IDLE is 0. POLARITY is written with polarity_after before ENABLE is set again.
   task automatic core_reset_in_traffic(int hold, bit in_drain = 1'b1, bit scan_mode = 1'b0,
-                                       bit hold_ready = 1'b0, bit word_held = 1'b0);
+                                       bit hold_ready = 1'b0, bit word_held = 1'b0,
+                                       logic [7:0] pending_address = REG_ID, bit pending_write = 1'b0,
+                                       logic [1:0] polarity_after = 2'b11);
     int waited;
+    logic [31:0] expected;
 
     register_write(REG_STALE_AGE, 500, 1'b0);
     waited = 0;
@@ -1524,8 +1722,9 @@
       waited++;
     end
     @(negedge reg_clk);
-    reg_we = 1'b0;
-    reg_addr = REG_ID;
+    reg_we = pending_write;
+    reg_addr = pending_address;
+    reg_wdata = '0;
     reg_req = 1'b1;
     hist_ready_percent = 100;
     hist_hold_low = hold_ready || word_held;
@@ -1549,6 +1748,7 @@
     port_closed = 1'b1;
     test_mode = scan_mode;
     model.reset();
+    words_accepted = 0;
     rx_index = 0;
     $display("core reset asserted at cycle %0d with %0d words queued%s%s", cycle, ev_queue.size(),
              scan_mode ? string'(", test_mode high") : string'(""),
@@ -1566,8 +1766,13 @@
       if (waited > REG_TIMEOUT)
         fail("no reg_ack for the access across the core reset");
     end while (reg_ack !== 1'b1);
-    if (reg_rdata !== BLOCK_ID)
-      fail($sformatf("ID read across the core reset gave %h", reg_rdata));
+    if (pending_write) begin
+      model.register_write(pending_address, '0, 1'b0);
+    end else begin
+      expected = model.register_read(pending_address, 1'b0, 1'b1);
+      if (reg_rdata !== expected)
+        fail($sformatf("read of 0x%02h across the core reset gave %h, expected %h", pending_address, reg_rdata, expected));
+    end
     reg_req = 1'b0;
     do
       @(negedge reg_clk);
@@ -1576,6 +1781,8 @@
     status_after_core_reset();
     register_check(REG_STALE_AGE);
     register_check(REG_EVENTS);
+    register_check(POLARITY_ADDRESS);
+    register_write(POLARITY_ADDRESS, polarity_after);
     configure(0, 900, 200, 3, 8);
     hist_ready_percent = 70;
   endtask
@@ -1605,6 +1812,7 @@
       rst_n = 1'b0;
       port_closed = 1'b1;
       model.reset();
+      words_accepted = 0;
       rx_index = 0;
       repeat (3)
         @(posedge clk);
@@ -1633,12 +1841,14 @@
     while (reg_ack !== 1'b0);
     status_after_core_reset();
     register_check(REG_EVENTS);
+    register_check(POLARITY_ADDRESS);
     configure(0, 900, 200, 3, 8);
   endtask
 
   // Register port reset in mid-traffic: an access abandoned, another in the first cycle after
-  task automatic register_reset_in_traffic(int hold);
+  task automatic register_reset_in_traffic(int hold, logic [7:0] address = REG_ID);
     int waited;
+    logic [31:0] expected;
     @(negedge reg_clk);
     reg_we = 1'b0;
     reg_addr = REG_CTRL;
@@ -1654,7 +1864,7 @@
       @(posedge reg_clk);
     @(negedge reg_clk);
     reg_rst_n = 1'b1;
-    reg_addr = REG_ID;
+    reg_addr = address;
     reg_req = 1'b1;
     waited = 0;
     do begin
@@ -1663,8 +1873,9 @@
       if (waited > REG_TIMEOUT)
         fail("no reg_ack for the access after the register port reset");
     end while (reg_ack !== 1'b1);
-    if (reg_rdata !== BLOCK_ID)
-      fail($sformatf("ID read right after the register port reset gave %h", reg_rdata));
+    expected = model.register_read(address, 1'b0, 1'b0);
+    if (reg_rdata !== expected)
+      fail($sformatf("read of 0x%02h right after the register port reset gave %h, expected %h", address, reg_rdata, expected));
     reg_req = 1'b0;
     do
       @(negedge reg_clk);
@@ -1676,6 +1887,7 @@
 
   task automatic run_resets();
     bring_up();
+    register_write(POLARITY_ADDRESS, 2'b10);
     configure(0, 900, 200, 3, 8);
     source = texture_source::new(stimulus_random, 3, 8, 1'b0);
     window_every = 500;
@@ -1689,22 +1901,28 @@
         register_reset_in_traffic(4);
         repeat (1500)
           @(posedge clk);
-        core_reset_in_traffic(20, 1'b1, 1'b0, 1'b1);
+        core_reset_in_traffic(20, 1'b1, 1'b0, 1'b1, .polarity_after(2'b01));
         repeat (2000)
           @(posedge clk);
         register_reset_in_traffic(1);
         repeat (700)
           @(posedge clk);
-        core_reset_in_traffic(3);
+        core_reset_in_traffic(3, .polarity_after(2'b10));
         repeat (1000)
           @(posedge clk);
-        register_reset_in_traffic(9);
+        register_reset_in_traffic(9, POLARITY_ADDRESS);
+        repeat (800)
+          @(posedge clk);
+        core_reset_in_traffic(1, 1'b1, 1'b0, 1'b0, 1'b1, .polarity_after(2'b01));
         repeat (800)
           @(posedge clk);
-        core_reset_in_traffic(1, 1'b1, 1'b0, 1'b0, 1'b1);
+        core_reset_in_traffic(4, 1'b0, 1'b1, .polarity_after(2'b10));
         repeat (800)
           @(posedge clk);
-        core_reset_in_traffic(4, 1'b0, 1'b1);
+        core_reset_in_traffic(2, 1'b0, .pending_address(POLARITY_ADDRESS), .polarity_after(2'b01));
+        repeat (800)
+          @(posedge clk);
+        core_reset_in_traffic(6, .pending_address(POLARITY_ADDRESS), .pending_write(1'b1), .polarity_after(2'b10));
         repeat (800)
           @(posedge clk);
         acknowledged_read_across_resets();
@@ -1756,11 +1974,13 @@
 
   task automatic run_random();
     int phases;
+    int polarity;
     bring_up();
     configure(0, 1000, 200, 3, 8);
     source = texture_source::new(stimulus_random, stimulus_random.range(1, 4), stimulus_random.range(5, 10),
                                  stimulus_random.chance(40));
     phases = 5;
+    polarity = 3;
     for (int phase = 0; phase < phases; phase++) begin
       source.balanced = stimulus_random.chance(50);
       window_every = stimulus_random.range(200, 1500);
@@ -1771,12 +1991,16 @@
       step_max = step_min + stimulus_random.range(0, 12);
       ev_idle_percent = stimulus_random.chance(50) ? 0 : stimulus_random.range(5, 60);
       hist_ready_percent = stimulus_random.chance(50) ? 100 : stimulus_random.range(20, 95);
-      $display("random phase %0d: windows every %0d, junk %0d%%, gaps %0d per mille, steps %0d to %0d",
-               phase, window_every, junk_percent, gap_per_mille, step_min, step_max);
+      $display("random phase %0d: polarity %0d, windows every %0d, junk %0d%%, gaps %0d per mille, steps %0d to %0d",
+               phase, polarity, window_every, junk_percent, gap_per_mille, step_min, step_max);
       stream(stimulus_random.range(1500, 3000));
-      if (phase < phases - 1 && stimulus_random.chance(70))
+
+      // Draw POLARITY apart from the stream, so that the stream stays that of release 1.2
+      if (phase < phases - 1 && stimulus_random.chance(70)) begin
+        polarity = polarity_random.chance(50) ? 3 : polarity_random.range(0, 2);
         restart(stimulus_random.range(0, 3), stimulus_random.range(50, 4000), stimulus_random.range(10, 600),
-                stimulus_random.range(1, 8), stimulus_random.range(4, 12));
+                stimulus_random.range(1, 8), stimulus_random.range(4, 12), polarity);
+      end
     end
     ev_idle_percent = 0;
     hist_ready_percent = 100;
@@ -1790,6 +2014,7 @@
     driver_random = new(seed * 7 + 2);
     ready_random = new(seed * 7 + 3);
     probe_random = new(seed * 7 + 4);
+    polarity_random = new(seed * 7 + 5);
     model = new();
     $display("test %s, seed %0d", test_name, seed);
     case (test_name)
