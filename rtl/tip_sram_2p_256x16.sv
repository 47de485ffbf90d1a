// Two-port 256x16 SRAM macro, port A writing and port B reading, behind registered requests.
module tip_sram_2p_256x16 (
  input  logic clk,
  input  logic reset,
  input  logic wr_en,
  input  logic [7:0] wr_addr,
  input  logic [15:0] wr_data,
  input  logic rd_en,
  input  logic [7:0] rd_addr,
  output logic [15:0] rd_data
);

  logic write_q;
  logic read_q;
  logic [7:0] wr_addr_q;
  logic [15:0] wr_data_q;
  logic [7:0] rd_addr_q;
  logic [15:0] unused_write_port_dout;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      write_q <= wr_en;
      read_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    rd_addr_q <= rd_addr;
  end

  // MACRO
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_q),
    .A_WEN       (write_q),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr_q),
    .A_DIN       (wr_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_port_dout),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (read_q),
    .B_WEN       (1'b0),
    .B_REN       (read_q),
    .B_ADDR      (rd_addr_q),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
