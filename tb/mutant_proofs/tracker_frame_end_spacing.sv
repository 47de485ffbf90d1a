// Lemma for the tracker survivor: a frame end is followed by no other for 10 cycles.
module tracker_frame_end_spacing_lemma (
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
  logic [10:1] end_q = '0;                // a frame end this many cycles ago, out of reset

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
    .frame_update         (),
    .frame_monitor_end    (),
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

  // FRAME END MONITOR
  // The bad variant keeps its record through a reset, after which a start is accepted at once.
  always_ff @(posedge clk) begin
    first <= 1'b0;
`ifndef BAD
    if (u_ingress.reset) begin
      end_q <= '0;
    end else begin
      end_q <= {end_q[9:1], frame_end};
    end
`else
    end_q <= {end_q[9:1], frame_end};
`endif
  end

  always_comb begin
    if (!first && |end_q) begin
      assert (!frame_end);
    end
  end

  // INDUCTION HELPERS
  always_comb begin
    if (!first && (u_ingress.complete_q || u_ingress.in_frame_q)) begin
      assert (u_ingress.gap_count_q == 9'd256 && !u_ingress.accept_ok_q);
      assert (!(u_ingress.complete_q && u_ingress.in_frame_q));
    end
`ifndef BAD
    if (!first && |end_q) begin
      assert (!u_ingress.in_frame_q && !u_ingress.complete_q && !u_ingress.accept_ok_q);
    end
    for (int k = 1; k <= 10; k++) begin
      if (!first && end_q[k]) begin
        assert (u_ingress.gap_count_q == 9'(256 - k));
      end
    end
`endif
  end

endmodule
