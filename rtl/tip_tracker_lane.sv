// One multiply-accumulate lane of the correlation tracker.
module tip_tracker_lane (
  input  logic clk,
  input  logic scan_en,
  input  logic sample_enable,
  input  logic product_enable,
  input  logic sum_enable,
  input  logic sum_clear,
  input  logic [11:0] sample_a,       // registered centre sample, shared by every lane
  input  logic [13:0] window_b,
  output logic [tip_pkg::ACC_W-1:0] sum
);

  localparam int SUM_W = tip_pkg::ACC_W;

  logic sample_clock;
  logic product_clock;
  logic sum_clock;
  logic [11:0] sample_b;
  logic [23:0] product;

  // CLOCK GATES
  tip_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  tip_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  tip_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  // SAMPLE
  always_ff @(posedge sample_clock) begin
    sample_b <= 12'(window_b >> 2);
  end

  // PRODUCT
  always_ff @(posedge product_clock) begin
    product <= sample_a * sample_b;
  end

  // ACCUMULATE
  always_ff @(posedge sum_clock) begin
    if (sum_clear) begin
      sum <= '0;
    end else begin
      sum <= sum + SUM_W'(product);
    end
  end

endmodule
