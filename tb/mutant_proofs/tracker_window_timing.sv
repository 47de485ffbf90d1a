// Lemma for the tracker survivor: after a complete frame ends, no window reaches the lanes in
// the frame end's cycles 3 to 7.
module tracker_window_timing_lemma (
  input  logic clk,
  input  logic reset_root,
  input  logic in_valid,
  input  logic [31:0] in_data,
  input  logic [13:0] corr_a,
  input  logic [13:0] corr_b,
  input  logic [8:0] pending_width,
  input  logic [8:0] pending_height,
  input  logic frame_tracker_enable,
  input  logic frame_monitor,
  input  logic config_drop
);

  logic first = 1'b1;
  logic [7:1] complete_q;                 // a complete frame ended this many cycles ago

  // ingress
  logic frame_start;
  logic [8:0] frame_width;
  logic [8:0] frame_height;
  logic slot_valid;
  logic pix_go;
  logic frame_end;

  // window
  logic win_valid;
  logic win_first;
  logic win_interior;

  tip_ingress u_ingress (
    .clk                  (clk),
    .reset_root           (reset_root),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .pending_width        (pending_width),
    .pending_height       (pending_height),
    .frame_tracker_enable (frame_tracker_enable),
    .frame_monitor        (frame_monitor),
    .config_drop          (config_drop),
    .cfg_valid            (),
    .cfg_tag              (),
    .cfg_payload          (),
    .start_word           (),
    .frame_start          (frame_start),
    .frame_width          (frame_width),
    .frame_height         (frame_height),
    .slot_valid           (slot_valid),
    .pix_go               (pix_go),
    .pix_index            (),
    .raw_a                (),
    .raw_b                (),
    .frame_end            (frame_end),
    .frame_update         (),
    .frame_monitor_end    (),
    .rec_short            (),
    .rec_framing          (),
    .rec_gap              (),
    .rec_drop             (),
    .rec_number           ()
  );

  // The configuration unit keeps the geometry in range after its first reset cycle
  // (config_geometry_range), and its other outputs are free.
  always_comb begin
    if (!first) begin
      assume (pending_width >= 9'd16 && pending_width <= 9'd256);
      assume (pending_height >= 9'd3 && pending_height <= 9'd256);
    end
  end

  tip_linebuf u_linebuf (
    .clk          (clk),
    .reset_root   (reset_root),
    .scan_en      (1'b0),
    .slot_valid   (slot_valid),
    .slot_real    (pix_go),
    .slot_first   (frame_start),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .corr_a       (corr_a),
    .corr_b       (corr_b),
    .win_valid    (win_valid),
    .win_first    (win_first),
    .win_xfirst   (),
    .win_interior (win_interior),
    .win_b        (),
    .win_a        ()
  );

  // START IN RESET
  always_comb begin
    if (first) begin
      assume (u_ingress.reset && u_linebuf.reset);
    end
  end

  // COMPLETE FRAME MONITOR
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (u_ingress.reset) begin
      complete_q <= '0;
    end else begin
      complete_q <= {complete_q[6:1], frame_end && u_ingress.complete_q};
    end
  end

  // The bad variant claims cycle 2 as well, which holds the frame's last interior window.
`ifndef BAD
  localparam int FIRST_CYCLE = 3;
`else
  localparam int FIRST_CYCLE = 2;
`endif

  always_comb begin
    if (!first && |complete_q[7:FIRST_CYCLE]) begin
      assert (!(win_valid && (win_interior || win_first)));
    end
  end

  // INDUCTION HELPERS
  // Left out of the bad variant, which is a bounded run from reset and needs none.
  // While a frame is open, the slot pointer, the window position and the received bits of the
  // line memory follow the ingress pixel position. Pixel n - 4 is in the window's centre column
  // and the last write that the memory holds.
  logic [8:0] width;
  logic [7:0] pixel_x;
  logic [7:0] pixel_y;
  logic [7:0] centre_x;
  logic [7:0] centre_y;
  logic centre_lower;

  always_comb begin
    width = u_ingress.frame_width;
    pixel_x = u_ingress.x_q;
    pixel_y = u_ingress.y_q;
    if (pixel_x >= 8'd4) begin
      centre_x = pixel_x - 8'd4;
      centre_y = pixel_y;
    end else begin
      centre_x = 8'(width + 9'(pixel_x) - 9'd4);
      centre_y = pixel_y - 8'd1;
    end
    centre_lower = (pixel_x >= 8'd4) ? pixel_y >= 8'd1 : pixel_y >= 8'd2;
  end

`ifndef BAD
  always_comb begin
    if (!first) begin
      assert (u_ingress.reset == u_linebuf.reset);
      assert (width >= 9'd16 && width <= 9'd256);
      assert (u_ingress.frame_height >= 9'd3 && u_ingress.frame_height <= 9'd256);
    end
    if (!first && (u_ingress.complete_q || u_ingress.in_frame_q)) begin
      assert (u_ingress.gap_count_q == 9'd256 && !u_ingress.accept_ok_q);
      assert (!(u_ingress.complete_q && u_ingress.in_frame_q));
      assert (u_ingress.flush_count_q == '0);
    end
    if (!first && !u_ingress.complete_q && !u_ingress.in_frame_q) begin
      assert (9'(u_ingress.flush_count_q) <= u_ingress.gap_count_q);
    end
    if (!first && u_ingress.in_frame_q) begin
      assert (9'(pixel_x) < width && 9'(pixel_y) < u_ingress.frame_height);
      assert (u_linebuf.position_q == pixel_x);
      assert (u_linebuf.row_q == ((pixel_y >= 8'd2) ? 2'd2 : 2'(pixel_y)));
      for (int p = 0; p < 256; p++) begin
        if (p < width && (pixel_y >= 8'd2 || (pixel_y == 8'd1 && p + 4 <= width + pixel_x)
                          || (pixel_y == 8'd0 && p + 4 <= pixel_x))) begin
          assert (u_linebuf.u_lines_b.u_macro.u_contents.contents[p][28]);
        end
      end
      if (centre_lower) begin
        assert (u_linebuf.x_q == centre_x && u_linebuf.y_q == centre_y - 8'd1);
        assert (u_linebuf.x_first_q == (centre_x == 8'd0));
        assert (u_linebuf.x_last_q == (9'(centre_x) == width - 9'd1));
        assert (u_linebuf.y_first_q == (centre_y == 8'd1));
        assert (!u_linebuf.y_last_q);
        assert (u_linebuf.last_x_q == 8'(width - 9'd1));
        assert (u_linebuf.last_y_q == 8'(u_ingress.frame_height - 9'd1));
      end
    end
  end
`endif

endmodule
