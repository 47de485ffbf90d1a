// Lemma for the survivors without the reset of pending_monitor or frame_monitor, whose MONITOR differs only while the tracker enable is 1.
module config_monitor_reset_lemma
  import tip_pkg::*;
(
  input  logic clk,
  input  logic reset_root,
  input  logic cfg_valid,
  input  logic [5:0] cfg_tag,
  input  logic [17:0] cfg_payload,
  input  logic start_word,
  input  logic frame_start,
  input  logic pix_go,
  input  logic [8:0] frame_width
);

  logic first = 1'b1;
  logic frame_tracker_enable;
  logic frame_monitor;
  logic control_write;
  logic pending_kept;                     // pending_monitor without its reset
  logic frame_kept_pending;               // frame_monitor loaded from pending_kept
  logic frame_kept;                       // frame_monitor without its reset
  logic hold_q;                           // neither reset nor a frame start in the last cycle
  logic tracker_enable_q;
  logic monitor_q;

  tip_config u_config (
    .clk                  (clk),
    .reset_root           (reset_root),
    .scan_en              (1'b0),
    .cfg_valid            (cfg_valid),
    .cfg_tag              (cfg_tag),
    .cfg_payload          (cfg_payload),
    .start_word           (start_word),
    .frame_start          (frame_start),
    .pix_go               (pix_go),
    .frame_width          (frame_width),
    .config_drop          (),
    .pending_width        (),
    .pending_height       (),
    .map_write            (),
    .map_index            (),
    .map_field            (),
    .map_value            (),
    .tab_write            (),
    .tab_index            (),
    .tab_field            (),
    .tab_value            (),
    .override_x_valid     (),
    .override_x           (),
    .override_y_valid     (),
    .override_y           (),
    .frame_emissivity     (),
    .frame_tracker_enable (frame_tracker_enable),
    .frame_monitor        (frame_monitor)
  );

  // START IN RESET
  always_comb begin
    if (first) begin
      assume (u_config.reset);
    end
  end

  // MUTANT REGISTERS
  // They have no initial value, so they start from any value and keep it through the reset. The
  // frame start is free, in reset cycles too.
  assign control_write = u_config.register_write && u_config.address_q == REG_CONTROL;

  always_ff @(posedge clk) begin
    if (control_write) begin
      pending_kept <= u_config.value[1];
    end
    if (u_config.reset) begin
      frame_kept_pending <= 1'b0;
    end else if (frame_start) begin
      frame_kept_pending <= pending_kept;
    end
    if (frame_start) begin
      frame_kept <= u_config.pending_monitor;
    end
  end

  // FRAME REGISTER HOLD
  // The tracker report lemma assumes this of the frame registers. The bad_hold variant forgets
  // the frame start.
  always_ff @(posedge clk) begin
    first <= 1'b0;
`ifndef BAD_HOLD
    hold_q <= !u_config.reset && !frame_start;
`else
    hold_q <= !u_config.reset;
`endif
    tracker_enable_q <= frame_tracker_enable;
    monitor_q <= frame_monitor;
  end

  // The ingress and the tracker read MONITOR only together with a tracker enable of 0. The bad
  // variants compare a mutant register without it.
  always_comb begin
    if (!first) begin
`ifndef BAD_PENDING
      assert (frame_tracker_enable || frame_kept_pending == frame_monitor);
`else
      assert (frame_kept_pending == frame_monitor);
`endif
`ifndef BAD_FRAME
      assert (frame_tracker_enable || frame_kept == frame_monitor);
`else
      assert (frame_kept == frame_monitor);
`endif
      if (hold_q) begin
        assert (frame_tracker_enable == tracker_enable_q && frame_monitor == monitor_q);
      end
      cover (!frame_tracker_enable && frame_monitor);
      cover (frame_tracker_enable && frame_kept_pending != frame_monitor);
    end
  end

  // INDUCTION HELPERS
  always_comb begin
    if (!first) begin
      assert (u_config.pending_tracker_enable || pending_kept == u_config.pending_monitor);
    end
  end

endmodule
