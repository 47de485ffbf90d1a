// Lemma for the survivor that holds slot_valid at 1: the line buffer that sees a slot in every
// cycle gives the same windows as the original.
module ingress_slot_valid_always_lemma (
  input  logic clk,
  input  logic reset_root,
  input  logic in_valid,
  input  logic [31:0] in_data,
  input  logic [13:0] corr_a,
  input  logic [13:0] corr_b,
  input  logic [8:0] free_width,
  input  logic [8:0] free_height,
  input  logic free_enable,
  input  logic free_monitor,
  input  logic free_drop,
  input  logic [5:0] check_group
);

  logic first = 1'b1;

  // SPLIT INDUCTION
  // With SPLIT, check_group selects the assertions that are checked: all of them at 0, one group
  // otherwise. The split induction step assumes every group in its first step and checks one
  // group in its second (run_split.sh).
  logic [63:0] chk;
`ifdef SPLIT
  always_comb begin
    for (int g = 0; g < 64; g++) begin
      chk[g] = check_group == 6'd0 || check_group == 6'(g);
    end
  end
`else
  assign chk = '1;
`endif

  // ingress
  logic frame_start;
  logic [8:0] frame_width;
  logic [8:0] frame_height;
  logic slot_valid;
  logic slot_valid_mutant;
  logic pix_go;

  // original and mutant windows
  logic win_valid;
  logic win_first;
  logic win_xfirst;
  logic win_interior;
  logic [8:0][13:0] win_b;
  logic [13:0] win_a;
  logic mutant_valid;
  logic mutant_first;
  logic mutant_xfirst;
  logic mutant_interior;
  logic [8:0][13:0] mutant_b;
  logic [13:0] mutant_a;
  logic [2:0][13:0] original_centre;
  logic [2:0][13:0] mutant_centre;

  tip_ingress u_ingress (
    .clk                  (clk),
    .reset_root           (reset_root),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .pending_width        (free_width),
    .pending_height       (free_height),
    .frame_tracker_enable (free_enable),
    .frame_monitor        (free_monitor),
    .config_drop          (free_drop),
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
    .frame_end            (),
    .frame_update         (),
    .frame_monitor_end    (),
    .rec_short            (),
    .rec_framing          (),
    .rec_gap              (),
    .rec_drop             (),
    .rec_number           ()
  );

  // The geometry as the configuration unit keeps it after its first reset cycle
  // (config_geometry_range).
  always_comb begin
    if (!first) begin
      assume (free_width >= 9'd16 && free_width <= 9'd256);
      assume (free_height >= 9'd3 && free_height <= 9'd256);
    end
  end

  // The bad mutant drops the flush slots instead, which loses the windows they complete.
`ifndef BAD_MUTANT
  assign slot_valid_mutant = 1'b1;
`else
  assign slot_valid_mutant = pix_go || u_ingress.frame_end;
`endif

  tip_linebuf u_original (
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
    .win_xfirst   (win_xfirst),
    .win_interior (win_interior),
    .win_b        (),
    .win_a        ()
  );

  tip_linebuf u_mutant (
    .clk          (clk),
    .reset_root   (reset_root),
    .scan_en      (1'b0),
    .slot_valid   (slot_valid_mutant),
    .slot_real    (pix_go),
    .slot_first   (frame_start),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .corr_a       (corr_a),
    .corr_b       (corr_b),
    .win_valid    (mutant_valid),
    .win_first    (mutant_first),
    .win_xfirst   (mutant_xfirst),
    .win_interior (mutant_interior),
    .win_b        (),
    .win_a        ()
  );

  // COLUMN BANKS ON THE FREE CLOCK
  // The gated column registers would need multi-clock mode. Each line buffer gets a model bank
  // instead, which linebuf_column_window proves equal to its own.
  formal_column_window u_original_window (
    .clk        (clk),
    .enable     (u_original.valid3_q || u_original.right_valid_q),
    .corr_b     (corr_b),
    .lines_rd   (u_original.lines_rd),
    .delay_rd   (u_original.delay_rd),
    .x_first    (u_original.x_first_q),
    .x_last     (u_original.x_last_q),
    .last_pixel (u_original.last_pixel),
    .y_first    (u_original.y_first_q),
    .use_bottom (u_original.use_bottom),
    .right_q    (),
    .centre_q   (original_centre),
    .left_q     (),
    .right_a_q  (),
    .centre_a_q (),
    .win_b      (win_b),
    .win_a      (win_a)
  );

  formal_column_window u_mutant_window (
    .clk        (clk),
    .enable     (u_mutant.valid3_q || u_mutant.right_valid_q),
    .corr_b     (corr_b),
    .lines_rd   (u_mutant.lines_rd),
    .delay_rd   (u_mutant.delay_rd),
    .x_first    (u_mutant.x_first_q),
    .x_last     (u_mutant.x_last_q),
    .last_pixel (u_mutant.last_pixel),
    .y_first    (u_mutant.y_first_q),
    .use_bottom (u_mutant.use_bottom),
    .right_q    (),
    .centre_q   (mutant_centre),
    .left_q     (),
    .right_a_q  (),
    .centre_a_q (),
    .win_b      (mutant_b),
    .win_a      (mutant_a)
  );

  // START IN RESET
  always_comb begin
    if (first) begin
      assume (u_ingress.reset && u_original.reset && u_mutant.reset);
    end
  end

  // SLOT HISTORY
  logic framed_q;                         // a frame has started since the reset
  logic tracking_q;                       // the last cycle was a slot of the original
  logic aligned_q;                        // a frame has loaded the window position
  logic deep_q;                           // the original's pointer has passed row 2 of the frame
  logic [9:0] quiet_q;                    // slots without a pixel since the last pixel or reset
  logic tracking2_q;                      // the original had a slot 2 cycles ago, and so on
  logic tracking3_q;
  logic tracking4_q;
  logic tracking5_q;
  logic [2:0] taken_q;                    // slots the current frame has taken, up to 7
  logic [5:2] frame_slot_q;               // the original's slot k cycles ago was in the current frame
  logic [5:1][1:0] slot_row_q;            // row of the original's slot k cycles ago
  logic [5:1][7:0] slot_position_q;
  // The original's inputs and pointer k cycles ago, recorded in every cycle. Entry k holds a
  // cycle of the lemma once elapsed_q, the cycles since the lemma's start up to 7, reaches k.
  logic [2:0] elapsed_q = 3'd0;
  logic [5:1] slot_hist_q;
  logic [5:1] start_hist_q;
  logic [5:1] reset_hist_q;
  logic [5:1] row_end_hist_q;
  logic [5:1][8:0] width_hist_q;
  logic [5:1][7:0] mutant_position_hist_q;
  logic [5:1][1:0] mutant_row_hist_q;

  always_ff @(posedge clk) begin
    slot_row_q <= {slot_row_q[4:1], u_original.row};
    slot_position_q <= {slot_position_q[4:1], u_original.position};
    slot_hist_q <= {slot_hist_q[4:1], slot_valid};
    start_hist_q <= {start_hist_q[4:1], frame_start};
    reset_hist_q <= {reset_hist_q[4:1], u_original.reset};
    row_end_hist_q <= {row_end_hist_q[4:1], u_original.row_end};
    width_hist_q <= {width_hist_q[4:1], u_ingress.frame_width};
    mutant_position_hist_q <= {mutant_position_hist_q[4:1], u_mutant.position};
    mutant_row_hist_q <= {mutant_row_hist_q[4:1], u_mutant.row};
    if (elapsed_q != 3'd7) begin
      elapsed_q <= elapsed_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (u_original.reset || frame_start) begin
      deep_q <= 1'b0;
    end else if (slot_valid && u_original.row == 2'd2 && u_original.row_end) begin
      deep_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (u_ingress.reset) begin
      framed_q <= 1'b0;
      tracking_q <= 1'b0;
      aligned_q <= 1'b0;
      quiet_q <= '0;
      tracking2_q <= 1'b0;
      tracking3_q <= 1'b0;
      tracking4_q <= 1'b0;
      taken_q <= '0;
      tracking5_q <= 1'b0;
      frame_slot_q <= '0;
    end else begin
      frame_slot_q <= frame_start ? '0 : {frame_slot_q[4:2], tracking_q};
      tracking5_q <= tracking4_q;
      if (frame_start) begin
        taken_q <= 3'd1;
      end else if (tracking_q && slot_valid) begin
        taken_q <= (taken_q == 3'd7) ? 3'd7 : taken_q + 3'd1;
      end else begin
        taken_q <= '0;
      end
      tracking2_q <= tracking_q;
      tracking3_q <= tracking2_q;
      tracking4_q <= tracking3_q;
      framed_q <= framed_q || frame_start;
      tracking_q <= frame_start || (tracking_q && slot_valid);
      aligned_q <= aligned_q || u_original.right_centre_first_q;
      if (pix_go) begin
        quiet_q <= '0;
      end else if (quiet_q != 10'd1023) begin
        quiet_q <= quiet_q + 10'd1;
      end
    end
  end

  // ONLY READERS (group 1)
  // The bad window variant also compares the older row of the centre column, which the
  // window masks in the first row.
  // The tracker and the interpolation take a window only with win_valid: their registers load
  // through clock gates enabled by win_valid, alone or with win_interior or win_first.
  always_comb begin
    if (chk[1] && !first) begin
      assert (mutant_valid == win_valid);
      if (win_valid) begin
        assert (mutant_first == win_first && mutant_xfirst == win_xfirst);
        assert (mutant_interior == win_interior);
        assert (mutant_b == win_b && mutant_a == win_a);
`ifdef BAD_WINDOW
        assert (mutant_centre == original_centre);
`endif
      end
    end
  end

  // INDUCTION HELPERS (group 2)
  // Left out of the bad variants, which are bounded runs from reset and need none.
`ifndef BAD
  logic [8:0] width;
  logic [7:0] position;
  logic [1:0] row;
  logic [7:0] mutant_position;
  logic [9:0] distance;
  logic [9:0] age;
  logic agree_low;
  logic agree_all;

  assign width = u_ingress.frame_width;
  assign position = u_original.position_q;
  assign row = u_original.row_q;
  assign mutant_position = u_mutant.position_q;

  always_comb begin
    if (chk[2] && !first) begin
      assert (u_ingress.reset == u_original.reset && u_ingress.reset == u_mutant.reset);
      assert (width >= 9'd16 && width <= 9'd256);
      assert (u_ingress.frame_height >= 9'd3 && u_ingress.frame_height <= 9'd256);
      assert (9'(position) < width && 9'(mutant_position) < width);
      assert (row != 2'd3 && u_mutant.row_q != 2'd3);
    end

    // ingress
    if (chk[2] && !first && (u_ingress.complete_q || u_ingress.in_frame_q)) begin
      assert (u_ingress.gap_count_q == 9'd256 && !u_ingress.accept_ok_q);
      assert (!(u_ingress.complete_q && u_ingress.in_frame_q));
      assert (u_ingress.flush_count_q == '0);
    end
    if (chk[2] && !first && !u_ingress.complete_q && !u_ingress.in_frame_q) begin
      assert (9'(u_ingress.flush_count_q) <= u_ingress.gap_count_q);
    end

    // slot history
    if (chk[2] && !first && (u_ingress.in_frame_q || u_ingress.complete_q || u_ingress.flush_count_q != '0)) begin
      assert (tracking_q);
    end
    if (chk[2] && !first && tracking_q) begin
      assert (framed_q);
      assert (position == mutant_position && row == u_mutant.row_q);
      assert (row != '0 || position != '0);
      if (row == 2'd2 || (row == 2'd1 && position >= 8'd4)) begin
        assert (aligned_q);
      end
    end
    if (chk[2] && !first && (aligned_q || tracking2_q || tracking3_q || tracking4_q)) begin
      assert (framed_q);
    end
    if (chk[2] && !first && u_ingress.in_frame_q) begin
      assert (quiet_q == '0);
    end

    // The mutant's pointer after a frame's last pixel never meets row 1 at position 0 again
    // once a whole row of slots has passed.
    if (chk[2] && !first && framed_q && !u_ingress.in_frame_q && quiet_q != '0) begin
      if (u_mutant.row_q == 2'd0) begin
        assert (11'(mutant_position) >= 11'(quiet_q) + 11'd1);
      end
      if (u_mutant.row_q == 2'd1) begin
        assert (11'(mutant_position) + 11'(width) >= 11'(quiet_q) + 11'd1);
      end
    end
    if (chk[2] && !first && !u_ingress.in_frame_q && !u_ingress.complete_q && u_ingress.flush_count_q != '0) begin
      assert (10'(u_ingress.flush_count_q) + quiet_q == 10'(width));
    end
    if (chk[2] && !first && framed_q && !u_ingress.in_frame_q && !u_ingress.complete_q
        && u_ingress.flush_count_q == '0) begin
      assert (quiet_q >= 10'(width));
    end
    if (chk[2] && !first && !framed_q) begin
      assert (!u_ingress.in_frame_q && !u_ingress.complete_q && u_ingress.flush_count_q == '0);
      if (u_mutant.row_q == 2'd0) begin
        assert (10'(mutant_position) == quiet_q);
      end else begin
        assert (quiet_q >= 10'(width));
      end
    end
    if (chk[2] && !first && framed_q && !tracking_q) begin
      assert (!u_ingress.in_frame_q && quiet_q != '0);
      assert (!(u_mutant.row_q == 2'd1 && mutant_position == '0));
    end

    // window position
    if (chk[2] && !first && !aligned_q) begin
      assert (!u_original.centre_middle_received_q && !u_mutant.centre_middle_received_q);
      assert (!u_original.right_middle_received_q || u_original.right_centre_first_q);
      assert (!u_mutant.right_middle_received_q || u_mutant.right_centre_first_q);
    end
    if (chk[2] && !first && aligned_q) begin
      assert (u_mutant.x_q == u_original.x_q && u_mutant.y_q == u_original.y_q);
      assert (u_mutant.x_first_q == u_original.x_first_q && u_mutant.x_last_q == u_original.x_last_q);
      assert (u_mutant.y_first_q == u_original.y_first_q && u_mutant.y_last_q == u_original.y_last_q);
      assert (u_mutant.last_x_q == u_original.last_x_q && u_mutant.last_y_q == u_original.last_y_q);
    end

    // Line memories (groups 16 to 47, 8 entries each). An entry is written 4 slots after its
    // slot. While the original takes slots, every entry that the current frame has written
    // agrees in both designs: the received bit, the newest row and the delayed sample from the
    // first write on, the older row from the first write in row 1 or below, and every older row
    // once the pointer has passed row 2.
    for (int p = 0; p < 256; p++) begin
      agree_low = u_original.u_lines_b.u_macro.u_contents.contents[p][28]
                    == u_mutant.u_lines_b.u_macro.u_contents.contents[p][28]
                  && u_original.u_lines_b.u_macro.u_contents.contents[p][13:0]
                    == u_mutant.u_lines_b.u_macro.u_contents.contents[p][13:0]
                  && u_original.u_delay_a.u_macro.u_contents.contents[p][13:0]
                    == u_mutant.u_delay_a.u_macro.u_contents.contents[p][13:0];
      agree_all = agree_low
                  && u_original.u_lines_b.u_macro.u_contents.contents[p][27:14]
                    == u_mutant.u_lines_b.u_macro.u_contents.contents[p][27:14];
      if (chk[16 + p / 8] && !first && tracking_q && 9'(p) < width) begin
        if (row == 2'd0 && 9'(p) + 9'd4 <= 9'(position)) begin
          assert (agree_low);
        end
        if (row == 2'd1) begin
          if (9'(p) + 9'd4 <= 9'(position)) begin
            assert (agree_all);
          end else if (8'(p) < position || 10'(p) + 10'd4 <= 10'(width) + 10'(position)) begin
            assert (agree_low);
          end
        end
        if (row == 2'd2) begin
          if (deep_q || 8'(p) < position || 10'(p) + 10'd4 <= 10'(width) + 10'(position)) begin
            assert (agree_all);
          end else begin
            assert (agree_low);
          end
        end
      end

      // Every slot without a pixel writes the received bit 0. Age is the number of slots since
      // the mutant's slot of the write that the entry holds.
      distance = 10'(mutant_position) + 10'(width) - 10'd1 - 10'(p);
      if (distance >= 10'(width)) begin
        distance = distance - 10'(width);
      end
      age = (distance >= 10'd3) ? distance + 10'd1 : distance + 10'd1 + 10'(width);
      if (chk[16 + p / 8] && !first && 9'(p) < width && age <= quiet_q) begin
        assert (!u_mutant.u_lines_b.u_macro.u_contents.contents[p][28]);
      end
    end
  end

  // MUTANT PIPELINE BETWEEN PIXELS (group 7)
  logic [9:0] back1;
  logic [9:0] back2;
  logic [9:0] back3;

  always_comb begin
    back1 = (mutant_position >= 8'd1) ? 10'(mutant_position) - 10'd1 : 10'(mutant_position) + 10'(width) - 10'd1;
    back2 = (mutant_position >= 8'd2) ? 10'(mutant_position) - 10'd2 : 10'(mutant_position) + 10'(width) - 10'd2;
    back3 = (mutant_position >= 8'd3) ? 10'(mutant_position) - 10'd3 : 10'(mutant_position) + 10'(width) - 10'd3;
    if (chk[7] && !first && quiet_q >= 10'd1) begin
      assert (u_mutant.valid2_q && !u_mutant.real2_q && 10'(u_mutant.position2_q) == back1);
      assert (u_mutant.lower2_q == ((mutant_position >= 8'd1) ? u_mutant.row_q != '0 : u_mutant.row_q == 2'd2));
      assert (u_mutant.centre_first2_q == (mutant_position == 8'd1 && u_mutant.row_q == 2'd1));
      assert (u_mutant.u_lines_b.read_q && 10'(u_mutant.u_lines_b.rd_addr_q) == back1);
      assert (u_mutant.u_delay_a.read_q && 10'(u_mutant.u_delay_a.rd_addr_q) == back1);
    end
    if (chk[7] && !first && quiet_q >= 10'd2) begin
      assert (u_mutant.valid3_q && !u_mutant.real3_q && 10'(u_mutant.position3_q) == back2);
      assert (u_mutant.lower3_q == ((mutant_position >= 8'd2) ? u_mutant.row_q != '0 : u_mutant.row_q == 2'd2));
      assert (u_mutant.centre_first3_q == (mutant_position == 8'd2 && u_mutant.row_q == 2'd1));
    end
    if (chk[7] && !first && quiet_q >= 10'd3) begin
      assert (u_mutant.u_lines_b.write_q && 10'(u_mutant.u_lines_b.wr_addr_q) == back3);
      assert (!u_mutant.u_lines_b.wr_data_q[28]);
      assert (u_mutant.right_centre_first_q == (mutant_position == 8'd3 && u_mutant.row_q == 2'd1));
      assert (u_mutant.u_delay_a.write_q && 10'(u_mutant.u_delay_a.wr_addr_q) == back3);
    end
    if (chk[7] && !first && quiet_q >= 10'(width) + 10'd2) begin
      assert (!u_mutant.lines_rd[28]);
    end
  end

  // ORIGINAL PIPELINE OUTSIDE FRAMES (group 8)
  always_comb begin
    if (chk[8] && !first && !tracking_q) begin
      assert (!u_original.valid2_q && !u_original.real2_q && !u_original.lower2_q && !u_original.centre_first2_q);
      assert (!u_original.u_lines_b.read_q && !u_original.u_delay_a.read_q);
    end
    if (chk[8] && !first && !tracking2_q) begin
      assert (!u_original.valid3_q && !u_original.real3_q && !u_original.lower3_q && !u_original.centre_first3_q);
    end
    if (chk[8] && !first && !tracking3_q) begin
      assert (!u_original.u_lines_b.write_q && !u_original.u_delay_a.write_q);
      assert (!u_original.right_valid_q && !u_original.right_received_q);
      assert (!u_original.right_middle_received_q && !u_original.right_centre_first_q);
    end
    if (chk[8] && !first && !tracking4_q) begin
      assert (!u_original.centre_received_q && !u_original.centre_middle_received_q && !u_original.centre_first_q);
    end
  end

  // EQUAL PIPELINES IN FRAMES (group 8)
  always_comb begin
    if (chk[8] && !first && tracking_q) begin
      assert (u_original.valid2_q && u_mutant.valid2_q && u_original.real2_q == u_mutant.real2_q);
      assert (u_original.lower2_q == u_mutant.lower2_q && u_original.centre_first2_q == u_mutant.centre_first2_q);
      assert (u_original.position2_q == u_mutant.position2_q);
      assert (u_original.u_lines_b.read_q && u_mutant.u_lines_b.read_q);
      assert (u_original.u_delay_a.read_q && u_mutant.u_delay_a.read_q);
      assert (u_original.u_lines_b.rd_addr_q == u_mutant.u_lines_b.rd_addr_q);
      assert (u_original.u_delay_a.rd_addr_q == u_mutant.u_delay_a.rd_addr_q);
    end
    if (chk[8] && !first && tracking2_q) begin
      assert (u_original.valid3_q && u_mutant.valid3_q && u_original.real3_q == u_mutant.real3_q);
      assert (u_original.lower3_q == u_mutant.lower3_q && u_original.centre_first3_q == u_mutant.centre_first3_q);
      assert (u_original.position3_q == u_mutant.position3_q);
      if (u_original.lower3_q) begin
        assert (u_original.lines_rd[28] == u_mutant.lines_rd[28]);
        assert (u_original.lines_rd[13:0] == u_mutant.lines_rd[13:0]);
        assert (u_original.delay_rd[13:0] == u_mutant.delay_rd[13:0]);
      end
      if (slot_row_q[2] == 2'd2) begin
        assert (u_original.lines_rd[27:14] == u_mutant.lines_rd[27:14]);
      end
    end
    if (chk[8] && !first && tracking3_q) begin
      assert (u_original.u_lines_b.write_q && u_mutant.u_lines_b.write_q);
      assert (u_original.u_delay_a.write_q && u_mutant.u_delay_a.write_q);
      assert (u_original.u_lines_b.wr_addr_q == u_mutant.u_lines_b.wr_addr_q);
      assert (u_original.u_delay_a.wr_addr_q == u_mutant.u_delay_a.wr_addr_q);
      assert (u_original.u_lines_b.wr_data_q[28] == u_mutant.u_lines_b.wr_data_q[28]);
      assert (u_original.u_lines_b.wr_data_q[13:0] == u_mutant.u_lines_b.wr_data_q[13:0]);
      assert (u_original.u_delay_a.wr_data_q[13:0] == u_mutant.u_delay_a.wr_data_q[13:0]);
      assert (u_original.right_valid_q == u_mutant.right_valid_q && u_original.right_received_q == u_mutant.right_received_q);
      assert (u_original.right_middle_received_q == u_mutant.right_middle_received_q);
      assert (u_original.right_centre_first_q == u_mutant.right_centre_first_q);
    end
    if (chk[8] && !first && tracking4_q) begin
      assert (u_original.centre_received_q == u_mutant.centre_received_q);
      assert (u_original.centre_middle_received_q == u_mutant.centre_middle_received_q);
      assert (u_original.centre_first_q == u_mutant.centre_first_q);
    end
  end

  // MUTANT FLAGS BETWEEN FRAMES (group 9)
  always_comb begin
    if (chk[9] && !first && (aligned_q || (framed_q && !tracking_q)) && !tracking_q) begin
      assert (!u_mutant.centre_first2_q);
    end
    if (chk[9] && !first && (aligned_q || (framed_q && !tracking_q)) && !tracking2_q) begin
      assert (!u_mutant.centre_first3_q);
    end
    if (chk[9] && !first && (aligned_q || (framed_q && !tracking_q)) && !tracking3_q) begin
      assert (!u_mutant.right_centre_first_q);
    end
    if (chk[9] && !first && !tracking3_q) begin
      assert (!u_mutant.right_middle_received_q);
    end
    if (chk[9] && !first && !tracking4_q) begin
      assert (!u_mutant.centre_middle_received_q);
    end
  end

  // SLOTS TAKEN BY THE FRAME (group 9)
  always_comb begin
    if (chk[9] && !first) begin
      assert (tracking_q == (taken_q != '0));
      if (taken_q >= 3'd2) assert (tracking2_q);
      if (taken_q >= 3'd3) assert (tracking3_q);
      if (taken_q >= 3'd4) assert (tracking4_q);
    end
    if (chk[9] && !first && tracking_q && row == 2'd0) begin
      assert (taken_q == ((position >= 8'd7) ? 3'd7 : 3'(position)));
    end
    if (chk[9] && !first && tracking_q && row != 2'd0) begin
      assert (taken_q == 3'd7);
    end
  end

  // SLOT ROWS BEHIND THE POINTER (group 10)
  logic [8:0] last_position;

  always_comb begin
    last_position = width - 9'd1;
    if (chk[10] && !first && taken_q >= 3'd5) assert (tracking5_q);

    // each slot follows the one before it
    if (chk[10] && !first && tracking_q) begin
      assert (u_original.position2_q == slot_position_q[1]);
      assert (u_original.lower2_q == (slot_row_q[1] != '0));
      assert (u_original.centre_first2_q == (slot_row_q[1] == 2'd1 && slot_position_q[1] == '0));
      assert (slot_row_q[1] != 2'd3 && 9'(slot_position_q[1]) < width);
      if (9'(slot_position_q[1]) == last_position) begin
        assert (position == '0 && row == ((slot_row_q[1] == 2'd0) ? 2'd1 : 2'd2));
      end else begin
        assert (position == slot_position_q[1] + 8'd1 && row == slot_row_q[1]);
      end
    end
    // Two slots of the same frame in a row follow each other, during the flush's tail too.
    for (int k = 2; k < 6; k++) begin
      if (chk[10] && !first && frame_slot_q[k]) begin
        assert (slot_row_q[k] != 2'd3 && 9'(slot_position_q[k]) < width);
      end
    end
    for (int k = 1; k < 5; k++) begin
      if (chk[10] && !first && frame_slot_q[k + 1] && (k == 1 ? tracking_q : frame_slot_q[k])) begin
        if (9'(slot_position_q[k + 1]) == last_position) begin
          assert (slot_position_q[k] == '0);
          assert (slot_row_q[k] == ((slot_row_q[k + 1] == 2'd0) ? 2'd1 : 2'd2));
        end else begin
          assert (slot_position_q[k] == slot_position_q[k + 1] + 8'd1 && slot_row_q[k] == slot_row_q[k + 1]);
        end
      end
    end
    if (chk[10] && !first && tracking_q) begin
      assert (u_original.u_lines_b.rd_addr_q == slot_position_q[1]);
      assert (u_original.u_delay_a.rd_addr_q == slot_position_q[1]);
    end
    if (chk[10] && !first && tracking3_q) begin
      assert (u_original.u_lines_b.wr_addr_q == slot_position_q[3]);
      assert (u_original.u_delay_a.wr_addr_q == slot_position_q[3]);
      assert (u_original.u_lines_b.wr_data_q[28] == u_original.right_received_q);
      if (slot_row_q[3] != '0) begin
        assert (u_original.u_lines_b.wr_data_q[27:14] == u_mutant.u_lines_b.wr_data_q[27:14]);
      end
    end
    if (chk[10] && !first && tracking2_q) begin
      assert (u_original.position3_q == slot_position_q[2]);
      assert (u_original.lower3_q == (slot_row_q[2] != '0));
      assert (u_original.centre_first3_q == (slot_row_q[2] == 2'd1 && slot_position_q[2] == '0));
    end
    if (chk[10] && !first && tracking3_q) begin
      assert (u_original.right_centre_first_q == (slot_row_q[3] == 2'd1 && slot_position_q[3] == '0));
      if (slot_row_q[3] == '0) begin
        assert (!u_original.right_middle_received_q);
      end
    end
    if (chk[10] && !first && tracking4_q) begin
      assert (u_original.centre_first_q == (slot_row_q[4] == 2'd1 && slot_position_q[4] == '0));
      if (slot_row_q[4] == '0) begin
        assert (!u_original.centre_middle_received_q);
      end
    end
    if (chk[10] && !first && aligned_q) begin
      assert (u_original.x_last_q == (u_original.x_q == u_original.last_x_q));
      assert (u_original.y_last_q == (u_original.y_q == u_original.last_y_q));
    end
    if (chk[10] && !first) begin
      assert (u_original.y_first_q == (u_original.y_q == '0));
      assert (u_original.x_first_q == (u_original.x_q == '0));
    end

    // window position in the first window row
    // Also for the last slots of a frame's flush, while the next frame takes its first slots.
    // The last column register was loaded 3 cycles after the slot in row 1 at column 0, from the
    // geometry of that cycle: the next frame's, for the first two columns of a frame whose flush
    // ends right before the next frame's start.
    if (chk[10] && !first && aligned_q && tracking4_q && slot_row_q[4] == 2'd1) begin
      assert (u_original.y_q == '0);
      assert (u_original.x_q <= slot_position_q[4]);
      if (slot_position_q[4] == 8'd0) begin
        assert (u_original.last_x_q == 8'(width_hist_q[1] - 9'd1));
      end else if (slot_position_q[4] == 8'd1) begin
        assert (u_original.last_x_q == 8'(width_hist_q[2] - 9'd1));
      end else begin
        assert (u_original.last_x_q == 8'(width_hist_q[4] - 9'd1));
      end
    end
    if (chk[10] && !first && aligned_q && frame_slot_q[4] && slot_row_q[4] == 2'd1) begin
      assert (u_original.last_x_q == 8'(last_position));
    end
    if (chk[10] && !first && aligned_q && frame_slot_q[4] && slot_row_q[4] == 2'd2) begin
      assert (u_original.last_x_q == 8'(last_position));
    end

    // model banks
    if (chk[10] && !first && tracking3_q) begin
      assert (u_original_window.right_q[2] == u_mutant_window.right_q[2]);
      if (slot_row_q[3] != '0) begin
        assert (u_original_window.right_q[1] == u_mutant_window.right_q[1]);
        assert (u_original_window.right_a_q == u_mutant_window.right_a_q);
      end
      if (slot_row_q[3] == 2'd2) begin
        assert (u_original_window.right_q[0] == u_mutant_window.right_q[0]);
      end
    end
    if (chk[10] && !first && tracking4_q) begin
      assert (u_original_window.centre_q[2] == u_mutant_window.centre_q[2]);
      if (slot_row_q[4] != '0) begin
        assert (u_original_window.centre_q[1] == u_mutant_window.centre_q[1]);
        assert (u_original_window.centre_a_q == u_mutant_window.centre_a_q);
      end
      if (slot_row_q[4] == 2'd2) begin
        assert (u_original_window.centre_q[0] == u_mutant_window.centre_q[0]);
      end
    end
    if (chk[10] && !first && tracking5_q && tracking4_q) begin
      assert (u_original_window.left_q[2] == u_mutant_window.left_q[2]);
      if (slot_row_q[5] != '0) begin
        assert (u_original_window.left_q[1] == u_mutant_window.left_q[1]);
      end
      if (slot_row_q[5] == 2'd2) begin
        assert (u_original_window.left_q[0] == u_mutant_window.left_q[0]);
      end
    end
  end

  // QUIET SLOTS AFTER THE FLUSH (group 11)
  always_comb begin
    if (chk[11] && !first && tracking_q && !tracking2_q) assert (slot_row_q[1] == '0 && slot_position_q[1] == '0);
    if (chk[11] && !first && tracking2_q && !tracking3_q) assert (slot_row_q[2] == '0 && slot_position_q[2] == '0);
    if (chk[11] && !first && tracking3_q && !tracking4_q) assert (slot_row_q[3] == '0 && slot_position_q[3] == '0);
    if (chk[11] && !first && tracking4_q && !tracking5_q) assert (slot_row_q[4] == '0 && slot_position_q[4] == '0);
    if (chk[11] && !first && (!tracking_q || taken_q == 3'd7)) begin
      assert (frame_slot_q == {tracking5_q, tracking4_q, tracking3_q, tracking2_q});
    end
    if (chk[11] && !first && framed_q && !tracking_q) begin
      assert (row != 2'd0);
    end
    if (chk[11] && !first && framed_q && !u_ingress.in_frame_q) begin
      assert (u_ingress.gap_count_q == ((quiet_q >= 10'd256) ? 9'd0 : 9'(10'd256 - quiet_q)));
    end
    if (chk[11] && !first && framed_q && u_ingress.accept_ok_q) begin
      assert (quiet_q >= 10'd256);
    end
    if (chk[11] && !first && tracking_q) begin
      assert ((frame_slot_q[2] || !frame_slot_q[3]) && (frame_slot_q[3] || !frame_slot_q[4]) && (frame_slot_q[4] || !frame_slot_q[5]));
      assert ((tracking2_q || !frame_slot_q[2]) && (tracking3_q || !frame_slot_q[3]));
      assert ((tracking4_q || !frame_slot_q[4]) && (tracking5_q || !frame_slot_q[5]));
    end
    if (chk[11] && !first && !framed_q && quiet_q == '0) begin
      assert (!u_mutant.valid2_q && !u_mutant.real2_q && !u_mutant.lower2_q && !u_mutant.centre_first2_q);
    end
    if (chk[11] && !first && !framed_q && quiet_q <= 10'd1) begin
      assert (!u_mutant.valid3_q && !u_mutant.real3_q && !u_mutant.lower3_q && !u_mutant.centre_first3_q);
    end
    if (chk[11] && !first && !framed_q && quiet_q <= 10'd2) begin
      assert (!u_mutant.u_lines_b.write_q && !u_mutant.u_delay_a.write_q && !u_mutant.right_valid_q);
      assert (!u_mutant.right_middle_received_q && !u_mutant.right_centre_first_q);
    end
    if (chk[11] && !first && !framed_q && quiet_q <= 10'd3) begin
      assert (!u_mutant.centre_middle_received_q && !u_mutant.centre_first_q);
    end
    if (chk[11] && !first && u_ingress.in_frame_q) begin
      assert (position == u_ingress.x_q && 9'(u_ingress.x_q) < width);
      assert (9'(u_ingress.y_q) < u_ingress.frame_height);
      assert (row == ((u_ingress.y_q >= 8'd2) ? 2'd2 : 2'(u_ingress.y_q)));
    end
    if (chk[11] && !first && u_ingress.complete_q) begin
      assert (position == '0 && row == 2'd2);
    end
    if (chk[11] && !first && tracking_q) begin
      assert (frame_slot_q[2] == (taken_q >= 3'd2) && frame_slot_q[3] == (taken_q >= 3'd3));
      assert (frame_slot_q[4] == (taken_q >= 3'd4) && frame_slot_q[5] == (taken_q >= 3'd5));
    end
    if (chk[11] && !first && framed_q && !tracking_q) begin
      assert (tracking2_q == (quiet_q <= 10'(width) + 10'd1) && tracking3_q == (quiet_q <= 10'(width) + 10'd2));
      assert (tracking4_q == (quiet_q <= 10'(width) + 10'd3) && tracking5_q == (quiet_q <= 10'(width) + 10'd4));
    end
    if (chk[11] && !first && !framed_q) begin
      assert (!tracking_q && !tracking2_q && !tracking3_q && !tracking4_q && !tracking5_q);
    end
    if (chk[11] && !first && !framed_q && u_mutant.row_q == 2'd1) begin
      assert (quiet_q == 10'(mutant_position) + 10'(width));
    end
    if (chk[11] && !first && !framed_q && u_mutant.row_q == 2'd2) begin
      assert (quiet_q >= 10'(width) + 10'(width));
    end
    if (chk[11] && !first && framed_q && quiet_q == '0) begin
      assert (u_ingress.in_frame_q || u_ingress.complete_q);
    end
    if (chk[11] && !first && framed_q && tracking_q && !u_ingress.in_frame_q && !u_ingress.complete_q
        && u_ingress.flush_count_q == '0) begin
      assert (quiet_q == 10'(width));
    end
    if (chk[11] && !first && framed_q && !tracking_q) begin
      assert (quiet_q >= 10'(width) + 10'd1);
    end
    if (chk[11] && !first && framed_q && !tracking_q && !tracking2_q) begin
      assert (quiet_q >= 10'(width) + 10'd2);
    end
    if (chk[11] && !first && framed_q && !tracking_q && !tracking2_q && !tracking3_q) begin
      assert (quiet_q >= 10'(width) + 10'd3);
    end
    if (chk[11] && !first && quiet_q >= 10'(width) + 10'd3) begin
      assert (!u_mutant.right_middle_received_q);
    end
    if (chk[11] && !first && quiet_q >= 10'(width) + 10'd4) begin
      assert (!u_mutant.centre_middle_received_q);
    end
  end
  // POINTER HISTORY (group 12)
  // Each recorded cycle follows from the one before it by the line buffer's pointer update and
  // the ingress's geometry register, and the slot history bits follow from the recorded slots.
  logic [5:0][7:0] hist_position;
  logic [5:0][1:0] hist_row;
  logic [5:0] hist_start;
  logic [5:0][8:0] hist_width;
  logic [5:1] hist_tracking;
  logic hist_clear;

  always_comb begin
    hist_position = {slot_position_q, u_original.position};
    hist_row = {slot_row_q, u_original.row};
    hist_start = {start_hist_q, frame_start};
    hist_width = {width_hist_q, u_ingress.frame_width};
    hist_tracking = {tracking5_q, tracking4_q, tracking3_q, tracking2_q, tracking_q};
    assert (first == (elapsed_q == '0));
`ifdef BAD_SPLIT
    // false: the lemma runs for more than 6 cycles
    if (chk[12] && !first) begin
      assert (elapsed_q != 3'd7);
    end
`endif
    // The lemma starts in reset.
    for (int j = 1; j < 6; j++) begin
      if (elapsed_q == 3'(j)) begin
        assert (reset_hist_q[j]);
      end
    end
    if (chk[12] && !first && !framed_q) begin
      assert (u_original.position_q == '0 && u_original.row_q == '0);
    end
    // the cycle after a reset cycle
    if (chk[12] && !first && reset_hist_q[1]) begin
      assert (!u_ingress.in_valid_q && !u_ingress.in_frame_q && !u_ingress.complete_q);
      assert (u_ingress.flush_count_q == '0 && u_ingress.gap_count_q == '0 && u_ingress.start_count_q == '0);
      assert (u_ingress.accept_ok_q);
      assert (u_ingress.x_q == '0 && u_ingress.y_q == '0 && u_ingress.sigma_q == '0);
      assert (u_original.position_q == '0 && u_original.row_q == '0);
      assert (u_mutant.position_q == '0 && u_mutant.row_q == '0);
      assert (!framed_q && !aligned_q && quiet_q == '0 && taken_q == '0);
      assert (!tracking_q && !tracking2_q && !tracking3_q && !tracking4_q && !tracking5_q);
    end
    if (chk[12] && !first && (tracking_q || tracking5_q)) begin
      assert (framed_q);
    end
    if (chk[12] && !first && tracking_q) assert (elapsed_q >= 3'd3);
    if (chk[12] && !first && tracking2_q) assert (elapsed_q >= 3'd4);
    if (chk[12] && !first && tracking3_q) assert (elapsed_q >= 3'd5);
    if (chk[12] && !first && tracking4_q) assert (elapsed_q >= 3'd6);
    if (chk[12] && !first && tracking5_q) assert (elapsed_q >= 3'd7);
    hist_clear = 1'b1;
    for (int j = 1; j < 6; j++) begin
      if (chk[12] && !first && elapsed_q >= 3'(j)) begin
        // pointer
        if (reset_hist_q[j]) begin
          assert (hist_position[j - 1] == '0 && hist_row[j - 1] == '0);
        end else if (hist_start[j - 1]) begin
          assert (hist_position[j - 1] == '0 && hist_row[j - 1] == '0);
        end else if (slot_hist_q[j]) begin
          if (row_end_hist_q[j]) begin
            assert (hist_position[j - 1] == '0);
            assert (hist_row[j - 1] == ((hist_row[j] == 2'd2) ? 2'd2 : hist_row[j] + 2'd1));
          end else begin
            assert (hist_position[j - 1] == hist_position[j] + 8'd1 && hist_row[j - 1] == hist_row[j]);
          end
        end else begin
          assert (hist_position[j - 1] == hist_position[j] && hist_row[j - 1] == hist_row[j]);
        end
        // geometry
        if (reset_hist_q[j]) begin
          assert (hist_width[j - 1] == tip_pkg::RESET_WIDTH);
        end else if (!hist_start[j]) begin
          assert (hist_width[j - 1] == hist_width[j]);
        end
        assert (!hist_start[j] || slot_hist_q[j]);
        if (hist_start[j]) begin
          assert (hist_position[j] == '0 && hist_row[j] == '0);
        end
        // A start right after a slot follows the last flush slot of a frame of width 256.
        if (hist_start[j - 1] && slot_hist_q[j]) begin
          assert (!reset_hist_q[j] && !hist_start[j] && hist_width[j] == 9'd256);
        end
        assert (row_end_hist_q[j] == ({1'b0, hist_position[j]} == hist_width[j] - 9'd1));
        // slot history since the last reset
        hist_clear = hist_clear && !reset_hist_q[j];
        assert (hist_tracking[j] == (hist_clear && slot_hist_q[j]));
      end
      if (chk[12] && !first && elapsed_q > 3'(j)) begin
        assert (9'(hist_position[j]) < hist_width[j] && hist_row[j] != 2'd3);
        assert (hist_width[j] >= 9'd16 && hist_width[j] <= 9'd256);
      end
    end
  end
  // PIPELINES FROM THE HISTORY (group 13)
  // Both line buffers register their slot's position and flags in every cycle, so the stages
  // follow from the recorded pointers, slots and resets.
  logic [5:0][7:0] mhist_position;
  logic [5:0][1:0] mhist_row;
  logic [5:0] clear_run;                  // no reset in the last k cycles

  always_comb begin
    mhist_position = {mutant_position_hist_q, u_mutant.position};
    mhist_row = {mutant_row_hist_q, u_mutant.row};
    clear_run[0] = 1'b1;
    for (int j = 1; j < 6; j++) begin
      clear_run[j] = clear_run[j - 1] && !reset_hist_q[j];
    end
    for (int j = 1; j < 6; j++) begin
      if (chk[13] && !first && elapsed_q >= 3'(j)) begin
        // the mutant's pointer takes a slot in every cycle
        if (reset_hist_q[j]) begin
          assert (mhist_position[j - 1] == '0 && mhist_row[j - 1] == '0);
        end else if (hist_start[j - 1]) begin
          assert (mhist_position[j - 1] == '0 && mhist_row[j - 1] == '0);
        end else if ({1'b0, mhist_position[j]} == hist_width[j] - 9'd1) begin
          assert (mhist_position[j - 1] == '0);
          assert (mhist_row[j - 1] == ((mhist_row[j] == 2'd2) ? 2'd2 : mhist_row[j] + 2'd1));
        end else begin
          assert (mhist_position[j - 1] == mhist_position[j] + 8'd1 && mhist_row[j - 1] == mhist_row[j]);
        end
        if (hist_start[j]) begin
          assert (mhist_position[j] == '0 && mhist_row[j] == '0);
        end
      end
      if (chk[13] && !first && elapsed_q > 3'(j)) begin
        assert (9'(mhist_position[j]) < hist_width[j] && mhist_row[j] != 2'd3);
      end
    end
    // A pointer in row 2, or in row 1 past a column-0 slot that has reached the window position
    // registers, means that the window position is loaded.
    for (int j = 1; j < 6; j++) begin
      if (chk[13] && !first && elapsed_q >= 3'(j) && clear_run[j]) begin
        if (hist_row[j] == 2'd2 || (hist_row[j] == 2'd1 && hist_position[j] >= 8'd1 && 9'(j) + 9'(hist_position[j]) >= 9'd4)) begin
          assert (aligned_q);
        end
      end
    end
    if (chk[13] && !first && deep_q) begin
      assert (u_original.row_q == 2'd2 && framed_q && aligned_q);
    end
    if (chk[13] && !first && elapsed_q >= 3'd1 && !reset_hist_q[1] && !start_hist_q[1] && slot_hist_q[1]
        && hist_row[1] == 2'd2 && row_end_hist_q[1]) begin
      assert (deep_q);
    end
    // A gap slot of the mutant reads the received bit 0 in row 1 or below.
    if (chk[13] && !first && elapsed_q >= 3'd2 && clear_run[2] && !slot_hist_q[2] && mhist_row[2] != '0) begin
      assert (!u_mutant.lines_rd[28]);
    end
    if (chk[13] && !first && elapsed_q >= 3'd3 && clear_run[3] && !slot_hist_q[3]) begin
      assert (!u_mutant.right_middle_received_q);
    end
    if (chk[13] && !first && elapsed_q >= 3'd4 && clear_run[4] && !slot_hist_q[4]) begin
      assert (!u_mutant.centre_middle_received_q);
    end
    if (chk[13] && !first && elapsed_q >= 3'd1) begin
      assert (u_original.position2_q == hist_position[1] && u_mutant.position2_q == mhist_position[1]);
      assert (u_original.u_lines_b.rd_addr_q == hist_position[1] && u_mutant.u_lines_b.rd_addr_q == mhist_position[1]);
      assert (u_original.u_delay_a.rd_addr_q == hist_position[1] && u_mutant.u_delay_a.rd_addr_q == mhist_position[1]);
      assert (u_original.valid2_q == (clear_run[1] && slot_hist_q[1]));
      assert (u_original.u_lines_b.read_q == (clear_run[1] && slot_hist_q[1]));
      assert (u_original.u_delay_a.read_q == (clear_run[1] && slot_hist_q[1]));
      assert (u_original.lower2_q == (clear_run[1] && slot_hist_q[1] && hist_row[1] != '0));
      assert (u_original.centre_first2_q == (clear_run[1] && slot_hist_q[1] && hist_row[1] == 2'd1 && hist_position[1] == '0));
      assert (u_mutant.valid2_q == clear_run[1]);
      assert (u_mutant.u_lines_b.read_q == clear_run[1] && u_mutant.u_delay_a.read_q == clear_run[1]);
      assert (u_mutant.lower2_q == (clear_run[1] && mhist_row[1] != '0));
      assert (u_mutant.centre_first2_q == (clear_run[1] && mhist_row[1] == 2'd1 && mhist_position[1] == '0));
    end
    if (chk[13] && !first && elapsed_q >= 3'd2) begin
      assert (u_original.position3_q == hist_position[2] && u_mutant.position3_q == mhist_position[2]);
      assert (u_original.valid3_q == (clear_run[2] && slot_hist_q[2]));
      assert (u_original.lower3_q == (clear_run[2] && slot_hist_q[2] && hist_row[2] != '0));
      assert (u_original.centre_first3_q == (clear_run[2] && slot_hist_q[2] && hist_row[2] == 2'd1 && hist_position[2] == '0));
      assert (u_mutant.valid3_q == clear_run[2]);
      assert (u_mutant.lower3_q == (clear_run[2] && mhist_row[2] != '0));
      assert (u_mutant.centre_first3_q == (clear_run[2] && mhist_row[2] == 2'd1 && mhist_position[2] == '0));
    end
    if (chk[13] && !first && elapsed_q >= 3'd3) begin
      assert (u_original.u_lines_b.wr_addr_q == hist_position[3] && u_mutant.u_lines_b.wr_addr_q == mhist_position[3]);
      assert (u_original.u_delay_a.wr_addr_q == hist_position[3] && u_mutant.u_delay_a.wr_addr_q == mhist_position[3]);
      assert (u_original.u_lines_b.write_q == (clear_run[3] && slot_hist_q[3]));
      assert (u_original.u_delay_a.write_q == (clear_run[3] && slot_hist_q[3]));
      assert (u_original.right_valid_q == (clear_run[3] && slot_hist_q[3]));
      assert (u_original.right_centre_first_q == (clear_run[3] && slot_hist_q[3] && hist_row[3] == 2'd1 && hist_position[3] == '0));
      assert (u_mutant.u_lines_b.write_q == clear_run[3] && u_mutant.u_delay_a.write_q == clear_run[3]);
      assert (u_mutant.right_valid_q == clear_run[3]);
      assert (u_mutant.right_centre_first_q == (clear_run[3] && mhist_row[3] == 2'd1 && mhist_position[3] == '0));
      if (!(clear_run[3] && slot_hist_q[3] && hist_row[3] != '0)) begin
        assert (!u_original.right_middle_received_q);
      end
      if (!(clear_run[3] && mhist_row[3] != '0)) begin
        assert (!u_mutant.right_middle_received_q);
      end
    end
    if (chk[13] && !first && elapsed_q >= 3'd4) begin
      assert (u_original.centre_first_q == (clear_run[4] && slot_hist_q[4] && hist_row[4] == 2'd1 && hist_position[4] == '0));
      assert (u_mutant.centre_first_q == (clear_run[4] && mhist_row[4] == 2'd1 && mhist_position[4] == '0));
      if (!(clear_run[4] && slot_hist_q[4] && hist_row[4] != '0)) begin
        assert (!u_original.centre_middle_received_q);
      end
      if (!(clear_run[4] && mhist_row[4] != '0)) begin
        assert (!u_mutant.centre_middle_received_q);
      end
    end
  end
`endif

endmodule
