// Clock gate and map bank macro for the formal proof of the map unit.

// CLOCK GATE
// The enable latch is open while the clock is low, as in the kit's cell.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// MAP BANK
// A stand-in rather than an empty black box, so that the proof can tell which read a capture
// register took. From the second edge after a read the output holds the bank's number and the
// word address. Before that it is unknown, free in every step, because the clock-to-output is
// longer than the period. A write leaves it unknown too, which is stricter than the kit's model.
// The stand-in holds no contents, so the words' values are not part of the proof.
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN, A_BM,
  output logic [63:0] A_DOUT,
  input  logic A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN, A_BIST_BM
);

  logic [63:0] unknown;                   // undriven, so the proof script leaves it free
  logic [1:0] bank;                       // constant, set for each instance by the proof
  logic read_q;
  logic settled_q;
  logic [10:0] address_q;

  always_ff @(posedge A_CLK) begin
    bank <= bank;
    if (A_MEN && (A_REN || A_WEN)) begin
      read_q <= A_REN && !A_WEN;
      settled_q <= 1'b0;
      address_q <= A_ADDR;
    end else begin
      settled_q <= 1'b1;
    end
  end

  assign A_DOUT = (read_q && settled_q) ? {51'd0, bank, address_q} : unknown;

endmodule
