// Four-state check that every output is known once reset has acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic in_valid;
  logic [31:0] in_data;
  logic out_valid;
  logic [31:0] out_data;
  logic out_stat_valid;
  logic [31:0] out_stat_data;
  int errors;

`ifdef TIP_8K
  crepe_tip_8k dut (.*);
`else
  crepe_tip dut (.*);
`endif

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // STIMULUS
  // Inputs other than the reset stay unknown until the reset is applied, so that
  // nothing but rst_n can clear the block.
  initial begin
    errors = 0;
    rst_n = 1'bx;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    in_valid = 1'bx;
    in_data = 32'hxxxxxxxx;
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // CHECK
    // Outputs are judged from the third cycle after the fall, for 40 idle cycles.
    repeat (40) begin
      @(negedge clk);
      if ($isunknown({out_valid, out_stat_valid, scan_out})) begin
        $display("XCHECK FAIL control output unknown at %0t: out_valid=%b out_stat_valid=%b scan_out=%b",
                 $time, out_valid, out_stat_valid, scan_out);
        errors++;
      end
      if ($isunknown({out_data, out_stat_data})) begin
        $display("XCHECK FAIL data output unknown at %0t: out_data=%h out_stat_data=%h",
                 $time, out_data, out_stat_data);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
