package tip_bench_pkg;
  import tip_model_pkg::*;
  import tip_stimulus_pkg::*;

  localparam int LANES = 9;
  localparam int TAIL_CYCLES = 320;     // idle after the last pixel, longer than W + 21
  localparam int MAX_MISMATCHES = 8;
  localparam int WATCHDOG_CYCLES = 400000;

  class tip_bench;
    virtual tip_bench_if pins;

    // BENCH STATE
    typedef struct {
      bit valid;
      logic [31:0] data;
      bit stat_valid;
      logic [31:0] stat_data;
      logic [7:0] scan;
    } observation_t;

    tip_model model;
    real period_ns = 10.0;
    string test_name = "workload";
    longint unsigned now = 0;             // cycle being driven
    longint unsigned checked = 0;         // next cycle to judge
    longint unsigned judge_from = '1;     // set by the first reset fall
    longint unsigned zero_at[$];          // third cycle after each reset fall
    bit rst_level = 1'b1;
    bit previous_level = 1'b1;
    bit first_fall_seen = 1'b0;
    observation_t observed[$];
    logic [31:0] hold_data = 32'd0;
    logic [31:0] hold_stat = 32'd0;
    int result_sigma = 0;
    int mismatches = 0;
    int check_failures = 0;
    int checks_passed = 0;

    // Results seen at the pins, by cycle, and status words in order
    logic [31:0] result_at[longint unsigned];
    logic [31:0] status_log[$];

    // Frames as sent
    longint unsigned sent_first = 0;
    longint unsigned sent_last = 0;

    // Figures, from the pins
    bit figures_on = 1'b0;
    longint unsigned figure_pixel_cycle[$];
    int figure_pixel_width[$];
    longint unsigned figure_start_cycle[$];
    longint unsigned max_frame_cycles = 0;
    longint unsigned latency_excess = 0;
    bit latency_seen = 1'b0;

    // Table contents as loaded
    int dark_a[4096];
    int gain_a[4096];
    int dark_b[4096];
    int gain_b[4096];
    int planck_temp[256];
    int planck_slope[256];
    int table_a[4096];                    // raw samples of SCENE_TABLE frames, by pixel index
    int table_b[4096];

    // REPORTING
    function string result_text(logic [31:0] word);
      string text = $sformatf("0x%08h (T 0x%04h, Ac %0d", word, word[15:0], word[29:16]);
      if (word[30])
        text = {text, ", line start"};
      if (word[31])
        text = {text, ", frame start"};
      return {text, ")"};
    endfunction

    task conclude();
      if (figures_on && latency_seen) begin
        $display("FIGURE frame_cycles %0d", max_frame_cycles);
        $display("FIGURE latency_excess_cycles %0d", latency_excess);
      end
      $display("%s: %0d cycles, %0d results, %0d status words, %0d directed checks passed, %0d failed, %0d mismatches",
               test_name, now, result_at.num(), status_log.size(), checks_passed, check_failures, mismatches);
      if (mismatches == 0 && check_failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    task mismatch(string text);
      mismatches++;
      if (mismatches <= MAX_MISMATCHES)
        $display("MISMATCH %s: %s", test_name, text);
      if (mismatches >= MAX_MISMATCHES) begin
        $display("%s: stopped after %0d mismatches", test_name, mismatches);
        conclude();
      end
    endtask

    task expect_that(bit ok, string text);
      if (ok) begin
        checks_passed++;
      end else begin
        check_failures++;
        $display("CHECK FAIL %s: %s", test_name, text);
      end
    endtask

    // SCOREBOARD
    task judge(longint unsigned cycle, observation_t seen);
      bit expect_valid = 1'b0;
      bit expect_stat_valid = 1'b0;
      logic [31:0] expect_data = 32'd0;
      logic [31:0] expect_stat = 32'd0;

      while (model.pixel_out.size() > 0 && model.pixel_out[0].cycle < cycle)
        void'(model.pixel_out.pop_front());
      while (model.status_out.size() > 0 && model.status_out[0].cycle < cycle)
        void'(model.status_out.pop_front());
      if (model.pixel_out.size() > 0 && model.pixel_out[0].cycle == cycle) begin
        tip_word_t word = model.pixel_out.pop_front();
        expect_valid = 1'b1;
        expect_data = word.data;
      end
      if (model.status_out.size() > 0 && model.status_out[0].cycle == cycle) begin
        tip_word_t word = model.status_out.pop_front();
        expect_stat_valid = 1'b1;
        expect_stat = word.data;
      end

      // Outputs before the first reset has acted are not judged.
      if (cycle < judge_from)
        return;
      while (zero_at.size() > 0 && zero_at[0] <= cycle) begin
        if (zero_at[0] == cycle) begin
          hold_data = 32'd0;
          hold_stat = 32'd0;
        end
        void'(zero_at.pop_front());
      end

      // Pixel results
      if (expect_valid)
        result_sigma = expect_data[31] ? 0 : result_sigma + 1;
      if (seen.valid !== expect_valid)
        mismatch($sformatf("cycle %0d out_valid %b, expected %b%s", cycle, seen.valid, expect_valid,
                           expect_valid ? $sformatf(" with %s, pixel %0d", result_text(expect_data), result_sigma)
                                        : $sformatf(" (out_data %s)", result_text(seen.data))));
      else if (expect_valid && seen.data !== expect_data)
        mismatch($sformatf("cycle %0d pixel %0d out_data %s, expected %s", cycle, result_sigma,
                           result_text(seen.data), result_text(expect_data)));
      else if (!expect_valid && seen.data !== hold_data)
        mismatch($sformatf("cycle %0d out_data changed to 0x%08h while out_valid = 0, held 0x%08h",
                           cycle, seen.data, hold_data));
      if (seen.valid)
        hold_data = seen.data;

      // Status words
      if (seen.stat_valid !== expect_stat_valid)
        mismatch($sformatf("cycle %0d out_stat_valid %b, expected %b%s", cycle, seen.stat_valid, expect_stat_valid,
                           expect_stat_valid ? $sformatf(" with 0x%08h (%s)", expect_stat, status_text(expect_stat))
                                             : $sformatf(" (out_stat_data 0x%08h, %s)", seen.stat_data,
                                                         status_text(seen.stat_data))));
      else if (expect_stat_valid && seen.stat_data !== expect_stat)
        mismatch($sformatf("cycle %0d out_stat_data 0x%08h (%s), expected 0x%08h (%s)", cycle, seen.stat_data,
                           status_text(seen.stat_data), expect_stat, status_text(expect_stat)));
      else if (!expect_stat_valid && seen.stat_data !== hold_stat)
        mismatch($sformatf("cycle %0d out_stat_data changed to 0x%08h while out_stat_valid = 0, held 0x%08h",
                           cycle, seen.stat_data, hold_stat));
      if (seen.stat_valid)
        hold_stat = seen.stat_data;

      // Logs and figures
      if (seen.valid) begin
        result_at[cycle] = seen.data;
        if (figures_on && figure_pixel_cycle.size() > 0) begin
          longint unsigned excess = cycle - figure_pixel_cycle.pop_front() - longint'(figure_pixel_width.pop_front());
          if (latency_seen && excess != latency_excess)
            mismatch($sformatf("cycle %0d latency beyond W is %0d cycles, earlier pixels %0d", cycle, excess,
                               latency_excess));
          latency_excess = excess;
          latency_seen = 1'b1;
        end
      end
      if (seen.stat_valid) begin
        $display("status word %0d in cycle %0d: 0x%08h (%s)", status_log.size(), cycle, seen.stat_data,
                 status_text(seen.stat_data));
        status_log.push_back(seen.stat_data);
        if (figures_on && figure_start_cycle.size() > 0) begin
          longint unsigned frame_cycles = cycle - figure_start_cycle.pop_front();
          if (frame_cycles > max_frame_cycles)
            max_frame_cycles = frame_cycles;
        end
      end
    endtask

    task compare();
      while (checked < model.settled_until && observed.size() > 0) begin
        judge(checked, observed.pop_front());
        checked++;
      end
    endtask

    // DRIVER
    // Outputs are read at the falling edge, half a period from either rising edge.
    task step(bit valid, logic [31:0] data);
      observation_t seen;
      if (now > 0)
        @(negedge pins.clk);
      seen.valid = pins.out_valid;
      seen.data = pins.out_data;
      seen.stat_valid = pins.out_stat_valid;
      seen.stat_data = pins.out_stat_data;
      seen.scan = pins.scan_out;
      observed.push_back(seen);

      if (previous_level && !rst_level) begin
        zero_at.push_back(now + 3);
        if (!first_fall_seen)
          judge_from = now + 3;
        first_fall_seen = 1'b1;
      end
      previous_level = rst_level;

      // The inputs change a quarter period after the falling edge, not in the edge's own time step,
      // so that a clock gate latch enabled straight from in_valid sees the new value in simulation.
      if (now > 0)
        #(period_ns / 4.0);
      pins.rst_n = rst_level;
      pins.in_valid = valid;
      pins.in_data = data;
      model.cycle(rst_level, valid, data);
      compare();
      now++;
    endtask

    task idle(int cycles);
      repeat (cycles)
        step(1'b0, next_random());
    endtask

    task run_to(longint unsigned cycle);
      if (now > cycle)
        expect_that(0, $sformatf("stimulus wanted cycle %0d but is at %0d", cycle, now));
      while (now < cycle)
        idle(1);
    endtask

    task run_past(longint unsigned cycle);
      while (now < cycle)
        idle(1);
    endtask

    task configure(logic [31:0] word);
      step(1'b1, word);
    endtask

    task write_registers(int first, int values[$]);
      configure(select_word(TARGET_REGISTERS, first));
      foreach (values[i])
        configure(data_word(values[i]));
    endtask

    task set_reset(bit level);
      rst_level = level;
    endtask

    // TABLES
    task load_map(int first_pixel, int pixels);
      configure(select_word(TARGET_MAP, first_pixel * 4));
      for (int p = first_pixel; p < first_pixel + pixels; p++) begin
        configure(data_word(dark_a[p]));
        configure(data_word(gain_a[p]));
        configure(data_word(dark_b[p]));
        configure(data_word(gain_b[p]));
      end
    endtask

    task load_planck();
      configure(select_word(TARGET_PLANCK, 0));
      for (int i = 0; i < 256; i++) begin
        configure(data_word(planck_temp[i]));
        configure(data_word(planck_slope[i]));
      end
    endtask

    function void map_flat(int dark, int gain);
      for (int p = 0; p < 4096; p++) begin
        dark_a[p] = dark;
        gain_a[p] = gain;
        dark_b[p] = dark;
        gain_b[p] = gain;
      end
    endfunction

    function void map_realistic();
      for (int p = 0; p < 4096; p++) begin
        dark_a[p] = random_range(30, 70);
        gain_a[p] = 16'h4000 + random_range(-1200, 1200);
        dark_b[p] = random_range(30, 70);
        gain_b[p] = 16'h4000 + random_range(-1200, 1200);
      end
    endfunction

    function void planck_smooth();
      for (int i = 0; i < 256; i++)
        planck_temp[i] = $rtoi(16.0 * (500.0 + 2500.0 * $pow(real'(i) / 255.0, 1.6)) + 0.5);
      for (int i = 0; i < 255; i++)
        planck_slope[i] = planck_temp[i + 1] - planck_temp[i];
      planck_slope[255] = planck_slope[254];
    endfunction

    function int correct(int raw, int dark, int gain);
      longint difference = raw > dark ? raw - dark : 0;
      return int'((difference * gain + 8192) >>> 14);
    endfunction

    // FRAMES
    function logic [31:0] scene_pixel(scene_t scene, int width, int sigma);
      int x = sigma % width;
      int y = sigma / width;
      int a = scene.kind == SCENE_TABLE ? table_a[sigma % 4096] : scene_a(scene, x, y);
      int b = scene.kind == SCENE_TABLE ? table_b[sigma % 4096] : scene_b(scene, x, y);
      return pixel_word(a, b, x == 0, sigma == 0);
    endfunction

    task send_pixels(scene_t scene, int width, int first, int count, int flip_line_start = -1);
      for (int sigma = first; sigma < first + count; sigma++) begin
        logic [31:0] word = scene_pixel(scene, width, sigma);
        if (sigma == flip_line_start)
          word[24] = ~word[24];
        if (sigma == first)
          sent_first = now;
        if (figures_on) begin
          if (sigma == 0)
            figure_start_cycle.push_back(now);
          figure_pixel_cycle.push_back(now);
          figure_pixel_width.push_back(width);
        end
        step(1'b1, word);
      end
      sent_last = now - 1;
    endtask

    task send_frame(scene_t scene, int width, int height, int count = -1, int flip_line_start = -1);
      send_pixels(scene, width, 0, count < 0 ? width * height : count, flip_line_start);
    endtask

    // Result of pixel sigma of a frame that started in cycle first, as seen at the pins
    function logic [31:0] result_of(longint unsigned first, int width, int sigma);
      longint unsigned cycle = first + longint'(sigma) + longint'(width) + 20;
      return result_at.exists(cycle) ? result_at[cycle] : 32'hXXXX_XXXX;
    endfunction

    function logic [15:0] temperature_of(longint unsigned first, int width, int sigma);
      logic [31:0] word = result_of(first, width, sigma);
      return word[15:0];
    endfunction

    function logic [13:0] band_a_of(longint unsigned first, int width, int sigma);
      logic [31:0] word = result_of(first, width, sigma);
      return word[29:16];
    endfunction

    function logic [31:0] status_of(int frame);
      return frame < status_log.size() ? status_log[frame] : 32'hXXXX_XXXX;
    endfunction

    task expect_flags(int frame, bit short_frame, bit framing, bit gap, bit drop);
      logic [31:0] status = status_of(frame);
      expect_that(status[27:24] === {drop, gap, framing, short_frame},
                  $sformatf("status word %0d is 0x%08h (%s), expected flags SHORT %b FRAMING %b GAP %b DROP %b",
                            frame, status, status_text(status), short_frame, framing, gap, drop));
    endtask

    task expect_peak(int frame, int peak);
      logic [31:0] status = status_of(frame);
      expect_that(status[23:20] === peak[3:0],
                  $sformatf("status word %0d is 0x%08h (%s), expected peak lane %0d", frame, status,
                            status_text(status), peak));
    endtask

    task expect_status_count(int count);
      expect_that(status_log.size() == count,
                  $sformatf("%0d status words, expected %0d", status_log.size(), count));
    endtask

    // RUN FRAME
    task start_run(int unsigned seed);
      seed_random(seed);
      model = new(LANES);
      step(1'b0, 32'd0);
      set_reset(1'b0);
      repeat (6)
        step(1'b0, next_random());
      set_reset(1'b1);
      idle(4);
    endtask

    task finish_run();
      idle(TAIL_CYCLES);
      model.finish();
      compare();
      if (model.pixel_out.size() > 0)
        mismatch($sformatf("result expected in cycle %0d, after the run", model.pixel_out[0].cycle));
      if (model.status_out.size() > 0)
        mismatch($sformatf("status word expected in cycle %0d, after the run", model.status_out[0].cycle));
    endtask

    // TEST WORKLOAD
    // 64 x 64 frames at the 4,352-cycle period with a new emissivity in every gap and two shift commands
    task test_workload();
      int emissivity[8] = '{16'h8000, 16'h7333, 16'h6666, 16'h7AE1, 16'h8000, 16'h5C29, 16'h7000, 16'h7800};
      scene_t scene;

      start_run(1);
      map_realistic();
      planck_smooth();
      load_planck();
      load_map(0, 4096);
      write_registers(0, '{64, 64, emissivity[0]});
      write_registers(5, '{1});
      idle(2);

      figures_on = 1'b1;
      for (int f = 0; f < 8; f++) begin
        scene = smooth_scene(40.0 + 0.5 * f, 26.0 - 0.3 * f, 0.35, -0.2);
        scene.noise = 3;
        if (f > 0)
          run_to(sent_last + 257);
        send_frame(scene, 64, 64);
        if (f < 7)
          write_registers(2, '{emissivity[f + 1]});
        if (f == 1)
          write_registers(3, '{-200 & 1023});
        if (f == 4)
          write_registers(4, '{250});
      end
      finish_run();

      expect_status_count(8);
      for (int f = 0; f < 8; f++) begin
        logic [31:0] status = status_of(f);
        expect_flags(f, 0, 0, 0, 0);
        expect_that(status[31:28] === f[3:0], $sformatf("status word %0d numbers frame %0d", f, status[31:28]));
      end
      expect_that(status_shift_x(status_of(7)) != 0 || status_shift_y(status_of(7)) != 0,
                  "the tracker moved the shift");
    endtask

    // TEST WIDE
    // 256 x 16 at the minimum gap, with the emissivity and map words changed in every gap
    task test_wide();
      int emissivity[4] = '{16'h8000, 16'h6CCC, 16'h9000, 16'h7400};
      scene_t scene;

      start_run(2);
      map_realistic();
      planck_smooth();
      load_planck();
      load_map(0, 4096);
      write_registers(0, '{256, 16, emissivity[0]});
      write_registers(5, '{1});
      idle(2);

      figures_on = 1'b1;
      for (int f = 0; f < 4; f++) begin
        scene = smooth_scene(120.0 + 6.0 * f, 8.0, 0.2, 0.1);
        scene.slope_x = 2.0;
        scene.slope_y = 10.0;
        scene.spot_sigma = 4.0;
        scene.noise = 2;
        if (f > 0)
          run_to(sent_last + 257);
        send_frame(scene, 256, 16);
        if (f < 3) begin
          write_registers(2, '{emissivity[f + 1]});
          configure(select_word(TARGET_MAP, 1));
          configure(data_word(16'h3000 + 16'h0800 * f));
          configure(select_word(TARGET_MAP, 255 * 4 + 3));
          configure(data_word(16'h5000 - 16'h0400 * f));
          configure(data_word(200 + 50 * f));
          configure(select_word(TARGET_MAP, 4095 * 4 + 1));
          configure(data_word(16'h4800));
        end
        if (f == 1) begin
          // At W = 256 the Planck window never opens within the minimum gap.
          configure(select_word(TARGET_PLANCK, 2 * 90));
          configure(data_word(16'h1000));
        end
      end
      finish_run();

      expect_status_count(4);
      expect_flags(0, 0, 0, 0, 0);
      expect_flags(1, 0, 0, 0, 0);
      expect_flags(2, 0, 0, 0, 1);
      expect_flags(3, 0, 0, 0, 0);
    endtask

    // TEST TALL
    task test_tall();
      int emissivity[3] = '{16'h8000, 16'h7800, 16'h8800};
      scene_t scene;

      start_run(3);
      map_realistic();
      planck_smooth();
      load_planck();
      load_map(0, 4096);
      write_registers(0, '{16, 256, emissivity[0]});
      write_registers(5, '{1});
      idle(2);

      figures_on = 1'b1;
      for (int f = 0; f < 3; f++) begin
        scene = smooth_scene(8.0, 120.0 + 5.0 * f, -0.15, 0.3);
        scene.slope_x = 12.0;
        scene.slope_y = 3.0;
        scene.spot_sigma = 4.0;
        scene.noise = 2;
        if (f > 0)
          run_to(sent_last + 257);
        send_frame(scene, 16, 256);
        if (f < 2)
          write_registers(2, '{emissivity[f + 1]});
        if (f == 0)
          write_registers(4, '{-100 & 1023});
      end
      finish_run();

      expect_status_count(3);
      for (int f = 0; f < 3; f++)
        expect_flags(f, 0, 0, 0, 0);
    endtask

    // TEST CONFIG
    function int planck_of(int ratio);
      int index = ratio >> 8;
      int temperature = planck_temp[index] + ((planck_slope[index] * (ratio & 255)) >>> 8);
      if (temperature < 0)
        temperature = 0;
      if (temperature > 16'hFFFE)
        temperature = 16'hFFFE;
      return temperature;
    endfunction

    task test_config();
      localparam int LEVEL_A = 1610;    // ratio 1610 / 1024 is entry 100, fraction 160
      localparam int LEVEL_B = 1024;
      localparam int RATIO = LEVEL_A * 16384 / LEVEL_B;
      scene_t scene = uniform_scene(LEVEL_A, LEVEL_B);
      longint unsigned first[11];
      int expected;
      int temperature_7;
      logic [31:0] word;

      start_run(4);
      map_flat(0, 16'h4000);
      planck_smooth();

      // Frame 0: a data word before any select, registers past the last address
      configure(data_word(16'h1234));
      load_planck();
      load_map(0, 128);
      write_registers(0, '{16, 4, 16'h8000, 0, 0, 0, 16'h0BAD, 16'h0BAD});
      idle(2);
      send_frame(scene, 16, 4);
      first[0] = sent_first;

      // Frame 1: unknown tags, bad sizes, no target, map address wrap, Planck address past the table
      configure(unknown_word(3));
      configure(unknown_word(63));
      write_registers(0, '{257, 2});
      write_registers(0, '{0});
      write_registers(1, '{16'hFF01});
      write_registers(0, '{16'hFE10});
      configure(select_word(TARGET_NONE, 5));
      configure(data_word(7));
      configure(select_word(TARGET_MAP, 16383));
      configure(data_word(16'h4000));
      configure(data_word(100));
      gain_b[4095] = 16'h4000;
      dark_a[0] = 100;
      run_to(sent_last + 16 + 15);
      configure(select_word(TARGET_PLANCK, 511));
      configure(data_word(planck_slope[255]));
      configure(data_word(16'h7777));
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      first[1] = sent_first;

      // Frame 2: map word 0 in the last cycle before the guard
      configure(select_word(TARGET_MAP, 1));
      run_to(sent_last + 257 - 2);
      configure(data_word(16'h5000));
      gain_a[0] = 16'h5000;
      idle(1);
      send_frame(scene, 16, 4);
      first[2] = sent_first;

      // Frame 3: WIDTH in the last cycle before the guard
      configure(select_word(TARGET_REGISTERS, 0));
      run_to(sent_last + 257 - 2);
      configure(data_word(32));
      idle(1);
      send_frame(scene, 32, 4);
      first[3] = sent_first;

      // Frame 4: map word 0 inside the guard
      configure(select_word(TARGET_MAP, 1));
      run_to(sent_last + 257 - 1);
      configure(data_word(16'h3000));
      send_frame(scene, 32, 4);
      first[4] = sent_first;

      // Frame 5: the discarded word left the address at gain A of pixel 0; then WIDTH inside the guard
      configure(data_word(16'h4800));
      gain_a[0] = 16'h4800;
      configure(select_word(TARGET_REGISTERS, 0));
      run_to(sent_last + 257 - 1);
      configure(data_word(16));
      send_frame(scene, 32, 4);
      first[5] = sent_first;

      // Frame 6: a select word inside the guard
      run_to(sent_last + 257 - 1);
      configure(select_word(TARGET_PLANCK, 0));
      send_frame(scene, 32, 4);
      first[6] = sent_first;

      // Frame 7: a Planck word one cycle before the window, which still moves the address
      configure(select_word(TARGET_PLANCK, 200));
      run_to(sent_last + 32 + 14);
      configure(data_word(16'h5000));
      configure(data_word(-700));
      planck_slope[100] = -700;
      temperature_7 = planck_of(RATIO);
      run_to(sent_last + 257);
      send_frame(scene, 32, 4);
      first[7] = sent_first;

      // Frame 8: a Planck word in the first cycle of the window
      configure(select_word(TARGET_PLANCK, 200));
      run_to(sent_last + 32 + 15);
      configure(data_word(16'h5000));
      planck_temp[100] = 16'h5000;
      run_to(sent_last + 257);
      send_frame(scene, 32, 4);
      first[8] = sent_first;

      // Frame 9: WIDTH followed by a stray pixel word, which satisfies the guard
      configure(select_word(TARGET_REGISTERS, 0));
      run_to(sent_last + 257 - 2);
      configure(data_word(16));
      step(1'b1, scene_pixel(scene, 16, 5));
      send_frame(scene, 16, 4);
      first[9] = sent_first;

      // Frame 10: a map word discarded by a refused frame start
      configure(select_word(TARGET_MAP, 1));
      run_to(sent_last + 100);
      configure(data_word(16'h2000));
      step(1'b1, scene_pixel(scene, 16, 0));
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      first[10] = sent_first;
      finish_run();

      expect_status_count(11);
      expect_flags(0, 0, 0, 0, 1);
      expect_flags(1, 0, 0, 0, 1);
      expect_flags(2, 0, 0, 0, 0);
      expect_flags(3, 0, 0, 0, 0);
      expect_flags(4, 0, 0, 0, 1);
      expect_flags(5, 0, 0, 0, 1);
      expect_flags(6, 0, 0, 0, 1);
      expect_flags(7, 0, 0, 0, 1);
      expect_flags(8, 0, 0, 0, 0);
      expect_flags(9, 0, 0, 0, 1);
      expect_flags(10, 0, 0, 1, 1);

      expected = correct(LEVEL_A, 0, 16'h4000);
      expect_that(band_a_of(first[0], 16, 0) === expected[13:0], "frame 0 pixel 0 uses the loaded map");
      expected = correct(LEVEL_A, 100, 16'h4000);
      expect_that(band_a_of(first[1], 16, 0) === expected[13:0], "frame 1 pixel 0 uses dark A written after the address wrap");
      expected = correct(LEVEL_A, 100, 16'h5000);
      expect_that(band_a_of(first[2], 16, 0) === expected[13:0], "frame 2 pixel 0 uses gain A written before the guard");
      expect_that(band_a_of(first[4], 32, 0) === expected[13:0], "frame 4 pixel 0 keeps gain A written inside the guard out");
      expected = correct(LEVEL_A, 100, 16'h4800);
      expect_that(band_a_of(first[5], 32, 0) === expected[13:0], "frame 5 pixel 0 uses gain A written at the address a discarded word left");
      expect_that(band_a_of(first[10], 16, 0) === expected[13:0], "frame 10 pixel 0 keeps gain A discarded by a refused start");
      word = result_of(first[3], 32, 32);
      expect_that(word[30] === 1'b1, "frame 3 takes WIDTH 32 written before the guard");
      word = result_of(first[5], 32, 32);
      expect_that(word[30] === 1'b1, "frame 5 keeps WIDTH 32 after a write inside the guard");
      word = result_of(first[9], 16, 16);
      expect_that(word[30] === 1'b1, "frame 9 takes WIDTH 16 written before a stray pixel");
      expect_that(temperature_of(first[7], 32, 20) === temperature_7[15:0],
                  $sformatf("frame 7 keeps the early Planck word out and takes the next: 0x%04h, expected 0x%04h",
                            temperature_of(first[7], 32, 20), temperature_7));
      expected = planck_of(RATIO);
      expect_that(temperature_of(first[8], 32, 20) === expected[15:0],
                  $sformatf("frame 8 uses the Planck entry written at the window: 0x%04h, expected 0x%04h",
                            temperature_of(first[8], 32, 20), expected));
    endtask

    // TEST FRAMES
    task test_frames();
      scene_t scene = smooth_scene(16.0, 4.0, 0.3, 0.1);
      int frame = 0;
      longint unsigned start;

      scene.spot_sigma = 3.0;
      scene.noise = 2;
      start_run(5);
      map_realistic();
      planck_smooth();
      load_planck();
      load_map(0, 512);
      write_registers(0, '{32, 8, 16'h8000});
      write_registers(5, '{1});
      idle(2);

      // 0 normal, 1 short, 2 normal
      send_frame(scene, 32, 8);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8, 100);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8);

      // 3 short, ended by a configuration word, 4 normal with the new emissivity
      run_to(sent_last + 257);
      send_frame(scene, 32, 8, 150);
      write_registers(2, '{16'h7000});
      run_to(sent_last + 257);
      send_frame(scene, 32, 8);

      // 5 long, 6 normal
      run_to(sent_last + 257);
      send_frame(scene, 32, 8, 256 + 20);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8);

      // 7 missing line start, 8 normal, 9 extra line start, 10 normal
      run_to(sent_last + 257);
      send_frame(scene, 32, 8, -1, 96);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8, -1, 70);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8);

      // 11 cut by a refused frame start, 12 normal
      run_to(sent_last + 257);
      send_frame(scene, 32, 8, 120);
      send_frame(scene, 32, 8);
      run_to(sent_last + 300);
      send_frame(scene, 32, 8);

      // 13 normal after stray pixels
      start = sent_last;
      run_to(start + 40);
      send_pixels(scene, 32, 3, 5);
      run_to(start + 257);
      send_frame(scene, 32, 8);

      // 14 one cycle after a start refused at a gap of 255 cycles, 15 normal
      run_to(sent_last + 256);
      step(1'b1, scene_pixel(scene, 32, 0));
      send_frame(scene, 32, 8);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8);

      // 16 and 17 at W = 256: 17 starts when 16 is Wp + 24 cycles old, one cycle after a refused start
      write_registers(0, '{256});
      run_to(sent_last + 257);
      send_frame(scene, 256, 8, 10);
      start = sent_first;
      run_to(start + 279);
      step(1'b1, scene_pixel(scene, 256, 0));
      send_frame(scene, 256, 8, 3);

      // 18 normal, 19 a single pixel, 20 normal
      write_registers(0, '{32});
      run_to(sent_first + 256 + 24);
      send_frame(scene, 32, 8);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8, 1);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8);

      // 21 cut after its first pixel by a refused frame start, 22 normal
      run_to(sent_last + 257);
      send_frame(scene, 32, 8, 1);
      send_frame(scene, 32, 8, 40);
      run_to(sent_last + 257);
      send_frame(scene, 32, 8);
      finish_run();

      expect_status_count(23);
      expect_flags(0, 0, 0, 0, 0);
      expect_flags(1, 1, 0, 0, 0);
      expect_flags(2, 0, 0, 0, 0);
      expect_flags(3, 1, 0, 0, 0);
      expect_flags(4, 0, 0, 0, 0);
      expect_flags(5, 0, 0, 0, 0);
      expect_flags(6, 0, 0, 0, 1);
      expect_flags(7, 0, 1, 0, 0);
      expect_flags(8, 0, 0, 0, 0);
      expect_flags(9, 0, 1, 0, 0);
      expect_flags(10, 0, 0, 0, 0);
      expect_flags(11, 1, 0, 0, 0);
      expect_flags(12, 0, 0, 1, 1);
      expect_flags(13, 0, 0, 0, 1);
      expect_flags(14, 0, 0, 1, 1);
      expect_flags(15, 0, 0, 0, 0);
      expect_flags(16, 1, 0, 0, 0);
      expect_flags(17, 1, 0, 1, 1);
      expect_flags(18, 0, 0, 0, 0);
      expect_flags(19, 1, 0, 0, 0);
      expect_flags(20, 0, 0, 0, 0);
      expect_flags(21, 1, 0, 0, 0);
      expect_flags(22, 0, 0, 1, 1);
      foreach (status_log[i])
        if (i inside {1, 3, 7, 9, 11, 16, 17, 19, 21})
          expect_peak(i, 15);
      expect_that(((status_of(0) >> 20) & 15) != 15, "a complete frame updates the shift");
    endtask

    // TEST RESET
    task test_reset();
      scene_t scene = smooth_scene(16.0, 16.0, 0.25, -0.15);
      longint unsigned first;
      int expected;

      scene.spot_sigma = 4.0;
      start_run(6);
      map_realistic();
      planck_smooth();
      load_planck();
      load_map(0, 1024);
      write_registers(0, '{32, 32});
      idle(2);
      send_frame(scene, 32, 32);

      // Reset in the middle of a frame, with pixels before, during and after it
      run_to(sent_last + 257);
      send_pixels(scene, 32, 0, 500);
      set_reset(1'b0);
      send_pixels(scene, 32, 500, 5);
      set_reset(1'b1);
      send_pixels(scene, 32, 505, 95);
      idle(20);
      write_registers(0, '{32, 32});
      idle(2);
      send_frame(scene, 32, 32);

      // Reset during map writes, at pixel 5 and at pixel 1 of the first-word registers
      run_to(sent_last + 100);
      configure(select_word(TARGET_MAP, 5 * 4 + 1));
      configure(data_word(16'h6000));
      configure(data_word(300));
      gain_a[5] = 16'h6000;
      dark_b[5] = 300;
      set_reset(1'b0);
      configure(data_word(16'h2000));
      configure(data_word(16'h2000));
      step(1'b0, 32'd0);
      set_reset(1'b1);
      idle(4);
      configure(select_word(TARGET_MAP, 1 * 4));
      configure(data_word(200));
      dark_a[1] = 200;
      set_reset(1'b0);
      configure(data_word(16'h7000));
      step(1'b0, 32'd0);
      set_reset(1'b1);
      idle(4);
      // A map word for pixel 0 in the cycle of the fall is ignored, also by the first-word registers
      configure(select_word(TARGET_MAP, 0));
      set_reset(1'b0);
      configure(data_word(900));
      step(1'b0, 32'd0);
      set_reset(1'b1);
      idle(4);

      // A frame start in the cycle of the fall still discards the word before it
      configure(select_word(TARGET_MAP, 2 * 4));
      configure(data_word(500));
      set_reset(1'b0);
      step(1'b1, scene_pixel(scene, 32, 0));
      step(1'b0, 32'd0);
      set_reset(1'b1);
      idle(4);
      write_registers(0, '{32, 32});
      idle(2);
      send_frame(scene, 32, 32);
      first = sent_first;

      // Reset during a Planck write, with a SHIFT_X command pending
      write_registers(3, '{300});
      run_to(sent_last + 32 + 15 + 5);
      configure(select_word(TARGET_PLANCK, 2 * 100));
      configure(data_word(planck_temp[100] + 1000));
      planck_temp[100] += 1000;
      set_reset(1'b0);
      configure(data_word(16'h8000));
      step(1'b0, 32'd0);
      set_reset(1'b1);
      idle(4);
      write_registers(0, '{32, 32});
      idle(2);
      run_to(sent_last + 257);
      send_frame(scene, 32, 32);

      // Resets of the minimum length, a word in r + 3 and a frame start in r + 4
      run_to(sent_last + 300);
      set_reset(1'b0);
      idle(2);
      set_reset(1'b1);
      idle(3);
      step(1'b1, scene_pixel(scene, 64, 0));
      send_frame(scene, 64, 64, 300);
      run_to(sent_last + 300);
      set_reset(1'b0);
      idle(2);
      set_reset(1'b1);
      idle(3);
      configure(unknown_word(9));
      send_frame(scene, 64, 64, 200);

      // Reset while a frame's last results are leaving, with its status word in c + 2
      write_registers(0, '{32, 32});
      run_to(sent_last + 257);
      send_frame(scene, 32, 32);
      run_to(sent_last + 34);
      set_reset(1'b0);
      idle(4);
      set_reset(1'b1);
      idle(4);
      write_registers(0, '{32, 32});
      idle(2);
      send_frame(scene, 32, 32);
      run_to(sent_last + 257);
      send_frame(scene, 32, 32);
      finish_run();

      expect_status_count(9);
      for (int i = 0; i < 9; i++) begin
        logic [31:0] status = status_of(i);
        expect_that(status[31:28] === (i == 6 || i == 8 ? 4'd1 : 4'd0),
                    $sformatf("status word %0d numbers frame %0d", i, status[31:28]));
      end
      expect_flags(0, 0, 0, 0, 0);
      expect_flags(1, 0, 0, 0, 1);
      expect_flags(2, 0, 0, 0, 0);
      expect_flags(3, 0, 0, 0, 0);
      expect_flags(4, 1, 0, 0, 0);
      expect_flags(5, 1, 0, 0, 0);
      expect_flags(6, 0, 0, 0, 0);
      expect_flags(7, 0, 0, 0, 0);
      expected = correct(scene_a(scene, 0, 0), dark_a[0], gain_a[0]);
      expect_that(band_a_of(first, 32, 0) === expected[13:0], "pixel 0 keeps dark A presented in the cycle of the fall");
      expected = correct(scene_a(scene, 2, 0), dark_a[2], gain_a[2]);
      expect_that(band_a_of(first, 32, 2) === expected[13:0], "pixel 2 keeps dark A discarded by a frame start in the reset cycle");
      expected = correct(scene_a(scene, 1, 0), 200, gain_a[1]);
      expect_that(band_a_of(first, 32, 1) === expected[13:0], "pixel 1 uses dark A written the cycle before the reset");
      expected = correct(scene_a(scene, 5, 0), dark_a[5], 16'h6000);
      expect_that(band_a_of(first, 32, 5) === expected[13:0], "pixel 5 uses gain A written before the reset");
    endtask

    // TEST ARITH
    task test_arith();
      int emissivity[8] = '{16'h8000, 16'h4000, 16'hC000, 16'hAAAB, 16'hAAAA, 16'hFFFF, 16'h0000, 16'h0001};
      scene_t scene = uniform_scene(0, 0);
      longint unsigned first[8];
      logic [15:0] temperature;

      scene.kind = SCENE_TABLE;
      start_run(7);
      map_flat(0, 16'h4000);

      // Corner pixels of row 0
      table_a[0] = 4095;  table_b[0] = 4095;  gain_a[0] = 16'hFFFF;  gain_b[0] = 16'hFFFF;
      table_a[1] = 1000;  table_b[1] = 1000;  dark_a[1] = 2000;
      table_a[2] = 1000;  table_b[2] = 0;
      table_a[3] = 0;     table_b[3] = 0;
      table_a[4] = 4000;  table_b[4] = 1000;
      table_a[5] = 3999;  table_b[5] = 1000;
      table_a[6] = 3000;  table_b[6] = 1000;
      table_a[7] = 2000;  table_b[7] = 1000;
      table_a[8] = 2000;  table_b[8] = 2000;  dark_b[8] = 3000;
      table_a[9] = 56;    table_b[9] = 1024;
      table_a[10] = 4062; table_b[10] = 1024;
      table_a[11] = 4095; table_b[11] = 1024;
      table_a[12] = 1;    table_b[12] = 4095; gain_b[12] = 16'hFFFF;
      table_a[13] = 4095; table_b[13] = 4095; gain_a[13] = 16'hFFFF;
      table_a[14] = 4095; table_b[14] = 4095; gain_a[14] = 16'hFFF0;
      table_a[15] = 3000; table_b[15] = 2000; gain_a[15] = 0;

      // Ratio sweep over the table, then random pixels
      for (int p = 16; p < 48; p++) begin
        table_a[p] = 128 * (p - 16) + 37;
        table_b[p] = 1024;
      end
      for (int p = 48; p < 64; p++) begin
        table_a[p] = random_range(0, 4095);
        table_b[p] = random_range(0, 4095);
        dark_a[p] = random_range(0, 300);
        gain_a[p] = random_range(0, 65535);
        dark_b[p] = random_range(0, 300);
        gain_b[p] = random_range(0, 65535);
      end

      // Planck table: falling entries at the bottom, clamps at the top
      for (int i = 0; i < 256; i++) begin
        planck_temp[i] = 2000 + 200 * i;
        planck_slope[i] = random_range(-3000, 3000);
      end
      for (int i = 0; i < 8; i++) begin
        planck_temp[i] = 20 * i;
        planck_slope[i] = -600;
      end
      planck_temp[3] = 10;
      planck_slope[3] = -500;
      planck_slope[128] = 32767;
      planck_slope[129] = -32768;
      for (int i = 248; i < 256; i++) begin
        planck_temp[i] = 16'hFF00 + i;
        planck_slope[i] = 32767;
      end
      planck_temp[254] = 16'hFFF0;
      planck_slope[254] = -32768;
      planck_temp[255] = 16'hFFFF;
      planck_slope[255] = 0;

      load_planck();
      load_map(0, 64);
      write_registers(0, '{16, 4, emissivity[0], 0, 0, 0});
      idle(2);
      for (int f = 0; f < 8; f++) begin
        if (f > 0) begin
          write_registers(2, '{emissivity[f]});
          run_to(sent_last + 257);
        end
        send_frame(scene, 16, 4);
        first[f] = sent_first;
      end

      // Registered band B falls to 0 on rows 1 and 2 at half-pixel steps
      for (int p = 16; p < 48; p++)
        table_b[p] = 0;
      write_registers(2, '{16'h8000, 0, 480});
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      write_registers(3, '{-512 & 1023, 511});
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      write_registers(3, '{-300 & 1023, 200});
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      finish_run();

      expect_status_count(11);
      for (int f = 0; f < 8; f++) begin
        expect_flags(f, 0, 0, 0, 0);
        expect_peak(f, 15);
        expect_that(band_a_of(first[f], 16, 0) === 14'd16380,
                    $sformatf("frame %0d: largest raw, zero dark and largest gain give 16380", f));
        foreach (table_a[p])
          if (p inside {2, 3, 4, 8, 13})
            expect_that(temperature_of(first[f], 16, p) === 16'hFFFF,
                        $sformatf("frame %0d emissivity 0x%04h: pixel %0d saturates", f, emissivity[f], p));
      end
      temperature = temperature_of(first[0], 16, 5);
      expect_that(temperature === 16'hFFFE, "quotient 3.999 at entry 255 clamps to 0xFFFE");
      temperature = temperature_of(first[0], 16, 9);
      expect_that(temperature === 16'h0000, "a falling entry clamps at 0");
      temperature = temperature_of(first[0], 16, 14);
      expect_that(temperature === 16'hFFFE, $sformatf("quotient just below 4.0 does not saturate: 0x%04h", temperature));
      temperature = temperature_of(first[0], 16, 6);
      expect_that(temperature !== 16'hFFFF, "ratio 3.0 at emissivity 1.0 does not saturate");
      temperature = temperature_of(first[3], 16, 6);
      expect_that(temperature === 16'hFFFF, "ratio 3.0 at emissivity 0xAAAB reaches 4.0 and saturates");
      temperature = temperature_of(first[4], 16, 6);
      expect_that(temperature !== 16'hFFFF, "ratio 3.0 at emissivity 0xAAAA stays below 4.0");
      temperature = temperature_of(first[5], 16, 7);
      expect_that(temperature !== 16'hFFFF, "ratio 2.0 at emissivity 0xFFFF stays below 4.0");
      temperature = temperature_of(first[2], 16, 5);
      expect_that(temperature === 16'hFFFF, "ratio 3.999 at emissivity 1.5 saturates");
      temperature = temperature_of(first[6], 16, 5);
      expect_that(temperature === planck_temp[0][15:0], "emissivity 0 gives ratio 0");
    endtask

    // TEST TRACKER
    function scene_t tracker_scene(real spot_x, real spot_y, real shift_x, real shift_y);
      scene_t scene = smooth_scene(spot_x, spot_y, shift_x, shift_y);
      scene.base = 600.0;
      scene.slope_x = 0.0;
      scene.slope_y = 0.0;
      scene.spot_height = 2600.0;
      scene.spot_sigma = 3.0;
      scene.power_b = 1.0;
      scene.scale_b = 0.9;
      return scene;
    endfunction

    task tracker_frames(scene_t scene, int frames);
      repeat (frames) begin
        run_to(sent_last + 257);
        send_frame(scene, 32, 24);
      end
    endtask

    task test_tracker();
      scene_t scene;
      int count = 0;
      int phase_end[8];
      logic [31:0] status;

      start_run(8);
      map_flat(20, 16'h4000);
      planck_smooth();
      load_planck();
      load_map(0, 768);
      write_registers(0, '{32, 24, 16'h8000, 0, 0, 1});
      idle(2);
      sent_last = now - 257;

      // Exactly one 1/16 step in x
      tracker_frames(tracker_scene(15.5, 11.5, 1.0 / 16.0, 0.0), 6);
      phase_end[0] = 5;

      // Five steps left and three down, from a commanded start
      write_registers(3, '{-250 & 1023, 150});
      tracker_frames(tracker_scene(15.5, 11.5, -5.0 / 16.0, 3.0 / 16.0), 8);
      phase_end[1] = 13;

      // Scene change: no displacement, so the shift decays
      tracker_frames(tracker_scene(12.0, 14.0, 0.0, 0.0), 10);
      phase_end[2] = 23;

      // Tracker disabled
      write_registers(5, '{0});
      tracker_frames(tracker_scene(15.5, 11.5, 1.0 / 16.0, 0.0), 2);
      phase_end[3] = 25;

      // Off-centre peaks, right and then up-left, up to the clamps
      write_registers(5, '{1});
      tracker_frames(tracker_scene(15.5, 11.5, 1.3, 0.0), 4);
      phase_end[4] = 29;
      tracker_frames(tracker_scene(15.5, 11.5, -1.3, -1.3), 4);
      phase_end[5] = 33;

      // Ties: six lanes equal without the centre, then all nine equal
      scene = uniform_scene(3000, 1000);
      scene.kind = SCENE_STRIPES;
      tracker_frames(scene, 1);
      tracker_frames(uniform_scene(2000, 1500), 1);
      finish_run();

      expect_status_count(36);
      status = status_of(phase_end[0]);
      expect_that(registration_step(status_shift_x(status)) == 1 && registration_step(status_shift_y(status)) == 0,
                  $sformatf("a 1/16 px displacement converges to step (1, 0): %s", status_text(status)));
      status = status_of(phase_end[1]);
      expect_that(registration_step(status_shift_x(status)) == -5 && registration_step(status_shift_y(status)) == 3,
                  $sformatf("a (-5/16, 3/16) px displacement converges to step (-5, 3): %s", status_text(status)));
      status = status_of(phase_end[2]);
      expect_that(registration_step(status_shift_x(status)) == 0 && registration_step(status_shift_y(status)) == 0,
                  $sformatf("the shift decays to step (0, 0): %s", status_text(status)));
      for (int f = phase_end[2] + 1; f <= phase_end[3]; f++) begin
        expect_peak(f, 15);
        expect_that((status_of(f) & 32'hF_FFFF) === (status_of(phase_end[2]) & 32'hF_FFFF),
                    $sformatf("status word %0d: a disabled tracker keeps the shift", f));
      end
      for (int f = phase_end[3] + 1; f <= phase_end[4]; f++)
        expect_peak(f, 5);
      for (int f = phase_end[4] + 1; f <= phase_end[5]; f++)
        expect_peak(f, 0);
      expect_that(status_shift_x(status_of(phase_end[4])) == 511, "the shift clamps at 511");
      expect_that(status_shift_x(status_of(phase_end[5])) == -512 && status_shift_y(status_of(phase_end[5])) == -512,
                  "the shift clamps at -512");
      expect_peak(34, 0);
      expect_peak(35, 4);
    endtask

    // TEST RANDOM
    // Random legal and illegal streams; the model judges every word.
    task random_registers();
      int first = random_range(0, 7);
      int values[$];
      repeat (random_range(1, 4)) begin
        int address = first + values.size();
        case (address)
          0: values.push_back(chance(85) ? random_range(16, 64) : (chance(50) ? random_range(0, 15) : random_range(257, 511)));
          1: values.push_back(chance(85) ? random_range(3, 64) : (chance(50) ? random_range(0, 2) : random_range(257, 511)));
          2: values.push_back(random_range(16'h2000, 16'hFFFF));
          3, 4: values.push_back(random_range(0, 1023));
          default: values.push_back(random_range(0, 65535));
        endcase
      end
      write_registers(first, values);
    endtask

    task random_configuration();
      case (random_range(0, 9))
        0, 1, 2, 3: random_registers();
        4, 5: begin
          configure(select_word(TARGET_MAP, random_range(0, 1023 * 4)));
          repeat (random_range(1, 6))
            configure(data_word(random_range(0, 65535)));
        end
        6, 7: begin
          configure(select_word(TARGET_PLANCK, random_range(0, 520)));
          repeat (random_range(1, 4))
            configure(data_word(random_range(0, 65535)));
        end
        8: begin
          configure(select_word(TARGET_NONE, random_range(0, 16383)));
          configure(data_word(random_range(0, 65535)));
        end
        default: configure(unknown_word(random_range(3, 63)));
      endcase
    endtask

    task test_random(int unsigned seed);
      scene_t scene;
      int width = 64;
      int height = 64;
      int count;

      start_run(seed);
      map_realistic();
      for (int i = 0; i < 256; i++) begin
        planck_temp[i] = random_range(0, 65535);
        planck_slope[i] = random_range(-32768, 32767);
      end
      load_planck();
      load_map(0, 4096);
      width = random_range(16, 64);
      height = random_range(3, 16);
      write_registers(0, '{width, height});
      idle(2);

      while (now < 60000) begin
        scene = smooth_scene(real'(random_range(0, width - 1)), real'(random_range(0, height - 1)),
                             real'(random_range(-200, 200)) / 256.0, real'(random_range(-200, 200)) / 256.0);
        scene.noise = random_range(0, 40);
        scene.spot_sigma = real'(random_range(2, 8));

        // Frame
        count = width * height;
        case (random_range(0, 19))
          0: count = random_range(1, count);
          1: count = count + random_range(1, 40);
          default: ;
        endcase
        if (chance(5))
          send_frame(scene, width, height, count, random_range(0, count - 1));
        else if (chance(4)) begin
          send_frame(scene, width, height, random_range(1, count));
          send_frame(scene, width, height, random_range(1, 50));
        end else
          send_frame(scene, width, height, count);

        // Gap
        if (chance(4)) begin
          set_reset(1'b0);
          repeat (random_range(2, 6))
            step(chance(50), next_random());
          set_reset(1'b1);
          width = 64;
          height = 64;
          repeat (random_range(0, 5))
            step(chance(50), next_random());
        end
        repeat (random_range(0, 4)) begin
          run_past(now + random_range(0, 80));
          random_configuration();
        end
        if (chance(5))
          send_pixels(scene, width, random_range(1, 20), random_range(1, 10));
        if (chance(30)) begin
          width = random_range(16, 64);
          height = random_range(3, 16);
          write_registers(0, '{width, height});
        end
        if (chance(10))
          run_past(sent_last + random_range(200, 256));
        else
          run_past(sent_last + random_range(257, 400));
        if (!chance(5))
          idle(1);
      end
      finish_run();
      expect_that(status_log.size() > 20, $sformatf("%0d status words", status_log.size()));
    endtask

    // MAIN
    function new(virtual tip_bench_if pins);
      this.pins = pins;
    endfunction

    task run();
      int unsigned seed = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      fork
        begin
          #(period_ns * WATCHDOG_CYCLES);
          $display("MISMATCH %s: watchdog after %0d cycles, stimulus at cycle %0d", test_name, WATCHDOG_CYCLES, now);
          $display("BENCH FAIL");
          $finish;
        end
      join_none

      case (test_name)
        "workload": test_workload();
        "wide": test_wide();
        "tall": test_tall();
        "config": test_config();
        "frames": test_frames();
        "reset": test_reset();
        "arith": test_arith();
        "tracker": test_tracker();
        "random": test_random(seed);
        default: begin
          $display("MISMATCH unknown test %s", test_name);
          check_failures++;
        end
      endcase
      conclude();
    endtask

  endclass

endpackage
