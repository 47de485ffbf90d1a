// Lemma for the survivor that clears bit 23 of the centre lane's sum in the peak scan.
module tracker_scan_centre_bit23_lemma (
  input  logic clk,
  input  logic reset_root,
  input  logic win_valid,
  input  logic win_first,
  input  logic win_interior,
  input  logic [8:0][13:0] win_b,
  input  logic [13:0] win_a,
  input  logic frame_start,
  input  logic override_x_valid,
  input  logic [9:0] override_x,
  input  logic override_y_valid,
  input  logic [9:0] override_y,
  input  logic frame_end,
  input  logic frame_update,
  input  logic frame_monitor_end,
  input  logic frame_tracker_enable,
  input  logic frame_monitor
);

`ifndef BAD
  localparam logic [3:0] MUTATED_LANE = 4'd4;     // the centre
`else
  localparam logic [3:0] MUTATED_LANE = 4'd3;     // the left lane, which the bench catches
`endif

  logic first = 1'b1;
  logic [10:1] trigger_q;                 // the phases started this many cycles ago
  logic [tip_pkg::ACC_W-1:0] scan_sum_mutant;
  logic load;
  logic load_mutant;

  tip_tracker u_tracker (
    .clk              (clk),
    .reset_root       (reset_root),
    .scan_en          (1'b0),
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
    .shift_x          (),
    .shift_y          (),
    .report_valid     (),
    .report_peak      (),
    .report_x         (),
    .report_y         ()
  );

  // START IN RESET
  always_comb begin
    if (first) begin
      assume (u_tracker.reset);
    end
  end

  // INPUT CONTRACT
  // After a frame end that starts the phases (an update or a monitor frame), and while the reset
  // stays low, no window reaches the lanes in its cycles 3 to 7 and no other frame end follows
  // within 10 cycles.
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (u_tracker.reset) begin
      trigger_q <= '0;
    end else begin
      trigger_q <= {trigger_q[9:1], frame_end && (frame_update || frame_monitor_end)};
    end
  end

  always_comb begin
    if (!first && |trigger_q[7:3]) begin
      assume (!(win_valid && (win_interior || win_first)));
    end
    if (!first && |trigger_q) begin
      assume (!frame_end);
    end
  end

  // ONLY READER
  // The mutant changes the scan multiplexer only while it selects the mutated lane. Its value
  // is read by the comparison and, when that wins, loaded into best_sum.
  always_comb begin
    scan_sum_mutant = u_tracker.scan_sum;
    scan_sum_mutant[23] = 1'b0;
    load = u_tracker.scan_sum > u_tracker.best_sum;
    load_mutant = scan_sum_mutant > u_tracker.best_sum;
  end

  always_comb begin
    if (!first && u_tracker.scanning && u_tracker.scan_lane == MUTATED_LANE) begin
      assert (load == load_mutant && (!load || u_tracker.scan_sum == scan_sum_mutant));
    end
  end

  // INDUCTION HELPERS
  always_comb begin
    if (!first) begin
      for (int p = 1; p <= 10; p++) begin
        if (u_tracker.phase == 5'(p)) begin
          assert (trigger_q[p]);
        end
      end
      if (u_tracker.phase >= 5'd4 && u_tracker.phase <= 5'd8) begin
        assert (!u_tracker.sample_valid && !u_tracker.sample_clear);
      end
      if (u_tracker.phase >= 5'd5 && u_tracker.phase <= 5'd9) begin
        assert (!u_tracker.product_valid && !u_tracker.product_clear);
      end
`ifndef BAD
      if (u_tracker.phase >= 5'd6 && u_tracker.phase <= 5'd10) begin
        assert (u_tracker.best_sum >= u_tracker.lane_sum[4]);
      end
`endif
    end
  end

endmodule
