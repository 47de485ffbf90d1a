// Line buffers of corrected samples and the 3 x 3 band B window with edge replacement.
module tip_linebuf
  import tip_pkg::*;
(
  input  logic clk,
  input  logic reset_root,
  input  logic scan_en,

  // slot in s1, t + 1
  input  logic slot_valid,
  input  logic slot_real,
  input  logic slot_first,
  input  logic [8:0] frame_width,
  input  logic [HEIGHT_W-1:0] frame_height,

  // corrected samples, t + 3
  input  logic [13:0] corr_a,
  input  logic [13:0] corr_b,

  // window of output pixel sigma, t + W + 5
  output logic win_valid,
  output logic win_first,
  output logic win_xfirst,
  output logic win_interior,
  output logic [8:0][13:0] win_b,
  output logic [13:0] win_a
);

  logic reset;

  // SLOT POSITION STATE
  logic [7:0] position_q;
  logic [1:0] row_q;
  logic [7:0] position;
  logic [1:0] row;
  logic row_end;

  // SLOT PIPELINE, t + 2 AND t + 3
  logic valid2_q;
  logic real2_q;
  logic lower2_q;                         // row >= 1, so the stored rows belong to this frame
  logic centre_first2_q;                  // the middle row holds pixel 0
  logic [7:0] position2_q;
  logic valid3_q;
  logic real3_q;
  logic lower3_q;
  logic centre_first3_q;
  logic [7:0] position3_q;

  logic [31:0] lines_rd;
  logic [15:0] delay_rd;
  logic [3:0] unused_rd_bits;

  // COLUMN REGISTERS
  logic column_clk;
  logic right_valid_q;
  logic right_received_q;
  logic right_middle_received_q;
  logic right_centre_first_q;
  logic centre_received_q;
  logic centre_middle_received_q;
  logic centre_first_q;
  logic [2:0][13:0] right_q;              // [0] older row, [1] middle row, [2] newest row
  logic [2:0][13:0] centre_q;
  logic [2:0][13:0] left_q;
  logic [13:0] right_a_q;
  logic [13:0] centre_a_q;

  // OUTPUT POSITION
  logic [7:0] x_q;
  logic [HEIGHT_W-2:0] y_q;
  logic [7:0] last_x_q;
  logic [HEIGHT_W-2:0] last_y_q;
  logic [7:0] next_x;
  logic [HEIGHT_W-2:0] next_y;
  logic x_first_q;
  logic x_last_q;
  logic y_first_q;
  logic y_last_q;
  logic last_pixel;                       // sigma + 1 was not received
  logic use_bottom;
  logic [2:0][13:0] left_column;
  logic [2:0][13:0] right_column;
  logic [2:0][2:0][13:0] columns;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // POSITION POINTER
  // The position of a slot is known in s1, so its read goes out one slot before its write.
  assign position = slot_first ? '0 : position_q;
  assign row = slot_first ? '0 : row_q;
  assign row_end = {1'b0, position} == frame_width - 9'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      position_q <= '0;
      row_q <= '0;
    end else if (slot_valid) begin
      if (row_end) begin
        position_q <= '0;
        row_q <= (row == 2'd2) ? 2'd2 : row + 2'd1;
      end else begin
        position_q <= position + 8'd1;
        row_q <= row;
      end
    end
  end

  // SLOT PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid2_q <= 1'b0;
      real2_q <= 1'b0;
      lower2_q <= 1'b0;
      centre_first2_q <= 1'b0;
      valid3_q <= 1'b0;
      real3_q <= 1'b0;
      lower3_q <= 1'b0;
      centre_first3_q <= 1'b0;
    end else begin
      valid2_q <= slot_valid;
      real2_q <= slot_valid && slot_real;
      lower2_q <= slot_valid && row != '0;
      centre_first2_q <= slot_valid && row == 2'd1 && position == '0;
      valid3_q <= valid2_q;
      real3_q <= real2_q;
      lower3_q <= lower2_q;
      centre_first3_q <= centre_first2_q;
    end
  end

  always_ff @(posedge clk) begin
    position2_q <= position;
    position3_q <= position2_q;
  end

  // LINE MEMORIES
  tip_sram_2p_256x32 u_lines_b (
    .clk     (clk),
    .reset   (reset),
    .wr_en   (valid3_q),
    .wr_addr (position3_q),
    .wr_data ({3'b000, real3_q, lines_rd[13:0], corr_b}),
    .rd_en   (slot_valid),
    .rd_addr (position),
    .rd_data (lines_rd)
  );

  tip_sram_2p_256x16 u_delay_a (
    .clk     (clk),
    .reset   (reset),
    .wr_en   (valid3_q),
    .wr_addr (position3_q),
    .wr_data ({2'b00, corr_a}),
    .rd_en   (slot_valid),
    .rd_addr (position),
    .rd_data (delay_rd)
  );

  assign unused_rd_bits = {lines_rd[31:29], delay_rd[15] | delay_rd[14]};

  // COLUMN FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      right_valid_q <= 1'b0;
      right_received_q <= 1'b0;
      right_middle_received_q <= 1'b0;
      right_centre_first_q <= 1'b0;
      centre_received_q <= 1'b0;
      centre_middle_received_q <= 1'b0;
      centre_first_q <= 1'b0;
    end else begin
      right_valid_q <= valid3_q;
      right_received_q <= real3_q;
      right_middle_received_q <= lower3_q && lines_rd[28];
      right_centre_first_q <= centre_first3_q;
      centre_received_q <= right_received_q;
      centre_middle_received_q <= right_middle_received_q;
      centre_first_q <= right_centre_first_q;
    end
  end

  // COLUMN DATA
  // The bank shifts once more after the last slot, so the last output pixel finds its
  // centre column in place.
  tip_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (valid3_q || right_valid_q),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    right_q <= {corr_b, lines_rd[13:0], lines_rd[27:14]};
    right_a_q <= delay_rd[13:0];
    centre_q <= right_q;
    centre_a_q <= right_a_q;
    left_q <= centre_q;
  end

  // OUTPUT POSITION
  // The edge flags are registered with the position, so the window muxes select straight
  // from registers.
  always_comb begin
    next_x = x_q;
    next_y = y_q;
    if (right_centre_first_q) begin
      next_x = '0;
      next_y = '0;
    end else if (win_valid) begin
      if (x_last_q) begin
        next_x = '0;
        next_y = y_q + (HEIGHT_W - 1)'(1);
      end else begin
        next_x = x_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_x_q <= '0;
      last_y_q <= '0;
    end else if (right_centre_first_q) begin
      last_x_q <= 8'(frame_width - 9'd1);
      last_y_q <= (HEIGHT_W - 1)'(frame_height - HEIGHT_W'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      x_q <= '0;
      y_q <= '0;
      x_first_q <= 1'b1;
      x_last_q <= 1'b0;
      y_first_q <= 1'b1;
      y_last_q <= 1'b0;
    end else begin
      x_q <= next_x;
      y_q <= next_y;
      x_first_q <= next_x == '0;
      x_last_q <= right_centre_first_q ? 1'b0 : next_x == last_x_q;
      y_first_q <= next_y == '0;
      y_last_q <= right_centre_first_q ? 1'b0 : next_y == last_y_q;
    end
  end

  // WINDOW
  assign win_valid = centre_middle_received_q;
  assign win_first = centre_first_q;
  assign win_xfirst = x_first_q;
  assign last_pixel = !right_middle_received_q;
  assign win_interior = !x_first_q && !x_last_q && !y_first_q && !y_last_q;
  assign win_a = centre_a_q;

  // Columns first (rules 1 and 2), then rows (rules 3 and 4). The right column may
  // already hold the next frame's pixel 0 (W = 256 at the minimum gap), so the bottom
  // row of a frame's last pixel is decided by last_pixel rather than by that column.
  assign left_column = win_xfirst ? centre_q : left_q;
  assign right_column = (x_last_q || last_pixel) ? centre_q : right_q;
  assign use_bottom = x_last_q ? centre_received_q : (right_received_q && !last_pixel);
  assign columns = {right_column, centre_q, left_column};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      win_b[i] = y_first_q ? columns[i][1] : columns[i][0];
      win_b[3 + i] = columns[i][1];
      win_b[6 + i] = use_bottom ? columns[i][2] : columns[i][1];
    end
  end

endmodule
