// Lemma for the survivor without MONITOR in report_hold, since every update phase with tracker enable 0 has MONITOR 1.
module tracker_report_hold_monitor_lemma (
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
  logic frame_start;
  logic frame_end;
  logic frame_update;
  logic frame_monitor_end;
  logic hold_q;                           // neither reset nor a frame start in the last cycle
  logic tracker_enable_q;
  logic monitor_q;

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
  always_comb begin
    if (first) begin
      assume (u_ingress.reset && u_tracker.reset);
    end
  end

  // FRAME REGISTERS
  // The tracker enable and MONITOR are free, but hold unless the last cycle was a reset cycle or
  // had an accepted start. The MONITOR reset lemma proves this of the configuration unit's frame
  // registers, whose reset is a copy of the ingress's. The bad variant lets them change in any
  // cycle.
  always_ff @(posedge clk) begin
    first <= 1'b0;
    hold_q <= !u_ingress.reset && !frame_start;
    tracker_enable_q <= frame_tracker_enable;
    monitor_q <= frame_monitor;
  end

`ifndef BAD
  always_comb begin
    if (!first && hold_q) begin
      assume (frame_tracker_enable == tracker_enable_q && frame_monitor == monitor_q);
    end
  end
`endif

  // The mutant's report_hold differs only in an update phase with both bits 0.
  always_comb begin
    if (!first) begin
      assert (!(u_tracker.updating && !frame_tracker_enable && !frame_monitor));
      cover (u_tracker.updating && !frame_tracker_enable && frame_monitor);
    end
  end

  // INDUCTION HELPERS
  // Once the phases run, no pixel comes and the gap counter falls from 256 with the phase.
  always_comb begin
    if (!first) begin
      assert (u_tracker.reset == u_ingress.reset);
      assert (u_tracker.phase <= 5'd28);
      if (u_ingress.complete_q) begin
        assert (u_ingress.gap_count_q == 9'd256 && !u_ingress.accept_ok_q && !u_ingress.in_frame_q);
      end
      if (u_tracker.busy) begin
        assert (!u_ingress.complete_q && !u_ingress.in_frame_q && !u_ingress.accept_ok_q);
        assert (u_ingress.gap_count_q == 9'd256 - 9'(u_tracker.phase));
`ifndef BAD
        assert (hold_q && (frame_tracker_enable || frame_monitor));
`endif
      end
    end
  end

endmodule
