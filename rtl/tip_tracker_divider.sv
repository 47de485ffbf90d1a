// Restoring divider for the tracker's parabola fit, one quotient bit a cycle.
module tip_tracker_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic step,
  input  logic [tip_pkg::ACC_W-1:0] numerator,    // at most the denominator
  input  logic [tip_pkg::ACC_W+1:0] denominator,
  output logic [9:0] quotient         // floor(numerator * 512 / denominator), 0 for a zero denominator
);

  localparam int SUM_W = tip_pkg::ACC_W;

  logic divider_clock;
  logic [SUM_W+2:0] remainder;
  logic [SUM_W+1:0] divisor;
  logic [9:0] bits;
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

  // The remainder stays below the divisor after every step, so doubling it fits in its width.
  always_ff @(posedge divider_clock) begin
    if (load) begin
      remainder <= {3'd0, numerator};
      divisor <= denominator;
    end else begin
      remainder <= (borrow ? remainder : difference) << 1;
      bits <= {bits[8:0], ~borrow};
    end
  end

  // RESULT
  assign quotient = (divisor == '0) ? '0 : bits;

endmodule
