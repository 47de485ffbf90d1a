module crepe_tip_tb;
  import tip_bench_pkg::*;

  real period_ns = 10.0;
  logic clk = 1'b0;

  tip_bench_if pins (.clk(clk));

`ifdef TIP_8K
  crepe_tip_8k dut (
`else
  crepe_tip dut (
`endif
    .clk            (clk),
    .rst_n          (pins.rst_n),
    .test_mode      (pins.test_mode),
    .scan_en        (pins.scan_en),
    .scan_in        (pins.scan_in),
    .scan_out       (pins.scan_out),
    .in_valid       (pins.in_valid),
    .in_data        (pins.in_data),
    .out_valid      (pins.out_valid),
    .out_data       (pins.out_data),
    .out_stat_valid (pins.out_stat_valid),
    .out_stat_data  (pins.out_stat_data)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tip_bench bench;
    bench = new(pins);
    bench.run();
  end

endmodule
