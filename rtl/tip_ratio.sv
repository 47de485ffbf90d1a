// Band ratio by restoring division, scaled by the frame's emissivity.
module tip_ratio #(
  parameter int SIDE_W = 1
) (
  input  logic clk,
  input  logic reset_root,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_first,
  input  logic [13:0] in_a,
  input  logic [13:0] in_b,
  input  logic [15:0] frame_emissivity,   // unsigned 1.15
  input  logic [SIDE_W-1:0] in_side,
  output logic out_valid,
  output logic [15:0] out_ratio,          // unsigned 2.14
  output logic out_sat,
  output logic [SIDE_W-1:0] out_side
);

  // Seven division stages (3, 3, 2, 2, 2, 2 and 2 quotient bits), then the partial products
  // and their sum.
  localparam int STAGES = 9;

  logic reset;
  logic [STAGES:1] valid;
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clock;
  logic [15:13] quotient_1;
  logic [15:13] next_bits_1;
  logic [13:0] next_remainder_1;
  logic [13:0] remainder_1;
  logic [13:0] divisor_1;
  logic sat_1;
  logic first_1;
  logic [SIDE_W-1:0] side_1;
  logic [15:10] quotient_2;
  logic [12:10] next_bits_2;
  logic [13:0] next_remainder_2;
  logic [13:0] remainder_2;
  logic [13:0] divisor_2;
  logic sat_2;
  logic first_2;
  logic [SIDE_W-1:0] side_2;
  logic [15:8] quotient_3;
  logic [9:8] next_bits_3;
  logic [13:0] next_remainder_3;
  logic [13:0] remainder_3;
  logic [13:0] divisor_3;
  logic sat_3;
  logic first_3;
  logic [SIDE_W-1:0] side_3;
  logic [15:6] quotient_4;
  logic [7:6] next_bits_4;
  logic [13:0] next_remainder_4;
  logic [13:0] remainder_4;
  logic [13:0] divisor_4;
  logic sat_4;
  logic first_4;
  logic [SIDE_W-1:0] side_4;
  logic [15:4] quotient_5;
  logic [5:4] next_bits_5;
  logic [13:0] next_remainder_5;
  logic [13:0] remainder_5;
  logic [13:0] divisor_5;
  logic sat_5;
  logic first_5;
  logic [SIDE_W-1:0] side_5;
  logic [15:2] quotient_6;
  logic [3:2] next_bits_6;
  logic [13:0] next_remainder_6;
  logic [13:0] remainder_6;
  logic [13:0] divisor_6;
  logic sat_6;
  logic first_6;
  logic [SIDE_W-1:0] side_6;
  logic [15:0] quotient_7;
  logic [1:0] next_bits_7;
  logic [13:0] next_remainder_7;
  logic sat_7;
  logic first_7;
  logic [SIDE_W-1:0] side_7;
  logic [15:0] emissivity_next;
  logic [15:0] emissivity_frame;
  logic [15:0] emissivity;
  logic emissivity_clock;
  logic sat_8;
  logic [SIDE_W-1:0] side_8;
  logic [23:0] product_high;
  logic [15:0] product_low;
  logic [16:0] scaled;
  logic ratio_sat;

  // One restoring step, giving {quotient bit, remainder}
  function automatic logic [14:0] divide_step(
    input logic [13:0] partial,
    input logic dividend_bit,
    input logic [13:0] denominator
  );
    logic [14:0] shifted;
    logic signed [15:0] difference;
    shifted = {partial, dividend_bit};
    difference = $signed({1'b0, shifted}) - $signed({2'b00, denominator});
    if (difference < 0) begin
      return {1'b0, shifted[13:0]};
    end
    return {1'b1, difference[13:0]};
  endfunction

  // RESET
  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = valid[STAGES];

  // CLOCK GATES
  assign stage_enable = {valid[STAGES-1:1], in_valid};

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    tip_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[s])
    );
  end

  // STAGE 1: SATURATION AND QUOTIENT BITS 15 TO 13
  // Below saturation (Ac < 4 B') the quotient has 16 bits, and the dividend Ac * 2^14 enters as
  // Ac >> 2 followed by Ac[1:0] and zeros.
  always_comb begin
    next_remainder_1 = {2'b00, in_a[13:2]};
    {next_bits_1[15], next_remainder_1} = divide_step(next_remainder_1, in_a[1], in_b);
    {next_bits_1[14], next_remainder_1} = divide_step(next_remainder_1, in_a[0], in_b);
    {next_bits_1[13], next_remainder_1} = divide_step(next_remainder_1, 1'b0, in_b);
  end

  always_ff @(posedge stage_clock[1]) begin
    sat_1 <= {2'b00, in_a} >= {in_b, 2'b00};
    first_1 <= in_first;
    side_1 <= in_side;
    divisor_1 <= in_b;
    remainder_1 <= next_remainder_1;
    quotient_1 <= next_bits_1;
  end

  // STAGE 2: QUOTIENT BITS 12 TO 10
  always_comb begin
    next_remainder_2 = remainder_1;
    for (int k = 12; k >= 10; k--) begin
      {next_bits_2[k], next_remainder_2} = divide_step(next_remainder_2, 1'b0, divisor_1);
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    sat_2 <= sat_1;
    first_2 <= first_1;
    side_2 <= side_1;
    divisor_2 <= divisor_1;
    remainder_2 <= next_remainder_2;
    quotient_2 <= {quotient_1, next_bits_2};
  end

  // STAGE 3: QUOTIENT BITS 9 AND 8
  always_comb begin
    next_remainder_3 = remainder_2;
    for (int k = 9; k >= 8; k--) begin
      {next_bits_3[k], next_remainder_3} = divide_step(next_remainder_3, 1'b0, divisor_2);
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    sat_3 <= sat_2;
    first_3 <= first_2;
    side_3 <= side_2;
    divisor_3 <= divisor_2;
    remainder_3 <= next_remainder_3;
    quotient_3 <= {quotient_2, next_bits_3};
  end

  // STAGE 4: QUOTIENT BITS 7 AND 6
  always_comb begin
    next_remainder_4 = remainder_3;
    for (int k = 7; k >= 6; k--) begin
      {next_bits_4[k], next_remainder_4} = divide_step(next_remainder_4, 1'b0, divisor_3);
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    sat_4 <= sat_3;
    first_4 <= first_3;
    side_4 <= side_3;
    divisor_4 <= divisor_3;
    remainder_4 <= next_remainder_4;
    quotient_4 <= {quotient_3, next_bits_4};
  end

  // STAGE 5: QUOTIENT BITS 5 AND 4
  always_comb begin
    next_remainder_5 = remainder_4;
    for (int k = 5; k >= 4; k--) begin
      {next_bits_5[k], next_remainder_5} = divide_step(next_remainder_5, 1'b0, divisor_4);
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    sat_5 <= sat_4;
    first_5 <= first_4;
    side_5 <= side_4;
    divisor_5 <= divisor_4;
    remainder_5 <= next_remainder_5;
    quotient_5 <= {quotient_4, next_bits_5};
  end

  // STAGE 6: QUOTIENT BITS 3 AND 2
  always_comb begin
    next_remainder_6 = remainder_5;
    for (int k = 3; k >= 2; k--) begin
      {next_bits_6[k], next_remainder_6} = divide_step(next_remainder_6, 1'b0, divisor_5);
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    sat_6 <= sat_5;
    first_6 <= first_5;
    side_6 <= side_5;
    divisor_6 <= divisor_5;
    remainder_6 <= next_remainder_6;
    quotient_6 <= {quotient_5, next_bits_6};
  end

  // STAGE 7: QUOTIENT BITS 1 AND 0
  always_comb begin
    next_remainder_7 = remainder_6;
    for (int k = 1; k >= 0; k--) begin
      {next_bits_7[k], next_remainder_7} = divide_step(next_remainder_7, 1'b0, divisor_6);
    end
  end

  always_ff @(posedge stage_clock[7]) begin
    sat_7 <= sat_6;
    first_7 <= first_6;
    side_7 <= side_6;
    quotient_7 <= {quotient_6, next_bits_7};
  end

  // FRAME EMISSIVITY
  // The next value is registered every cycle, so the frame's first pixel can take it at once.
  always_ff @(posedge clk) begin
    emissivity_next <= frame_emissivity;
  end

  tip_clock_gate u_emissivity_gate (
    .clk         (clk),
    .enable      (valid[7] & first_7),
    .test_enable (scan_en),
    .gated_clk   (emissivity_clock)
  );

  always_ff @(posedge emissivity_clock) begin
    emissivity_frame <= emissivity_next;
  end

  assign emissivity = first_7 ? emissivity_next : emissivity_frame;

  // STAGE 8: PARTIAL PRODUCTS
  always_ff @(posedge stage_clock[8]) begin
    sat_8 <= sat_7;
    side_8 <= side_7;
    product_high <= quotient_7 * emissivity[15:8];
    product_low <= 16'((24'(quotient_7) * 24'(emissivity[7:0])) >> 8);
  end

  // STAGE 9: PRODUCT AND SATURATION AT 4.0
  // product_high + product_low is exactly the product >> 8, which stays below 2^24.
  assign scaled = 17'((product_high + {8'd0, product_low}) >> 7);
  assign ratio_sat = sat_8 | scaled[16];

  always_ff @(posedge stage_clock[9]) begin
    out_ratio <= ratio_sat ? 16'hFFFF : scaled[15:0];
    out_sat <= ratio_sat;
    out_side <= side_8;
  end

endmodule
