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
 
@@ -496,44 +503,79 @@
   // Register port master
   // Drive and sample on the falling edge of reg_clk. Inputs changed at the rising edge from a task
   // race the port's registers, and a netlist can then see a new request with an old address.
+  // One process serves the accesses of every task. A task is compiled into each place that calls it,
+  // and with the handshake in every copy the bench took more than twice as long to compile.
+  typedef struct {
+    bit write;
+    logic [7:0] address;
+    logic [31:0] data;
+  } register_request_t;
+
+  register_request_t register_requests[$];
+  logic [31:0] register_replies[$];
+  event register_requested;
+  event register_replied;
+
   task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data);
+    register_requests.push_back('{write, address, data});
+    -> register_requested;
+    while (register_replies.size() == 0)
+      @(register_replied);
+    read_data = register_replies.pop_front();
+  endtask
+
+  initial begin
+    register_request_t request;
+    logic [31:0] read_data;
     int waited;
-    @(negedge reg_clk);
-    reg_we = write;
-    reg_addr = address;
-    reg_wdata = data;
-    reg_req = 1'b1;
-    waited = 0;
-    do begin
-      @(negedge reg_clk);
-      waited++;
-      if (waited > REG_ACK_CYCLES)
-        fail($sformatf("no reg_ack within %0d reg_clk cycles for address 0x%02h", REG_ACK_CYCLES, address));
-    end while (reg_ack !== 1'b1);
-    read_data = reg_rdata;
-    register_accesses++;
-    if (waited > slowest_ack_rise)
-      slowest_ack_rise = waited;
+    forever begin
+      while (register_requests.size() == 0)
+        @(register_requested);
+      request = register_requests[0];
 
-    // Hold the request a little longer: the acknowledge and the read data must stay
-    repeat (2) begin
+      // Raise the request and wait for the acknowledge
       @(negedge reg_clk);
-      if (reg_ack !== 1'b1 || reg_rdata !== read_data)
-        fail($sformatf("reg_ack or reg_rdata changed while reg_req was high, address 0x%02h", address));
+      reg_we = request.write;
+      reg_addr = request.address;
+      reg_wdata = request.data;
+      reg_req = 1'b1;
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+        if (waited > REG_ACK_CYCLES)
+          fail($sformatf("no reg_ack within %0d reg_clk cycles for address 0x%02h", REG_ACK_CYCLES, request.address));
+      end while (reg_ack !== 1'b1);
+      read_data = reg_rdata;
+      register_accesses++;
+      if (waited > slowest_ack_rise)
+        slowest_ack_rise = waited;
+
+      // Hold the request a little longer: the acknowledge and the read data must stay
+      repeat (2) begin
+        @(negedge reg_clk);
+        if (reg_ack !== 1'b1 || reg_rdata !== read_data)
+          fail($sformatf("reg_ack or reg_rdata changed while reg_req was high, address 0x%02h", request.address));
+      end
+      reg_req = 1'b0;
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+        if (waited > REG_ACK_CYCLES)
+          fail($sformatf("reg_ack still high %0d reg_clk cycles after the request fell, address 0x%02h",
+                         REG_ACK_CYCLES, request.address));
+      end while (reg_ack !== 1'b0);
+      if (waited > slowest_ack_fall)
+        slowest_ack_fall = waited;
+
+      // Hand the result back
+      void'(register_requests.pop_front());
+      register_replies.push_back(read_data);
+      -> register_replied;
     end
-    reg_req = 1'b0;
-    waited = 0;
-    do begin
-      @(negedge reg_clk);
-      waited++;
-      if (waited > REG_ACK_CYCLES)
-        fail($sformatf("reg_ack still high %0d reg_clk cycles after the request fell, address 0x%02h",
-                       REG_ACK_CYCLES, address));
-    end while (reg_ack !== 1'b0);
-    if (waited > slowest_ack_fall)
-      slowest_ack_fall = waited;
-  endtask
+  end
 
   // The bench states whether STATUS.IDLE is 1 when the write lands
   // The port may open as soon as ENABLE is written 1, and must be shut once a write of 0 is acknowledged
@@ -583,6 +625,13 @@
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
@@ -639,6 +688,26 @@
     end
   endtask
 
+  // Compare POLARITY and the counters with the model. Every accepted word is counted in exactly one of
+  // EVENTS, DROPPED and WINDOWS.
+  task automatic check_counters();
+    logic [7:0] addresses [4] = '{POLARITY_ADDRESS, REG_EVENTS, REG_DROPPED, REG_WINDOWS};
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] total;
+    total = 0;
+    foreach (addresses[index]) begin
+      register_access(1'b0, addresses[index], '0, value);
+      expected = model.register_read(addresses[index], 1'b1, 1'b0);
+      if (value !== expected)
+        fail($sformatf("register 0x%02h: expected %h, got %h", addresses[index], expected, value));
+      if (index > 0)
+        total += value;
+    end
+    if (total !== words_accepted)
+      fail($sformatf("EVENTS, DROPPED and WINDOWS add up to %0d, not to the %0d words accepted", total, words_accepted));
+  endtask
+
   // Reset, initial clear, configuration and enable
   task automatic status_after_core_reset();
     register_check(REG_STATUS, 1'b0, 1'b1);
@@ -667,6 +736,7 @@
     rst_n = 1'b1;
     reg_rst_n = 1'b1;
     model.reset();
+    words_accepted = 0;
     $display("reset released at cycle %0d", cycle);
     status_after_core_reset();
   endtask
@@ -679,6 +749,16 @@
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
@@ -689,8 +769,9 @@
     register_check(REG_EVENTS);
     register_check(REG_DROPPED);
     register_check(REG_WINDOWS);
-    $display("events %0d, dropped %0d, windows %0d, voting fits %0d, lane items %0d, cycles %0d",
-             model.events, model.dropped, model.windows, model.fits_voted, items_total, cycle);
+    check_counters();
+    $display("events %0d, dropped %0d (%0d by polarity), windows %0d, voting fits %0d, lane items %0d, cycles %0d",
+             model.events, model.dropped, model.filtered, model.windows, model.fits_voted, items_total, cycle);
     $display("register accesses %0d, slowest reg_ack rise %0d and fall %0d reg_clk cycles",
              register_accesses, slowest_ack_rise, slowest_ack_fall);
     $display("BENCH PASS");
@@ -842,20 +923,23 @@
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
@@ -863,19 +947,45 @@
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
     for (int dy = -2; dy <= 2; dy++) begin
-      plan_event(gx - 2, gy + dy, start);
-      plan_event(gx - 1, gy + dy, start + step);
+      plan_event(gx - 2, gy + dy, start, polarity);
+      plan_event(gx - 1, gy + dy, start + step, polarity);
     end
   endtask
 
+  // In lane 0 an edge moving east of the kept polarity, with events of the other polarity in the two
+  // columns east of the centre that would turn the fit if they reached the map. In lane 2 the same
+  // edge of the other polarity under a centre of the kept one, and in lane 3 an edge of the kept
+  // polarity under a centre of the other. Only lane 0 votes.
+  task automatic polarity_edges(bit kept, int unsigned start, output int window);
+    plan_east(24, 100, start, 10, kept);
+    for (int dy = -2; dy <= 2; dy++) begin
+      plan_event(25, 100 + dy, start, !kept);
+      plan_event(26, 100 + dy, start, !kept);
+    end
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
+  endtask
+
   // Edge moving east at 10 ticks a pixel in the column west of the centre, and one older neighbour
   task automatic plan_beside(int gx, int gy, int unsigned time_stamp, int dx, int dy, int age);
     for (int row = -2; row <= 2; row++)
@@ -962,6 +1072,7 @@
     int unsigned wrap_time;
     int unsigned revisit_time;
     int unsigned held_base;
+    logic [1:0] polarity_values [3] = '{2'b10, 2'b00, 2'b01};
 
     keep_words = 1'b1;
     bring_up();
@@ -1215,6 +1326,41 @@
     wait_drained();
     expect_votes(window, none, "event held behind a jump of the lane time");
 
+    // Polarity 1 alone, neither, then polarity 0 alone
+    cases = '{'{61, 0, 4}};
+    foreach (polarity_values[index]) begin
+      set_polarity(polarity_values[index]);
+      polarity_edges(!polarity_values[index][0], 110000 + 100 * index, window);
+      expect_votes(window, polarity_values[index] == 2'b00 ? none : cases,
+                   $sformatf("POLARITY %0d with events of both polarities", polarity_values[index]));
+    end
+
+    // The first word after ENABLE rises is filtered, and a filtered event reaches lane 2 before its
+    // first kept one. Both maps must still be cleared before the centres.
+    plan_east(64, 130, 110300, 10, 0);
+    plan_east(104, 130, 110300, 10, 0);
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
 
@@ -1358,6 +1504,9 @@
   endtask
 
   task automatic run_config();
+    logic [31:0] polarity_writes [3] = '{32'hffff_fffe, 32'h7fff_fffd, 32'hffff_ffff};
+    logic [1:0] polarity_values [4] = '{2'b01, 2'b10, 2'b00, 2'b11};
+    int polarity_counts [4] = '{1200, 1200, 800, 800};
     bring_up();
 
     // Events offered from here on must wait for the first write of ENABLE = 1
@@ -1375,7 +1524,8 @@
     register_check(REG_DROPPED);
     register_check(REG_WINDOWS);
     register_check(REG_ID);
-    register_check(8'h07);
+    register_check(POLARITY_ADDRESS);
+    register_check(8'h08);
     register_check(8'h0f);
     register_check(8'h13);
     register_check(8'h1e);
@@ -1385,11 +1535,15 @@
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
+    foreach (polarity_writes[index]) begin
+      register_write(POLARITY_ADDRESS, polarity_writes[index]);
+      register_check(POLARITY_ADDRESS);
+    end
     register_write(REG_TS_SHIFT, 32'hffff_fff1);
     register_write(REG_STALE_AGE, 32'hffff_8258);
     register_write(REG_OUTLIER_STEP, 32'h7fff_0096);
@@ -1421,6 +1575,12 @@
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
@@ -1451,6 +1611,10 @@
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
@@ -1478,6 +1642,10 @@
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
@@ -1507,15 +1675,70 @@
     stream(1500);
     restart(0, 1000, 200, 25, 8);
     stream(300);
+
+    // Every POLARITY value on traffic of both polarities
+    $display("config: polarity sweep");
+    restart(0, 1000, 200, 3, 8);
+    window_every = 400;
+    gap_per_mille = 2;
+    foreach (polarity_values[index])
+      polarity_phase(polarity_values[index], polarity_counts[index]);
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
+    check_counters();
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
@@ -1524,8 +1747,9 @@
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
@@ -1549,6 +1773,7 @@
     port_closed = 1'b1;
     test_mode = scan_mode;
     model.reset();
+    words_accepted = 0;
     rx_index = 0;
     $display("core reset asserted at cycle %0d with %0d words queued%s%s", cycle, ev_queue.size(),
              scan_mode ? string'(", test_mode high") : string'(""),
@@ -1566,8 +1791,13 @@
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
@@ -1576,6 +1806,8 @@
     status_after_core_reset();
     register_check(REG_STALE_AGE);
     register_check(REG_EVENTS);
+    register_check(POLARITY_ADDRESS);
+    register_write(POLARITY_ADDRESS, polarity_after);
     configure(0, 900, 200, 3, 8);
     hist_ready_percent = 70;
   endtask
@@ -1605,6 +1837,7 @@
       rst_n = 1'b0;
       port_closed = 1'b1;
       model.reset();
+      words_accepted = 0;
       rx_index = 0;
       repeat (3)
         @(posedge clk);
@@ -1633,12 +1866,14 @@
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
@@ -1654,7 +1889,7 @@
       @(posedge reg_clk);
     @(negedge reg_clk);
     reg_rst_n = 1'b1;
-    reg_addr = REG_ID;
+    reg_addr = address;
     reg_req = 1'b1;
     waited = 0;
     do begin
@@ -1663,8 +1898,9 @@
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
@@ -1676,6 +1912,7 @@
 
   task automatic run_resets();
     bring_up();
+    register_write(POLARITY_ADDRESS, 2'b10);
     configure(0, 900, 200, 3, 8);
     source = texture_source::new(stimulus_random, 3, 8, 1'b0);
     window_every = 500;
@@ -1689,24 +1926,30 @@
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
         repeat (800)
           @(posedge clk);
-        core_reset_in_traffic(1, 1'b1, 1'b0, 1'b0, 1'b1);
+        core_reset_in_traffic(1, 1'b1, 1'b0, 1'b0, 1'b1, .polarity_after(2'b01));
         repeat (800)
           @(posedge clk);
-        core_reset_in_traffic(4, 1'b0, 1'b1);
+        core_reset_in_traffic(4, 1'b0, 1'b1, .polarity_after(2'b10));
         repeat (800)
           @(posedge clk);
+        for (int pending_write = 0; pending_write < 2; pending_write++) begin
+          core_reset_in_traffic(2 + 4 * pending_write, pending_write == 1, .pending_address(POLARITY_ADDRESS),
+                                .pending_write(pending_write == 1), .polarity_after(pending_write == 1 ? 2'b10 : 2'b01));
+          repeat (800)
+            @(posedge clk);
+        end
         acknowledged_read_across_resets();
       end
     join
@@ -1756,11 +1999,13 @@
 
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
@@ -1771,12 +2016,17 @@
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
+        set_polarity(polarity);
         restart(stimulus_random.range(0, 3), stimulus_random.range(50, 4000), stimulus_random.range(10, 600),
                 stimulus_random.range(1, 8), stimulus_random.range(4, 12));
+      end
     end
     ev_idle_percent = 0;
     hist_ready_percent = 100;
@@ -1790,6 +2040,7 @@
     driver_random = new(seed * 7 + 2);
     ready_random = new(seed * 7 + 3);
     probe_random = new(seed * 7 + 4);
+    polarity_random = new(seed * 7 + 5);
     model = new();
     $display("test %s, seed %0d", test_name, seed);
     case (test_name)
