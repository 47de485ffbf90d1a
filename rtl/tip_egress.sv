// Output registers for pixel results and frame status words.
module tip_egress (
  input  logic clk,
  input  logic reset_root,
  input  logic scan_en,

  // pixel result, t + W + 19
  input  logic pix_valid,
  input  logic [15:0] pix_temp,
  input  logic [13:0] pix_a,
  input  logic pix_line_start,
  input  logic pix_frame_start,

  // frame end, tl + 2
  input  logic frame_end,

  // tracker report, by tl + 34
  input  logic report_valid,
  input  logic [3:0] report_peak,
  input  logic [9:0] report_x,
  input  logic [9:0] report_y,

  // ingress frame record, held from tl + 3
  input  logic rec_short,
  input  logic rec_framing,
  input  logic rec_gap,
  input  logic rec_drop,
  input  logic [3:0] rec_number,

  // pins
  output logic out_valid,
  output logic [31:0] out_data,
  output logic out_stat_valid,
  output logic [31:0] out_stat_data
);

  // The status word leaves at tl + 36: loaded at the end of tl + 2, the count is 1 in tl + 35.
  localparam logic [5:0] STATUS_DELAY = 6'd33;

  logic reset;
  logic data_clk;
  logic status_clk;

  logic [5:0] status_count_q;
  logic report_seen_q;
  logic [3:0] peak_q;
  logic [9:0] shift_x_q;
  logic [9:0] shift_y_q;
  logic issue;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // PIXEL OUTPUT
  tip_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pix_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pix_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= {pix_frame_start, pix_line_start, pix_a, pix_temp};
    end
  end

  // STATUS TIMING
  always_ff @(posedge clk) begin
    if (reset) begin
      status_count_q <= '0;
    end else if (frame_end) begin
      status_count_q <= STATUS_DELAY;
    end else if (status_count_q != '0) begin
      status_count_q <= status_count_q - 6'd1;
    end
  end

  assign issue = status_count_q == 6'd1;

  // TRACKER REPORT
  always_ff @(posedge clk) begin
    if (reset) begin
      report_seen_q <= 1'b0;
    end else if (frame_end) begin
      report_seen_q <= 1'b0;
    end else if (report_valid) begin
      report_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      peak_q <= report_peak;
      shift_x_q <= report_x;
      shift_y_q <= report_y;
    end
  end

  // Case equality keeps the check quiet on unknown state before the first reset.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(issue === 1'b1 && report_seen_q === 1'b0));
    end
  end

  // STATUS OUTPUT
  tip_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (issue || reset),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_stat_valid <= 1'b0;
    end else begin
      out_stat_valid <= issue;
    end
  end

  always_ff @(posedge status_clk) begin
    if (reset) begin
      out_stat_data <= '0;
    end else begin
      out_stat_data <= {rec_number, rec_drop, rec_gap, rec_framing, rec_short, peak_q,
                        shift_y_q, shift_x_q};
    end
  end

endmodule
