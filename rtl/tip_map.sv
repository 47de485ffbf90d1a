// Dark and gain map: four banks read ahead of the pixel, and first-word registers.
module tip_map
  import tip_pkg::*;
(
  input  logic clk,
  input  logic reset_root,
  input  logic scan_en,

  // pixel in s1
  input  logic pix_go,
  input  logic pix_first,
  input  logic [INDEX_W-1:0] pix_index,

  // write port, from the configuration write register
  input  logic map_write,
  input  logic [INDEX_W-1:0] map_index,
  input  logic [1:0] map_field,
  input  logic [15:0] map_value,

  // word of the pixel in s1
  output logic [11:0] dark_a,
  output logic [15:0] gain_a,
  output logic [11:0] dark_b,
  output logic [15:0] gain_b
);

  localparam int WORD_W = 56;

  logic reset;

  logic [INDEX_W-1:0] read_index;
  logic [1:0] next_bank;
  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic [INDEX_W-3:0] bank_addr;
  logic [63:0] field_data;
  logic [63:0] field_mask;

  logic [3:0] bank_req;
  logic [3:0] read_stage1_q;
  logic [3:0] read_stage2_q;
`ifdef TIP_8K
  logic [3:0] read_stage3_q;
  logic [3:0] capture_enable;
  logic [3:0] macro_enable;
  logic [3:0] macro_read;
`endif
  logic [3:0][63:0] bank_data;
  logic [3:0] capture_clk;
  logic [3:0][WORD_W-1:0] captured;

  logic [FIRST_WORDS-1:0] first_write;
  logic [FIRST_WORDS-1:0] first_clk;
  logic [FIRST_WORDS-1:0][WORD_W-1:0] first_words;

  logic [1:0] bank_select_q;
`ifdef TIP_8K
  logic [2:0] phase_q;
`else
  logic [1:0] phase_q;
`endif
  logic [WORD_W-1:0] word;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // REQUEST
`ifdef TIP_8K
  // The banks interleave by index[1:0] and take two cycles to read, so the read of pixel j + 4
  // goes out while pixel j is in s1. Pixel 4 has a first-word register, so that no read goes
  // out with pixel 0 and a frame's first read meets its macro two cycles after the last write
  // that the guard lets through.
  assign read_index = pix_index + INDEX_W'(4);
  assign next_bank = 2'(pix_index + INDEX_W'(1));
  assign read_bank = read_index[1:0];
  assign write_bank = map_index[1:0];
  assign bank_addr = map_write ? map_index[INDEX_W-1:2] : read_index[INDEX_W-1:2];
`else
  // Reads for pixel j + 3 go out while pixel j is in s1; the guard keeps map writes
  // away from those cycles.
  assign read_index = pix_index + 12'd3;
  assign next_bank = 2'((pix_index + 12'd1) >> 10);
  assign read_bank = read_index[11:10];
  assign write_bank = map_index[11:10];
  assign bank_addr = map_write ? map_index[9:0] : read_index[9:0];
`endif

  always_comb begin
    field_data = '0;
    field_mask = '0;
    case (map_field)
      2'd0: begin
        field_data[11:0] = map_value[11:0];
        field_mask[11:0] = '1;
      end
      2'd1: begin
        field_data[27:12] = map_value;
        field_mask[27:12] = '1;
      end
      2'd2: begin
        field_data[39:28] = map_value[11:0];
        field_mask[39:28] = '1;
      end
      default: begin
        field_data[55:40] = map_value;
        field_mask[55:40] = '1;
      end
    endcase
  end

  // Case equality keeps the check quiet on unknown state before the first reset.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(map_write === 1'b1 && pix_go === 1'b1));
    end
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
`ifdef TIP_8K
    assign bank_req[b] = (pix_go && !pix_first && read_bank == 2'(b))
                         || (map_write && write_bank == 2'(b));
    assign capture_enable[b] = read_stage3_q[b];

    tip_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[b])
    );
`else
    assign bank_req[b] = (pix_go && read_bank == 2'(b)) || (map_write && write_bank == 2'(b));

    tip_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_stage2_q[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[b])
    );
`endif

    logic [WORD_W-1:0] capture;

    always_ff @(posedge capture_clk[b]) begin
      capture <= bank_data[b][WORD_W-1:0];
    end

    assign captured[b] = capture;
  end

`ifdef TIP_8K
  tip_sram_1p_2048x64 u_bank0 (
    .clk          (clk),
    .reset        (reset),
    .req          (bank_req[0]),
    .write        (map_write),
    .addr         (bank_addr),
    .wr_data      (field_data),
    .wr_mask      (field_mask),
    .rd_data      (bank_data[0]),
    .macro_enable (macro_enable[0]),
    .macro_read   (macro_read[0])
  );

  tip_sram_1p_2048x64 u_bank1 (
    .clk          (clk),
    .reset        (reset),
    .req          (bank_req[1]),
    .write        (map_write),
    .addr         (bank_addr),
    .wr_data      (field_data),
    .wr_mask      (field_mask),
    .rd_data      (bank_data[1]),
    .macro_enable (macro_enable[1]),
    .macro_read   (macro_read[1])
  );

  tip_sram_1p_2048x64 u_bank2 (
    .clk          (clk),
    .reset        (reset),
    .req          (bank_req[2]),
    .write        (map_write),
    .addr         (bank_addr),
    .wr_data      (field_data),
    .wr_mask      (field_mask),
    .rd_data      (bank_data[2]),
    .macro_enable (macro_enable[2]),
    .macro_read   (macro_read[2])
  );

  tip_sram_1p_2048x64 u_bank3 (
    .clk          (clk),
    .reset        (reset),
    .req          (bank_req[3]),
    .write        (map_write),
    .addr         (bank_addr),
    .wr_data      (field_data),
    .wr_mask      (field_mask),
    .rd_data      (bank_data[3]),
    .macro_enable (macro_enable[3]),
    .macro_read   (macro_read[3])
  );
`else
  tip_sram_1p_1024x64 u_bank0 (
    .clk     (clk),
    .reset   (reset),
    .req     (bank_req[0]),
    .write   (map_write),
    .addr    (bank_addr),
    .wr_data (field_data),
    .wr_mask (field_mask),
    .rd_data (bank_data[0])
  );

  tip_sram_1p_1024x64 u_bank1 (
    .clk     (clk),
    .reset   (reset),
    .req     (bank_req[1]),
    .write   (map_write),
    .addr    (bank_addr),
    .wr_data (field_data),
    .wr_mask (field_mask),
    .rd_data (bank_data[1])
  );

  tip_sram_1p_1024x64 u_bank2 (
    .clk     (clk),
    .reset   (reset),
    .req     (bank_req[2]),
    .write   (map_write),
    .addr    (bank_addr),
    .wr_data (field_data),
    .wr_mask (field_mask),
    .rd_data (bank_data[2])
  );

  tip_sram_1p_1024x64 u_bank3 (
    .clk     (clk),
    .reset   (reset),
    .req     (bank_req[3]),
    .write   (map_write),
    .addr    (bank_addr),
    .wr_data (field_data),
    .wr_mask (field_mask),
    .rd_data (bank_data[3])
  );
`endif

  // CAPTURE TIMING
`ifdef TIP_8K
  // The macro's clock-to-output is longer than the period, so a capture register loads at the
  // second edge after its bank's read edge. The constraints give that path two cycles, which
  // is safe only while a bank is never accessed in two consecutive cycles, as the checks assert.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage1_q <= '0;
      read_stage2_q <= '0;
      read_stage3_q <= '0;
    end else begin
      read_stage1_q <= bank_req & {4{!map_write}};
      read_stage2_q <= read_stage1_q;
      read_stage3_q <= read_stage2_q;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage1_q <= '0;
      read_stage2_q <= '0;
    end else begin
      read_stage1_q <= bank_req & {4{!map_write}};
      read_stage2_q <= read_stage1_q;
    end
  end
`endif

  // FIRST WORDS
  for (genvar k = 0; k < FIRST_WORDS; k++) begin : g_first
    assign first_write[k] = map_write && map_index == INDEX_W'(k);

    tip_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_write[k]),
      .test_enable (scan_en),
      .gated_clk   (first_clk[k])
    );

    logic [WORD_W-1:0] first;

    always_ff @(posedge first_clk[k]) begin
      first <= (first & ~field_mask[WORD_W-1:0]) | field_data[WORD_W-1:0];
    end

    assign first_words[k] = first;
  end

  // WORD SELECT
`ifdef TIP_8K
  // phase_q counts pixels 1 to 4 after a start; bank_select_q is the bank of the next pixel.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
      bank_select_q <= '0;
    end else begin
      if (pix_go && pix_first) begin
        phase_q <= 3'd1;
      end else if (pix_go && phase_q != 3'd0 && phase_q != 3'(FIRST_WORDS - 1)) begin
        phase_q <= phase_q + 3'd1;
      end else begin
        phase_q <= '0;
      end
      if (pix_go) begin
        bank_select_q <= next_bank;
      end
    end
  end

  always_comb begin
    if (pix_first) begin
      word = first_words[0];
    end else begin
      case (phase_q)
        3'd1: word = first_words[1];
        3'd2: word = first_words[2];
        3'd3: word = first_words[3];
        3'd4: word = first_words[4];
        default: word = captured[bank_select_q];
      endcase
    end
  end
`else
  // phase_q counts pixels 1 and 2 after a start; bank_select_q is the bank of the next pixel.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= '0;
      bank_select_q <= '0;
    end else begin
      if (pix_go && pix_first) begin
        phase_q <= 2'd1;
      end else if (pix_go && phase_q == 2'd1) begin
        phase_q <= 2'd2;
      end else begin
        phase_q <= '0;
      end
      if (pix_go) begin
        bank_select_q <= next_bank;
      end
    end
  end

  always_comb begin
    if (pix_first) begin
      word = first_words[0];
    end else if (phase_q == 2'd1) begin
      word = first_words[1];
    end else if (phase_q == 2'd2) begin
      word = first_words[2];
    end else begin
      word = captured[bank_select_q];
    end
  end
`endif

`ifdef TIP_8K
  // CHECKS
  // The first four hold what ingress and configuration give the map, and the map's formal proof
  // takes them as its assumptions. The last two are what the two-cycle path of the read data
  // needs. Each asserts that its fault is not 1, so unknown state before the first reset passes.
  always_ff @(posedge clk) begin
    if (!reset) begin
      // a frame starts at pixel index 0
      assert ((pix_first && !(pix_go && pix_index == '0)) !== 1'b1);

      // its pixels follow each other in consecutive cycles
      assert ((pix_go && !pix_first
               && !($past(pix_go) && pix_index == $past(pix_index) + INDEX_W'(1))) !== 1'b1);

      // no map write in a pixel's cycle or in the cycle after it
      assert ((map_write && (pix_go || $past(pix_go))) !== 1'b1);

      // consecutive map writes go to consecutive pixel indices
      assert ((map_write && $past(map_write)
               && map_index != $past(map_index) + INDEX_W'(1)) !== 1'b1);

      // no bank access in the cycle after another
      assert ((|(macro_enable & $past(macro_enable))) !== 1'b1);

      // a capture register loads only at the second edge after its bank's read edge
      assert ((|(capture_enable & ~$past(macro_read, 2))) !== 1'b1);
    end
  end
`endif

  assign dark_a = word[11:0];
  assign gain_a = word[27:12];
  assign dark_b = word[39:28];
  assign gain_b = word[55:40];

endmodule
