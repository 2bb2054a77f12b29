--- a/model/ofe_model_pkg.sv
+++ b/model/ofe_model_pkg.sv
@@ -4,6 +4,11 @@
 
   import ofe_pkg::*;
 
+  // Written out here rather than taken from ofe_pkg, so that the model also runs against the
+  // release 1.2 RTL, where 0x07 is an unused address
+  localparam logic [7:0] POLARITY_ADDRESS = 8'h07;
+  localparam logic [1:0] POLARITY_RESET = 2'b11;
+
   typedef struct {
     bit vote;
     int neighbours;
@@ -27,6 +32,7 @@
     int unsigned outlier_step;
     int unsigned min_neighbours;
     int unsigned speed_shift;
+    logic [1:0] polarity;
     bit enable;
     bit cfg_rejected;
 
@@ -35,6 +41,7 @@
     int unsigned dropped;
     int unsigned windows;
     int unsigned fits_voted;
+    int unsigned filtered;
 
     // Converted event times by [gy][gx], 0 when nothing was written since the last clear
     int unsigned time_map [GRID_SIZE][GRID_SIZE];
@@ -68,12 +75,14 @@
       outlier_step = RESET_OUTLIER_STEP;
       min_neighbours = RESET_MIN_NEIGHBOURS;
       speed_shift = RESET_SPEED_SHIFT;
+      polarity = POLARITY_RESET;
       enable = 0;
       cfg_rejected = 0;
       events = 0;
       dropped = 0;
       windows = 0;
       fits_voted = 0;
+      filtered = 0;
       clear_map();
       clear_counts();
       expected.delete();
@@ -211,6 +220,9 @@
       if (kind == EV_KIND_EVENT) begin
         if (x > 319 || y > 319) begin
           dropped++;
+        end else if (!polarity[word[EV_POLARITY]]) begin
+          dropped++;
+          filtered++;
         end else begin
           events++;
           take_event(x >> 1, y >> 1, convert_time(word[EV_TIME_LSB +: 32]));
@@ -226,7 +238,7 @@
     // Register write; idle is the state of STATUS.IDLE when the write lands
     function void register_write(logic [7:0] address, logic [31:0] data, bit idle);
       bit configuration;
-      configuration = address >= REG_TS_SHIFT && address <= REG_SPEED_SHIFT;
+      configuration = address >= REG_TS_SHIFT && address <= POLARITY_ADDRESS;
       if (configuration && (enable || !idle)) begin
         cfg_rejected = 1;
         return;
@@ -246,6 +258,7 @@
         REG_OUTLIER_STEP: outlier_step = data[14:0];
         REG_MIN_NEIGHBOURS: min_neighbours = data[4:0];
         REG_SPEED_SHIFT: speed_shift = data[3:0];
+        POLARITY_ADDRESS: polarity = data[1:0];
         default: ;
       endcase
     endfunction
@@ -259,6 +272,7 @@
         REG_OUTLIER_STEP: return outlier_step;
         REG_MIN_NEIGHBOURS: return min_neighbours;
         REG_SPEED_SHIFT: return speed_shift;
+        POLARITY_ADDRESS: return {30'd0, polarity};
         REG_EVENTS: return events;
         REG_DROPPED: return dropped;
         REG_WINDOWS: return windows;
