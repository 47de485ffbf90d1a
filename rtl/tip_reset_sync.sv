// Reset synchronizer with a test bypass, giving the active-high synchronous reset root.
module tip_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_root
);

  logic stage1_q;
  logic stage2_q;
  logic release_n;

  // SYNCHRONIZER STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_q <= 1'b0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  // TEST BYPASS
  assign release_n = test_mode ? rst_n : stage2_q;

  // ROOT REGISTER
  always_ff @(posedge clk) begin
    reset_root <= ~release_n;
  end

endmodule
