// Lemma for the survivor that drops the reset of the frame tracker enable.
module config_tracker_enable_reset_lemma (
  input  logic clk,
  input  logic reset_root,
  input  logic in_valid,
  input  logic [31:0] in_data,
  input  logic [8:0] pending_width,
  input  logic [tip_pkg::HEIGHT_W-1:0] pending_height,
  input  logic frame_tracker_enable,
  input  logic frame_monitor,
  input  logic config_drop
);

  logic first = 1'b1;
  logic started;                          // a frame start has been accepted out of reset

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
    .frame_start          (),
    .frame_width          (),
    .frame_height         (),
    .slot_valid           (),
    .pix_go               (),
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

  // START IN RESET
  // The bad variant starts from any state, which the lemma must not survive.
`ifndef BAD
  always_comb begin
    if (first) begin
      assume (u_ingress.reset);
    end
  end
`endif

  // FRAME START MONITOR
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (u_ingress.reset) begin
      started <= 1'b0;
    end else if (u_ingress.frame_start) begin
      started <= 1'b1;
    end
  end

  // The enable is read only together with complete_q.
  always_comb begin
    if (!first) begin
      assert (!u_ingress.complete_q || started);
      assert (!u_ingress.in_frame_q || started);
      cover (u_ingress.complete_q && !u_ingress.framing_q);
    end
  end

endmodule
