// Lemma for the survivor without the tracker enable in frame_monitor_end, which leaves the tracker's phase start unchanged.
module ingress_monitor_end_enable_lemma (
  input  logic clk,
  input  logic reset_root,
  input  logic in_valid,
  input  logic [31:0] in_data,
  input  logic [8:0] pending_width,
  input  logic [8:0] pending_height,
  input  logic frame_tracker_enable,
  input  logic frame_monitor,
  input  logic config_drop
);

  logic first = 1'b1;
  logic frame_end;
  logic frame_update;
  logic frame_monitor_end;
  logic mutant_end;
  logic phase_start;
  logic mutant_phase_start;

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
    .frame_end            (frame_end),
    .frame_update         (frame_update),
    .frame_monitor_end    (frame_monitor_end),
    .rec_short            (),
    .rec_framing          (),
    .rec_gap              (),
    .rec_drop             (),
    .rec_number           ()
  );

  // START IN RESET
  always_comb begin
    if (first) begin
      assume (u_ingress.reset);
    end
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // MUTANT TERM
  assign mutant_end = u_ingress.complete_q && !u_ingress.framing_q && frame_monitor;

  // ONLY READER
  // The tracker takes frame_monitor_end nowhere but in its phase start, OR-ed with frame_update,
  // and the proof holds from any state. The bad variant compares the ingress output itself, which
  // the mutant changes at the end of a frame with tracker enable 1 and MONITOR 1.
  assign phase_start = frame_end & (frame_update | frame_monitor_end);
  assign mutant_phase_start = frame_end & (frame_update | mutant_end);

  always_comb begin
`ifndef BAD
    assert (phase_start == mutant_phase_start);
`else
    if (!first) begin
      assert (frame_monitor_end == mutant_end);
    end
`endif
    if (!first) begin
      cover (frame_monitor_end != mutant_end);
    end
  end

endmodule
