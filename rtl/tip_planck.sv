// Planck inversion: table read at the ratio's upper byte and linear interpolation.
module tip_planck #(
  parameter int SIDE_W = 1
) (
  input  logic clk,
  input  logic reset_root,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [15:0] in_ratio,       // unsigned 2.14
  input  logic in_sat,
  input  logic [SIDE_W-1:0] in_side,
  input  logic tab_write,
  input  logic [7:0] tab_index,
  input  logic tab_field,             // 0 temperature, 1 slope
  input  logic [15:0] tab_value,
  output logic out_valid,
  output logic [15:0] out_temp,       // unsigned 12.4 K
  output logic [SIDE_W-1:0] out_side
);

  import tip_pkg::*;

  logic reset;
  logic address_valid;
  logic read_valid;
  logic address_clock;
  logic read_clock;
  logic capture_clock;
  logic table_request;
  logic [7:0] table_address;
  logic [31:0] table_mask;
  logic [31:0] table_word;
  logic [7:0] address_fraction;
  logic address_sat;
  logic [SIDE_W-1:0] address_side;
  logic [7:0] read_fraction;
  logic read_sat;
  logic [SIDE_W-1:0] read_side;
  logic [15:0] temperature;
  logic signed [15:0] slope;
  logic [7:0] fraction;
  logic sat;
  logic signed [25:0] interpolated_scaled;
  logic signed [17:0] interpolated;

  // RESET
  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      read_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      address_valid <= in_valid;
      read_valid <= address_valid;
      out_valid <= read_valid;
    end
  end

  // The configuration unit writes the table only while no pixel can reach it.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(tab_write === 1'b1 && in_valid === 1'b1));
    end
  end

  // TABLE
  assign table_request = in_valid | tab_write;
  assign table_address = tab_write ? tab_index : in_ratio[15:8];
  assign table_mask = tab_field ? 32'hFFFF_0000 : 32'h0000_FFFF;

  tip_sram_1p_256x32 u_table (
    .clk     (clk),
    .reset   (reset),
    .req     (table_request),
    .write   (tab_write),
    .addr    (table_address),
    .wr_data ({tab_value, tab_value}),
    .wr_mask (table_mask),
    .rd_data (table_word)
  );

  // CLOCK GATES
  tip_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  tip_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  tip_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  // FRACTION AND SATURATION ALONGSIDE THE READ
  always_ff @(posedge address_clock) begin
    address_fraction <= in_ratio[7:0];
    address_sat <= in_sat;
    address_side <= in_side;
  end

  always_ff @(posedge read_clock) begin
    read_fraction <= address_fraction;
    read_sat <= address_sat;
    read_side <= address_side;
  end

  // CAPTURE
  // The macro's read data arrives late in its cycle, so it goes straight into these registers.
  always_ff @(posedge capture_clock) begin
    temperature <= table_word[15:0];
    slope <= table_word[31:16];
    fraction <= read_fraction;
    sat <= read_sat;
    out_side <= read_side;
  end

  // INTERPOLATION AND CLAMP
  // T + ((S * frac) >> 8) is formed as (T * 256 + S * frac) >> 8, which is equal and lets the
  // temperature join the product's adder tree.
  assign interpolated_scaled = $signed({2'b00, temperature, 8'd0}) + slope * $signed({1'b0, fraction});
  assign interpolated = 18'(interpolated_scaled >>> 8);

  always_comb begin
    if (sat) begin
      out_temp = TEMP_SATURATED;
    end else if (interpolated < 0) begin
      out_temp = '0;
    end else if (interpolated > $signed({2'b00, TEMP_MAX})) begin
      out_temp = TEMP_MAX;
    end else begin
      out_temp = interpolated[15:0];
    end
  end

endmodule
