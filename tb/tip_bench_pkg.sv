package tip_bench_pkg;
  import tip_model_pkg::*;
  import tip_stimulus_pkg::*;

  localparam int LANES = tip_pkg::LANES;
  localparam int TAIL_CYCLES = 320;     // idle after the last pixel, longer than W + 21
  localparam int MAX_MISMATCHES = 8;
  localparam int WATCHDOG_CYCLES = 400000;

  // SIZES
  // The model's package has sizes of the same names, so these are declared here.
  localparam int MAP_PIXELS = tip_stimulus_pkg::MAP_PIXELS;
  localparam int MAP_ADDRESSES = tip_stimulus_pkg::MAP_ADDRESSES;
`ifdef TIP_8K
  localparam int MAX_HEIGHT = 512;
  localparam int FULL_WIDTH = 128;      // frame of the map's size
`else
  localparam int MAX_HEIGHT = 256;
  localparam int FULL_WIDTH = 64;
`endif
  localparam int FULL_HEIGHT = MAP_PIXELS / FULL_WIDTH;
  localparam int BANK_WORDS = MAP_PIXELS / 4;

  typedef int int_queue_t[$];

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
    longint unsigned status_cycle_log[$];

    // Coverage points of the directed cases, each reached once its checks have passed
    int cover_hits[string];
    bit monitor_off = 1'b0;               // bit 1 of every CONTROL write cleared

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
    int dark_a[MAP_PIXELS];
    int gain_a[MAP_PIXELS];
    int dark_b[MAP_PIXELS];
    int gain_b[MAP_PIXELS];
    int planck_temp[256];
    int planck_slope[256];
    int table_a[MAP_PIXELS];              // raw samples of SCENE_TABLE frames, by pixel index
    int table_b[MAP_PIXELS];

    // Tracker frames sent, and the tie cases among them
    int tracker_sent = 0;
    string tie_names[$];
    int tie_frames[$];
    int tie_peaks[$];
    longint unsigned tie_sums[$];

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
      foreach (cover_hits[name]) begin
        $display("COVER %s: %0d", name, cover_hits[name]);
        if (cover_hits[name] == 0) begin
          check_failures++;
          $display("CHECK FAIL %s: coverage point '%s' not reached", test_name, name);
        end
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
        status_cycle_log.push_back(cycle);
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
      foreach (values[i]) begin
        int value = values[i];
        if (monitor_off && first + i == 5)
          value[1] = 1'b0;
        configure(data_word(value));
      end
    endtask

    task set_reset(bit level);
      rst_level = level;
    endtask

    // TABLES
    function int map_entry(int pixel, int field);
      case (field)
        0: return dark_a[pixel];
        1: return gain_a[pixel];
        2: return dark_b[pixel];
        default: return gain_b[pixel];
      endcase
    endfunction

    // One packet per field in the field-major map, one for all fields before it
    task load_map(int first_pixel, int pixels);
`ifdef TIP_8K
      for (int field = 0; field < 4; field++) begin
        configure(select_word(TARGET_MAP, map_address(first_pixel, field)));
        for (int p = first_pixel; p < first_pixel + pixels; p++)
          configure(data_word(map_entry(p, field)));
      end
`else
      configure(select_word(TARGET_MAP, first_pixel * 4));
      for (int p = first_pixel; p < first_pixel + pixels; p++) begin
        configure(data_word(dark_a[p]));
        configure(data_word(gain_a[p]));
        configure(data_word(dark_b[p]));
        configure(data_word(gain_b[p]));
      end
`endif
    endtask

    // Pixels whose map word changed since note_stale()
    bit touched[int];

    function int address_pixel(int address);
`ifdef TIP_8K
      return address % MAP_PIXELS;
`else
      return address / 4;
`endif
    endfunction

    function int address_field(int address);
`ifdef TIP_8K
      return address / MAP_PIXELS;
`else
      return address % 4;
`endif
    endfunction

    // The bench's copy of the map word at a map address
    function void map_note(int address, int value);
      int pixel = address_pixel(address);
      int field = address_field(address);

      touched[pixel] = 1'b1;
      case (field)
        0: dark_a[pixel] = value & 'hFFF;
        1: gain_a[pixel] = value & 'hFFFF;
        2: dark_b[pixel] = value & 'hFFF;
        default: gain_b[pixel] = value & 'hFFFF;
      endcase
    endfunction

    // A select word and data words for consecutive map addresses
    task map_packet(int address, int values[$]);
      configure(select_word(TARGET_MAP, address));
      foreach (values[i]) begin
        configure(data_word(values[i]));
        map_note((address + i) % MAP_ADDRESSES, values[i]);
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
      for (int p = 0; p < MAP_PIXELS; p++) begin
        dark_a[p] = dark;
        gain_a[p] = gain;
        dark_b[p] = dark;
        gain_b[p] = gain;
      end
    endfunction

    // Every 53rd pixel takes values spread over each field's whole range, so that every bit of
    // every field is written in each bank. They come from the index, not from the generator, to
    // leave the random stream as it was.
    function void map_realistic();
      for (int p = 0; p < MAP_PIXELS; p++) begin
        dark_a[p] = random_range(30, 70);
        gain_a[p] = 16'h4000 + random_range(-1200, 1200);
        dark_b[p] = random_range(30, 70);
        gain_b[p] = 16'h4000 + random_range(-1200, 1200);
        if (p % 53 == 11) begin
          dark_a[p] = (p * 1237) % 4096;
          gain_a[p] = (p * 40503) % 65536;
          dark_b[p] = (p * 2897 + 2048) % 4096;
          gain_b[p] = (p * 19997 + 32768) % 65536;
        end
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
      int a = scene.kind == SCENE_TABLE ? table_a[sigma % MAP_PIXELS] : scene_a(scene, x, y);
      int b = scene.kind == SCENE_TABLE ? table_b[sigma % MAP_PIXELS] : scene_b(scene, x, y);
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
    // Frames of the map's size at the minimum gap (64 x 64 every 4,352 cycles, 128 x 64 every 8,448
    // in the derivative) with a new emissivity in every gap and two shift commands
    task test_workload();
      int emissivity[8] = '{16'h8000, 16'h7333, 16'h6666, 16'h7AE1, 16'h8000, 16'h5C29, 16'h7000, 16'h7800};
      scene_t scene;

      start_run(1);
      map_realistic();
      planck_smooth();
      load_planck();
      load_map(0, MAP_PIXELS);
      write_registers(0, '{FULL_WIDTH, FULL_HEIGHT, emissivity[0]});
      write_registers(5, '{1});
      idle(2);

      figures_on = 1'b1;
      for (int f = 0; f < 8; f++) begin
        scene = smooth_scene(40.0 + 0.5 * f, 26.0 - 0.3 * f, 0.35, -0.2);
        scene.noise = 3;
        if (f > 0)
          run_to(sent_last + 257);
        send_frame(scene, FULL_WIDTH, FULL_HEIGHT);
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
    // 256 x 16 (256 x 32 in the derivative) at the minimum gap, with the emissivity and map words
    // changed in every gap
    task test_wide();
      int emissivity[4] = '{16'h8000, 16'h6CCC, 16'h9000, 16'h7400};
      scene_t scene;

      start_run(2);
      map_realistic();
      planck_smooth();
      load_planck();
      load_map(0, MAP_PIXELS);
      write_registers(0, '{256, MAP_PIXELS / 256, emissivity[0]});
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
        send_frame(scene, 256, MAP_PIXELS / 256);
        if (f < 3) begin
          write_registers(2, '{emissivity[f + 1]});
          configure(select_word(TARGET_MAP, map_address(0, 1)));
          configure(data_word(16'h3000 + 16'h0800 * f));
          configure(select_word(TARGET_MAP, map_address(255, 3)));
          configure(data_word(16'h5000 - 16'h0400 * f));
          configure(data_word(200 + 50 * f));
          configure(select_word(TARGET_MAP, map_address(MAP_PIXELS - 1, 1)));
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
    // 16 x 256 (16 x 512 in the derivative) at the minimum gap
    task test_tall();
      int emissivity[3] = '{16'h8000, 16'h7800, 16'h8800};
      scene_t scene;

      // Test mode with scan_en at 0: the reset bypasses the synchronizer and acts two cycles
      // sooner, which no judged output shows, as this run resets only at its start.
      pins.test_mode = 1'b1;
      start_run(3);
      map_realistic();
      planck_smooth();
      load_planck();
      load_map(0, MAP_PIXELS);
      write_registers(0, '{16, MAP_PIXELS / 16, emissivity[0]});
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
        send_frame(scene, 16, MAP_PIXELS / 16);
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
      longint unsigned first[15];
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
      configure(select_word(TARGET_MAP, MAP_ADDRESSES - 1));
      configure(data_word(16'h4000));
      configure(data_word(100));
      gain_b[MAP_PIXELS - 1] = 16'h4000;
      dark_a[0] = 100;
      run_to(sent_last + 16 + 15);
      configure(select_word(TARGET_PLANCK, 511));
      configure(data_word(planck_slope[255]));
      configure(data_word(16'h7777));
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      first[1] = sent_first;

      // Frame 2: map word 0 in the last cycle before the guard
      configure(select_word(TARGET_MAP, map_address(0, 1)));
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
      configure(select_word(TARGET_MAP, map_address(0, 1)));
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
      configure(select_word(TARGET_MAP, map_address(0, 1)));
      run_to(sent_last + 100);
      configure(data_word(16'h2000));
      step(1'b1, scene_pixel(scene, 16, 0));
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      first[10] = sent_first;
`ifdef TIP_8K

      // Frame 11: HEIGHT 512 taken, then 513 and 2 dropped, so the frame has 8,192 pixels
      load_map(128, MAP_PIXELS - 128);
      write_registers(0, '{16, 512});
      write_registers(1, '{513});
      write_registers(1, '{2});
      idle(1);
      send_frame(scene, 16, 512);
      first[11] = sent_first;

      // Frame 12: HEIGHT 0xFE04 dropped and 0xFC04 taken, as the range check reads value [9:0];
      // dark B of pixel 3 through a select address with bit 14 set
      write_registers(1, '{16'hFE04});
      write_registers(1, '{16'hFC04});
      configure(select_word(TARGET_MAP, map_address(3, 2)));
      configure(data_word(500));
      dark_b[3] = 500;
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      first[12] = sent_first;

      // Frames 13 and 14: bit 14 puts WIDTH and then a Planck entry in the window outside their
      // spaces, the only dropped word before each frame
      configure(select_word(TARGET_REGISTERS, 16384));
      configure(data_word(32));
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      first[13] = sent_first;
      configure(select_word(TARGET_PLANCK, 16384 + 2 * 100));
      run_to(sent_last + 16 + 15);
      configure(data_word(16'h1111));
      run_to(sent_last + 257);
      send_frame(scene, 16, 4);
      first[14] = sent_first;
`endif
      finish_run();

`ifdef TIP_8K
      expect_status_count(15);
      for (int f = 11; f < 15; f++)
        expect_flags(f, 0, 0, 0, 1);
      expect_that(status_cycle_log.size() == 15 && status_cycle_log[11] == first[11] + 16 * 512 + 35
                  && status_cycle_log[12] == first[12] + 16 * 4 + 35 && status_cycle_log[13] == first[13] + 16 * 4 + 35,
                  "frames 11, 12 and 13 end after 16 x 512, 16 x 4 and 16 x 4 pixels");
      expected = planck_of(LEVEL_A * 16384 / (LEVEL_B - 500));
      expect_that(temperature_of(first[12], 16, 3) === expected[15:0],
                  $sformatf("frame 12 pixel 3 uses dark B written at address %0d: 0x%04h, expected 0x%04h",
                            map_address(3, 2), temperature_of(first[12], 16, 3), expected));
      expected = planck_of(RATIO);
      expect_that(temperature_of(first[12], 16, 4) === expected[15:0], "frame 12 pixel 4 keeps dark B 0");
      expect_that(temperature_of(first[14], 16, 4) === expected[15:0],
                  "frame 14 keeps Planck entry 100 against a word at address 16584");
`else
      expect_status_count(11);
`endif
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
`ifdef TIP_8K

      // 23 over the map's size: pixels from 8,192 on take the map words from 0 again
      load_map(512, MAP_PIXELS - 512);
      write_registers(0, '{64, 160});
      idle(1);
      send_frame(scene, 64, 160);
`endif
      finish_run();

`ifdef TIP_8K
      expect_status_count(24);
      expect_flags(23, 0, 0, 0, 0);
`else
      expect_status_count(23);
`endif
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
      longint unsigned rotation_first;
      longint unsigned access_first;
      int rotation_expected[12];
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
      configure(select_word(TARGET_MAP, map_address(5, 1)));
      configure(data_word(16'h6000));
      configure(data_word(300));
      map_note(map_address(5, 1), 16'h6000);
      map_note(map_address(5, 1) + 1, 300);
      set_reset(1'b0);
      configure(data_word(16'h2000));
      configure(data_word(16'h2000));
      step(1'b0, 32'd0);
      set_reset(1'b1);
      idle(4);
      configure(select_word(TARGET_MAP, map_address(1, 0)));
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
      configure(select_word(TARGET_MAP, map_address(2, 0)));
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

      // After a reset no target is selected, so a data word that would set WIDTH to 48 is dropped
      run_to(sent_last + 257);
      set_reset(1'b0);
      idle(2);
      set_reset(1'b1);
      idle(4);
      configure(data_word(48));
      idle(1);
      send_frame(scene, 64, 64, 200);
`ifdef TIP_8K

      // Resets in the middle of frames, falling in each of the four cycles of the bank rotation,
      // each followed by a frame start in r + 4
      run_to(sent_last + 257);
      for (int phase = 0; phase < 4; phase++) begin
        send_pixels(scene, 64, 0, 500 + phase);
        set_reset(1'b0);
        send_pixels(scene, 64, 500 + phase, 2);
        set_reset(1'b1);
        send_pixels(scene, 64, 502 + phase, 4);
      end
      send_frame(scene, 64, 64, 600);
      rotation_first = sent_first;
      foreach (rotation_expected[sigma])
        rotation_expected[sigma] = correct(scene_a(scene, sigma, 0), dark_a[sigma], gain_a[sigma]);

      // A map word for pixel 4, the last first-word register, in the cycle of the fall; then a
      // select word in r + 4, a word for pixel 6 and a frame start after the guard
      run_to(sent_last + 257);
      configure(select_word(TARGET_MAP, map_address(4, 0)));
      set_reset(1'b0);
      configure(data_word(900));
      step(1'b0, 32'd0);
      set_reset(1'b1);
      idle(4);
      configure(select_word(TARGET_MAP, map_address(6, 0)));
      configure(data_word(150));
      dark_a[6] = 150;
      idle(1);
      send_frame(scene, 64, 64, 600);
      access_first = sent_first;
`endif
      finish_run();

`ifdef TIP_8K
      expect_status_count(12);
      expect_flags(10, 1, 0, 0, 0);
      expect_flags(11, 1, 0, 0, 0);
      for (int i = 10; i < 12; i++) begin
        logic [31:0] status = status_of(i);
        expect_that(status[31:28] === 4'd0, $sformatf("status word %0d numbers frame %0d", i, status[31:28]));
      end
      foreach (rotation_expected[sigma])
        expect_that(band_a_of(rotation_first, 64, sigma) === rotation_expected[sigma][13:0],
                    $sformatf("pixel %0d of the frame after the rotation's resets has Ac %0d, expected %0d", sigma,
                              band_a_of(rotation_first, 64, sigma), rotation_expected[sigma]));
      expected = correct(scene_a(scene, 4, 0), dark_a[4], gain_a[4]);
      expect_that(band_a_of(access_first, 64, 4) === expected[13:0], "pixel 4 keeps dark A presented in the cycle of the fall");
      expected = correct(scene_a(scene, 6, 0), 150, gain_a[6]);
      expect_that(band_a_of(access_first, 64, 6) === expected[13:0], "pixel 6 uses dark A written in r + 5");
`else
      expect_status_count(10);
`endif
      expect_flags(9, 1, 0, 0, 1);
      for (int i = 0; i < 10; i++) begin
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
        tracker_sent++;
      end
    endtask

    function int lane_at(int dx, int dy);
      for (int lane = 0; lane < LANES; lane++)
        if (model.lane_dx(lane) == dx && model.lane_dy(lane) == dy)
          return lane;
      return -1;
    endfunction

    // Lane sum of a 32 x 24 table frame under the tracker's flat map (dark 20, gain 1.0)
    function longint unsigned table_lane_sum(int dx, int dy);
      longint unsigned sum = 0;
      for (int y = 1; y <= 22; y++)
        for (int x = 1; x <= 30; x++)
          sum += longint'(correct(table_a[y * 32 + x], 20, 16'h4000) >> 2)
               * longint'(correct(table_b[(y + dy) * 32 + x + dx], 20, 16'h4000) >> 2);
      return sum;
    endfunction

    // FIT
    // The offset of one axis from the sums at -1, 0 and +1 on it, in 1/1024 px
    function longint parabola(longint left, longint middle, longint right);
      longint den = 2 * middle - left - right;
      longint size = right > left ? right - left : left - right;
      if (size == 0)
        return 0;
      if (den <= 0 || size >= den)
        return right > left ? 512 : -512;
      size = size * 512 / den;
      return right > left ? size : -size;
    endfunction

    function string fit_case(longint left, longint middle, longint right);
      longint den = 2 * middle - left - right;
      longint size = right > left ? right - left : left - right;
      if (size == 0)
        return den < 0 ? "inverted and level" : "level";
      if (den == 0)
        return "flat";
      if (den < 0)
        return "inverted";
      return size >= den ? "difference above the denominator" : "within the denominator";
    endfunction

    function int approach(int shift, longint d);
      longint moved = longint'(shift) + ((d - longint'(shift)) >>> 2);
      return int'(moved < -512 ? -512 : moved > 511 ? 511 : moved);
    endfunction

    // TIES
    // Band A is high where k = (step_x * x + step_y * y) mod period is 0 and band B where k is
    // phase_b, so every lane whose offset moves k by phase_b gets the same, largest sum.
    task tie_frame(string name, int high, int low, int step_x, int step_y, int period, int phase_b);
      longint unsigned sum[9];
      longint unsigned largest = 0;
      int intended = 0;
      int tied = 0;
      int winner = -1;
      int centre = lane_at(0, 0);
      scene_t scene = uniform_scene(0, 0);

      for (int y = 0; y < 24; y++)
        for (int x = 0; x < 32; x++) begin
          int k = (step_x * x + step_y * y) % period;
          table_a[y * 32 + x] = k == 0 ? high : low;
          table_b[y * 32 + x] = k == phase_b ? high : low;
        end

      for (int lane = 0; lane < LANES; lane++) begin
        int moved = ((step_x * model.lane_dx(lane) + step_y * model.lane_dy(lane)) % period + period) % period;
        sum[lane] = table_lane_sum(model.lane_dx(lane), model.lane_dy(lane));
        if (moved == phase_b)
          intended |= 1 << lane;
        if (sum[lane] > largest)
          largest = sum[lane];
      end
      for (int lane = LANES - 1; lane >= 0; lane--)
        if (sum[lane] == largest) begin
          tied |= 1 << lane;
          winner = lane;
        end
      if (tied[centre])
        winner = centre;
      expect_that(tied == intended && $countones(tied) > 1,
                  $sformatf("%s: lanes %b share the largest sum, expected %b", name, tied, intended));

      tie_names.push_back(name);
      tie_frames.push_back(tracker_sent);
      tie_peaks.push_back(winner);
      tie_sums.push_back(largest);
      scene.kind = SCENE_TABLE;
      tracker_frames(scene, 1);
    endtask

    // Frame f of an edge peak: the peak's axis has reached its clamp, and the other axis has
    // moved a quarter of the way to the fit of the centre column or row, from the scene's sums.
    task expect_edge_peak(int f, bit on_x, int clamp, scene_t scene);
      logic [31:0] earlier = status_of(f - 1);
      logic [31:0] status = status_of(f);
      int other_earlier = on_x ? status_shift_y(earlier) : status_shift_x(earlier);
      int other = on_x ? status_shift_y(status) : status_shift_x(status);
      longint d;
      int expected;

      table_from_scene(scene);
      if (on_x)
        d = parabola(table_lane_sum(0, -1), table_lane_sum(0, 0), table_lane_sum(0, 1));
      else
        d = parabola(table_lane_sum(-1, 0), table_lane_sum(0, 0), table_lane_sum(1, 0));
      expected = approach(other_earlier, d);
      expect_that((on_x ? status_shift_x(status) : status_shift_y(status)) == clamp && other == expected,
                  $sformatf("status word %0d: %s clamps at %0d and the other axis goes to %0d: %s", f, on_x ? "x" : "y",
                            clamp, expected, status_text(status)));
    endtask

    // Near tie: band B one step (4 counts) higher at one pixel of the right edge, which only
    // the lanes with dx = 1 read, so they lead the centre by a single product.
    task near_tie_frame(string name, int level);
      longint unsigned sum[9];
      longint unsigned largest = 0;
      int winner = 0;
      int centre = lane_at(0, 0);
      scene_t scene = uniform_scene(0, 0);

      for (int p = 0; p < 32 * 24; p++) begin
        table_a[p] = level;
        table_b[p] = level;
      end
      table_b[22 * 32 + 31] += 4;

      for (int lane = 0; lane < LANES; lane++) begin
        sum[lane] = table_lane_sum(model.lane_dx(lane), model.lane_dy(lane));
        if (sum[lane] > largest) begin
          largest = sum[lane];
          winner = lane;
        end
      end
      expect_that(winner > centre && largest - sum[centre] < 1024 && sum[centre][10] == 1'b0,
                  $sformatf("%s: lane %0d leads the centre (%0d) by %0d", name, winner, sum[centre],
                            largest - sum[centre]));

      tie_names.push_back(name);
      tie_frames.push_back(tracker_sent);
      tie_peaks.push_back(winner);
      tie_sums.push_back(largest);
      scene.kind = SCENE_TABLE;
      tracker_frames(scene, 1);
    endtask

    // FITS OFF THE PEAK
    // Table frames whose peak is the lane below the centre, or the lane right of it with on_y, so
    // that the other axis takes the fit of the centre row or column. Band A has spikes every fourth
    // pixel along that axis, on every fifth line in two sets. Band B one line further on pairs
    // with the first set for the peak. Band B on the lines of the second set, at left, middle and
    // right of each spike, gives the fit its three sums. No other pair lies within one pixel.
    string fit_names[$];
    int fit_frames[$];
    int fit_peaks[$];
    bit fit_on_y[$];
    longint fit_offsets[$];

    task fit_frame(string kind, bit on_y, int left, int middle, int right);
      string name = $sformatf("%s fit off the peak, %s", on_y ? "y" : "x", kind);
      scene_t scene = uniform_scene(0, 0);
      longint sum[3];
      int peak;
      int tied;

      for (int p = 0; p < 32 * 24; p++) begin
        int along = on_y ? p / 32 : p % 32;
        int across = on_y ? p % 32 : p / 32;
        int a = 0;
        int b = 0;
        if (along % 4 == 2 && across % 5 == 0)
          a = 200;
        if (along % 4 == 2 && across % 5 == 1)
          b = 250;
        if (along % 4 == 2 && across % 5 == 3)
          a = 100;
        if (across % 5 == 3)
          case (along % 4)
            1: b = left;
            2: b = middle;
            3: b = right;
            default: ;
          endcase
        table_a[p] = 20 + 4 * a;
        table_b[p] = 20 + 4 * b;
      end

      for (int offset = -1; offset <= 1; offset++)
        sum[offset + 1] = on_y ? table_lane_sum(0, offset) : table_lane_sum(offset, 0);
      peak = table_peak(tied);
      expect_that(peak == (on_y ? lane_at(1, 0) : lane_at(0, 1)) && $countones(tied) == 1
                  && fit_case(sum[0], sum[1], sum[2]) == kind,
                  $sformatf("%s: peak lane %0d, sums %0d, %0d, %0d (%s)", name, peak, sum[0], sum[1], sum[2],
                            fit_case(sum[0], sum[1], sum[2])));

      fit_names.push_back(name);
      fit_frames.push_back(tracker_sent);
      fit_peaks.push_back(peak);
      fit_on_y.push_back(on_y);
      fit_offsets.push_back(parabola(sum[0], sum[1], sum[2]));
      scene.kind = SCENE_TABLE;
      tracker_frames(scene, 1);
    endtask

    // HOT SPOT
    // Band A is 3,500 counts with sigma 2 px at (31.3, 30.7) on a background of 200, and band B
    // is 0.8 of band A moved 0.30 px right and 0.50 px down, both truncated.
    function void hot_spot_table();
      for (int p = 0; p < 64 * 64; p++) begin
        real dx_a = real'(p % 64) - 31.3;
        real dy_a = real'(p / 64) - 30.7;
        real dx_b = dx_a - 0.30;
        real dy_b = dy_a - 0.50;
        table_a[p] = $rtoi(200.0 + 3500.0 * $exp(-(dx_a * dx_a + dy_a * dy_a) / 8.0));
        table_b[p] = $rtoi(0.8 * (200.0 + 3500.0 * $exp(-(dx_b * dx_b + dy_b * dy_b) / 8.0)));
      end
    endfunction

    // WIDE DENOMINATOR
    // Bright column stripes over the frame limit under a gain of 3.75: the centre's sum is at
    // least 2^(ACC_W - 1) and its neighbours on x are far smaller, so the x fit's denominator
    // needs bit ACC_W of the divisor while its top bit stays clear. Band B's last column gives
    // the right lane a small sum, and the fit a small quotient.
    localparam int STRIPE_GAIN = 16'hF000;
    localparam int STRIPE_HEIGHT = 3 * MAP_PIXELS / 128;

    function void stripe_table();
      for (int p = 0; p < MAP_PIXELS; p++) begin
        table_a[p] = p % 2 == 0 ? 4095 : 0;
        table_b[p] = p % 2 == 0 || p % 64 == 63 ? 4095 : 0;
      end
    endfunction

    function longint stripe_lane_sum(int dx, int dy);
      longint sum = 0;
      for (int p = 64; p < (STRIPE_HEIGHT - 1) * 64; p++)
        if (p % 64 >= 1 && p % 64 <= 62)
          sum += longint'(correct(table_a[p % MAP_PIXELS], 0, STRIPE_GAIN) >> 2)
               * longint'(correct(table_b[(p + dy * 64 + dx) % MAP_PIXELS], 0, STRIPE_GAIN) >> 2);
      return sum;
    endfunction

    task test_tracker();
      localparam int HOT_SPOT_FRAMES = 24;
      localparam int HOT_SPOT_LOW = 256;    // 0.25 px
      localparam int HOT_SPOT_HIGH = 358;   // 0.35 px
      scene_t scene;
      int phase_end[8];
      int hot_spot_first;
      longint stripe_sum[3];
      longint stripe_den;
      int peak;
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
      phase_end[0] = tracker_sent - 1;

      // Five steps left and three down, from a commanded start
      write_registers(3, '{-250 & 1023, 150});
      tracker_frames(tracker_scene(15.5, 11.5, -5.0 / 16.0, 3.0 / 16.0), 8);
      phase_end[1] = tracker_sent - 1;

      // Scene change: no displacement, so the shift decays
      tracker_frames(tracker_scene(12.0, 14.0, 0.0, 0.0), 10);
      phase_end[2] = tracker_sent - 1;

      // Tracker disabled
      write_registers(5, '{0});
      tracker_frames(tracker_scene(15.5, 11.5, 1.0 / 16.0, 0.0), 2);
      phase_end[3] = tracker_sent - 1;

      // Off-centre peaks, right and then up-left, up to the clamps
      write_registers(5, '{1});
      tracker_frames(tracker_scene(15.5, 11.5, 1.3, 0.0), 4);
      phase_end[4] = tracker_sent - 1;
      tracker_frames(tracker_scene(15.5, 11.5, -1.3, -1.3), 4);
      phase_end[5] = tracker_sent - 1;

      // Down-right, a diagonal that the five-lane cross lacks
      tracker_frames(tracker_scene(15.5, 11.5, 1.3, 1.3), 4);
      phase_end[6] = tracker_sent - 1;

      // Diagonal below one pixel, from a commanded start at zero
      write_registers(3, '{0, 0});
      tracker_frames(tracker_scene(15.5, 11.5, 3.0 / 16.0, 3.0 / 16.0), 8);
      phase_end[7] = tracker_sent - 1;

      // Ties: six lanes equal without the centre, then all nine equal
      scene = uniform_scene(3000, 1000);
      scene.kind = SCENE_STRIPES;
      tracker_frames(scene, 1);
      tracker_frames(uniform_scene(2000, 1500), 1);

      // More ties, each checked against the rule on the bench's own sums
      tie_frame("flat, bit 23 of every sum set", 1800, 1800, 0, 0, 1, 0);
      tie_frame("row stripes, the centre row tied", 3000, 1000, 0, 1, 2, 0);
      tie_frame("checkerboard, the four edge neighbours tied", 3000, 1000, 1, 1, 2, 1);
      tie_frame("diagonal stripes, right and down tied", 3000, 1000, 1, 1, 4, 1);
      near_tie_frame("near tie, the right lanes ahead of the centre by less than 1024", 1776);

      // Fits of the centre row and column at edge peaks, all but one degenerate
      fit_frame("difference above the denominator", 0, 0, 200, 300);
      fit_frame("flat", 0, 300, 200, 100);
      fit_frame("inverted", 0, 250, 100, 50);
      fit_frame("inverted and level", 0, 200, 100, 200);
      fit_frame("within the denominator", 0, 100, 300, 200);
      fit_frame("difference above the denominator", 1, 300, 200, 0);
      fit_frame("inverted", 1, 50, 100, 250);

      // Hot spot from reset, 64 x 64 frames under a flat map without dark and a linear table
      run_to(sent_last + 257);
      set_reset(1'b0);
      idle(2);
      set_reset(1'b1);
      idle(4);
      map_flat(0, 16'h4000);
      for (int i = 0; i < 256; i++) begin
        planck_temp[i] = 256 * i;
        planck_slope[i] = 256;
      end
      load_planck();
      load_map(0, MAP_PIXELS);
      write_registers(0, '{64, 64, 16'h8000, 0, 0, 1});
      idle(1);
      hot_spot_table();
      scene = uniform_scene(0, 0);
      scene.kind = SCENE_TABLE;
      hot_spot_first = tracker_sent;
      for (int f = 0; f < HOT_SPOT_FRAMES; f++) begin
        if (f > 0)
          run_to(sent_last + 257);
        send_frame(scene, 64, 64);
        tracker_sent++;
      end

      // Bright stripes over the frame limit, the x fit's denominator past 2^ACC_W
      map_flat(0, STRIPE_GAIN);
      load_map(0, MAP_PIXELS);
      write_registers(1, '{STRIPE_HEIGHT});
      idle(1);
      stripe_table();
      for (int offset = -1; offset <= 1; offset++)
        stripe_sum[offset + 1] = stripe_lane_sum(offset, 0);
      stripe_den = 2 * stripe_sum[1] - stripe_sum[0] - stripe_sum[2];
      $display("stripes: x sums %0d, %0d, %0d, den %0d, d %0d", stripe_sum[0], stripe_sum[1], stripe_sum[2], stripe_den,
               parabola(stripe_sum[0], stripe_sum[1], stripe_sum[2]));
      expect_that(stripe_sum[1] < 64'd1 << tip_pkg::ACC_W && stripe_den >= 64'd1 << tip_pkg::ACC_W
                  && stripe_den < 64'd1 << (tip_pkg::ACC_W + 1) && stripe_sum[1] == stripe_lane_sum(0, -1)
                  && stripe_sum[1] == stripe_lane_sum(0, 1),
                  $sformatf("stripes: x sums %0d, %0d, %0d give den %0d, to lie in [2^%0d, 2^%0d) with the column tied",
                            stripe_sum[0], stripe_sum[1], stripe_sum[2], stripe_den, tip_pkg::ACC_W,
                            tip_pkg::ACC_W + 1));
      run_past(sent_last + 257);
      send_frame(scene, 64, STRIPE_HEIGHT);
      tracker_sent++;
      finish_run();

      expect_status_count(tracker_sent);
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
        expect_peak(f, lane_at(1, 0));
      expect_that(status_shift_x(status_of(phase_end[4])) == 511, "the shift clamps at 511");

      // With five lanes a diagonal peak falls to an edge neighbour, and only its axis moves by
      // a whole pixel.
      status = status_of(phase_end[4] + 1);
      peak = status[23:20];
      if (LANES == 9) begin
        for (int f = phase_end[4] + 1; f <= phase_end[5]; f++)
          expect_peak(f, lane_at(-1, -1));
        expect_that(status_shift_x(status_of(phase_end[5])) == -512 && status_shift_y(status_of(phase_end[5])) == -512,
                    "the shift clamps at (-512, -512)");
      end else begin
        expect_that(peak == lane_at(-1, 0) || peak == lane_at(0, -1),
                    $sformatf("an up-left displacement peaks at the left or upper lane: %s", status_text(status)));
        for (int f = phase_end[4] + 2; f <= phase_end[5]; f++)
          expect_peak(f, peak);
        expect_edge_peak(phase_end[5], peak == lane_at(-1, 0), -512, tracker_scene(15.5, 11.5, -1.3, -1.3));
      end
      status = status_of(phase_end[5] + 1);
      peak = status[23:20];
      if (LANES == 9) begin
        for (int f = phase_end[5] + 1; f <= phase_end[6]; f++)
          expect_peak(f, lane_at(1, 1));
        expect_that(status_shift_x(status_of(phase_end[6])) == 511 && status_shift_y(status_of(phase_end[6])) == 511,
                    "the shift clamps at (511, 511)");
      end else begin
        expect_that(peak == lane_at(1, 0) || peak == lane_at(0, 1),
                    $sformatf("a down-right displacement peaks at the right or lower lane: %s", status_text(status)));
        for (int f = phase_end[5] + 2; f <= phase_end[6]; f++)
          expect_peak(f, peak);
        expect_edge_peak(phase_end[6], peak == lane_at(1, 0), 511, tracker_scene(15.5, 11.5, 1.3, 1.3));
      end
      status = status_of(phase_end[7]);
      expect_that(registration_step(status_shift_x(status)) == 3 && registration_step(status_shift_y(status)) == 3,
                  $sformatf("a (3/16, 3/16) px displacement converges to step (3, 3): %s", status_text(status)));

      expect_peak(phase_end[7] + 1, LANES == 9 ? lane_at(-1, -1) : lane_at(-1, 0));
      expect_peak(phase_end[7] + 2, lane_at(0, 0));
      expect_that(tie_sums[0][23] == 1'b1, $sformatf("the flat frame's sums (%0d) have bit 23 set", tie_sums[0]));
      foreach (tie_frames[i]) begin
        status = status_of(tie_frames[i]);
        expect_that(status[23:20] === tie_peaks[i][3:0],
                    $sformatf("%s: %s, expected peak lane %0d", tie_names[i], status_text(status), tie_peaks[i]));
      end

      foreach (fit_frames[i]) begin
        logic [31:0] earlier = status_of(fit_frames[i] - 1);
        int shift_x = approach(status_shift_x(earlier), fit_on_y[i] ? 1024 : fit_offsets[i]);
        int shift_y = approach(status_shift_y(earlier), fit_on_y[i] ? fit_offsets[i] : 1024);
        status = status_of(fit_frames[i]);
        expect_that(status[23:20] === fit_peaks[i][3:0] && status_shift_x(status) == shift_x
                    && status_shift_y(status) == shift_y,
                    $sformatf("%s: %s, expected peak %0d s (%0d, %0d) from d = %0d", fit_names[i], status_text(status),
                              fit_peaks[i], shift_x, shift_y, fit_offsets[i]));
      end

      // The shift settles near the residual on x, short of it by the fit's bias and the last
      // quarter step, and at the clamp on y, where the peak lane lies.
      for (int f = hot_spot_first; f < hot_spot_first + HOT_SPOT_FRAMES; f++)
        expect_peak(f, lane_at(0, 1));
      status = status_of(hot_spot_first + HOT_SPOT_FRAMES - 1);
      $display("hot spot: s (%0d, %0d), (%.3f, %.3f) px after %0d frames", status_shift_x(status),
               status_shift_y(status), real'(status_shift_x(status)) / 1024.0, real'(status_shift_y(status)) / 1024.0,
               HOT_SPOT_FRAMES);
      expect_that(status_shift_x(status) >= HOT_SPOT_LOW && status_shift_x(status) <= HOT_SPOT_HIGH
                  && status_shift_y(status) == 511,
                  $sformatf("hot spot 0.30 px right and 0.50 px down: %s, expected s_x %0d to %0d and s_y 511",
                            status_text(status), HOT_SPOT_LOW, HOT_SPOT_HIGH));

      begin
        logic [31:0] earlier = status_of(tracker_sent - 2);
        int shift_x = approach(status_shift_x(earlier), parabola(stripe_sum[0], stripe_sum[1], stripe_sum[2]));
        int shift_y = approach(status_shift_y(earlier), 0);
        status = status_of(tracker_sent - 1);
        expect_that(status[23:20] === 4'(lane_at(0, 0)) && status_shift_x(status) == shift_x
                    && status_shift_y(status) == shift_y,
                    $sformatf("stripes: %s, expected the centre and s (%0d, %0d) from d = %0d", status_text(status),
                              shift_x, shift_y, parabola(stripe_sum[0], stripe_sum[1], stripe_sum[2])));
      end
    endtask

    // TEST MONITOR
    // Table frames of 32 x 24 under the tracker's flat map, so that the bench sums the lanes of
    // each frame itself and knows the peak that the tie rule gives.
    typedef struct {
      string name;
      int control;                        // CONTROL as the frame takes it
      int number;
      bit short_frame;
      bit framing;
      bit drop;
      bit written_x;                      // SHIFT_X or SHIFT_Y written in the gap before it
      bit written_y;
      int shift_x;
      int shift_y;
      bit after_reset;
      int discarded;                      // CONTROL value discarded by the guard, -1 if none
      int cut;                            // cycles from tl to a reset fall, -1 if none
      int peak;                           // 15 where the frame neither updates nor monitors
      int tied;                           // lanes at the largest sum
      longint unsigned last;
      int status;                         // index in the status log, -1 if abandoned
    } monitor_frame_t;

    monitor_frame_t monitor_sent[$];
    monitor_frame_t monitor_next;
    int monitor_status_due = 0;

    // One loop over the pixels: Verilator unrolls a loop of 32 steps, and with the scene functions
    // inlined into it the bench took minutes to compile.
    function void table_from_scene(scene_t scene);
      for (int p = 0; p < 32 * 24; p++) begin
        table_a[p] = scene_a(scene, p % 32, p / 32);
        table_b[p] = scene_b(scene, p % 32, p / 32);
      end
    endfunction

    function void table_tie(int high, int low, int step_x, int step_y, int period, int phase_b);
      for (int p = 0; p < 32 * 24; p++) begin
        int k = (step_x * (p % 32) + step_y * (p / 32)) % period;
        table_a[p] = k == 0 ? high : low;
        table_b[p] = k == phase_b ? high : low;
      end
    endfunction

    // Peak of the table frame by the rule of the specification, and the lanes at the largest sum
    function int table_peak(output int tied);
      longint unsigned sum[9];
      longint unsigned largest = 0;
      int peak = 0;
      tied = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        sum[lane] = table_lane_sum(model.lane_dx(lane), model.lane_dy(lane));
        if (sum[lane] > largest)
          largest = sum[lane];
      end
      for (int lane = LANES - 1; lane >= 0; lane--)
        if (sum[lane] == largest) begin
          tied |= 1 << lane;
          peak = lane;
        end
      if (tied[lane_at(0, 0)])
        peak = lane_at(0, 0);
      return peak;
    endfunction

    task monitor_control(int value);
      write_registers(5, '{value});
      monitor_next.control = value;
    endtask

    task monitor_shift(bit axis_y, int value);
      write_registers(axis_y ? 4 : 3, '{value & 1023});
      if (axis_y) begin
        monitor_next.written_y = 1'b1;
        monitor_next.shift_y = value;
      end else begin
        monitor_next.written_x = 1'b1;
        monitor_next.shift_x = value;
      end
    endtask

    // A CONTROL word in the last gap cycle, which the frame start right after it discards
    task monitor_discarded(int value);
      configure(select_word(TARGET_REGISTERS, 5));
      run_to(sent_last + 256);
      configure(data_word(value));
      monitor_next.discarded = value;
      monitor_next.drop = 1'b1;
    endtask

    // The frame from the table, at the minimum gap unless the stimulus is already there
    task monitor_frame(string name, int count = -1, int flip_line_start = -1);
      monitor_frame_t frame = monitor_next;
      int pixels = count < 0 ? 32 * 24 : count;
      scene_t scene = uniform_scene(0, 0);

      scene.kind = SCENE_TABLE;
      frame.name = name;
      frame.short_frame = pixels < 32 * 24;
      frame.framing = flip_line_start >= 0;
      frame.peak = 15;
      frame.tied = 0;
      if (!frame.short_frame && !frame.framing && frame.control[1:0] != 2'b00)
        frame.peak = table_peak(frame.tied);
      if (monitor_sent.size() > 0 && !frame.after_reset)
        frame.number = (monitor_sent[$].number + 1) % 16;
      else
        frame.number = 0;

      if (now < sent_last + 257)
        run_to(sent_last + 257);
      send_frame(scene, 32, 24, count, flip_line_start);
      frame.last = sent_last;
      frame.status = monitor_status_due++;
      monitor_sent.push_back(frame);

      monitor_next.written_x = 1'b0;
      monitor_next.written_y = 1'b0;
      monitor_next.after_reset = 1'b0;
      monitor_next.discarded = -1;
      monitor_next.drop = 1'b0;
      monitor_next.cut = -1;
    endtask

    // rst_n falls in cycle tl + offset of the last frame, which then has no status word
    task monitor_reset(int offset);
      run_to(sent_last + offset);
      set_reset(1'b0);
      idle(3);
      set_reset(1'b1);
      idle(4);
      monitor_sent[$].cut = offset;
      monitor_sent[$].status = -1;
      monitor_status_due--;
      monitor_next.after_reset = 1'b1;
      monitor_next.control = 1;
      write_registers(0, '{32, 24});
    endtask

    function bit monitor_frame_on(int f);
      monitor_frame_t frame = monitor_sent[f];
      return !frame.short_frame && !frame.framing && frame.control[1:0] == 2'b10;
    endfunction

    task monitor_cover(string name, bit reached);
      if (!cover_hits.exists(name))
        cover_hits[name] = 0;
      if (reached)
        cover_hits[name]++;
    endtask

    task test_monitor();
      int centre;
      int enable_frame = -1;
      int both_frame = -1;
      bit passed[$];

      start_run(9);
      map_flat(20, 16'h4000);
      planck_smooth();
      load_planck();
      load_map(0, 768);
      write_registers(0, '{32, 24, 16'h8000, 0, 0, 1});
      idle(2);
      sent_last = now - 257;
      centre = lane_at(0, 0);
      monitor_next.control = 1;
      monitor_next.discarded = -1;
      monitor_next.cut = -1;

      // MONITOR set, cleared and toggled, one frame each
      table_from_scene(tracker_scene(15.5, 11.5, 1.0 / 16.0, 0.0));
      monitor_frame("updating");
      table_from_scene(tracker_scene(15.5, 11.5, 1.3, 0.0));
      monitor_control(2);
      monitor_frame("MONITOR set, right of the centre");
      monitor_control(0);
      monitor_frame("MONITOR cleared");
      table_from_scene(tracker_scene(15.5, 11.5, 1.0 / 16.0, 0.0));
      monitor_control(2);
      monitor_frame("MONITOR set again, at the centre");
      table_from_scene(tracker_scene(15.5, 11.5, -1.3, -1.3));
      monitor_control(0);
      monitor_frame("MONITOR cleared again");
      monitor_control(2);
      monitor_frame("MONITOR set, up and left");

      // SHIFT_X before the monitor frame's status word, SHIFT_Y after it
      table_from_scene(tracker_scene(15.5, 11.5, 1.3, 0.0));
      monitor_frame("MONITOR kept");
      monitor_shift(0, -200);
      table_from_scene(tracker_scene(15.5, 11.5, 0.0, 1.3));
      monitor_frame("after SHIFT_X");
      run_to(sent_last + 40);
      monitor_shift(1, 150);
      monitor_frame("after SHIFT_Y");

      // Short and FRAMING frames with MONITOR 1
      monitor_frame("short", 500);
      monitor_frame("FRAMING", -1, 96);
      monitor_frame("complete after SHORT and FRAMING");

      // Guard: a discarded CONTROL word changes neither bit, one cycle earlier it counts
      monitor_discarded(0);
      monitor_frame("MONITOR kept by the guard");
      configure(select_word(TARGET_REGISTERS, 5));
      run_to(sent_last + 255);
      configure(data_word(0));
      monitor_next.control = 0;
      idle(1);
      monitor_frame("CONTROL 0 one cycle before the start");
      monitor_discarded(2);
      monitor_frame("MONITOR kept clear by the guard");

      // Tracker enable with MONITOR: the same update from the same commanded shift
      table_from_scene(tracker_scene(15.5, 11.5, 1.3, -0.4));
      monitor_shift(0, 100);
      monitor_shift(1, -60);
      monitor_control(1);
      monitor_frame("tracker enable");
      enable_frame = monitor_sent.size() - 1;
      monitor_shift(0, 100);
      monitor_shift(1, -60);
      monitor_control(3);
      monitor_frame("tracker enable and MONITOR");
      both_frame = monitor_sent.size() - 1;
      monitor_frame("tracker enable and MONITOR, again");

      // Ties in monitor frames
      monitor_control(2);
      table_tie(1800, 1800, 0, 0, 1, 0);
      monitor_frame("tie, every lane");
      table_tie(3000, 1000, 0, 1, 2, 0);
      monitor_frame("tie, the centre row");
      table_tie(3000, 1000, 1, 1, 4, 1);
      monitor_frame("tie, right and down");
      table_tie(3000, 1000, 1, 1, 2, 1);
      monitor_frame("tie, the edge neighbours");

      // Resets while the tracker works on a monitor frame
      table_from_scene(tracker_scene(15.5, 11.5, 1.3, 0.0));
      monitor_frame("cut at tl + 2");
      monitor_reset(2);
      monitor_frame("first after a reset");
      monitor_control(2);
      monitor_frame("cut at tl + 17");
      monitor_reset(17);
      monitor_frame("first after another reset");
      monitor_control(2);
      monitor_frame("cut at tl + 31");
      monitor_reset(31);
      monitor_control(2);
      monitor_frame("MONITOR right after a reset");
      finish_run();

      // PER FRAME
      expect_status_count(monitor_status_due);
      foreach (monitor_sent[f]) begin
        monitor_frame_t frame = monitor_sent[f];
        logic [31:0] status;
        bit ok = 1'b1;
        bit keeps;
        int shift_x;
        int shift_y;

        if (frame.status < 0) begin
          foreach (status_cycle_log[i])
            if (status_cycle_log[i] > frame.last && status_cycle_log[i] <= frame.last + 40)
              ok = 1'b0;
          expect_that(ok, $sformatf("%s: a status word left after the reset at tl + %0d", frame.name, frame.cut));
          passed.push_back(ok);
          continue;
        end

        status = status_of(frame.status);
        keeps = frame.short_frame || frame.framing || !frame.control[0];
        shift_x = 0;
        shift_y = 0;
        if (!frame.after_reset && f > 0) begin
          shift_x = status_shift_x(status_of(frame.status - 1));
          shift_y = status_shift_y(status_of(frame.status - 1));
        end
        if (frame.written_x)
          shift_x = frame.shift_x;
        if (frame.written_y)
          shift_y = frame.shift_y;
        if (frame.status >= status_cycle_log.size() || status_cycle_log[frame.status] != frame.last + 36) begin
          ok = 1'b0;
          expect_that(0, $sformatf("%s: status word %0d not in cycle tl + 36 = %0d", frame.name, frame.status,
                                   frame.last + 36));
        end
        if (status[31:20] !== {frame.number[3:0], frame.drop, 1'b0, frame.framing, frame.short_frame, frame.peak[3:0]}) begin
          ok = 1'b0;
          expect_that(0, $sformatf("%s: %s, expected frame %0d peak %0d with SHORT %b FRAMING %b DROP %b", frame.name,
                                   status_text(status), frame.number, frame.peak, frame.short_frame, frame.framing,
                                   frame.drop));
        end
        if (keeps && (status_shift_x(status) != shift_x || status_shift_y(status) != shift_y)) begin
          ok = 1'b0;
          expect_that(0, $sformatf("%s: %s, expected the frame's shift (%0d, %0d)", frame.name, status_text(status),
                                   shift_x, shift_y));
        end
        if (ok)
          checks_passed++;
        passed.push_back(ok);
      end

      if (enable_frame >= 0 && both_frame >= 0) begin
        logic [31:0] enable_status = status_of(monitor_sent[enable_frame].status);
        logic [31:0] both_status = status_of(monitor_sent[both_frame].status);
        bit same = enable_status[23:0] === both_status[23:0] && passed[enable_frame] && passed[both_frame];
        expect_that(same, $sformatf("MONITOR with tracker enable 1: %s, expected %s as with tracker enable alone",
                                    status_text(both_status), status_text(enable_status)));
        monitor_cover("tracker enable with MONITOR", same);
      end

      // COVERAGE POINTS
      foreach (monitor_sent[f]) begin
        monitor_frame_t frame = monitor_sent[f];
        bit previous_on = f > 0 && monitor_sent[f - 1].control[1];
        bit pair = f > 0 && passed[f - 1] && passed[f] && !frame.after_reset;
        monitor_cover("MONITOR set between frames", pair && monitor_frame_on(f) && !previous_on);
        monitor_cover("MONITOR cleared between frames", pair && !frame.control[1] && monitor_frame_on(f - 1));
        monitor_cover("MONITOR toggled over three frames", pair && f > 1 && passed[f - 2]
                      && monitor_sent[f - 2].control[1] == frame.control[1] && previous_on != frame.control[1]);
        monitor_cover("SHIFT_X in the gap after a monitor frame", pair && frame.written_x && monitor_frame_on(f - 1));
        monitor_cover("SHIFT_Y in the gap after a monitor frame", pair && frame.written_y && monitor_frame_on(f - 1));
        monitor_cover("short frame with MONITOR", passed[f] && frame.short_frame && frame.control == 2);
        monitor_cover("FRAMING frame with MONITOR", passed[f] && frame.framing && frame.control == 2);
        monitor_cover("guard discards CONTROL 0 during MONITOR", passed[f] && frame.discarded == 0 && monitor_frame_on(f));
        monitor_cover("guard discards CONTROL 2 without MONITOR", passed[f] && frame.discarded == 2 && frame.control == 0);
        monitor_cover("reset while the tracker works on a monitor frame", passed[f] && frame.cut >= 2 && frame.cut <= 31
                      && monitor_frame_on(f));
        monitor_cover("monitor frame right after a reset", passed[f] && frame.after_reset && monitor_frame_on(f));
        monitor_cover("monitor peak off the centre", passed[f] && monitor_frame_on(f) && frame.peak != centre
                      && $countones(frame.tied) == 1);
        monitor_cover("monitor tie with the centre among the largest", passed[f] && monitor_frame_on(f)
                      && frame.tied[centre] && $countones(frame.tied) > 1);
        monitor_cover("monitor tie of two off-centre lanes", passed[f] && monitor_frame_on(f) && !frame.tied[centre]
                      && $countones(frame.tied) == 2);
        monitor_cover($sformatf("monitor frames with LANES = %0d", LANES), passed[f] && monitor_frame_on(f));
      end
    endtask

    // TEST MAP
    // Result bits [29:0] of a pixel in a frame at shift (0, 0) and emissivity 1.0, from the bench's
    // own copy of the map. Only scenes without noise can be recomputed.
    function logic [29:0] plain_result(scene_t scene, int width, int sigma);
      int pixel = sigma % MAP_PIXELS;
      int corrected_a = correct(scene_a(scene, sigma % width, sigma / width), dark_a[pixel], gain_a[pixel]);
      int corrected_b = correct(scene_b(scene, sigma % width, sigma / width), dark_b[pixel], gain_b[pixel]);
      int temperature = 16'hFFFF;
      if (corrected_a < 4 * corrected_b)
        temperature = planck_of(int'(longint'(corrected_a) * 16384 / corrected_b));
      return {corrected_a[13:0], temperature[15:0]};
    endfunction

    function int bank_pixel(int bank, int word);
`ifdef TIP_8K
      return word * 4 + bank;
`else
      return bank * BANK_WORDS + word;
`endif
    endfunction

    // Values for rewritten words: darks of 20 to 219 and gains of 0.75 to 1.5
    function int fresh_value(int pixel, int field, int round);
      int mix = (pixel * 7919 + field * 104729 + round * 15485863) & 'hFFFF;
      return field % 2 == 0 ? 20 + mix % 200 : 16'h3000 + mix % 16'h3000;
    endfunction

    // Values for a packet from the address given, as each word's field needs
    function int_queue_t fresh_packet(int address, int count, int round);
      int_queue_t values;
      for (int i = 0; i < count; i++) begin
        int location = (address + i) % MAP_ADDRESSES;
        values.push_back(fresh_value(address_pixel(location), address_field(location), round));
      end
      return values;
    endfunction

    logic [29:0] stale_result[int];

    function void note_stale(scene_t scene, int width, int pixels[$]);
      touched.delete();
      stale_result.delete();
      foreach (pixels[i])
        stale_result[pixels[i]] = plain_result(scene, width, pixels[i]);
    endfunction

    // Every field of the pixels given, one packet for each field and run of consecutive pixels
    task rewrite_pixels(int pixels[$], int round);
      int sorted[$] = pixels;
      int run_first[$];
      int run_length[$];

      sorted.sort();
      foreach (sorted[i]) begin
        bit joins = run_first.size() > 0 && sorted[i] == run_first[$] + run_length[$];
        bit repeats = run_first.size() > 0 && sorted[i] < run_first[$] + run_length[$];
`ifndef TIP_8K
        joins = 1'b0;                     // consecutive addresses are one pixel's fields
`endif
        if (joins) begin
          run_length[$]++;
        end else if (!repeats) begin
          run_first.push_back(sorted[i]);
          run_length.push_back(1);
        end
      end
      for (int field = 0; field < 4; field++)
        foreach (run_first[r]) begin
          int values[$];
          for (int p = run_first[r]; p < run_first[r] + run_length[r]; p++)
            values.push_back(fresh_value(p, field, round));
          map_packet(map_address(run_first[r], field), values);
        end
    endtask

    typedef struct {
      string name;
      longint unsigned first;
      int width;
      int sigma;
      logic [29:0] expected;
    } pixel_check_t;

    pixel_check_t pixel_checks[$];

    // Result of each pixel given, from the map as it is now, judged after the run; a rewritten
    // pixel must also differ from its result under the old map
    task check_pixels(string name, scene_t scene, int width, longint unsigned first, int pixels[$]);
      foreach (pixels[i]) begin
        pixel_check_t check;
        check.name = name;
        check.first = first;
        check.width = width;
        check.sigma = pixels[i];
        check.expected = plain_result(scene, width, pixels[i]);
        pixel_checks.push_back(check);
        if (touched.exists(pixels[i] % MAP_PIXELS) && stale_result.exists(pixels[i]))
          expect_that(check.expected !== stale_result[pixels[i]],
                      $sformatf("%s: the rewritten words change pixel %0d's result", name, pixels[i]));
      end
    endtask

    task judge_pixels();
      foreach (pixel_checks[i]) begin
        pixel_check_t check = pixel_checks[i];
        longint unsigned cycle = check.first + longint'(check.sigma) + longint'(check.width) + 20;
        logic [31:0] word = result_of(check.first, check.width, check.sigma);
        expect_that(result_at.exists(cycle) && word[29:0] === check.expected,
                    $sformatf("%s: pixel %0d gives %s in cycle %0d, expected Ac %0d, T 0x%04h", check.name,
                              check.sigma, result_at.exists(cycle) ? result_text(word) : "nothing", cycle,
                              check.expected[29:16], check.expected[15:0]));
      end
    endtask

    // A map packet whose last data word comes in the last cycle before the guard, and the frame
    // start in the first cycle after it
    task map_before_start(int address, int values[$], scene_t scene, int width, int height, int count = -1);
      run_to(sent_last + 257 - 2 - values.size());
      map_packet(address, values);
      idle(1);
      send_frame(scene, width, height, count);
    endtask

    task test_map();
      scene_t scene = smooth_scene(0.6 * FULL_WIDTH, 20.0, 0.3, -0.2);
      int ends[$];
      int pixels[$];
      int values[$];
      int select_pixels[3] = '{4, 5, 0};
      int round = 0;
      int frames = 0;

      scene.base = 1800.0;
      scene.slope_x = 4.0;
      scene.spot_height = 1500.0;
      scene.spot_sigma = 6.0;
      start_run(10);
      map_realistic();
      planck_smooth();
      load_planck();
      load_map(0, MAP_PIXELS);
      write_registers(0, '{FULL_WIDTH, FULL_HEIGHT, 16'h8000, 0, 0, 0});
      idle(2);

      // Frame 0 with the map as loaded
      for (int p = 0; p < 10; p++)
        pixels.push_back(p);
      pixels.push_back(MAP_PIXELS - 1);
      send_frame(scene, FULL_WIDTH, FULL_HEIGHT);
      frames++;
      check_pixels("loaded map", scene, FULL_WIDTH, sent_first, pixels);

      // Frame 1: the first and last word of each bank, and the pixels on either side of the
      // middle of the index range
      for (int bank = 0; bank < 4; bank++) begin
        ends.push_back(bank_pixel(bank, 0));
        ends.push_back(bank_pixel(bank, BANK_WORDS - 1));
      end
      ends.push_back(MAP_PIXELS / 2 - 1);
      ends.push_back(MAP_PIXELS / 2);
      note_stale(scene, FULL_WIDTH, ends);
      rewrite_pixels(ends, ++round);
      run_to(sent_last + 257);
      send_frame(scene, FULL_WIDTH, FULL_HEIGHT);
      frames++;
      check_pixels("bank ends", scene, FULL_WIDTH, sent_first, ends);

      // Frame 2: packets over the end of a field and over the end of the address space, the
      // last word just before the guard
      pixels = '{0, 1, MAP_PIXELS - 3, MAP_PIXELS - 2, MAP_PIXELS - 1};
      note_stale(scene, FULL_WIDTH, pixels);
      round++;
      run_to(sent_last + 200);
      map_packet(map_address(MAP_PIXELS - 2, 1), fresh_packet(map_address(MAP_PIXELS - 2, 1), 4, round));
      map_before_start(MAP_ADDRESSES - 3, fresh_packet(MAP_ADDRESSES - 3, 5, round), scene, FULL_WIDTH, FULL_HEIGHT);
      frames++;
      check_pixels("address carry and wrap", scene, FULL_WIDTH, sent_first, pixels);

      // Frames 3 to 11: one word for pixel k = 0 to 8 just before the guard, a different field each time
      write_registers(0, '{32, 8});
      for (int k = 0; k < 9; k++) begin
        note_stale(scene, 32, '{k});
        map_before_start(map_address(k, k % 4), '{fresh_value(k, k % 4, ++round)}, scene, 32, 8);
        frames++;
        check_pixels($sformatf("last word for pixel %0d", k), scene, 32, sent_first, '{k});
      end

      // Frame 12: a packet per field over pixels 0 to 9
      pixels = '{};
      for (int p = 0; p < 10; p++)
        pixels.push_back(p);
      note_stale(scene, 32, pixels);
      round++;
      for (int field = 0; field < 4; field++) begin
        values = fresh_packet(map_address(0, field), pixels.size(), round);
        if (field < 3) begin
          run_to(sent_last + 100 + 20 * field);
          map_packet(map_address(0, field), values);
        end else
          map_before_start(map_address(0, field), values, scene, 32, 8);
      end
      frames++;
      check_pixels("a packet per field", scene, 32, sent_first, pixels);

      // Frames 13 to 15: the four fields of one pixel through select words, at the next bank
      // access that the port allows
      foreach (select_pixels[k]) begin
        int pixel = select_pixels[k];
        note_stale(scene, 32, '{pixel});
        round++;
        run_to(sent_last + 248);
        for (int field = 0; field < 3; field++)
          map_packet(map_address(pixel, field), '{fresh_value(pixel, field, round)});
        map_before_start(map_address(pixel, 3), '{fresh_value(pixel, 3, round)}, scene, 32, 8);
        frames++;
        check_pixels($sformatf("select words over pixel %0d", pixel), scene, 32, sent_first, '{pixel});
      end

      // Frame 16 complete and frame 17 short, each followed in tl + 1 by a map word for the bank
      // of the frame's last read, which the frame itself does not see; frame 18 uses both words
      note_stale(scene, 32, '{7, 9});
      round++;
      map_before_start(map_address(7, 0), '{}, scene, 32, 8);
      configure(data_word(fresh_value(7, 0, round)));
      check_pixels("before a map word in tl + 1", scene, 32, sent_first, '{7});
      map_note(map_address(7, 0), fresh_value(7, 0, round));
      frames++;
      map_before_start(map_address(9, 1), '{}, scene, 32, 8, 150);
      configure(data_word(fresh_value(9, 1, round)));
      check_pixels("before a map word that ends the frame", scene, 32, sent_first, '{9});
      map_note(map_address(9, 1), fresh_value(9, 1, round));
      frames++;
      run_to(sent_last + 257);
      send_frame(scene, 32, 8);
      frames++;
      check_pixels("map words in tl + 1", scene, 32, sent_first, '{7, 9});
      finish_run();
      judge_pixels();

      expect_status_count(frames);
      for (int f = 0; f < frames; f++)
        expect_flags(f, f == 17, 0, 0, 0);
    endtask

    // TEST SUMS
    // Bright frames of the map's size under a flat map of gain 3.75. Frame 0 is flat at the
    // largest raw sample. Frames 1 and 2 carry a ripple of period 8 x 4 on a level that puts the
    // lane sums on either side of 2^36: the centre and right lanes above it in frame 1 (band B moved
    // by 0.3 px right and 0.2 px up, so the fit runs on both axes), the right lane alone in frame 2
    // (band B moved by 0.8 px right). Sums cut to 36 bits would move the peak in both.
    localparam int BRIGHT_GAIN = 16'hF000;
    localparam longint unsigned BRIGHT_WRAP = 64'd1 << 36;

    longint unsigned bright_sum[9];

    function int bright_raw(int level, int x, int y);
      int ripple_x[8] = '{0, 150, 300, 450, 600, 450, 300, 150};
      int ripple_y[4] = '{0, 200, 400, 200};
      if (x < 0)
        x = 0;
      if (y > FULL_HEIGHT - 1)
        y = FULL_HEIGHT - 1;
      return level + ripple_x[x % 8] + ripple_y[y % 4];
    endfunction

    function void bright_table(int level, int kind);
      for (int p = 0; p < MAP_PIXELS; p++) begin
        int x = p % FULL_WIDTH;
        int y = p / FULL_WIDTH;
        case (kind)
          0: begin
            table_a[p] = 4095;
            table_b[p] = 4095;
          end
          1: begin
            table_a[p] = bright_raw(level, x, y);
            table_b[p] = (56 * bright_raw(level, x, y) + 24 * bright_raw(level, x - 1, y)
                          + 14 * bright_raw(level, x, y + 1) + 6 * bright_raw(level, x - 1, y + 1) + 50) / 100;
          end
          default: begin
            table_a[p] = bright_raw(level, x, y);
            table_b[p] = (2 * bright_raw(level, x, y) + 8 * bright_raw(level, x - 1, y) + 5) / 10;
          end
        endcase
      end
    endfunction

    // Lane sums of the table frame, at full width
    function void bright_sums();
      foreach (bright_sum[lane])
        bright_sum[lane] = 0;
      for (int p = 0; p < MAP_PIXELS; p++) begin
        int x = p % FULL_WIDTH;
        int y = p / FULL_WIDTH;
        if (x >= 1 && x <= FULL_WIDTH - 2 && y >= 1 && y <= FULL_HEIGHT - 2) begin
          longint unsigned a = longint'(correct(table_a[p], 0, BRIGHT_GAIN) >> 2);
          for (int lane = 0; lane < LANES; lane++) begin
            int q = p + model.lane_dy(lane) * FULL_WIDTH + model.lane_dx(lane);
            bright_sum[lane] += a * longint'(correct(table_b[q], 0, BRIGHT_GAIN) >> 2);
          end
        end
      end
    endfunction

    // Peak and shift update of the sums taken modulo 2^bits, packed as status bits [23:0]
    function logic [23:0] bright_update(int bits, int shift_x, int shift_y);
      longint sum[9];
      int centre = lane_at(0, 0);
      int peak = 0;
      longint d_x;
      longint d_y;
      int next_x;
      int next_y;

      for (int lane = 0; lane < LANES; lane++)
        sum[lane] = longint'(bright_sum[lane] & ((64'd1 << bits) - 1));
      for (int lane = 1; lane < LANES; lane++)
        if (sum[lane] > sum[peak])
          peak = lane;
      if (sum[centre] == sum[peak])
        peak = centre;
      if (model.lane_dx(peak) == 0)
        d_x = parabola(sum[lane_at(-1, 0)], sum[centre], sum[lane_at(1, 0)]);
      else
        d_x = 1024 * model.lane_dx(peak);
      if (model.lane_dy(peak) == 0)
        d_y = parabola(sum[lane_at(0, -1)], sum[centre], sum[lane_at(0, 1)]);
      else
        d_y = 1024 * model.lane_dy(peak);
      next_x = approach(shift_x, d_x);
      next_y = approach(shift_y, d_y);
      return {peak[3:0], next_y[9:0], next_x[9:0]};
    endfunction

    task test_sums();
      scene_t scene = uniform_scene(0, 0);
      int levels[3] = '{0, 2652, 2650};
      logic [23:0] full[3];
      logic [23:0] cut[3];
      longint unsigned largest[3];
      longint unsigned smallest[3];
      int shift_x = 0;
      int shift_y = 0;

      scene.kind = SCENE_TABLE;
      start_run(11);
      map_flat(0, BRIGHT_GAIN);
      planck_smooth();
      load_planck();
      load_map(0, MAP_PIXELS);
      write_registers(0, '{FULL_WIDTH, FULL_HEIGHT, 16'h8000});
      write_registers(5, '{1});
      idle(2);
      sent_last = now - 257;

      foreach (levels[f]) begin
        bright_table(levels[f], f);
        bright_sums();
        largest[f] = 0;
        smallest[f] = '1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (bright_sum[lane] > largest[f])
            largest[f] = bright_sum[lane];
          if (bright_sum[lane] < smallest[f])
            smallest[f] = bright_sum[lane];
        end
        full[f] = bright_update(37, shift_x, shift_y);
        cut[f] = bright_update(36, shift_x, shift_y);
        $display("sums of frame %0d: %0d to %0d; 37 bits give peak %0d s (%0d, %0d), 36 bits peak %0d s (%0d, %0d)",
                 f, smallest[f], largest[f], full[f][23:20], $signed(full[f][9:0]), $signed(full[f][19:10]),
                 cut[f][23:20], $signed(cut[f][9:0]), $signed(cut[f][19:10]));
        shift_x = int'($signed(full[f][9:0]));
        shift_y = int'($signed(full[f][19:10]));
        run_to(sent_last + 257);
        send_frame(scene, FULL_WIDTH, FULL_HEIGHT);
      end
      finish_run();

      expect_status_count(3);
      foreach (levels[f]) begin
        logic [31:0] status = status_of(f);
        expect_flags(f, 0, 0, 0, 0);
        expect_that(largest[f] >= BRIGHT_WRAP && largest[f] < 2 * BRIGHT_WRAP,
                    $sformatf("frame %0d: the largest sum %0d needs bit 36", f, largest[f]));
        expect_that(status[23:0] === full[f],
                    $sformatf("frame %0d: %s, expected peak %0d and shift (%0d, %0d) from 37-bit sums", f,
                              status_text(status), full[f][23:20], $signed(full[f][9:0]), $signed(full[f][19:10])));
        if (f > 0)
          expect_that(smallest[f] < BRIGHT_WRAP && full[f] !== cut[f],
                      $sformatf("frame %0d: sums of %0d to %0d cut to 36 bits would give peak %0d and shift (%0d, %0d)",
                                f, smallest[f], largest[f], cut[f][23:20], $signed(cut[f][9:0]),
                                $signed(cut[f][19:10])));
      end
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
          1: values.push_back(chance(85) ? random_range(3, 64)
                              : (chance(50) ? random_range(0, 2) : random_range(MAX_HEIGHT + 1, 2 * MAX_HEIGHT - 1)));
          2: values.push_back(random_range(16'h2000, 16'hFFFF));
          3, 4: values.push_back(random_range(0, 1023));
          default: values.push_back(random_range(0, 65535));
        endcase
      end
      write_registers(first, values);
    endtask

    task random_configuration();
      int pixel;
      int field;
      case (random_range(0, 9))
        0, 1, 2, 3: random_registers();
        4, 5: begin
`ifdef TIP_8K
          pixel = random_range(0, 1023);
          field = random_range(0, 3);
          configure(select_word(TARGET_MAP, map_address(pixel, field)));
`else
          configure(select_word(TARGET_MAP, random_range(0, 1023 * 4)));
`endif
          repeat (random_range(1, 6))
            configure(data_word(random_range(0, 65535)));
        end
        6, 7: begin
          configure(select_word(TARGET_PLANCK, random_range(0, 520)));
          repeat (random_range(1, 4))
            configure(data_word(random_range(0, 65535)));
        end
        8: begin
          configure(select_word(TARGET_NONE, random_range(0, (1 << ADDRESS_BITS) - 1)));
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
      load_map(0, MAP_PIXELS);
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
      monitor_off = $test$plusargs("monitor_off");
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
        "monitor": test_monitor();
        "map": test_map();
        "sums": test_sums();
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
