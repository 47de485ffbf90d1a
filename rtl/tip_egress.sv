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
  input  logic pix_last,

  // tracker report
  input  logic report_valid,
  input  logic [3:0] report_peak,
  input  logic [9:0] report_x,
  input  logic [9:0] report_y,

  // ingress frame record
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

  logic reset;
  logic data_clk;
  logic status_clk;
  logic last_q;
  logic issue;

  logic [31:0] record;
  logic [1:0] entry_valid_q;
  logic [1:0] entry_load;
  logic [1:0] entry_clk;
  logic [1:0][31:0] entry_q;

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
      last_q <= 1'b0;
    end else begin
      out_valid <= pix_valid;
      last_q <= pix_valid && pix_last;
    end
  end

  always_ff @(posedge data_clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= {pix_frame_start, pix_line_start, pix_a, pix_temp};
    end
  end

  // STATUS RECORDS
  // Two entries, because a very short frame can end before the previous status word has left.
  assign record = {rec_number, rec_drop, rec_gap, rec_framing, rec_short, report_peak,
                   report_y, report_x};
  assign issue = last_q && entry_valid_q[0];

  always_comb begin
    entry_load = '0;
    if (issue) begin
      entry_load[0] = entry_valid_q[1] || report_valid;
      entry_load[1] = report_valid && entry_valid_q[1];
    end else if (report_valid) begin
      entry_load[0] = !entry_valid_q[0];
      entry_load[1] = entry_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= '0;
    end else if (issue) begin
      entry_valid_q <= {report_valid && entry_valid_q[1], entry_valid_q[1] || report_valid};
    end else if (report_valid) begin
      entry_valid_q <= {entry_valid_q[0], 1'b1};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    tip_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    entry_q[0] <= (issue && entry_valid_q[1]) ? entry_q[1] : record;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry_q[1] <= record;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(report_valid && entry_valid_q == 2'b11 && !issue));
      assert (!(last_q && !entry_valid_q[0]));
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
      out_stat_data <= entry_q[0];
    end
  end

endmodule
