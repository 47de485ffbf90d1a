// Lemma for the survivor that loads the record's FRAMING flag in every cycle.
module ingress_rec_framing_every_cycle_lemma (
  input  logic clk,
  input  logic reset_root,
  input  logic in_valid,
  input  logic [31:0] in_data,
  input  logic [8:0] pending_width,
  input  logic [8:0] pending_height,
  input  logic frame_tracker_enable,
  input  logic frame_monitor,
  input  logic config_drop,
  input  logic pix_valid,
  input  logic [15:0] pix_temp,
  input  logic [13:0] pix_a,
  input  logic pix_line_start,
  input  logic pix_frame_start,
  input  logic report_valid,
  input  logic [3:0] report_peak,
  input  logic [9:0] report_x,
  input  logic [9:0] report_y
);

  logic first = 1'b1;
  logic frame_end;
  logic rec_short;
  logic rec_framing;
  logic rec_gap;
  logic rec_drop;
  logic [3:0] rec_number;
  logic framing_mutant;
  logic framing_read;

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
    .rec_short            (rec_short),
    .rec_framing          (rec_framing),
    .rec_gap              (rec_gap),
    .rec_drop             (rec_drop),
    .rec_number           (rec_number)
  );

  tip_egress u_egress (
    .clk             (clk),
    .reset_root      (reset_root),
    .scan_en         (1'b0),
    .pix_valid       (pix_valid),
    .pix_temp        (pix_temp),
    .pix_a           (pix_a),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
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
    .out_valid       (),
    .out_data        (),
    .out_stat_valid  (),
    .out_stat_data   ()
  );

  // START IN RESET
  always_comb begin
    if (first) begin
      assume (u_ingress.reset && u_egress.reset);
    end
  end

  // MUTANT REGISTER
  // Until the first edge the mutant's flag is the design's own, since both start alike.
  assign framing_read = first ? rec_framing : framing_mutant;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (u_ingress.reset) begin
      framing_mutant <= 1'b0;
    end else begin
`ifndef BAD
      framing_mutant <= u_ingress.framing_q;
`else
      framing_mutant <= u_ingress.frame_start ? u_ingress.framing_q : framing_read;
`endif
    end
  end

  // ONLY READER
  // The status register takes the flag at a clock of its gate, whose enable is issue || reset,
  // and loads zero under reset.
  always_comb begin
    if (u_egress.issue && !u_egress.reset) begin
      assert (rec_framing == framing_read);
    end
  end

  // INDUCTION HELPERS
  always_comb begin
    assert (u_ingress.reset == u_egress.reset);
    if (!first && (u_ingress.complete_q || u_ingress.in_frame_q)) begin
      assert (u_ingress.gap_count_q == 9'd256 && !u_ingress.accept_ok_q);
      assert (!(u_ingress.complete_q && u_ingress.in_frame_q));
    end
    if (!first && u_egress.status_count_q != '0) begin
      assert (!u_ingress.in_frame_q && !u_ingress.complete_q && !u_ingress.accept_ok_q);
      assert (u_ingress.gap_count_q == 9'(u_egress.status_count_q) + 9'd222);
      assert (rec_framing == u_ingress.framing_q);
`ifndef BAD
      assert (framing_mutant == u_ingress.framing_q);
`endif
    end
  end

endmodule
