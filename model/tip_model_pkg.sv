// Untimed reference model of Crepe-TIP, giving the expected output words and their cycles.
package tip_model_pkg;

  // SIZES
`ifdef TIP_8K
  localparam int MAP_PIXELS = 8192;
  localparam int ADDRESS_W = 15;
  localparam int HEIGHT_W = 10;
  localparam int MAX_HEIGHT = 512;
  localparam int SUM_W = 37;
`else
  localparam int MAP_PIXELS = 4096;
  localparam int ADDRESS_W = 14;
  localparam int HEIGHT_W = 9;
  localparam int MAX_HEIGHT = 256;
  localparam int SUM_W = 36;
`endif
  localparam int MAX_PIXELS = 256 * MAX_HEIGHT;

  typedef struct packed {
    longint unsigned cycle;
    logic [31:0] data;
  } tip_word_t;

  typedef struct {
    int unsigned number;                // frame number since reset, modulo 16
    longint unsigned first_cycle;
    longint unsigned last_cycle;
    longint unsigned status_cycle;
    int width;
    int height;
    int pixels;
    bit short_frame;
    bit framing;
    bit gap;
    bit drop;
    bit monitor;                        // a monitor frame: peak found, shift kept
    int peak;                           // 15 unless the frame updates or is a monitor frame
    longint unsigned lane_sum[9];       // 0 unless the tracker ran on the frame
    int shift_x;                        // shift the frame used
    int shift_y;
    int next_shift_x;                   // shift after the frame's update
    int next_shift_y;
    bit [15:0] emissivity;
    logic [31:0] status;
    bit abandoned;                      // cut off by a reset before its status word
  } tip_frame_t;

  class tip_model;

    // RESULTS
    tip_word_t pixel_out[$];
    tip_word_t status_out[$];
    longint unsigned settled_until;
    tip_frame_t frames[$];
    longint unsigned cycle_count;       // calls to cycle() so far

    // PENDING REGISTERS
    int pend_width;
    int pend_height;
    bit [15:0] pend_emissivity;
    bit pend_tracker_enable;
    bit pend_monitor;
    bit pend_shift_x_set;
    bit pend_shift_y_set;
    int pend_shift_x;
    int pend_shift_y;
    int shift_x;                        // tracker shift the next frame takes
    int shift_y;

    // FRAME REGISTERS
    int frame_width;
    int frame_height;
    bit [15:0] frame_emissivity;
    bit frame_tracker_enable;
    bit frame_monitor;
    int frame_shift_x;
    int frame_shift_y;

    // TABLES
    bit [15:0] map_field[4 * MAP_PIXELS];  // indexed by the map address
    bit [15:0] planck_field[512];       // indexed by the Planck address

    int lanes;
    int unsigned monitor_writes;        // CONTROL writes that set MONITOR, since the model began

    // CONFIGURATION STATE
    local bit target_set;
    local bit [1:0] target;
    local bit [ADDRESS_W-1:0] address;
    local bit held_set;                 // configuration word waiting on the guard
    local bit [31:0] held_word;
    local longint unsigned held_cycle;

    // RESET STATE
    local bit in_reset;
    local longint unsigned accept_from;

    // FRAME SEQUENCE
    local bit previous_set;
    local longint unsigned previous_first;
    local longint unsigned previous_last;
    local int previous_width;
    local int unsigned frame_count;
    local bit gap_seen;
    local bit drop_seen;

    // OPEN FRAME
    local bit frame_open;
    local longint unsigned frame_first;
    local int unsigned frame_number;
    local bit frame_gap;
    local bit frame_drop;
    local bit frame_framing;
    local int received;
    local int next_result;
    local int offset_x;
    local int offset_y;
    local int fraction_x;
    local int fraction_y;
    local longint unsigned lane_sum[9];
    local bit [13:0] corr_a[MAX_PIXELS];
    local bit [13:0] corr_b[MAX_PIXELS];

    // RESULTS NOT YET SETTLED
    local tip_word_t pixel_wait[$];
    local tip_word_t status_wait[$];

    function new(int lane_count);
      if (lane_count != 9 && lane_count != 5)
        $fatal(1, "tip_model: lanes must be 9 or 5, got %0d", lane_count);
      lanes = lane_count;
      monitor_writes = 0;
      cycle_count = 0;
      settled_until = 0;
      reset_registers();
      in_reset = 1;                     // the first cycle with rst_n = 1 counts as the rise
    endfunction

    // ================================================================
    // CYCLE
    // ================================================================

    function void cycle(bit rst_n, bit in_valid, logic [31:0] in_data);
      longint unsigned now = cycle_count;

      if (!rst_n) begin
        if (!in_reset)
          reset_fall(now, in_valid && in_data[31:26] == 0 && in_data[25]);
        in_reset = 1;
      end else begin
        if (in_reset) begin
          in_reset = 0;
          accept_from = now + 4;
        end
        if (now >= accept_from)
          take_word(now, in_valid, in_data);
      end

      // A reset falling next cycle still lets results up to now + 3 leave.
      settle(now + 4);
      cycle_count = now + 1;
    endfunction

    function void finish();
      longint unsigned last = cycle_count + 3;

      if (held_set) begin
        apply_config(held_word, held_cycle);
        held_set = 0;
      end
      if (frame_open)
        end_frame();

      if (pixel_wait.size() > 0 && pixel_wait[$].cycle > last)
        last = pixel_wait[$].cycle;
      if (status_wait.size() > 0 && status_wait[$].cycle > last)
        last = status_wait[$].cycle;
      settle(last + 1);
    endfunction

    // ================================================================
    // RESET
    // ================================================================

    local function void reset_registers();
      pend_width = 64;
      pend_height = 64;
      pend_emissivity = 16'h8000;
      pend_tracker_enable = 1;
      pend_monitor = 0;
      pend_shift_x_set = 0;
      pend_shift_y_set = 0;
      pend_shift_x = 0;
      pend_shift_y = 0;
      shift_x = 0;
      shift_y = 0;

      target_set = 0;
      target = 0;
      address = 0;
      held_set = 0;

      previous_set = 0;
      frame_count = 0;
      gap_seen = 0;
      drop_seen = 0;
      frame_open = 0;
    endfunction

    local function void reset_fall(longint unsigned fall, bit start_now);
      // Words before the fall complete, so a held write lands in the tables,
      // unless a frame start in the cycle of the fall discards it by the guard.
      if (held_set && !start_now)
        apply_config(held_word, held_cycle);

      // An open frame ends here, and only its results before fall + 3 leave.
      if (frame_open)
        end_frame();
      while (pixel_wait.size() > 0 && pixel_wait[$].cycle >= fall + 3)
        void'(pixel_wait.pop_back());
      while (status_wait.size() > 0 && status_wait[$].cycle >= fall + 3)
        void'(status_wait.pop_back());
      foreach (frames[i])
        if (frames[i].status_cycle >= fall + 3)
          frames[i].abandoned = 1;

      reset_registers();
    endfunction

    // ================================================================
    // INPUT WORDS
    // ================================================================

    local function void take_word(longint unsigned now, bit in_valid, logic [31:0] in_data);
      bit pixel = in_valid && in_data[31:26] == 0;
      bit setting = in_valid && in_data[31:26] != 0;
      bit start = pixel && in_data[25];

      // Guard
      if (held_set) begin
        if (start)
          drop_seen = 1;
        else
          apply_config(held_word, held_cycle);
        held_set = 0;
      end

      // Frame end
      if (frame_open && (!pixel || start))
        end_frame();

      if (setting) begin
        held_set = 1;
        held_word = in_data;
        held_cycle = now;
      end else if (start) begin
        if (start_accepted(now)) begin
          start_frame(now);
          add_pixel(in_data);
        end else begin
          gap_seen = 1;
          drop_seen = 1;
        end
      end else if (pixel) begin
        if (frame_open)
          add_pixel(in_data);
        else
          drop_seen = 1;
      end
    endfunction

    local function bit start_accepted(longint unsigned start);
      if (!previous_set)
        return 1;
      return start - previous_last >= 257
          && start - previous_first >= longint'(previous_width) + 24;
    endfunction

    // ================================================================
    // CONFIGURATION
    // ================================================================

    local function void apply_config(bit [31:0] word, longint unsigned presented);
      case (word[31:26])
        6'd1: begin
          target_set = 1;
          target = word[17:16];
          address = word[ADDRESS_W-1:0];
        end
        6'd2: begin
          write_data(word[15:0], presented);
          address = address + 1'b1;
        end
        default: drop_seen = 1;
      endcase
    endfunction

    local function void write_data(bit [15:0] value, longint unsigned presented);
      if (!target_set) begin
        drop_seen = 1;
        return;
      end

      case (target)
        2'd0: write_register(value);
        2'd1: begin
          if (field_of(int'(address)) % 2 == 1)
            map_field[address] = value;
          else
            map_field[address] = {4'd0, value[11:0]};
        end
        2'd2: begin
          if (address >= 512 || !planck_open(presented))
            drop_seen = 1;
          else
            planck_field[address[8:0]] = value;
        end
        default: drop_seen = 1;
      endcase
    endfunction

    local function bit planck_open(longint unsigned presented);
      if (!previous_set)
        return 1;
      return presented >= previous_last + longint'(previous_width) + 15;
    endfunction

    local function void write_register(bit [15:0] value);
      int height = int'(value[HEIGHT_W-1:0]);

      case (int'(address))
        0: begin
          if (value[8:0] >= 16 && value[8:0] <= 256)
            pend_width = int'(value[8:0]);
          else
            drop_seen = 1;
        end
        1: begin
          if (height >= 3 && height <= MAX_HEIGHT)
            pend_height = height;
          else
            drop_seen = 1;
        end
        2: pend_emissivity = value;
        3: begin
          pend_shift_x = int'($signed(value[9:0]));
          pend_shift_x_set = 1;
        end
        4: begin
          pend_shift_y = int'($signed(value[9:0]));
          pend_shift_y_set = 1;
        end
        5: begin
          pend_tracker_enable = value[0];
          pend_monitor = value[1];
          if (value[1])
            monitor_writes++;
        end
        default: drop_seen = 1;
      endcase
    endfunction

    // ================================================================
    // FRAMES
    // ================================================================

    local function void start_frame(longint unsigned now);
      int step_x;
      int step_y;

      frame_open = 1;
      frame_first = now;
      frame_number = frame_count % 16;
      frame_count++;
      received = 0;
      next_result = 0;

      // Pending values
      frame_width = pend_width;
      frame_height = pend_height;
      frame_emissivity = pend_emissivity;
      frame_tracker_enable = pend_tracker_enable;
      frame_monitor = pend_monitor;
      frame_shift_x = pend_shift_x_set ? pend_shift_x : shift_x;
      frame_shift_y = pend_shift_y_set ? pend_shift_y : shift_y;
      pend_shift_x_set = 0;
      pend_shift_y_set = 0;

      // Flags gathered since the previous start
      frame_gap = gap_seen;
      frame_drop = drop_seen;
      frame_framing = 0;
      gap_seen = 0;
      drop_seen = 0;

      // Registration weights
      step_x = (frame_shift_x + 32) >>> 6;
      step_y = (frame_shift_y + 32) >>> 6;
      offset_x = step_x >>> 4;
      offset_y = step_y >>> 4;
      fraction_x = step_x & 15;
      fraction_y = step_y & 15;
    endfunction

    local function void add_pixel(logic [31:0] word);
      int sigma = received;
      int x = sigma % frame_width;
      int index = sigma % MAP_PIXELS;

      if (word[24] != (x == 0))
        frame_framing = 1;

      corr_a[sigma] = correct(word[11:0], map_field[map_address(index, 0)][11:0],
                              map_field[map_address(index, 1)]);
      corr_b[sigma] = correct(word[23:12], map_field[map_address(index, 2)][11:0],
                              map_field[map_address(index, 3)]);
      received = sigma + 1;

      // A result is fixed once the pixel below and to the right has arrived.
      while (next_result + frame_width + 1 < received) begin
        emit_pixel(next_result);
        next_result++;
      end

      if (received == frame_width * frame_height)
        end_frame();
    endfunction

    local function void end_frame();
      longint unsigned last = frame_first + longint'(received) - 1;
      bit complete = received == frame_width * frame_height;
      bit update = complete && !frame_framing && frame_tracker_enable;
      bit monitor = complete && !frame_framing && !frame_tracker_enable && frame_monitor;
      int peak = 15;
      int next_x = frame_shift_x;
      int next_y = frame_shift_y;
      int unused_x;
      int unused_y;
      tip_frame_t record;

      while (next_result < received) begin
        emit_pixel(next_result);
        next_result++;
      end

      foreach (lane_sum[lane])
        lane_sum[lane] = 0;
      if (update)
        track(peak, next_x, next_y);
      else if (monitor)
        track(peak, unused_x, unused_y);
      shift_x = next_x;
      shift_y = next_y;

      // Status word
      record.number = frame_number;
      record.first_cycle = frame_first;
      record.last_cycle = last;
      record.status_cycle = last + 36;
      record.width = frame_width;
      record.height = frame_height;
      record.pixels = received;
      record.short_frame = !complete;
      record.monitor = monitor;
      record.framing = frame_framing;
      record.gap = frame_gap;
      record.drop = frame_drop;
      record.peak = peak;
      record.lane_sum = lane_sum;
      record.shift_x = frame_shift_x;
      record.shift_y = frame_shift_y;
      record.next_shift_x = next_x;
      record.next_shift_y = next_y;
      record.emissivity = frame_emissivity;
      record.status = {frame_number[3:0], frame_drop, frame_gap, frame_framing, !complete,
                       peak[3:0], next_y[9:0], next_x[9:0]};
      record.abandoned = 0;
      frames.push_back(record);
      status_wait.push_back('{cycle: record.status_cycle, data: record.status});

      previous_set = 1;
      previous_first = frame_first;
      previous_last = last;
      previous_width = frame_width;
      frame_open = 0;
    endfunction

    // ================================================================
    // MAP ADDRESSING
    // ================================================================

`ifdef TIP_8K
    local function int map_address(int index, int field);
      return field * MAP_PIXELS + index;
    endfunction

    local function int field_of(int unsigned location);
      return location / MAP_PIXELS;
    endfunction
`else
    local function int map_address(int index, int field);
      return index * 4 + field;
    endfunction

    local function int field_of(int unsigned location);
      return location % 4;
    endfunction
`endif

    // ================================================================
    // PIXEL ARITHMETIC
    // ================================================================

    local function bit [13:0] correct(bit [11:0] raw, bit [11:0] dark, bit [15:0] gain);
      longint diff = longint'(raw) - longint'(dark);
      if (diff < 0)
        diff = 0;
      return 14'((diff * longint'(gain) + 8192) >>> 14);
    endfunction

    // Window sample N(i, j) after the replacement rules
    local function int window(int sigma, int i, int j);
      int x = sigma % frame_width;
      int y = sigma / frame_width;
      int column = i;
      int row = j;
      bit below;

      if (i == -1 && x == 0)
        column = 0;
      if (i == 1 && (x == frame_width - 1 || sigma + 1 >= received))
        column = 0;

      if (x < frame_width - 1)
        below = sigma + frame_width + 1 < received;
      else
        below = sigma + frame_width < received;
      if (j == -1 && y == 0)
        row = 0;
      if (j == 1 && !below)
        row = 0;

      return int'(corr_b[sigma + row * frame_width + column]);
    endfunction

    local function void emit_pixel(int sigma);
      int x = sigma % frame_width;
      int weight_00;
      int weight_10;
      int weight_01;
      int weight_11;
      longint unsigned a = 64'(corr_a[sigma]);
      longint unsigned registered;
      longint unsigned quotient;
      longint unsigned product;
      longint unsigned ratio;
      bit saturated;
      int index;
      int fraction;
      int temperature;
      logic [31:0] data;

      // Registration
      weight_00 = (16 - fraction_x) * (16 - fraction_y);
      weight_10 = fraction_x * (16 - fraction_y);
      weight_01 = (16 - fraction_x) * fraction_y;
      weight_11 = fraction_x * fraction_y;
      registered = 64'((weight_00 * window(sigma, offset_x, offset_y)
                      + weight_10 * window(sigma, offset_x + 1, offset_y)
                      + weight_01 * window(sigma, offset_x, offset_y + 1)
                      + weight_11 * window(sigma, offset_x + 1, offset_y + 1)
                      + 128) >>> 8);

      // Ratio and emissivity
      saturated = a >= 4 * registered;
      quotient = saturated ? 64'hFFFF : (a * 16384) / registered;
      product = quotient * frame_emissivity;
      if ((product >> 15) >= 65536)
        saturated = 1;
      ratio = saturated ? 64'hFFFF : product >> 15;

      // Planck inversion
      index = int'(ratio[15:8]);
      fraction = int'(ratio[7:0]);
      temperature = int'(planck_field[2 * index])
                  + ((int'($signed(planck_field[2 * index + 1])) * fraction) >>> 8);
      if (temperature < 0)
        temperature = 0;
      if (temperature > 16'hFFFE)
        temperature = 'hFFFE;
      if (saturated)
        temperature = 'hFFFF;

      data = {sigma == 0, x == 0, corr_a[sigma], temperature[15:0]};
      pixel_wait.push_back('{cycle: frame_first + longint'(sigma) + longint'(frame_width) + 20, data: data});
    endfunction

    // ================================================================
    // TRACKER
    // ================================================================

    function int lane_dx(int lane);
      if (lanes == 9)
        return lane % 3 - 1;
      case (lane)
        1: return -1;
        3: return 1;
        default: return 0;
      endcase
    endfunction

    function int lane_dy(int lane);
      if (lanes == 9)
        return lane / 3 - 1;
      case (lane)
        0: return -1;
        4: return 1;
        default: return 0;
      endcase
    endfunction

    function int lane_of(int dx, int dy);
      if (lanes == 9)
        return (dy + 1) * 3 + (dx + 1);
      if (dy == -1)
        return 0;
      if (dy == 1)
        return 4;
      return dx + 2;
    endfunction

    local function longint fit(longint left, longint middle, longint right);
      longint den = 2 * middle - left - right;
      longint diff = right - left;
      longint size;
      if (diff == 0)
        return 0;
      if (den <= 0 || (diff < 0 ? -diff : diff) >= den)
        size = 512;
      else
        size = ((diff < 0 ? -diff : diff) * 512) / den;
      return diff < 0 ? -size : size;
    endfunction

    local function int next_shift(int shift, longint d);
      longint moved = longint'(shift) + ((d - longint'(shift)) >>> 2);
      if (moved < -512)
        moved = -512;
      if (moved > 511)
        moved = 511;
      return int'(moved);
    endfunction

    local function void track(output int peak, output int next_x, output int next_y);
      longint unsigned sum_mask = (64'd1 << SUM_W) - 1;
      int centre = lane_of(0, 0);
      longint d_x;
      longint d_y;

      // Lane sums over the interior, modulo 2^SUM_W
      for (int lane = 0; lane < lanes; lane++) begin
        int dx = lane_dx(lane);
        int dy = lane_dy(lane);
        lane_sum[lane] = 0;
        for (int y = 1; y <= frame_height - 2; y++)
          for (int x = 1; x <= frame_width - 2; x++) begin
            longint unsigned a = 64'(corr_a[y * frame_width + x] >> 2);
            longint unsigned b = 64'(corr_b[(y + dy) * frame_width + x + dx] >> 2);
            lane_sum[lane] = (lane_sum[lane] + a * b) & sum_mask;
          end
      end

      // Peak, ties to the centre and then to the lowest lane
      peak = 0;
      for (int lane = 1; lane < lanes; lane++)
        if (lane_sum[lane] > lane_sum[peak])
          peak = lane;
      if (lane_sum[centre] == lane_sum[peak])
        peak = centre;

      // Offset per axis: the centre row or column's fit where the peak is not offset on the axis
      if (lane_dx(peak) == 0)
        d_x = fit(lane_sum[lane_of(-1, 0)], lane_sum[centre], lane_sum[lane_of(1, 0)]);
      else
        d_x = 1024 * lane_dx(peak);
      if (lane_dy(peak) == 0)
        d_y = fit(lane_sum[lane_of(0, -1)], lane_sum[centre], lane_sum[lane_of(0, 1)]);
      else
        d_y = 1024 * lane_dy(peak);

      next_x = next_shift(frame_shift_x, d_x);
      next_y = next_shift(frame_shift_y, d_y);
    endfunction

    // ================================================================
    // SETTLING
    // ================================================================

    local function void settle(longint unsigned limit);
      while (pixel_wait.size() > 0 && pixel_wait[0].cycle < limit)
        pixel_out.push_back(pixel_wait.pop_front());
      while (status_wait.size() > 0 && status_wait[0].cycle < limit)
        status_out.push_back(status_wait.pop_front());
      settled_until = limit;
    endfunction

  endclass

endpackage
