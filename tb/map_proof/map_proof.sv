// Formal harness of the map unit of crepe_tip_8k, with the order of its inputs as assumptions.
module map_proof (
  input  logic clk,
  input  logic reset_root,
  input  logic pix_go,
  input  logic pix_first,
  input  logic [12:0] pix_index,
  input  logic map_write,
  input  logic [12:0] map_index,
  input  logic [1:0] map_field,
  input  logic [15:0] map_value
);

  logic first = 1'b1;
  logic [2:0] position_q;                 // frame position of a following pixel, up to 5; 0 if none
  logic [11:0] dark_a;
  logic [15:0] gain_a;
  logic [11:0] dark_b;
  logic [15:0] gain_b;
  logic [12:0] word_tag;

  tip_map u_map (
    .clk        (clk),
    .reset_root (reset_root),
    .scan_en    (1'b0),
    .pix_go     (pix_go),
    .pix_first  (pix_first),
    .pix_index  (pix_index),
    .map_write  (map_write),
    .map_index  (map_index),
    .map_field  (map_field),
    .map_value  (map_value),
    .dark_a     (dark_a),
    .gain_a     (gain_a),
    .dark_b     (dark_b),
    .gain_b     (gain_b)
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // START IN RESET
  // The unit's reset register has no reset of its own, so the proof starts with it set, as
  // the block's reset does.
  always_comb begin
    if (first) begin
      assume (reset_root && u_map.reset);
    end
  end

  // BANK NUMBERS
  always_comb begin
    assume (u_map.u_bank0.u_macro.bank == 2'd0);
    assume (u_map.u_bank1.u_macro.bank == 2'd1);
    assume (u_map.u_bank2.u_macro.bank == 2'd2);
    assume (u_map.u_bank3.u_macro.bank == 2'd3);
  end

  // ENVIRONMENT
  // These are the map unit's own input checks, which every bench run of the block asserts.
  // While the unit is in reset the inputs are free.
  always_ff @(posedge clk) begin
    if (!u_map.reset) begin
      // The ingress gives an accepted frame start index 0 (pix_index is 0 with frame_start).
      assume (!pix_first || (pix_go && pix_index == '0));

      // A pixel that is no frame start continues a frame, so the ingress gave a pixel in the
      // cycle before (in_frame_q), and its index counts up by one (sigma_q).
      assume (!(pix_go && !pix_first) || ($past(pix_go) && pix_index == $past(pix_index) + 13'd1));

      // Configuration words are taken outside frames, and one at the pins in cycle v >= tl + 1
      // reaches the write register at v + 2, so no map write comes with a pixel or in the cycle
      // after one.
      assume (!(map_write && (pix_go || $past(pix_go))));

      // Every data word moves the address on by one, and the map's space is field-major, so
      // map writes in consecutive cycles have consecutive pixel indices.
      assume (!(map_write && $past(map_write)) || map_index == $past(map_index) + 13'd1);
    end
  end

  // FRAME POSITION
  always_ff @(posedge clk) begin
    if (u_map.reset || !pix_go) begin
      position_q <= '0;
    end else if (pix_first) begin
      position_q <= 3'd1;
    end else if (position_q != '0 && position_q != 3'd5) begin
      position_q <= position_q + 3'd1;
    end
  end

  // WORD OF EVERY PIXEL
  // Pixels 0 to 4 of a frame take their first-word registers. From pixel 5 on the word comes
  // from the bank and the word address of the pixel's own index, read by its own request.
  assign word_tag = {gain_a[0], dark_a};

  always_ff @(posedge clk) begin
    if (!u_map.reset && pix_go) begin
      if (pix_first) begin
        assert (u_map.word == u_map.first_words[0]);
      end else if (position_q >= 3'd1 && position_q <= 3'd4) begin
        assert (u_map.word == u_map.first_words[position_q]);
      end else if (position_q == 3'd5) begin
        assert (word_tag == {pix_index[1:0], pix_index[12:2]});
      end
    end
  end

  // REACH
  // A write to pixel 4 with the guard's idle cycle before a frame start, a frame that gets to its
  // sixth pixel, and a write two cycles after a frame's last pixel show that the assumptions leave
  // the cases of interest open.
  always_ff @(posedge clk) begin
    if (!u_map.reset) begin
      cover (pix_first && !$past(map_write) && $past(map_write, 2) && $past(map_index, 2) == 13'd4
             && !$past(u_map.reset, 2));
      cover (pix_go && position_q == 3'd5 && pix_index == 13'd5);
      cover (map_write && $past(pix_go, 2) && !$past(u_map.reset, 2));
    end
  end

endmodule
