diff -ru a/rtl/crepe_tip.sv b/rtl/crepe_tip.sv
--- a/rtl/crepe_tip.sv
+++ b/rtl/crepe_tip.sv
@@ -59,6 +59,8 @@
   logic [9:0] override_y;
   logic [15:0] frame_emissivity;
   logic frame_tracker_enable;
+  logic frame_monitor;
+  logic frame_monitor_end;
 
   // map and corrections
   logic [11:0] dark_a;
@@ -122,6 +124,7 @@
     .pending_width        (pending_width),
     .pending_height       (pending_height),
     .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor        (frame_monitor),
     .config_drop          (config_drop),
     .cfg_valid            (cfg_valid),
     .cfg_tag              (cfg_tag),
@@ -137,6 +140,7 @@
     .raw_b                (raw_b),
     .frame_end            (frame_end),
     .frame_update         (frame_update),
+    .frame_monitor_end    (frame_monitor_end),
     .rec_short            (rec_short),
     .rec_framing          (rec_framing),
     .rec_gap              (rec_gap),
@@ -171,7 +175,8 @@
     .override_y_valid     (override_y_valid),
     .override_y           (override_y),
     .frame_emissivity     (frame_emissivity),
-    .frame_tracker_enable (frame_tracker_enable)
+    .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor        (frame_monitor)
   );
 
   // MAP AND CORRECTION
@@ -261,6 +266,9 @@
     .override_y       (override_y),
     .frame_end        (frame_end),
     .frame_update     (frame_update),
+    .frame_monitor_end (frame_monitor_end),
+    .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor    (frame_monitor),
     .shift_x          (shift_x),
     .shift_y          (shift_y),
     .report_valid     (report_valid),
diff -ru a/rtl/tip_config.sv b/rtl/tip_config.sv
--- a/rtl/tip_config.sv
+++ b/rtl/tip_config.sv
@@ -40,7 +40,8 @@
 
   // frame registers
   output logic [15:0] frame_emissivity,
-  output logic frame_tracker_enable
+  output logic frame_tracker_enable,
+  output logic frame_monitor
 );
 
   logic reset;
@@ -57,6 +58,7 @@
 
   logic [15:0] pending_emissivity;
   logic pending_tracker_enable;
+  logic pending_monitor;
   logic [8:0] window_count_q;
 
   logic entry;
@@ -203,6 +205,25 @@
     end
   end
 
+  // MONITOR
+  // Kept apart from the other pending and frame registers, because it was added in metal: its
+  // flops are spare cells on the free-running clock with a synchronous reset in their D logic.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pending_monitor <= 1'b0;
+    end else if (register_write && address_q == REG_CONTROL) begin
+      pending_monitor <= value[1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      frame_monitor <= 1'b0;
+    end else if (frame_start) begin
+      frame_monitor <= pending_monitor;
+    end
+  end
+
   // SHIFT OVERRIDES
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ru a/rtl/tip_ingress.sv b/rtl/tip_ingress.sv
--- a/rtl/tip_ingress.sv
+++ b/rtl/tip_ingress.sv
@@ -13,6 +13,7 @@
   input  logic [8:0] pending_width,
   input  logic [8:0] pending_height,
   input  logic frame_tracker_enable,
+  input  logic frame_monitor,
   input  logic config_drop,
   output logic cfg_valid,
   output logic [5:0] cfg_tag,
@@ -34,6 +35,7 @@
   // frame end, tl + 2
   output logic frame_end,
   output logic frame_update,
+  output logic frame_monitor_end,
 
   // frame record
   output logic rec_short,
@@ -114,6 +116,7 @@
   assign end_short = in_frame_q && !continue_pixel;
   assign frame_end = complete_q || end_short;
   assign frame_update = complete_q && !framing_q && frame_tracker_enable;
+  assign frame_monitor_end = complete_q && !framing_q && !frame_tracker_enable && frame_monitor;
 
   assign pix_index = frame_start ? 12'd0 : sigma_q;
 
diff -ru a/rtl/tip_tracker.sv b/rtl/tip_tracker.sv
--- a/rtl/tip_tracker.sv
+++ b/rtl/tip_tracker.sv
@@ -17,6 +17,9 @@
   input  logic signed [9:0] override_y,
   input  logic frame_end,
   input  logic frame_update,
+  input  logic frame_monitor_end,
+  input  logic frame_tracker_enable,
+  input  logic frame_monitor,
   output logic signed [9:0] shift_x,
   output logic signed [9:0] shift_y,
   output logic report_valid,
@@ -89,6 +92,7 @@
   logic fit_x;
   logic fit_y;
   logic updating;
+  logic report_hold;
   logic update_clock;
   logic [3:0] scan_lane;
   logic [35:0] scan_sum;
@@ -161,7 +165,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       phase <= 5'd0;
-    end else if (frame_end & frame_update) begin
+    end else if (frame_end & (frame_update | frame_monitor_end)) begin
       phase <= 5'd1;
     end else if (phase == 5'(PHASE_UPDATE)) begin
       phase <= 5'd0;
@@ -274,14 +278,19 @@
   assign next_y = approach(shift_y, target_y);
 
   // The report carries the shift that the next frame takes unless a SHIFT write overrides it.
+  // A monitor frame reports at its end and again with its peak, and keeps its shift both times.
+  // Its frame registers tell its update phase from an updating frame's, since they change only at
+  // the next accepted start, no earlier than tl + 257.
+  assign report_hold = (frame_end & ~frame_update) | (updating & frame_monitor & ~frame_tracker_enable);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       report_x <= 10'sd0;
       report_y <= 10'sd0;
       report_valid <= 1'b0;
     end else begin
-      report_valid <= (frame_end & ~frame_update) | updating;
-      if (frame_end & ~frame_update) begin
+      report_valid <= report_hold | updating;
+      if (report_hold) begin
         report_x <= shift_x;
         report_y <= shift_y;
       end else if (updating) begin
