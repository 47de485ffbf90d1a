// Dark and flat correction of one band.
module tip_correct #(
  parameter int SIDE_W = 1
) (
  input  logic clk,
  input  logic reset_root,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [11:0] in_raw,
  input  logic [11:0] in_dark,
  input  logic [15:0] in_gain,        // unsigned 2.14
  input  logic [SIDE_W-1:0] in_side,
  output logic out_valid,
  output logic [13:0] out_corr,
  output logic [SIDE_W-1:0] out_side
);

  logic reset;
  logic diff_valid;
  logic diff_clock;
  logic out_clock;
  logic [12:0] raw_minus_dark;
  logic [11:0] diff;
  logic [15:0] gain;
  logic [SIDE_W-1:0] diff_side;
  logic [27:0] product;
  logic [14:0] rounded;

  // RESET
  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      diff_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      diff_valid <= in_valid;
      out_valid <= diff_valid;
    end
  end

  // CLOCK GATES
  tip_clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (diff_clock)
  );

  tip_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (diff_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  // DIFFERENCE
  assign raw_minus_dark = {1'b0, in_raw} - {1'b0, in_dark};

  always_ff @(posedge diff_clock) begin
    diff <= raw_minus_dark[12] ? 12'd0 : raw_minus_dark[11:0];
    gain <= in_gain;
    diff_side <= in_side;
  end

  // GAIN AND ROUNDING
  assign product = diff * gain;
  assign rounded = 15'((product + 29'd8192) >> 14);

  always_ff @(posedge out_clock) begin
    out_corr <= rounded[13:0];
    out_side <= diff_side;
  end

  // The largest product rounds to 16,380, so bit 14 is never set and the result needs no clamp.
  always_ff @(posedge clk) begin
    if (diff_valid) begin
      assert (rounded[14] == 1'b0);
    end
  end

endmodule
