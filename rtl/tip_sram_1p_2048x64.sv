// Single-port 2048x64 SRAM macro behind registered request, address, data and mask.
module tip_sram_1p_2048x64 (
  input  logic clk,
  input  logic reset,
  input  logic req,
  input  logic write,
  input  logic [10:0] addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic [63:0] rd_data,
  output logic macro_enable,              // enable and read pins of the macro, for the map's checks
  output logic macro_read
);

  logic enable_q;
  logic write_q;
  logic read_q;
  logic [10:0] addr_q;
  logic [63:0] data_q;
  logic [63:0] mask_q;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= req;
      write_q <= req & write;
      read_q <= req & ~write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    data_q <= wr_data;
    mask_q <= wr_mask;
  end

  assign macro_enable = enable_q;
  assign macro_read = read_q;

  // MACRO
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (addr_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (mask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
