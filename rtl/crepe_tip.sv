// Top of the two-colour ratio thermal imaging pipeline.
`ifdef TIP_8K
module crepe_tip_8k (
`else
module crepe_tip (
`endif
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic in_valid,
  input  logic [31:0] in_data,
  output logic out_valid,
  output logic [31:0] out_data,
  output logic out_stat_valid,
  output logic [31:0] out_stat_data
);

  // Side band behind the line buffer: {frame start, line start, Ac}.
  localparam int SIDE_W = 16;

  logic reset_root;
  logic [7:0] unused_scan_in;

  // ingress
  logic cfg_valid;
  logic [5:0] cfg_tag;
  logic [17:0] cfg_payload;
  logic start_word;
  logic frame_start;
  logic [8:0] frame_width;
  logic [tip_pkg::HEIGHT_W-1:0] frame_height;
  logic slot_valid;
  logic pix_go;
  logic [tip_pkg::INDEX_W-1:0] pix_index;
  logic [11:0] raw_a;
  logic [11:0] raw_b;
  logic frame_end;
  logic frame_update;
  logic rec_short;
  logic rec_framing;
  logic rec_gap;
  logic rec_drop;
  logic [3:0] rec_number;

  // configuration
  logic config_drop;
  logic [8:0] pending_width;
  logic [tip_pkg::HEIGHT_W-1:0] pending_height;
  logic map_write;
  logic [tip_pkg::INDEX_W-1:0] map_index;
  logic [1:0] map_field;
  logic [15:0] map_value;
  logic tab_write;
  logic [7:0] tab_index;
  logic tab_field;
  logic [15:0] tab_value;
  logic override_x_valid;
  logic [9:0] override_x;
  logic override_y_valid;
  logic [9:0] override_y;
  logic [15:0] frame_emissivity;
  logic frame_tracker_enable;
  logic frame_monitor;
  logic frame_monitor_end;

  // map and corrections
  logic [11:0] dark_a;
  logic [15:0] gain_a;
  logic [11:0] dark_b;
  logic [15:0] gain_b;
  logic unused_corr_a_valid;
  logic unused_corr_b_valid;
  logic [13:0] corr_a;
  logic [13:0] corr_b;
  logic unused_corr_a_side;
  logic unused_corr_b_side;

  // window
  logic win_valid;
  logic win_first;
  logic win_xfirst;
  logic win_interior;
  logic [8:0][13:0] win_b;
  logic [13:0] win_a;

  // tracker
  logic [9:0] shift_x;
  logic [9:0] shift_y;
  logic report_valid;
  logic [3:0] report_peak;
  logic [9:0] report_x;
  logic [9:0] report_y;

  // result pipeline
  logic interp_valid;
  logic [13:0] interp_b;
  logic [SIDE_W-1:0] interp_side;
  logic ratio_valid;
  logic [15:0] ratio;
  logic ratio_sat;
  logic [SIDE_W-1:0] ratio_side;
  logic planck_valid;
  logic [15:0] planck_temp;
  logic [SIDE_W-1:0] planck_side;

  // TEST
  // The scan chains are stitched after placement.
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // RESET
  tip_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset_root (reset_root)
  );

  // INGRESS AND CONFIGURATION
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
    .cfg_valid            (cfg_valid),
    .cfg_tag              (cfg_tag),
    .cfg_payload          (cfg_payload),
    .start_word           (start_word),
    .frame_start          (frame_start),
    .frame_width          (frame_width),
    .frame_height         (frame_height),
    .slot_valid           (slot_valid),
    .pix_go               (pix_go),
    .pix_index            (pix_index),
    .raw_a                (raw_a),
    .raw_b                (raw_b),
    .frame_end            (frame_end),
    .frame_update         (frame_update),
    .frame_monitor_end    (frame_monitor_end),
    .rec_short            (rec_short),
    .rec_framing          (rec_framing),
    .rec_gap              (rec_gap),
    .rec_drop             (rec_drop),
    .rec_number           (rec_number)
  );

  tip_config u_config (
    .clk                  (clk),
    .reset_root           (reset_root),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_tag              (cfg_tag),
    .cfg_payload          (cfg_payload),
    .start_word           (start_word),
    .frame_start          (frame_start),
    .pix_go               (pix_go),
    .frame_width          (frame_width),
    .config_drop          (config_drop),
    .pending_width        (pending_width),
    .pending_height       (pending_height),
    .map_write            (map_write),
    .map_index            (map_index),
    .map_field            (map_field),
    .map_value            (map_value),
    .tab_write            (tab_write),
    .tab_index            (tab_index),
    .tab_field            (tab_field),
    .tab_value            (tab_value),
    .override_x_valid     (override_x_valid),
    .override_x           (override_x),
    .override_y_valid     (override_y_valid),
    .override_y           (override_y),
    .frame_emissivity     (frame_emissivity),
    .frame_tracker_enable (frame_tracker_enable),
    .frame_monitor        (frame_monitor)
  );

  // MAP AND CORRECTION
  tip_map u_map (
    .clk        (clk),
    .reset_root (reset_root),
    .scan_en    (scan_en),
    .pix_go     (pix_go),
    .pix_first  (frame_start),
    .pix_index  (pix_index),
    .map_write  (map_write),
    .map_index  (map_index),
    .map_field  (map_field),
    .map_value  (map_value),
    .dark_a     (dark_a),
    .gain_a     (gain_a),
    .dark_b     (dark_b),
    .gain_b     (gain_b)
  );

  tip_correct #(
    .SIDE_W (1)
  ) u_correct_a (
    .clk        (clk),
    .reset_root (reset_root),
    .scan_en    (scan_en),
    .in_valid   (pix_go),
    .in_raw     (raw_a),
    .in_dark    (dark_a),
    .in_gain    (gain_a),
    .in_side    (1'b0),
    .out_valid  (unused_corr_a_valid),
    .out_corr   (corr_a),
    .out_side   (unused_corr_a_side)
  );

  tip_correct #(
    .SIDE_W (1)
  ) u_correct_b (
    .clk        (clk),
    .reset_root (reset_root),
    .scan_en    (scan_en),
    .in_valid   (pix_go),
    .in_raw     (raw_b),
    .in_dark    (dark_b),
    .in_gain    (gain_b),
    .in_side    (1'b0),
    .out_valid  (unused_corr_b_valid),
    .out_corr   (corr_b),
    .out_side   (unused_corr_b_side)
  );

  // LINE BUFFER
  tip_linebuf u_linebuf (
    .clk          (clk),
    .reset_root   (reset_root),
    .scan_en      (scan_en),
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
    .win_b        (win_b),
    .win_a        (win_a)
  );

  // TRACKER
  tip_tracker u_tracker (
    .clk              (clk),
    .reset_root       (reset_root),
    .scan_en          (scan_en),
    .win_valid        (win_valid),
    .win_first        (win_first),
    .win_interior     (win_interior),
    .win_b            (win_b),
    .win_a            (win_a),
    .frame_start      (frame_start),
    .override_x_valid (override_x_valid),
    .override_x       (override_x),
    .override_y_valid (override_y_valid),
    .override_y       (override_y),
    .frame_end        (frame_end),
    .frame_update     (frame_update),
    .frame_monitor_end (frame_monitor_end),
    .frame_tracker_enable (frame_tracker_enable),
    .frame_monitor    (frame_monitor),
    .shift_x          (shift_x),
    .shift_y          (shift_y),
    .report_valid     (report_valid),
    .report_peak      (report_peak),
    .report_x         (report_x),
    .report_y         (report_y)
  );

  // REGISTRATION, RATIO AND PLANCK
  tip_interp #(
    .SIDE_W (SIDE_W)
  ) u_interp (
    .clk           (clk),
    .reset_root    (reset_root),
    .scan_en       (scan_en),
    .in_valid      (win_valid),
    .in_first      (win_first),
    .in_window     (win_b),
    .frame_shift_x (shift_x),
    .frame_shift_y (shift_y),
    .in_side       ({win_first, win_xfirst, win_a}),
    .out_valid     (interp_valid),
    .out_b         (interp_b),
    .out_side      (interp_side)
  );

  tip_ratio #(
    .SIDE_W (SIDE_W)
  ) u_ratio (
    .clk              (clk),
    .reset_root       (reset_root),
    .scan_en          (scan_en),
    .in_valid         (interp_valid),
    .in_first         (interp_side[15]),
    .in_a             (interp_side[13:0]),
    .in_b             (interp_b),
    .frame_emissivity (frame_emissivity),
    .in_side          (interp_side),
    .out_valid        (ratio_valid),
    .out_ratio        (ratio),
    .out_sat          (ratio_sat),
    .out_side         (ratio_side)
  );

  tip_planck #(
    .SIDE_W (SIDE_W)
  ) u_planck (
    .clk        (clk),
    .reset_root (reset_root),
    .scan_en    (scan_en),
    .in_valid   (ratio_valid),
    .in_ratio   (ratio),
    .in_sat     (ratio_sat),
    .in_side    (ratio_side),
    .tab_write  (tab_write),
    .tab_index  (tab_index),
    .tab_field  (tab_field),
    .tab_value  (tab_value),
    .out_valid  (planck_valid),
    .out_temp   (planck_temp),
    .out_side   (planck_side)
  );

  // EGRESS
  tip_egress u_egress (
    .clk             (clk),
    .reset_root      (reset_root),
    .scan_en         (scan_en),
    .pix_valid       (planck_valid),
    .pix_temp        (planck_temp),
    .pix_a           (planck_side[13:0]),
    .pix_line_start  (planck_side[14]),
    .pix_frame_start (planck_side[15]),
    .frame_end       (frame_end),
    .report_valid    (report_valid),
    .report_peak     (report_peak),
    .report_x        (report_x),
    .report_y        (report_y),
    .rec_short       (rec_short),
    .rec_framing     (rec_framing),
    .rec_gap         (rec_gap),
    .rec_drop        (rec_drop),
    .rec_number      (rec_number),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_stat_valid  (out_stat_valid),
    .out_stat_data   (out_stat_data)
  );

endmodule
