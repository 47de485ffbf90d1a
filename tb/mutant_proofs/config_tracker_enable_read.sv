// Lemma for the survivors that drop the reset of the frame tracker enable or of MONITOR, at the tracker.
module config_tracker_enable_read_lemma (
  input  logic clk,
  input  logic reset_root,
  input  logic in_valid,
  input  logic [31:0] in_data,
  input  logic [8:0] pending_width,
  input  logic [8:0] pending_height,
  input  logic frame_tracker_enable,
  input  logic frame_monitor,
  input  logic config_drop,
  input  logic win_valid,
  input  logic win_first,
  input  logic win_interior,
  input  logic [8:0][13:0] win_b,
  input  logic [13:0] win_a,
  input  logic override_x_valid,
  input  logic [9:0] override_x,
  input  logic override_y_valid,
  input  logic [9:0] override_y
);

  logic first = 1'b1;
  logic started;                          // a frame start has been accepted out of reset
  logic frame_start;
  logic frame_end;
  logic frame_update;
  logic frame_monitor_end;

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
    .frame_width          (),
    .frame_height         (),
    .slot_valid           (),
    .pix_go               (),
    .pix_index            (),
    .raw_a                (),
    .raw_b                (),
    .frame_end            (frame_end),
    .frame_update         (frame_update),
    .frame_monitor_end    (frame_monitor_end),
    .rec_short            (),
    .rec_framing          (),
    .rec_gap              (),
    .rec_drop             (),
    .rec_number           ()
  );

  tip_tracker u_tracker (
    .clk                  (clk),
    .reset_root           (reset_root),
    .scan_en              (1'b0),
    .win_valid            (win_valid),
    .win_first            (win_first),
    .win_interior         (win_interior),
    .win_b                (win_b),
    .win_a                (win_a),
    .frame_start          (frame_start),
    .override_x_valid     (override_x_valid),
    .override_x           (override_x),
    .override_y_valid     (override_y_valid),
    .override_y           (override_y),
    .frame_end            (frame_end),
    .frame_update         (frame_update),
    .frame_monitor_end    (frame_monitor_end),
    .frame_tracker_enable (frame_tracker_enable),
    .frame_monitor        (frame_monitor),
    .shift_x              (),
    .shift_y              (),
    .report_valid         (),
    .report_peak          (),
    .report_x             (),
    .report_y             ()
  );

  // START IN RESET
  // The bad variant starts the tracker from any state, which the lemma must not survive.
  always_comb begin
    if (first) begin
      assume (u_ingress.reset);
`ifndef BAD
      assume (u_tracker.reset);
`endif
    end
  end

  // FRAME START MONITOR
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (u_ingress.reset) begin
      started <= 1'b0;
    end else if (frame_start) begin
      started <= 1'b1;
    end
  end

  // The tracker reads the frame registers only at its update phase, and the ingress only together
  // with complete_q, so each reader needs an accepted start since the last reset cycle.
  always_comb begin
    if (!first) begin
      assert (!u_tracker.busy || started);
      assert (!u_ingress.complete_q || started);
      assert (!u_ingress.in_frame_q || started);
      assert (u_tracker.reset == u_ingress.reset);
      cover (u_tracker.updating && !frame_tracker_enable);
    end
  end

endmodule
