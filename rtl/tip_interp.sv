// Bilinear registration of band B at the frame's sub-pixel shift.
module tip_interp #(
  parameter int SIDE_W = 1
) (
  input  logic clk,
  input  logic reset_root,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_first,
  input  logic [8:0][13:0] in_window,            // (row + 1) * 3 + (column + 1)
  input  logic signed [9:0] frame_shift_x,       // 1/1024 px
  input  logic signed [9:0] frame_shift_y,
  input  logic [SIDE_W-1:0] in_side,
  output logic out_valid,
  output logic [13:0] out_b,
  output logic [SIDE_W-1:0] out_side
);

  logic reset;
  logic product_valid;
  logic [4:0] step_x;
  logic [4:0] step_y;
  logic [4:0] complement_x;
  logic [4:0] complement_y;
  logic next_offset_x;                // 1 selects the window's first column, offset -1
  logic next_offset_y;
  logic [8:0] next_weight_00;
  logic [7:0] next_weight_10;
  logic [7:0] next_weight_01;
  logic [7:0] next_weight_11;
  logic frame_clock;
  logic frame_offset_x;
  logic frame_offset_y;
  logic [8:0] frame_weight_00;
  logic [7:0] frame_weight_10;
  logic [7:0] frame_weight_01;
  logic [7:0] frame_weight_11;
  logic offset_x;
  logic offset_y;
  logic [8:0] weight_00;
  logic [7:0] weight_10;
  logic [7:0] weight_01;
  logic [7:0] weight_11;
  logic [2:0][13:0] row_top;
  logic [2:0][13:0] row_bottom;
  logic [13:0] sample_00;
  logic [13:0] sample_10;
  logic [13:0] sample_01;
  logic [13:0] sample_11;
  logic product_clock;
  logic out_clock;
  logic [21:0] product_00;
  logic [21:0] product_10;
  logic [21:0] product_01;
  logic [21:0] product_11;
  logic [SIDE_W-1:0] product_side;

  // Shift rounded to steps of 1/16 px, -8 to 8
  function automatic logic [4:0] shift_step(input logic signed [9:0] shift);
    logic signed [10:0] rounded;
    rounded = shift + 11'sd32;
    return 5'(rounded >>> 6);
  endfunction

  // RESET
  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  // NEXT FRAME'S OFFSETS AND WEIGHTS
  // Computed every cycle from the shift inputs, so the frame's first pixel can take them at once.
  assign step_x = shift_step(frame_shift_x);
  assign step_y = shift_step(frame_shift_y);
  assign complement_x = 5'd16 - {1'b0, step_x[3:0]};
  assign complement_y = 5'd16 - {1'b0, step_y[3:0]};

  always_ff @(posedge clk) begin
    next_offset_x <= step_x[4];
    next_offset_y <= step_y[4];
    next_weight_00 <= 9'(complement_x) * 9'(complement_y);
    next_weight_10 <= 8'(step_x[3:0]) * 8'(complement_y);
    next_weight_01 <= 8'(complement_x) * 8'(step_y[3:0]);
    next_weight_11 <= 8'(step_x[3:0]) * 8'(step_y[3:0]);
  end

  // FRAME'S OFFSETS AND WEIGHTS
  tip_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (in_valid & in_first),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_offset_x <= next_offset_x;
    frame_offset_y <= next_offset_y;
    frame_weight_00 <= next_weight_00;
    frame_weight_10 <= next_weight_10;
    frame_weight_01 <= next_weight_01;
    frame_weight_11 <= next_weight_11;
  end

  assign offset_x = in_first ? next_offset_x : frame_offset_x;
  assign offset_y = in_first ? next_offset_y : frame_offset_y;
  assign weight_00 = in_first ? next_weight_00 : frame_weight_00;
  assign weight_10 = in_first ? next_weight_10 : frame_weight_10;
  assign weight_01 = in_first ? next_weight_01 : frame_weight_01;
  assign weight_11 = in_first ? next_weight_11 : frame_weight_11;

  // CORNER SAMPLES
  always_comb begin
    for (int column = 0; column < 3; column++) begin
      row_top[column] = offset_y ? in_window[column] : in_window[3 + column];
      row_bottom[column] = offset_y ? in_window[3 + column] : in_window[6 + column];
    end
  end

  assign sample_00 = offset_x ? row_top[0] : row_top[1];
  assign sample_10 = offset_x ? row_top[1] : row_top[2];
  assign sample_01 = offset_x ? row_bottom[0] : row_bottom[1];
  assign sample_11 = offset_x ? row_bottom[1] : row_bottom[2];

  // CLOCK GATES
  tip_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  tip_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  // PRODUCTS
  // Each product stays below 256 x 16384 = 2^22.
  always_ff @(posedge product_clock) begin
    product_00 <= 22'(weight_00) * 22'(sample_00);
    product_10 <= 22'(weight_10) * 22'(sample_10);
    product_01 <= 22'(weight_01) * 22'(sample_01);
    product_11 <= 22'(weight_11) * 22'(sample_11);
    product_side <= in_side;
  end

  // SUM AND ROUNDING
  // The weights add up to 256, so the rounded sum fits in 22 bits and the result in 14.
  always_ff @(posedge out_clock) begin
    out_b <= 14'((product_00 + product_10 + product_01 + product_11 + 22'd128) >> 8);
    out_side <= product_side;
  end

endmodule
