// Lemma for the tracker survivor: the pending geometry stays within the sizes the block takes.
module config_geometry_range_lemma (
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
  logic [8:0] pending_width;
  logic [8:0] pending_height;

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
    .pending_width        (pending_width),
    .pending_height       (pending_height),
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
    .frame_tracker_enable (),
    .frame_monitor        ()
  );

  // START IN RESET
  // The bad variant claims the range one cycle too early, before the reset has loaded it.
  always_comb begin
    if (first) begin
      assume (u_config.reset);
    end
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
`ifndef BAD
    if (!first) begin
`endif
      assert (pending_width >= 9'd16 && pending_width <= 9'd256);
      assert (pending_height >= 9'd3 && pending_height <= 9'd256);
`ifndef BAD
    end
`endif
  end

endmodule
