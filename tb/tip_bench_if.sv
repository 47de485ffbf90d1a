interface tip_bench_if (input logic clk);
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic in_valid = 1'b0;
  logic [31:0] in_data = 32'd0;
  logic out_valid;
  logic [31:0] out_data;
  logic out_stat_valid;
  logic [31:0] out_stat_data;
endinterface
