diff -ruN a/model/tip_model_pkg.sv b/model/tip_model_pkg.sv
--- a/model/tip_model_pkg.sv
+++ b/model/tip_model_pkg.sv
@@ -18,7 +18,8 @@
     bit framing;
     bit gap;
     bit drop;
-    int peak;                           // 15 when the frame doesn't update
+    bit monitor;                        // a monitor frame: peak found, shift kept
+    int peak;                           // 15 unless the frame updates or is a monitor frame
     int shift_x;                        // shift the frame used
     int shift_y;
     int next_shift_x;                   // shift after the frame's update
@@ -42,6 +43,7 @@
     int pend_height;
     bit [15:0] pend_emissivity;
     bit pend_tracker_enable;
+    bit pend_monitor;
     bit pend_shift_x_set;
     bit pend_shift_y_set;
     int pend_shift_x;
@@ -54,6 +56,7 @@
     int frame_height;
     bit [15:0] frame_emissivity;
     bit frame_tracker_enable;
+    bit frame_monitor;
     int frame_shift_x;
     int frame_shift_y;
 
@@ -62,6 +65,7 @@
     bit [15:0] planck_field[512];       // indexed by the Planck address
 
     int lanes;
+    int unsigned monitor_writes;        // CONTROL writes that set MONITOR, since the model began
 
     // CONFIGURATION STATE
     local bit target_set;
@@ -108,6 +112,7 @@
       if (lane_count != 9 && lane_count != 5)
         $fatal(1, "tip_model: lanes must be 9 or 5, got %0d", lane_count);
       lanes = lane_count;
+      monitor_writes = 0;
       cycle_count = 0;
       settled_until = 0;
       reset_registers();
@@ -165,6 +170,7 @@
       pend_height = 64;
       pend_emissivity = 16'h8000;
       pend_tracker_enable = 1;
+      pend_monitor = 0;
       pend_shift_x_set = 0;
       pend_shift_y_set = 0;
       pend_shift_x = 0;
@@ -320,7 +326,12 @@
           pend_shift_y = int'($signed(value[9:0]));
           pend_shift_y_set = 1;
         end
-        14'd5: pend_tracker_enable = value[0];
+        14'd5: begin
+          pend_tracker_enable = value[0];
+          pend_monitor = value[1];
+          if (value[1])
+            monitor_writes++;
+        end
         default: drop_seen = 1;
       endcase
     endfunction
@@ -345,6 +356,7 @@
       frame_height = pend_height;
       frame_emissivity = pend_emissivity;
       frame_tracker_enable = pend_tracker_enable;
+      frame_monitor = pend_monitor;
       frame_shift_x = pend_shift_x_set ? pend_shift_x : shift_x;
       frame_shift_y = pend_shift_y_set ? pend_shift_y : shift_y;
       pend_shift_x_set = 0;
@@ -392,9 +404,12 @@
       longint unsigned last = frame_first + longint'(received) - 1;
       bit complete = received == frame_width * frame_height;
       bit update = complete && !frame_framing && frame_tracker_enable;
+      bit monitor = complete && !frame_framing && !frame_tracker_enable && frame_monitor;
       int peak = 15;
       int next_x = frame_shift_x;
       int next_y = frame_shift_y;
+      int unused_x;
+      int unused_y;
       tip_frame_t record;
 
       while (next_result < received) begin
@@ -404,6 +419,8 @@
 
       if (update)
         track(peak, next_x, next_y);
+      else if (monitor)
+        track(peak, unused_x, unused_y);
       shift_x = next_x;
       shift_y = next_y;
 
@@ -416,6 +433,7 @@
       record.height = frame_height;
       record.pixels = received;
       record.short_frame = !complete;
+      record.monitor = monitor;
       record.framing = frame_framing;
       record.gap = frame_gap;
       record.drop = frame_drop;
