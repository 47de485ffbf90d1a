diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -6,7 +6,8 @@
 cycle of every output, and the outcome wherever two requests meet on one resource. The
 bench and the reference model are written from it. Cycle numbers count rising edges of
 ``clk``; "cycle t" is the clock period in which a word is presented at the pins and at whose
-end it is sampled.
+end it is sampled. This is the specification of release 1.3, which adds monitor mode
+(CONTROL [1]) to release 1.2.
 
 Ports
 -----
@@ -170,7 +171,7 @@
 fault is then lost as well.
 
 At an accepted start the frame takes the pending per-frame values: W, H, the emissivity
-factor, the tracker enable and the shift (see Tracker). Each unit copies the frame's
+factor, the tracker enable, MONITOR and the shift (see Tracker). Each unit copies the frame's
 values when the frame's first pixel reaches it, so a value changes exactly at a frame
 boundary everywhere.
 
@@ -252,6 +253,11 @@
      - [0]
      - 1
      - tracker enable
+   * - 5
+     - CONTROL
+     - [1]
+     - 0
+     - MONITOR: with the tracker disabled, report the peak without updating the shift
 
 The registers are pending values, which a frame takes at its start. SHIFT_X and SHIFT_Y
 are commands: a value written replaces, at the next frame start, the shift that the tracker
@@ -399,6 +405,15 @@
 The update is done by cycle tl + 34, where tl is the frame's last pixel, well before the
 next frame can start.
 
+A monitor frame is a complete frame, not flagged FRAMING, whose tracker enable is 0 and
+whose MONITOR is 1. Its peak is found by the rule above and reported in the status word,
+but its shift is not updated: the status word's shift fields and the next frame's shift are
+those of a frame that doesn't update, and a SHIFT_X or SHIFT_Y write in the gap takes
+precedence as it does after any frame. With tracker enable 1, MONITOR has no effect. A
+frame takes MONITOR at its accepted start, as it takes the tracker enable, so a CONTROL
+write in the gap applies to the next frame and one discarded by the guard changes neither.
+Monitor mode lets the registration be watched before the laser loop is closed.
+
 s_new becomes the shift of the next frame (a SHIFT_X or SHIFT_Y write in the gap takes
 precedence for its axis). A frame that doesn't update leaves s unchanged. Reset sets s to
 (0, 0) and clears a pending SHIFT_X or SHIFT_Y value.
@@ -454,7 +469,7 @@
    * - [19:10]
      - s_y after the frame's update
    * - [23:20]
-     - peak lane, 15 when the frame doesn't update
+     - peak lane of a frame that updates or of a monitor frame, 15 for any other frame
    * - [24]
      - SHORT: fewer than W x H pixels
    * - [25]
@@ -474,7 +489,13 @@
 s that the next frame will take if no SHIFT write intervenes.
 
 A complete frame's status word leaves W x H + 35 cycles after its first pixel, 4,131
-cycles for every frame of 4,096 pixels, within the frame period of 4,352 cycles.
+cycles for every frame of 4,096 pixels, within the frame period of 4,352 cycles. A monitor
+frame's status word leaves at the same cycle as any other frame's.
+
+Where CONTROL [1] is never written with 1, ``out_valid``, ``out_data``, ``out_stat_valid``
+and ``out_stat_data`` are those of release 1.2 in every cycle, with ``test_mode`` and
+``scan_en`` at 0. The scan chains of release 1.3 are longer, so its ``scan_out`` sequences
+differ from release 1.2's.
 
 Reset
 -----
diff -ru a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -123,12 +123,35 @@
 ~~~~~~~~~~~~~~~~
 
 At an accepted frame start the ingress takes W and H, the configuration unit copies
-the emissivity factor and the tracker enable into frame registers, and the tracker
+the emissivity factor, the tracker enable and MONITOR into frame registers, and the tracker
 sets the frame's shift. Each stage that uses a per-frame value copies it from the frame
 register when the frame's first pixel (or first output pixel) reaches it. A frame
 register changes only at the next accepted start, at least W + 24 cycles later, after
 the previous frame's first output pixel has passed every stage.
 
+Monitor mode
+~~~~~~~~~~~~
+
+Release 1.3 adds monitor mode as a metal-only change on release 1.2, whose layers below
+Metal1 it keeps. The configuration unit holds MONITOR in a pending register
+(``pending_monitor``), written with CONTROL, and a frame register (``frame_monitor``), loaded at
+the accepted start. Both reset to 0 through their D logic, as every register of the unit
+does.
+
+- The ingress gives ``frame_monitor_end`` at the end of a complete frame that is not flagged
+  FRAMING, with tracker enable 0 and MONITOR 1. The tracker's phases then start as they do
+  for ``frame_update``, so the peak is known once the lanes are scanned (phase 15 with nine
+  lanes) and the report comes at tl + 31.
+- The report registers keep the shift (``report_hold``) at the end of every frame that
+  doesn't update and at the update phase of a monitor frame. The second report of a monitor
+  frame carries its peak lane, and the egress still issues the status word at tl + 36.
+- The update phase tells a monitor frame from an updating one by the frame's tracker enable.
+  That register changes only at the next accepted start, no earlier than tl + 257, while the
+  update phase is tl + 30, so the two never overlap.
+
+The change list, the spare cells that it uses and the scan chains that it lengthens are in
+the metal-only ECO notes.
+
 Line buffers
 ~~~~~~~~~~~~
 
@@ -145,7 +168,8 @@
 
 The ingress closes a frame's record (SHORT, FRAMING, GAP, DROP, frame number) at its end,
 at tl + 2, and the tracker reports the update (or the unchanged shift and peak lane 15) by
-tl + 34. The egress issues the status word at tl + 36, a fixed time after the last pixel,
+tl + 34. A monitor frame is reported twice, with peak lane 15 at its end and with its peak at
+tl + 31, both times with the unchanged shift. The egress issues the status word at tl + 36, a fixed time after the last pixel,
 so one record is enough: the next frame cannot end before tl + 258. Because the status no
 longer waits for the last line's results, a frame's status word always leaves within
 W x H + 35 cycles of its first pixel, 4,131 cycles at 4,096 pixels, whatever the width.
@@ -290,7 +314,9 @@
 about equal length are stitched by placement from ``scan_in`` to ``scan_out`` on the west
 edge. No chain ends on a synchronizer stage. Shift runs at 25 MHz. Since only the
 synchronizer has an asynchronous reset, no shifted value can reset another register. The spare
-flip-flops are added after the chains are stitched and stay off them (section Floorplan).
+flip-flops are added after the chains are stitched and stay off them (section Floorplan), except
+the two that release 1.3 uses for MONITOR, which the change splices into chains 0 and 2 in metal
+(443 and 452 flops).
 
 Registers with high fanout (the unit reset registers, the frame's shift weights, the
 emissivity factor, the stream valid, the tracker's centre sample and the map bank select)
