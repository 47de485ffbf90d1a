// Shifts a random pattern through every scan chain of a netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 40;  // 25 MHz shift clock

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic in_valid;
  logic [31:0] in_data;
  logic out_valid;
  logic [31:0] out_data;
  logic out_stat_valid;
  logic [31:0] out_stat_data;

`ifdef TIP_8K
  crepe_tip_8k dut (.*);
`else
  crepe_tip dut (.*);
`endif

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int longest;
  int pattern_length;
  bit pattern [CHAINS][$];
  int unknown [CHAINS];
  int wrong [CHAINS];
  int compared [CHAINS];
  int errors;

  // CHAIN LENGTHS
  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int value;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL can't open %s", path);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d\n", value) != 1 || value < 1) begin
        $display("SCAN FAIL %s holds no length for chain %0d", path, chain);
        $finish;
      end
      length[chain] = value;
    end
    $fclose(file);
  endtask

  initial begin
    int seed;
    int cycle;
    int chain;
    int position;

    read_lengths();
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) if (length[chain] > longest) longest = length[chain];
    pattern_length = longest + 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (chain = 0; chain < CHAINS; chain++) begin
      repeat (pattern_length) pattern[chain].push_back(1'($urandom));
      unknown[chain] = 0;
      wrong[chain] = 0;
      compared[chain] = 0;
    end
    $display("SCAN seed %0d, pattern of %0d bits", seed, pattern_length);

    // SHIFT MODE
    // The flops start unknown and are never reset here, because rst_n stays high while shifting.
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    scan_in = '0;

    // SHIFT AND COMPARE
    // scan_out is sampled before scan_in changes at each falling edge, so the bit driven in cycle k
    // is due in the sample of cycle k + length.
    for (cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain];
        if (position >= 0 && position < pattern_length) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknown[chain] < 4)
              $display("SCAN FAIL chain %0d cycle %0d: scan_out unknown, bit %0d expected %b",
                       chain, cycle, position, pattern[chain][position]);
            unknown[chain]++;
          end else if (scan_out[chain] !== pattern[chain][position]) begin
            if (wrong[chain] < 4)
              $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, bit %0d expected %b",
                       chain, cycle, scan_out[chain], position, pattern[chain][position]);
            wrong[chain]++;
          end
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'($urandom);
      end
    end

    // RESULT
    errors = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], compared[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] != pattern_length) errors++;
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
