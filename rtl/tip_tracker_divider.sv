// Restoring divider for the tracker's parabola fit, one quotient bit a cycle.
module tip_tracker_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic step,
  input  logic [tip_pkg::ACC_W-1:0] numerator,
  input  logic [tip_pkg::ACC_W+1:0] denominator,
  output logic [9:0] quotient         // floor(numerator * 512 / denominator), at most 512
);

  localparam int SUM_W = tip_pkg::ACC_W;

  logic divider_clock;
  logic [SUM_W+2:0] remainder;
  logic [SUM_W+1:0] divisor;
  logic [9:0] bits;
  logic first;
  logic saturated;
  logic [SUM_W+2:0] difference;
  logic borrow;

  tip_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (divider_clock)
  );

  // TRIAL SUBTRACTION
  assign {borrow, difference} = {1'b0, remainder} - {2'b00, divisor};

  // Off the peak the numerator can exceed the denominator, or the denominator can be zero or
  // negative (top bit set). The first step flags both and the quotient is held at 512, since the
  // later bits are then meaningless and the doubled remainder can overflow.
  always_ff @(posedge divider_clock) begin
    if (load) begin
      remainder <= {3'd0, numerator};
      divisor <= denominator;
      first <= 1'b1;
    end else begin
      remainder <= (borrow ? remainder : difference) << 1;
      bits <= {bits[8:0], ~borrow};
      first <= 1'b0;
      if (first) begin
        saturated <= (remainder != '0) && (!borrow || divisor[SUM_W+1]);
      end
    end
  end

  // RESULT
  assign quotient = saturated ? 10'd512 : (divisor == '0) ? '0 : bits;

endmodule
