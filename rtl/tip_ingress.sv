// Input register, word decode, frame tracking and slot generation.
module tip_ingress
  import tip_pkg::*;
(
  input  logic clk,
  input  logic reset_root,

  // pins
  input  logic in_valid,
  input  logic [31:0] in_data,

  // configuration unit
  input  logic [8:0] pending_width,
  input  logic [HEIGHT_W-1:0] pending_height,
  input  logic frame_tracker_enable,
  input  logic frame_monitor,
  input  logic config_drop,
  output logic cfg_valid,
  output logic [5:0] cfg_tag,
  output logic [17:0] cfg_payload,
  output logic start_word,                // s1 holds a pixel word with the frame-start bit

  // frame geometry
  output logic frame_start,               // accepted start in s1, also pixel 0
  output logic [8:0] frame_width,
  output logic [HEIGHT_W-1:0] frame_height,

  // slots and pixels, s1
  output logic slot_valid,
  output logic pix_go,
  output logic [INDEX_W-1:0] pix_index,
  output logic [11:0] raw_a,
  output logic [11:0] raw_b,

  // frame end, tl + 2
  output logic frame_end,
  output logic frame_update,
  output logic frame_monitor_end,

  // frame record
  output logic rec_short,
  output logic rec_framing,
  output logic rec_gap,
  output logic rec_drop,
  output logic [3:0] rec_number
);

  logic reset;
  logic in_valid_q;
  logic [31:0] in_data_q;

  logic is_pixel;
  logic line_bit;
  logic start_bit;
  logic accept_ok_q;
  logic continue_pixel;
  logic end_short;
  logic last_pixel;
  logic pixel_drop;

  logic in_frame_q;
  logic complete_q;
  logic [7:0] x_q;
  logic [HEIGHT_W-2:0] y_q;
  logic [INDEX_W-1:0] sigma_q;
  logic [8:0] gap_count_q;
  logic [8:0] start_count_q;
  logic [7:0] flush_count_q;
  logic framing_q;
  logic frame_gap_q;
  logic frame_drop_q;
  logic [3:0] frame_number_q;
  logic [3:0] next_number_q;
  logic gap_sticky_q;
  logic drop_sticky_q;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  // The data register runs on the free clock, so that in_valid reaches nothing but its register.
  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // DECODE
  assign is_pixel = in_valid_q && in_data_q[31:26] == TAG_PIXEL;
  assign line_bit = in_data_q[24];
  assign start_bit = in_data_q[25];
  assign start_word = is_pixel && start_bit;

  assign cfg_valid = in_valid_q && in_data_q[31:26] != TAG_PIXEL;
  assign cfg_tag = in_data_q[31:26];
  assign cfg_payload = in_data_q[17:0];

  assign raw_a = in_data_q[11:0];
  assign raw_b = in_data_q[23:12];

  // FRAME STARTS AND ENDS
  assign frame_start = start_word && accept_ok_q;
  assign continue_pixel = in_frame_q && is_pixel && !start_bit;
  assign pix_go = frame_start || continue_pixel;
  assign pixel_drop = is_pixel && !pix_go;

  assign last_pixel = continue_pixel && {1'b0, x_q} == frame_width - 9'd1
                      && {1'b0, y_q} == frame_height - HEIGHT_W'(1);
  assign end_short = in_frame_q && !continue_pixel;
  assign frame_end = complete_q || end_short;
  assign frame_update = complete_q && !framing_q && frame_tracker_enable;
  assign frame_monitor_end = complete_q && !framing_q && !frame_tracker_enable && frame_monitor;

  assign pix_index = frame_start ? '0 : sigma_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      in_frame_q <= pix_go && !last_pixel;
      complete_q <= last_pixel;
    end
  end

  // PIXEL POSITION
  always_ff @(posedge clk) begin
    if (reset) begin
      x_q <= '0;
      y_q <= '0;
      sigma_q <= '0;
    end else if (frame_start) begin
      x_q <= 8'd1;
      y_q <= '0;
      sigma_q <= INDEX_W'(1);
    end else if (continue_pixel) begin
      sigma_q <= sigma_q + INDEX_W'(1);
      if ({1'b0, x_q} == frame_width - 9'd1) begin
        x_q <= '0;
        y_q <= y_q + (HEIGHT_W - 1)'(1);
      end else begin
        x_q <= x_q + 8'd1;
      end
    end
  end

  // FRAME GEOMETRY
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_width <= RESET_WIDTH;
      frame_height <= RESET_HEIGHT;
    end else if (frame_start) begin
      frame_width <= pending_width;
      frame_height <= pending_height;
    end
  end

  // START SPACING
  // The gap counter reaches zero 257 cycles after the last accepted pixel, the start
  // counter Wp + 24 cycles after the accepted start.
  always_ff @(posedge clk) begin
    if (reset) begin
      gap_count_q <= '0;
    end else if (pix_go) begin
      gap_count_q <= 9'd256;
    end else if (gap_count_q != '0) begin
      gap_count_q <= gap_count_q - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_count_q <= '0;
    end else if (frame_start) begin
      start_count_q <= pending_width + 9'd23;
    end else if (start_count_q != '0) begin
      start_count_q <= start_count_q - 9'd1;
    end
  end

  // accept_ok_q is set in the cycle in which both counters are zero. It starts set, so the
  // first start after reset is always accepted. It is a register because it selects the
  // map word of pixel 0, late in the correction's input cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_ok_q <= 1'b1;
    end else begin
      accept_ok_q <= !pix_go && gap_count_q <= 9'd1 && start_count_q <= 9'd1;
    end
  end

  // FLUSH SLOTS
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_count_q <= '0;
    end else if (frame_end) begin
      flush_count_q <= 8'(frame_width - 9'd1);
    end else if (flush_count_q != '0) begin
      flush_count_q <= flush_count_q - 8'd1;
    end
  end

  assign slot_valid = pix_go || frame_end || flush_count_q != '0;

  // FRAME FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_q <= 1'b0;
    end else if (frame_start) begin
      framing_q <= !line_bit;
    end else if (continue_pixel && line_bit != (x_q == '0)) begin
      framing_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_sticky_q <= 1'b0;
      drop_sticky_q <= 1'b0;
      frame_gap_q <= 1'b0;
      frame_drop_q <= 1'b0;
    end else if (frame_start) begin
      gap_sticky_q <= 1'b0;
      drop_sticky_q <= 1'b0;
      frame_gap_q <= gap_sticky_q;
      frame_drop_q <= drop_sticky_q || config_drop;
    end else begin
      gap_sticky_q <= gap_sticky_q || start_word;
      drop_sticky_q <= drop_sticky_q || config_drop || pixel_drop;
    end
  end

  // FRAME NUMBER
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_number_q <= '0;
      next_number_q <= '0;
    end else if (frame_start) begin
      frame_number_q <= next_number_q;
      next_number_q <= next_number_q + 4'd1;
    end
  end

  // FRAME RECORD
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_short <= 1'b0;
      rec_framing <= 1'b0;
      rec_gap <= 1'b0;
      rec_drop <= 1'b0;
      rec_number <= '0;
    end else if (frame_end) begin
      rec_short <= end_short;
      rec_framing <= framing_q;
      rec_gap <= frame_gap_q;
      rec_drop <= frame_drop_q;
      rec_number <= frame_number_q;
    end
  end

endmodule
