--- a/rtl/cartmel_ofe.sv
+++ b/rtl/cartmel_ofe.sv
@@ -76,6 +76,7 @@
   logic [STALE_BITS-1:0]              cfg_outlier_step;
   logic [CFG_MIN_NEIGHBOURS_BITS-1:0] cfg_min_neighbours;
   logic [CFG_SPEED_SHIFT_BITS-1:0]    cfg_speed_shift;
+  logic [1:0]                         cfg_polarity;
 
   // Histogram
   logic                              hist_out_valid;
@@ -137,6 +138,7 @@
     .port_open       (port_open),
     .enable          (enable),
     .ts_shift        (cfg_ts_shift),
+    .polarity        (cfg_polarity),
     .lane_valid      (router_valid),
     .lane_data       (router_data),
     .lane_credit     (router_credit),
@@ -416,7 +418,8 @@
     .cfg_stale_age      (cfg_stale_age),
     .cfg_outlier_step   (cfg_outlier_step),
     .cfg_min_neighbours (cfg_min_neighbours),
-    .cfg_speed_shift    (cfg_speed_shift)
+    .cfg_speed_shift    (cfg_speed_shift),
+    .cfg_polarity       (cfg_polarity)
   );
 
   // Scan chains are stitched in the layout flow
--- a/rtl/ev_router.sv
+++ b/rtl/ev_router.sv
@@ -11,6 +11,7 @@
   input  logic                             port_open,
   input  logic                             enable,
   input  logic [CFG_TS_SHIFT_BITS-1:0]     ts_shift,
+  input  logic [1:0]                       polarity,
   output logic [LANES-1:0]                 lane_valid,
   output logic [LANES-1:0][IN_WIDTH-1:0]   lane_data,
   input  logic [LANES-1:0]                 lane_credit,
@@ -36,6 +37,7 @@
   logic [1:0]                  skid_count_q;
   logic [1:0]                  skid_count_next;
   logic                        push_in;
+  logic [1:0]                  push_kind;
   logic                        pop_skid;
 
   // Map-clear after an enable rise
@@ -114,9 +116,20 @@
     end
   end
 
+  // Store an event of a polarity that is not processed as a reserved kind, so that it is dropped.
+  // POLARITY is written only while stopped and idle, and no access can follow the one that cleared
+  // ENABLE before a word still taken then has reached the skid buffer, so every word sees the value
+  // that a read returns.
+  always_comb begin
+    push_kind = ev_data[EV_KIND_LSB +: 2];
+    if (push_kind == EV_KIND_EVENT && !polarity[ev_data[EV_POLARITY]]) begin
+      push_kind = EV_KIND_FILTERED;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (push_in) begin
-      skid_data_q[skid_write_q] <= {ev_data[EV_KIND_LSB +: 2], ev_data[EV_Y_LSB +: 9], ev_data[EV_X_LSB +: 9],
+      skid_data_q[skid_write_q] <= {push_kind, ev_data[EV_Y_LSB +: 9], ev_data[EV_X_LSB +: 9],
                                     ev_data[EV_TIME_LSB +: 32]};
       skid_fresh_q[skid_write_q] <= fresh_pending_q;
     end
--- a/rtl/ofe_pkg.sv
+++ b/rtl/ofe_pkg.sv
@@ -27,6 +27,7 @@
   localparam int EV_KIND_LSB = 62;
   localparam logic [1:0] EV_KIND_EVENT = 2'd0;
   localparam logic [1:0] EV_KIND_WINDOW_END = 2'd1;
+  localparam logic [1:0] EV_KIND_FILTERED = 2'd2;
 
   // Router to lane link word
   localparam int IN_WIDTH = 40;
@@ -89,6 +90,7 @@
   localparam logic [14:0] RESET_OUTLIER_STEP = 15'd200;
   localparam logic [4:0] RESET_MIN_NEIGHBOURS = 5'd3;
   localparam logic [3:0] RESET_SPEED_SHIFT = 4'd8;
+  localparam logic [1:0] RESET_POLARITY = 2'b11;
 
   // Direction sector thresholds: round(4096 * tan(11.25 + 22.5 k degrees))
   localparam int TAN_SCALE_BITS = 12;
@@ -105,6 +107,7 @@
   localparam logic [7:0] REG_OUTLIER_STEP = 8'h04;
   localparam logic [7:0] REG_MIN_NEIGHBOURS = 8'h05;
   localparam logic [7:0] REG_SPEED_SHIFT = 8'h06;
+  localparam logic [7:0] REG_POLARITY = 8'h07;
   localparam logic [7:0] REG_EVENTS = 8'h10;
   localparam logic [7:0] REG_DROPPED = 8'h11;
   localparam logic [7:0] REG_WINDOWS = 8'h12;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -26,7 +26,8 @@
   output logic [STALE_BITS-1:0]              cfg_stale_age,
   output logic [STALE_BITS-1:0]              cfg_outlier_step,
   output logic [CFG_MIN_NEIGHBOURS_BITS-1:0] cfg_min_neighbours,
-  output logic [CFG_SPEED_SHIFT_BITS-1:0]    cfg_speed_shift
+  output logic [CFG_SPEED_SHIFT_BITS-1:0]    cfg_speed_shift,
+  output logic [1:0]                         cfg_polarity
 );
 
   // Cycles that every idle input must hold before STATUS.IDLE rises. It covers
@@ -97,6 +98,7 @@
       REG_OUTLIER_STEP:   read_value = 32'(cfg_outlier_step);
       REG_MIN_NEIGHBOURS: read_value = 32'(cfg_min_neighbours);
       REG_SPEED_SHIFT:    read_value = 32'(cfg_speed_shift);
+      REG_POLARITY:       read_value = 32'(cfg_polarity);
       REG_EVENTS:         read_value = events_q;
       REG_DROPPED:        read_value = dropped_q;
       REG_WINDOWS:        read_value = windows_q;
@@ -122,7 +124,7 @@
     end
   end
 
-  assign config_address = req_addr >= REG_TS_SHIFT && req_addr <= REG_SPEED_SHIFT;
+  assign config_address = req_addr >= REG_TS_SHIFT && req_addr <= REG_POLARITY;
   assign config_allowed = !enable_q && idle_q;
 
   always_ff @(posedge clk) begin
@@ -143,6 +145,7 @@
       cfg_outlier_step <= RESET_OUTLIER_STEP;
       cfg_min_neighbours <= RESET_MIN_NEIGHBOURS;
       cfg_speed_shift <= RESET_SPEED_SHIFT;
+      cfg_polarity <= RESET_POLARITY;
     end else if (write && config_allowed) begin
       case (req_addr)
         REG_TS_SHIFT:       cfg_ts_shift <= req_wdata[CFG_TS_SHIFT_BITS-1:0];
@@ -150,6 +153,7 @@
         REG_OUTLIER_STEP:   cfg_outlier_step <= req_wdata[STALE_BITS-1:0];
         REG_MIN_NEIGHBOURS: cfg_min_neighbours <= req_wdata[CFG_MIN_NEIGHBOURS_BITS-1:0];
         REG_SPEED_SHIFT:    cfg_speed_shift <= req_wdata[CFG_SPEED_SHIFT_BITS-1:0];
+        REG_POLARITY:       cfg_polarity <= req_wdata[1:0];
         default:            ;
       endcase
     end
