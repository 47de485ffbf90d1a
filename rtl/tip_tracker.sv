// Correlation tracker: lane sums over each frame and the shift update at its end.
module tip_tracker #(
  parameter int LANES = tip_pkg::LANES
) (
  input  logic clk,
  input  logic reset_root,
  input  logic scan_en,
  input  logic win_valid,
  input  logic win_first,
  input  logic win_interior,
  input  logic [8:0][13:0] win_b,
  input  logic [13:0] win_a,
  input  logic frame_start,
  input  logic override_x_valid,
  input  logic signed [9:0] override_x,
  input  logic override_y_valid,
  input  logic signed [9:0] override_y,
  input  logic frame_end,
  input  logic frame_update,
  input  logic frame_monitor_end,
  input  logic frame_tracker_enable,
  input  logic frame_monitor,
  output logic signed [9:0] shift_x,
  output logic signed [9:0] shift_y,
  output logic report_valid,
  output logic [3:0] report_peak,
  output logic signed [9:0] report_x,
  output logic signed [9:0] report_y
);

  // LANE GEOMETRY
  // Nine lanes cover the 3 x 3 offsets in raster order, five lanes the cross.
  function automatic int lane_dx(int lane);
    if (LANES == 9) begin
      return lane % 3 - 1;
    end
    return (lane == 1) ? -1 : (lane == 3) ? 1 : 0;
  endfunction

  function automatic int lane_dy(int lane);
    if (LANES == 9) begin
      return lane / 3 - 1;
    end
    return (lane == 0) ? -1 : (lane == 4) ? 1 : 0;
  endfunction

  function automatic int find_lane(int dx, int dy);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_dx(lane) == dx && lane_dy(lane) == dy) begin
        return lane;
      end
    end
    return 0;
  endfunction

  localparam int CENTRE = find_lane(0, 0);
  localparam int LEFT = find_lane(-1, 0);
  localparam int RIGHT = find_lane(1, 0);
  localparam int UP = find_lane(0, -1);
  localparam int DOWN = find_lane(0, 1);

  // UPDATE SCHEDULE
  // Phase p is cycle tl + 2 + p. The last interior window is at tl + 4 and takes three lane
  // stages, so the sums are final in phase 5. One divider serves both axes, x first.
  localparam int DIVIDE_STEPS = 10;
  localparam int PHASE_LOAD_X = 5;
  localparam int PHASE_SCAN = PHASE_LOAD_X + 1;
  localparam int PHASE_SCAN_LAST = PHASE_SCAN + LANES - 1;
  localparam int PHASE_FIT_X = PHASE_LOAD_X + DIVIDE_STEPS + 1;
  localparam int PHASE_FIT_Y = PHASE_FIT_X + DIVIDE_STEPS + 1;
  localparam int PHASE_UPDATE = PHASE_FIT_Y + 1;

  localparam logic [3:0] NO_PEAK = 4'd15;
  localparam int SUM_W = tip_pkg::ACC_W;

  logic reset;
  logic window_accumulate;
  logic window_restart;
  logic sample_valid;
  logic sample_clear;
  logic product_valid;
  logic product_clear;
  logic sample_clock;
  logic [11:0] sample_a;
  logic [LANES-1:0][SUM_W-1:0] lane_sum;

  logic [4:0] phase;
  logic busy;
  logic load_x;
  logic load;
  logic scanning;
  logic dividing;
  logic fit_x;
  logic fit_y;
  logic updating;
  logic report_hold;
  logic update_clock;
  logic [3:0] scan_lane;
  logic [SUM_W-1:0] scan_sum;
  logic [SUM_W-1:0] best_sum;
  logic [3:0] best_lane;
  logic [SUM_W-1:0] near_sum;
  logic [SUM_W-1:0] far_sum;
  logic [SUM_W-1:0] numerator;
  logic [SUM_W+1:0] denominator;
  logic negative;
  logic [9:0] quotient;
  logic signed [11:0] fine;
  logic signed [11:0] coarse_x;
  logic signed [11:0] coarse_y;
  logic signed [11:0] target_x;
  logic signed [11:0] target_y;
  logic signed [9:0] next_x;
  logic signed [9:0] next_y;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // LANE PIPELINE CONTROL
  assign window_accumulate = win_valid & win_interior;
  assign window_restart = win_valid & win_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_clear <= 1'b0;
      product_valid <= 1'b0;
      product_clear <= 1'b0;
    end else begin
      sample_valid <= window_accumulate;
      sample_clear <= window_restart;
      product_valid <= sample_valid;
      product_clear <= sample_clear;
    end
  end

  // CENTRE SAMPLE
  tip_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (window_accumulate),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_a <= 12'(win_a >> 2);
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tip_tracker_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .sample_enable  (window_accumulate),
      .product_enable (sample_valid),
      .sum_enable     (product_valid | product_clear),
      .sum_clear      (product_clear),
      .sample_a       (sample_a),
      .window_b       (win_b[(lane_dy(lane) + 1) * 3 + lane_dx(lane) + 1]),
      .sum            (lane_sum[lane])
    );
  end

  // PHASE COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 5'd0;
    end else if (frame_end & (frame_update | frame_monitor_end)) begin
      phase <= 5'd1;
    end else if (phase == 5'(PHASE_UPDATE)) begin
      phase <= 5'd0;
    end else if (busy) begin
      phase <= phase + 5'd1;
    end
  end

  assign busy = phase != 5'd0;
  assign load_x = phase == 5'(PHASE_LOAD_X);
  assign fit_x = phase == 5'(PHASE_FIT_X);
  assign fit_y = phase == 5'(PHASE_FIT_Y);
  assign load = load_x | fit_x;
  assign scanning = phase >= 5'(PHASE_SCAN) && phase <= 5'(PHASE_SCAN_LAST);
  assign dividing = phase > 5'(PHASE_LOAD_X) && phase < 5'(PHASE_FIT_Y) && !fit_x;
  assign updating = phase == 5'(PHASE_UPDATE);

  // FIT OPERANDS
  // The divider takes the x axis at its first load and the y axis when the x result is taken.
  assign near_sum = load_x ? lane_sum[LEFT] : lane_sum[UP];
  assign far_sum = load_x ? lane_sum[RIGHT] : lane_sum[DOWN];
  assign denominator = {1'b0, lane_sum[CENTRE], 1'b0} - {2'b00, near_sum} - {2'b00, far_sum};
  assign numerator = (far_sum < near_sum) ? near_sum - far_sum : far_sum - near_sum;

  tip_tracker_divider u_divider (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (load),
    .step        (dividing),
    .numerator   (numerator),
    .denominator (denominator),
    .quotient    (quotient)
  );

  assign fine = negative ? -12'(quotient) : 12'(quotient);

  // PEAK SEARCH
  // The centre is taken first and a later lane must be strictly larger, so ties keep the
  // centre, then the lowest lane.
  assign scan_lane = 4'(phase - 5'(PHASE_SCAN));

  always_comb begin
    scan_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (scan_lane == 4'(lane)) begin
        scan_sum = lane_sum[lane];
      end
    end
  end

  // PEAK OFFSET
  always_comb begin
    coarse_x = 12'sd0;
    coarse_y = 12'sd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (best_lane == 4'(lane)) begin
        coarse_x = 12'(lane_dx(lane) * 1024);
        coarse_y = 12'(lane_dy(lane) * 1024);
      end
    end
  end

  // UPDATE REGISTERS
  tip_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (frame_end | busy),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    if (load) begin
      negative <= far_sum < near_sum;
    end
    if (fit_x) begin
      target_x <= (coarse_x == 12'sd0) ? fine : coarse_x;
    end
    if (fit_y) begin
      target_y <= (coarse_y == 12'sd0) ? fine : coarse_y;
    end
    if (frame_end) begin
      best_lane <= NO_PEAK;
    end else if (load_x) begin
      best_sum <= lane_sum[CENTRE];
      best_lane <= 4'(CENTRE);
    end else if (scanning && scan_sum > best_sum) begin
      best_sum <= scan_sum;
      best_lane <= scan_lane;
    end
  end

  assign report_peak = best_lane;

  // SHIFT UPDATE
  function automatic logic signed [9:0] approach(logic signed [9:0] shift, logic signed [11:0] target);
    logic signed [11:0] difference;
    logic signed [11:0] moved;
    difference = target - 12'(shift);
    moved = 12'(shift) + (difference >>> 2);
    if (moved > 12'sd511) begin
      return 10'sd511;
    end
    if (moved < -12'sd512) begin
      return -10'sd512;
    end
    return moved[9:0];
  endfunction

  assign next_x = approach(shift_x, target_x);
  assign next_y = approach(shift_y, target_y);

  // The report carries the shift that the next frame takes unless a SHIFT write overrides it.
  // A monitor frame reports at its end and again with its peak, and keeps its shift both times.
  // Its frame registers tell its update phase from an updating frame's, since they change only at
  // the next accepted start, no earlier than tl + 257.
  assign report_hold = (frame_end & ~frame_update) | (updating & frame_monitor & ~frame_tracker_enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      report_x <= 10'sd0;
      report_y <= 10'sd0;
      report_valid <= 1'b0;
    end else begin
      report_valid <= report_hold | updating;
      if (report_hold) begin
        report_x <= shift_x;
        report_y <= shift_y;
      end else if (updating) begin
        report_x <= next_x;
        report_y <= next_y;
      end
    end
  end

  // FRAME SHIFT
  always_ff @(posedge clk) begin
    if (reset) begin
      shift_x <= 10'sd0;
      shift_y <= 10'sd0;
    end else if (frame_start) begin
      shift_x <= override_x_valid ? override_x : report_x;
      shift_y <= override_y_valid ? override_y : report_y;
    end
  end

endmodule
