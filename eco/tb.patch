diff -ruN a/tb/tip_bench_pkg.sv b/tb/tip_bench_pkg.sv
--- a/tb/tip_bench_pkg.sv
+++ b/tb/tip_bench_pkg.sv
@@ -40,6 +40,11 @@
     // Results seen at the pins, by cycle, and status words in order
     logic [31:0] result_at[longint unsigned];
     logic [31:0] status_log[$];
+    longint unsigned status_cycle_log[$];
+
+    // Coverage points of the directed cases, each reached once its checks have passed
+    int cover_hits[string];
+    bit monitor_off = 1'b0;               // bit 1 of every CONTROL write cleared
 
     // Frames as sent
     longint unsigned sent_first = 0;
@@ -86,6 +91,13 @@
         $display("FIGURE frame_cycles %0d", max_frame_cycles);
         $display("FIGURE latency_excess_cycles %0d", latency_excess);
       end
+      foreach (cover_hits[name]) begin
+        $display("COVER %s: %0d", name, cover_hits[name]);
+        if (cover_hits[name] == 0) begin
+          check_failures++;
+          $display("CHECK FAIL %s: coverage point '%s' not reached", test_name, name);
+        end
+      end
       $display("%s: %0d cycles, %0d results, %0d status words, %0d directed checks passed, %0d failed, %0d mismatches",
                test_name, now, result_at.num(), status_log.size(), checks_passed, check_failures, mismatches);
       if (mismatches == 0 && check_failures == 0)
@@ -194,6 +206,7 @@
         $display("status word %0d in cycle %0d: 0x%08h (%s)", status_log.size(), cycle, seen.stat_data,
                  status_text(seen.stat_data));
         status_log.push_back(seen.stat_data);
+        status_cycle_log.push_back(cycle);
         if (figures_on && figure_start_cycle.size() > 0) begin
           longint unsigned frame_cycles = cycle - figure_start_cycle.pop_front();
           if (frame_cycles > max_frame_cycles)
@@ -265,8 +278,12 @@
 
     task write_registers(int first, int values[$]);
       configure(select_word(TARGET_REGISTERS, first));
-      foreach (values[i])
-        configure(data_word(values[i]));
+      foreach (values[i]) begin
+        int value = values[i];
+        if (monitor_off && first + i == 5)
+          value[1] = 1'b0;
+        configure(data_word(value));
+      end
     endtask
 
     task set_reset(bit level);
@@ -1381,6 +1398,350 @@
       end
     endtask
 
+    // TEST MONITOR
+    // Table frames of 32 x 24 under the tracker's flat map, so that the bench sums the lanes of
+    // each frame itself and knows the peak that the tie rule gives.
+    typedef struct {
+      string name;
+      int control;                        // CONTROL as the frame takes it
+      int number;
+      bit short_frame;
+      bit framing;
+      bit drop;
+      bit written_x;                      // SHIFT_X or SHIFT_Y written in the gap before it
+      bit written_y;
+      int shift_x;
+      int shift_y;
+      bit after_reset;
+      int discarded;                      // CONTROL value discarded by the guard, -1 if none
+      int cut;                            // cycles from tl to a reset fall, -1 if none
+      int peak;                           // 15 where the frame neither updates nor monitors
+      int tied;                           // lanes at the largest sum
+      longint unsigned last;
+      int status;                         // index in the status log, -1 if abandoned
+    } monitor_frame_t;
+
+    monitor_frame_t monitor_sent[$];
+    monitor_frame_t monitor_next;
+    int monitor_status_due = 0;
+
+    // One loop over the pixels: Verilator unrolls a loop of 32 steps, and with the scene functions
+    // inlined into it the bench took minutes to compile.
+    function void table_from_scene(scene_t scene);
+      for (int p = 0; p < 32 * 24; p++) begin
+        table_a[p] = scene_a(scene, p % 32, p / 32);
+        table_b[p] = scene_b(scene, p % 32, p / 32);
+      end
+    endfunction
+
+    function void table_tie(int high, int low, int step_x, int step_y, int period, int phase_b);
+      for (int p = 0; p < 32 * 24; p++) begin
+        int k = (step_x * (p % 32) + step_y * (p / 32)) % period;
+        table_a[p] = k == 0 ? high : low;
+        table_b[p] = k == phase_b ? high : low;
+      end
+    endfunction
+
+    // Peak of the table frame by the rule of the specification, and the lanes at the largest sum
+    function int table_peak(output int tied);
+      longint unsigned sum[9];
+      longint unsigned largest = 0;
+      int peak = 0;
+      tied = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        sum[lane] = table_lane_sum(model.lane_dx(lane), model.lane_dy(lane));
+        if (sum[lane] > largest)
+          largest = sum[lane];
+      end
+      for (int lane = LANES - 1; lane >= 0; lane--)
+        if (sum[lane] == largest) begin
+          tied |= 1 << lane;
+          peak = lane;
+        end
+      if (tied[lane_at(0, 0)])
+        peak = lane_at(0, 0);
+      return peak;
+    endfunction
+
+    task monitor_control(int value);
+      write_registers(5, '{value});
+      monitor_next.control = value;
+    endtask
+
+    task monitor_shift(bit axis_y, int value);
+      write_registers(axis_y ? 4 : 3, '{value & 1023});
+      if (axis_y) begin
+        monitor_next.written_y = 1'b1;
+        monitor_next.shift_y = value;
+      end else begin
+        monitor_next.written_x = 1'b1;
+        monitor_next.shift_x = value;
+      end
+    endtask
+
+    // A CONTROL word in the last gap cycle, which the frame start right after it discards
+    task monitor_discarded(int value);
+      configure(select_word(TARGET_REGISTERS, 5));
+      run_to(sent_last + 256);
+      configure(data_word(value));
+      monitor_next.discarded = value;
+      monitor_next.drop = 1'b1;
+    endtask
+
+    // The frame from the table, at the minimum gap unless the stimulus is already there
+    task monitor_frame(string name, int count = -1, int flip_line_start = -1);
+      monitor_frame_t frame = monitor_next;
+      int pixels = count < 0 ? 32 * 24 : count;
+      scene_t scene = uniform_scene(0, 0);
+
+      scene.kind = SCENE_TABLE;
+      frame.name = name;
+      frame.short_frame = pixels < 32 * 24;
+      frame.framing = flip_line_start >= 0;
+      frame.peak = 15;
+      frame.tied = 0;
+      if (!frame.short_frame && !frame.framing && frame.control[1:0] != 2'b00)
+        frame.peak = table_peak(frame.tied);
+      if (monitor_sent.size() > 0 && !frame.after_reset)
+        frame.number = (monitor_sent[$].number + 1) % 16;
+      else
+        frame.number = 0;
+
+      if (now < sent_last + 257)
+        run_to(sent_last + 257);
+      send_frame(scene, 32, 24, count, flip_line_start);
+      frame.last = sent_last;
+      frame.status = monitor_status_due++;
+      monitor_sent.push_back(frame);
+
+      monitor_next.written_x = 1'b0;
+      monitor_next.written_y = 1'b0;
+      monitor_next.after_reset = 1'b0;
+      monitor_next.discarded = -1;
+      monitor_next.drop = 1'b0;
+      monitor_next.cut = -1;
+    endtask
+
+    // rst_n falls in cycle tl + offset of the last frame, which then has no status word
+    task monitor_reset(int offset);
+      run_to(sent_last + offset);
+      set_reset(1'b0);
+      idle(3);
+      set_reset(1'b1);
+      idle(4);
+      monitor_sent[$].cut = offset;
+      monitor_sent[$].status = -1;
+      monitor_status_due--;
+      monitor_next.after_reset = 1'b1;
+      monitor_next.control = 1;
+      write_registers(0, '{32, 24});
+    endtask
+
+    function bit monitor_frame_on(int f);
+      monitor_frame_t frame = monitor_sent[f];
+      return !frame.short_frame && !frame.framing && frame.control[1:0] == 2'b10;
+    endfunction
+
+    task monitor_cover(string name, bit reached);
+      if (!cover_hits.exists(name))
+        cover_hits[name] = 0;
+      if (reached)
+        cover_hits[name]++;
+    endtask
+
+    task test_monitor();
+      int centre;
+      int enable_frame = -1;
+      int both_frame = -1;
+      bit passed[$];
+
+      start_run(9);
+      map_flat(20, 16'h4000);
+      planck_smooth();
+      load_planck();
+      load_map(0, 768);
+      write_registers(0, '{32, 24, 16'h8000, 0, 0, 1});
+      idle(2);
+      sent_last = now - 257;
+      centre = lane_at(0, 0);
+      monitor_next.control = 1;
+      monitor_next.discarded = -1;
+      monitor_next.cut = -1;
+
+      // MONITOR set, cleared and toggled, one frame each
+      table_from_scene(tracker_scene(15.5, 11.5, 1.0 / 16.0, 0.0));
+      monitor_frame("updating");
+      table_from_scene(tracker_scene(15.5, 11.5, 1.3, 0.0));
+      monitor_control(2);
+      monitor_frame("MONITOR set, right of the centre");
+      monitor_control(0);
+      monitor_frame("MONITOR cleared");
+      table_from_scene(tracker_scene(15.5, 11.5, 1.0 / 16.0, 0.0));
+      monitor_control(2);
+      monitor_frame("MONITOR set again, at the centre");
+      table_from_scene(tracker_scene(15.5, 11.5, -1.3, -1.3));
+      monitor_control(0);
+      monitor_frame("MONITOR cleared again");
+      monitor_control(2);
+      monitor_frame("MONITOR set, up and left");
+
+      // SHIFT_X before the monitor frame's status word, SHIFT_Y after it
+      table_from_scene(tracker_scene(15.5, 11.5, 1.3, 0.0));
+      monitor_frame("MONITOR kept");
+      monitor_shift(0, -200);
+      table_from_scene(tracker_scene(15.5, 11.5, 0.0, 1.3));
+      monitor_frame("after SHIFT_X");
+      run_to(sent_last + 40);
+      monitor_shift(1, 150);
+      monitor_frame("after SHIFT_Y");
+
+      // Short and FRAMING frames with MONITOR 1
+      monitor_frame("short", 500);
+      monitor_frame("FRAMING", -1, 96);
+      monitor_frame("complete after SHORT and FRAMING");
+
+      // Guard: a discarded CONTROL word changes neither bit, one cycle earlier it counts
+      monitor_discarded(0);
+      monitor_frame("MONITOR kept by the guard");
+      configure(select_word(TARGET_REGISTERS, 5));
+      run_to(sent_last + 255);
+      configure(data_word(0));
+      monitor_next.control = 0;
+      idle(1);
+      monitor_frame("CONTROL 0 one cycle before the start");
+      monitor_discarded(2);
+      monitor_frame("MONITOR kept clear by the guard");
+
+      // Tracker enable with MONITOR: the same update from the same commanded shift
+      table_from_scene(tracker_scene(15.5, 11.5, 1.3, -0.4));
+      monitor_shift(0, 100);
+      monitor_shift(1, -60);
+      monitor_control(1);
+      monitor_frame("tracker enable");
+      enable_frame = monitor_sent.size() - 1;
+      monitor_shift(0, 100);
+      monitor_shift(1, -60);
+      monitor_control(3);
+      monitor_frame("tracker enable and MONITOR");
+      both_frame = monitor_sent.size() - 1;
+      monitor_frame("tracker enable and MONITOR, again");
+
+      // Ties in monitor frames
+      monitor_control(2);
+      table_tie(1800, 1800, 0, 0, 1, 0);
+      monitor_frame("tie, every lane");
+      table_tie(3000, 1000, 0, 1, 2, 0);
+      monitor_frame("tie, the centre row");
+      table_tie(3000, 1000, 1, 1, 4, 1);
+      monitor_frame("tie, right and down");
+      table_tie(3000, 1000, 1, 1, 2, 1);
+      monitor_frame("tie, the edge neighbours");
+
+      // Resets while the tracker works on a monitor frame
+      table_from_scene(tracker_scene(15.5, 11.5, 1.3, 0.0));
+      monitor_frame("cut at tl + 2");
+      monitor_reset(2);
+      monitor_frame("first after a reset");
+      monitor_control(2);
+      monitor_frame("cut at tl + 17");
+      monitor_reset(17);
+      monitor_frame("first after another reset");
+      monitor_control(2);
+      monitor_frame("cut at tl + 31");
+      monitor_reset(31);
+      monitor_control(2);
+      monitor_frame("MONITOR right after a reset");
+      finish_run();
+
+      // PER FRAME
+      expect_status_count(monitor_status_due);
+      foreach (monitor_sent[f]) begin
+        monitor_frame_t frame = monitor_sent[f];
+        logic [31:0] status;
+        bit ok = 1'b1;
+        bit keeps;
+        int shift_x;
+        int shift_y;
+
+        if (frame.status < 0) begin
+          foreach (status_cycle_log[i])
+            if (status_cycle_log[i] > frame.last && status_cycle_log[i] <= frame.last + 40)
+              ok = 1'b0;
+          expect_that(ok, $sformatf("%s: a status word left after the reset at tl + %0d", frame.name, frame.cut));
+          passed.push_back(ok);
+          continue;
+        end
+
+        status = status_of(frame.status);
+        keeps = frame.short_frame || frame.framing || !frame.control[0];
+        shift_x = 0;
+        shift_y = 0;
+        if (!frame.after_reset && f > 0) begin
+          shift_x = status_shift_x(status_of(frame.status - 1));
+          shift_y = status_shift_y(status_of(frame.status - 1));
+        end
+        if (frame.written_x)
+          shift_x = frame.shift_x;
+        if (frame.written_y)
+          shift_y = frame.shift_y;
+        if (frame.status >= status_cycle_log.size() || status_cycle_log[frame.status] != frame.last + 36) begin
+          ok = 1'b0;
+          expect_that(0, $sformatf("%s: status word %0d not in cycle tl + 36 = %0d", frame.name, frame.status,
+                                   frame.last + 36));
+        end
+        if (status[31:20] !== {frame.number[3:0], frame.drop, 1'b0, frame.framing, frame.short_frame, frame.peak[3:0]}) begin
+          ok = 1'b0;
+          expect_that(0, $sformatf("%s: %s, expected frame %0d peak %0d with SHORT %b FRAMING %b DROP %b", frame.name,
+                                   status_text(status), frame.number, frame.peak, frame.short_frame, frame.framing,
+                                   frame.drop));
+        end
+        if (keeps && (status_shift_x(status) != shift_x || status_shift_y(status) != shift_y)) begin
+          ok = 1'b0;
+          expect_that(0, $sformatf("%s: %s, expected the frame's shift (%0d, %0d)", frame.name, status_text(status),
+                                   shift_x, shift_y));
+        end
+        if (ok)
+          checks_passed++;
+        passed.push_back(ok);
+      end
+
+      if (enable_frame >= 0 && both_frame >= 0) begin
+        logic [31:0] enable_status = status_of(monitor_sent[enable_frame].status);
+        logic [31:0] both_status = status_of(monitor_sent[both_frame].status);
+        bit same = enable_status[23:0] === both_status[23:0] && passed[enable_frame] && passed[both_frame];
+        expect_that(same, $sformatf("MONITOR with tracker enable 1: %s, expected %s as with tracker enable alone",
+                                    status_text(both_status), status_text(enable_status)));
+        monitor_cover("tracker enable with MONITOR", same);
+      end
+
+      // COVERAGE POINTS
+      foreach (monitor_sent[f]) begin
+        monitor_frame_t frame = monitor_sent[f];
+        bit previous_on = f > 0 && monitor_sent[f - 1].control[1];
+        bit pair = f > 0 && passed[f - 1] && passed[f] && !frame.after_reset;
+        monitor_cover("MONITOR set between frames", pair && monitor_frame_on(f) && !previous_on);
+        monitor_cover("MONITOR cleared between frames", pair && !frame.control[1] && monitor_frame_on(f - 1));
+        monitor_cover("MONITOR toggled over three frames", pair && f > 1 && passed[f - 2]
+                      && monitor_sent[f - 2].control[1] == frame.control[1] && previous_on != frame.control[1]);
+        monitor_cover("SHIFT_X in the gap after a monitor frame", pair && frame.written_x && monitor_frame_on(f - 1));
+        monitor_cover("SHIFT_Y in the gap after a monitor frame", pair && frame.written_y && monitor_frame_on(f - 1));
+        monitor_cover("short frame with MONITOR", passed[f] && frame.short_frame && frame.control == 2);
+        monitor_cover("FRAMING frame with MONITOR", passed[f] && frame.framing && frame.control == 2);
+        monitor_cover("guard discards CONTROL 0 during MONITOR", passed[f] && frame.discarded == 0 && monitor_frame_on(f));
+        monitor_cover("guard discards CONTROL 2 without MONITOR", passed[f] && frame.discarded == 2 && frame.control == 0);
+        monitor_cover("reset while the tracker works on a monitor frame", passed[f] && frame.cut >= 2 && frame.cut <= 31
+                      && monitor_frame_on(f));
+        monitor_cover("monitor frame right after a reset", passed[f] && frame.after_reset && monitor_frame_on(f));
+        monitor_cover("monitor peak off the centre", passed[f] && monitor_frame_on(f) && frame.peak != centre
+                      && $countones(frame.tied) == 1);
+        monitor_cover("monitor tie with the centre among the largest", passed[f] && monitor_frame_on(f)
+                      && frame.tied[centre] && $countones(frame.tied) > 1);
+        monitor_cover("monitor tie of two off-centre lanes", passed[f] && monitor_frame_on(f) && !frame.tied[centre]
+                      && $countones(frame.tied) == 2);
+        monitor_cover($sformatf("monitor frames with LANES = %0d", LANES), passed[f] && monitor_frame_on(f));
+      end
+    endtask
+
     // TEST RANDOM
     // Random legal and illegal streams; the model judges every word.
     task random_registers();
@@ -1503,6 +1864,7 @@
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("seed=%d", seed));
       void'($value$plusargs("period_ns=%f", period_ns));
+      monitor_off = $test$plusargs("monitor_off");
       fork
         begin
           #(period_ns * WATCHDOG_CYCLES);
@@ -1521,6 +1883,7 @@
         "reset": test_reset();
         "arith": test_arith();
         "tracker": test_tracker();
+        "monitor": test_monitor();
         "random": test_random(seed);
         default: begin
           $display("MISMATCH unknown test %s", test_name);
diff -ruN a/tb/control_watch.sv b/tb/control_watch.sv
--- a/tb/control_watch.sv
+++ b/tb/control_watch.sv
@@ -0,0 +1,28 @@
+// Testbench wrapper that decodes the bench's input words with the release 1.3 model and counts the CONTROL writes that set MONITOR.
+module control_watch_tb;
+  import control_model_pkg::*;
+
+  crepe_tip_tb bench ();
+
+  tip_model decoder;
+
+  initial
+    decoder = new(tip_pkg::LANES);
+
+  // The bench drives its words a quarter period after the falling edge, so they are steady here.
+  always @(posedge bench.clk) begin
+    decoder.cycle(bench.pins.rst_n, bench.pins.in_valid, bench.pins.in_data);
+    decoder.pixel_out.delete();
+    decoder.status_out.delete();
+  end
+
+  final begin
+    $display("control watch: %0d cycles, %0d CONTROL writes set MONITOR", decoder.cycle_count,
+             decoder.monitor_writes);
+    if (decoder.cycle_count > 0 && decoder.monitor_writes == 0)
+      $display("CONTROL WATCH PASS");
+    else
+      $display("CONTROL WATCH FAIL");
+  end
+
+endmodule
