diff -ruN a/tb/mutant_proofs/config_geometry_range.sv b/tb/mutant_proofs/config_geometry_range.sv
--- a/tb/mutant_proofs/config_geometry_range.sv
+++ b/tb/mutant_proofs/config_geometry_range.sv
@@ -42,7 +42,8 @@
     .override_y_valid     (),
     .override_y           (),
     .frame_emissivity     (),
-    .frame_tracker_enable ()
+    .frame_tracker_enable (),
+    .frame_monitor        ()
   );
 
   // START IN RESET
diff -ruN a/tb/mutant_proofs/config_tracker_enable_read.sby b/tb/mutant_proofs/config_tracker_enable_read.sby
--- a/tb/mutant_proofs/config_tracker_enable_read.sby
+++ b/tb/mutant_proofs/config_tracker_enable_read.sby
@@ -0,0 +1,32 @@
+[tasks]
+proof
+bad
+reach
+
+[options]
+proof: mode prove
+proof: depth 4
+bad: mode prove
+bad: depth 4
+reach: mode cover
+reach: depth 180
+multiclock on
+
+[engines]
+smtbmc yices
+
+[script]
+proof: read_slang --top config_tracker_enable_read_lemma formal_cells.sv tip_pkg.sv tip_clock_gate.sv tip_ingress.sv tip_tracker_lane.sv tip_tracker_divider.sv tip_tracker.sv config_tracker_enable_read.sv
+reach: read_slang --top config_tracker_enable_read_lemma formal_cells.sv tip_pkg.sv tip_clock_gate.sv tip_ingress.sv tip_tracker_lane.sv tip_tracker_divider.sv tip_tracker.sv config_tracker_enable_read.sv
+bad: read_slang -DBAD --top config_tracker_enable_read_lemma formal_cells.sv tip_pkg.sv tip_clock_gate.sv tip_ingress.sv tip_tracker_lane.sv tip_tracker_divider.sv tip_tracker.sv config_tracker_enable_read.sv
+prep -top config_tracker_enable_read_lemma
+
+[files]
+formal_cells.sv
+../../rtl/tip_pkg.sv
+../../rtl/tip_clock_gate.sv
+../../rtl/tip_ingress.sv
+../../rtl/tip_tracker_lane.sv
+../../rtl/tip_tracker_divider.sv
+../../rtl/tip_tracker.sv
+config_tracker_enable_read.sv
diff -ruN a/tb/mutant_proofs/config_tracker_enable_read.sv b/tb/mutant_proofs/config_tracker_enable_read.sv
--- a/tb/mutant_proofs/config_tracker_enable_read.sv
+++ b/tb/mutant_proofs/config_tracker_enable_read.sv
@@ -0,0 +1,122 @@
+// Lemma for the survivors that drop the reset of the frame tracker enable or of MONITOR, at the tracker.
+module config_tracker_enable_read_lemma (
+  input  logic clk,
+  input  logic reset_root,
+  input  logic in_valid,
+  input  logic [31:0] in_data,
+  input  logic [8:0] pending_width,
+  input  logic [8:0] pending_height,
+  input  logic frame_tracker_enable,
+  input  logic frame_monitor,
+  input  logic config_drop,
+  input  logic win_valid,
+  input  logic win_first,
+  input  logic win_interior,
+  input  logic [8:0][13:0] win_b,
+  input  logic [13:0] win_a,
+  input  logic override_x_valid,
+  input  logic [9:0] override_x,
+  input  logic override_y_valid,
+  input  logic [9:0] override_y
+);
+
+  logic first = 1'b1;
+  logic started;                          // a frame start has been accepted out of reset
+  logic frame_start;
+  logic frame_end;
+  logic frame_update;
+  logic frame_monitor_end;
+
+  tip_ingress u_ingress (
+    .clk                  (clk),
+    .reset_root           (reset_root),
+    .in_valid             (in_valid),
+    .in_data              (in_data),
+    .pending_width        (pending_width),
+    .pending_height       (pending_height),
+    .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor        (frame_monitor),
+    .config_drop          (config_drop),
+    .cfg_valid            (),
+    .cfg_tag              (),
+    .cfg_payload          (),
+    .start_word           (),
+    .frame_start          (frame_start),
+    .frame_width          (),
+    .frame_height         (),
+    .slot_valid           (),
+    .pix_go               (),
+    .pix_index            (),
+    .raw_a                (),
+    .raw_b                (),
+    .frame_end            (frame_end),
+    .frame_update         (frame_update),
+    .frame_monitor_end    (frame_monitor_end),
+    .rec_short            (),
+    .rec_framing          (),
+    .rec_gap              (),
+    .rec_drop             (),
+    .rec_number           ()
+  );
+
+  tip_tracker u_tracker (
+    .clk                  (clk),
+    .reset_root           (reset_root),
+    .scan_en              (1'b0),
+    .win_valid            (win_valid),
+    .win_first            (win_first),
+    .win_interior         (win_interior),
+    .win_b                (win_b),
+    .win_a                (win_a),
+    .frame_start          (frame_start),
+    .override_x_valid     (override_x_valid),
+    .override_x           (override_x),
+    .override_y_valid     (override_y_valid),
+    .override_y           (override_y),
+    .frame_end            (frame_end),
+    .frame_update         (frame_update),
+    .frame_monitor_end    (frame_monitor_end),
+    .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor        (frame_monitor),
+    .shift_x              (),
+    .shift_y              (),
+    .report_valid         (),
+    .report_peak          (),
+    .report_x             (),
+    .report_y             ()
+  );
+
+  // START IN RESET
+  // The bad variant starts the tracker from any state, which the lemma must not survive.
+  always_comb begin
+    if (first) begin
+      assume (u_ingress.reset);
+`ifndef BAD
+      assume (u_tracker.reset);
+`endif
+    end
+  end
+
+  // FRAME START MONITOR
+  always_ff @(posedge clk) begin
+    first <= 1'b0;
+    if (u_ingress.reset) begin
+      started <= 1'b0;
+    end else if (frame_start) begin
+      started <= 1'b1;
+    end
+  end
+
+  // The tracker reads the frame registers only at its update phase, and the ingress only together
+  // with complete_q, so each reader needs an accepted start since the last reset cycle.
+  always_comb begin
+    if (!first) begin
+      assert (!u_tracker.busy || started);
+      assert (!u_ingress.complete_q || started);
+      assert (!u_ingress.in_frame_q || started);
+      assert (u_tracker.reset == u_ingress.reset);
+      cover (u_tracker.updating && !frame_tracker_enable);
+    end
+  end
+
+endmodule
diff -ruN a/tb/mutant_proofs/config_tracker_enable_reset.sv b/tb/mutant_proofs/config_tracker_enable_reset.sv
--- a/tb/mutant_proofs/config_tracker_enable_reset.sv
+++ b/tb/mutant_proofs/config_tracker_enable_reset.sv
@@ -7,6 +7,7 @@
   input  logic [8:0] pending_width,
   input  logic [8:0] pending_height,
   input  logic frame_tracker_enable,
+  input  logic frame_monitor,
   input  logic config_drop
 );
 
@@ -21,6 +22,7 @@
     .pending_width        (pending_width),
     .pending_height       (pending_height),
     .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor        (frame_monitor),
     .config_drop          (config_drop),
     .cfg_valid            (),
     .cfg_tag              (),
@@ -36,6 +38,7 @@
     .raw_b                (),
     .frame_end            (),
     .frame_update         (),
+    .frame_monitor_end    (),
     .rec_short            (),
     .rec_framing          (),
     .rec_gap              (),
diff -ruN a/tb/mutant_proofs/ingress_rec_framing_every_cycle.sv b/tb/mutant_proofs/ingress_rec_framing_every_cycle.sv
--- a/tb/mutant_proofs/ingress_rec_framing_every_cycle.sv
+++ b/tb/mutant_proofs/ingress_rec_framing_every_cycle.sv
@@ -7,6 +7,7 @@
   input  logic [8:0] pending_width,
   input  logic [8:0] pending_height,
   input  logic frame_tracker_enable,
+  input  logic frame_monitor,
   input  logic config_drop,
   input  logic pix_valid,
   input  logic [15:0] pix_temp,
@@ -37,6 +38,7 @@
     .pending_width        (pending_width),
     .pending_height       (pending_height),
     .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor        (frame_monitor),
     .config_drop          (config_drop),
     .cfg_valid            (),
     .cfg_tag              (),
@@ -52,6 +54,7 @@
     .raw_b                (),
     .frame_end            (frame_end),
     .frame_update         (),
+    .frame_monitor_end    (),
     .rec_short            (rec_short),
     .rec_framing          (rec_framing),
     .rec_gap              (rec_gap),
diff -ruN a/tb/mutant_proofs/ingress_slot_valid_always.sv b/tb/mutant_proofs/ingress_slot_valid_always.sv
--- a/tb/mutant_proofs/ingress_slot_valid_always.sv
+++ b/tb/mutant_proofs/ingress_slot_valid_always.sv
@@ -10,6 +10,7 @@
   input  logic [8:0] free_width,
   input  logic [8:0] free_height,
   input  logic free_enable,
+  input  logic free_monitor,
   input  logic free_drop,
   input  logic [5:0] check_group
 );
@@ -63,6 +64,7 @@
     .pending_width        (free_width),
     .pending_height       (free_height),
     .frame_tracker_enable (free_enable),
+    .frame_monitor        (free_monitor),
     .config_drop          (free_drop),
     .cfg_valid            (),
     .cfg_tag              (),
@@ -78,6 +80,7 @@
     .raw_b                (),
     .frame_end            (),
     .frame_update         (),
+    .frame_monitor_end    (),
     .rec_short            (),
     .rec_framing          (),
     .rec_gap              (),
diff -ruN a/tb/mutant_proofs/run_proofs.sh b/tb/mutant_proofs/run_proofs.sh
--- a/tb/mutant_proofs/run_proofs.sh
+++ b/tb/mutant_proofs/run_proofs.sh
@@ -10,6 +10,9 @@
   "config_tracker_enable_reset proof PASS"
   "config_tracker_enable_reset reach PASS"
   "config_tracker_enable_reset bad FAIL"
+  "config_tracker_enable_read proof PASS"
+  "config_tracker_enable_read reach PASS"
+  "config_tracker_enable_read bad FAIL"
   "ingress_rec_framing_every_cycle proof PASS"
   "ingress_rec_framing_every_cycle bad FAIL"
   "tracker_scan_centre_bit23 proof PASS"
diff -ruN a/tb/mutant_proofs/tracker_frame_end_spacing.sv b/tb/mutant_proofs/tracker_frame_end_spacing.sv
--- a/tb/mutant_proofs/tracker_frame_end_spacing.sv
+++ b/tb/mutant_proofs/tracker_frame_end_spacing.sv
@@ -7,6 +7,7 @@
   input  logic [8:0] pending_width,
   input  logic [8:0] pending_height,
   input  logic frame_tracker_enable,
+  input  logic frame_monitor,
   input  logic config_drop
 );
 
@@ -22,6 +23,7 @@
     .pending_width        (pending_width),
     .pending_height       (pending_height),
     .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor        (frame_monitor),
     .config_drop          (config_drop),
     .cfg_valid            (),
     .cfg_tag              (),
@@ -37,6 +39,7 @@
     .raw_b                (),
     .frame_end            (frame_end),
     .frame_update         (),
+    .frame_monitor_end    (),
     .rec_short            (),
     .rec_framing          (),
     .rec_gap              (),
diff -ruN a/tb/mutant_proofs/tracker_scan_centre_bit23.sv b/tb/mutant_proofs/tracker_scan_centre_bit23.sv
--- a/tb/mutant_proofs/tracker_scan_centre_bit23.sv
+++ b/tb/mutant_proofs/tracker_scan_centre_bit23.sv
@@ -13,7 +13,10 @@
   input  logic override_y_valid,
   input  logic [9:0] override_y,
   input  logic frame_end,
-  input  logic frame_update
+  input  logic frame_update,
+  input  logic frame_monitor_end,
+  input  logic frame_tracker_enable,
+  input  logic frame_monitor
 );
 
 `ifndef BAD
@@ -23,7 +26,7 @@
 `endif
 
   logic first = 1'b1;
-  logic [10:1] trigger_q;                 // an update started this many cycles ago
+  logic [10:1] trigger_q;                 // the phases started this many cycles ago
   logic [35:0] scan_sum_mutant;
   logic load;
   logic load_mutant;
@@ -44,6 +47,9 @@
     .override_y       (override_y),
     .frame_end        (frame_end),
     .frame_update     (frame_update),
+    .frame_monitor_end (frame_monitor_end),
+    .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor    (frame_monitor),
     .shift_x          (),
     .shift_y          (),
     .report_valid     (),
@@ -60,14 +66,15 @@
   end
 
   // INPUT CONTRACT
-  // After a frame end with an update, and while the reset stays low, no window reaches the
-  // lanes in its cycles 3 to 7 and no other frame end follows within 10 cycles.
+  // After a frame end that starts the phases (an update or a monitor frame), and while the reset
+  // stays low, no window reaches the lanes in its cycles 3 to 7 and no other frame end follows
+  // within 10 cycles.
   always_ff @(posedge clk) begin
     first <= 1'b0;
     if (u_tracker.reset) begin
       trigger_q <= '0;
     end else begin
-      trigger_q <= {trigger_q[9:1], frame_end && frame_update};
+      trigger_q <= {trigger_q[9:1], frame_end && (frame_update || frame_monitor_end)};
     end
   end
 
diff -ruN a/tb/mutant_proofs/tracker_window_timing.sv b/tb/mutant_proofs/tracker_window_timing.sv
--- a/tb/mutant_proofs/tracker_window_timing.sv
+++ b/tb/mutant_proofs/tracker_window_timing.sv
@@ -10,6 +10,7 @@
   input  logic [8:0] pending_width,
   input  logic [8:0] pending_height,
   input  logic frame_tracker_enable,
+  input  logic frame_monitor,
   input  logic config_drop
 );
 
@@ -37,6 +38,7 @@
     .pending_width        (pending_width),
     .pending_height       (pending_height),
     .frame_tracker_enable (frame_tracker_enable),
+    .frame_monitor        (frame_monitor),
     .config_drop          (config_drop),
     .cfg_valid            (),
     .cfg_tag              (),
@@ -52,6 +54,7 @@
     .raw_b                (),
     .frame_end            (frame_end),
     .frame_update         (),
+    .frame_monitor_end    (),
     .rec_short            (),
     .rec_framing          (),
     .rec_gap              (),
