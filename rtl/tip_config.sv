// Configuration word decode, pending and frame registers, and the table write ports.
module tip_config
  import tip_pkg::*;
(
  input  logic clk,
  input  logic reset_root,
  input  logic scan_en,

  // ingress, s1
  input  logic cfg_valid,
  input  logic [5:0] cfg_tag,
  input  logic [17:0] cfg_payload,
  input  logic start_word,
  input  logic frame_start,
  input  logic pix_go,
  input  logic [8:0] frame_width,
  output logic config_drop,

  // pending geometry
  output logic [8:0] pending_width,
  output logic [HEIGHT_W-1:0] pending_height,

  // map write port
  output logic map_write,
  output logic [INDEX_W-1:0] map_index,
  output logic [1:0] map_field,
  output logic [15:0] map_value,

  // Planck table write port
  output logic tab_write,
  output logic [7:0] tab_index,
  output logic tab_field,
  output logic [15:0] tab_value,

  // tracker overrides
  output logic override_x_valid,
  output logic [9:0] override_x,
  output logic override_y_valid,
  output logic [9:0] override_y,

  // frame registers
  output logic [15:0] frame_emissivity,
  output logic frame_tracker_enable,
  output logic frame_monitor
);

  logic reset;
  logic payload_clk;

  logic write_valid_q;
  logic write_select_q;
  logic write_data_q;
  logic [17:0] write_payload_q;

  logic target_valid_q;
  logic [1:0] target_q;
  logic [ADDR_W-1:0] address_q;

  logic [15:0] pending_emissivity;
  logic pending_tracker_enable;
  logic pending_monitor;
  logic [8:0] window_count_q;

  logic entry;
  logic data_entry;
  logic [15:0] value;
  logic [8:0] value_size;
  logic register_write;
  logic register_space;
  logic width_ok;
  logic height_ok;
  logic map_target;
  logic planck_target;
  logic planck_space;
  logic planck_open;
  logic data_taken;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      write_select_q <= 1'b0;
      write_data_q <= 1'b0;
    end else begin
      write_valid_q <= cfg_valid;
      write_select_q <= cfg_valid && cfg_tag == TAG_SELECT;
      write_data_q <= cfg_valid && cfg_tag == TAG_DATA;
    end
  end

  tip_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    write_payload_q <= cfg_payload;
  end

  // ENTRY DECODE
  // An entry is discarded when the word behind it is a frame start (the guard). While the
  // unit reset is asserted no entry leaves, so no first-word or pending register is
  // written without its bank.
  assign entry = write_valid_q && !start_word && !reset;
  assign data_entry = entry && write_data_q && target_valid_q;
  assign value = write_payload_q[15:0];
  assign value_size = value[8:0];

  assign register_space = address_q < ADDR_W'(6);
  assign width_ok = value_size >= 9'd16 && value_size <= 9'd256;
  assign height_ok = value[HEIGHT_W-1:0] >= HEIGHT_W'(3) && value[HEIGHT_W-1:0] <= HEIGHT_W'(MAX_H);
  assign register_write = data_entry && target_q == TARGET_REGISTERS && register_space;

  assign map_target = target_q == TARGET_MAP;
  assign planck_target = target_q == TARGET_PLANCK;
  assign planck_space = address_q[ADDR_W-1:9] == '0;
  assign planck_open = window_count_q == '0;

  // DROPPED WORDS
  always_comb begin
    data_taken = 1'b0;
    if (map_target) begin
      data_taken = 1'b1;
    end else if (planck_target) begin
      data_taken = planck_space && planck_open;
    end else if (target_q == TARGET_REGISTERS && register_space) begin
      case (address_q)
        REG_WIDTH: data_taken = width_ok;
        REG_HEIGHT: data_taken = height_ok;
        default: data_taken = 1'b1;
      endcase
    end
  end

  assign config_drop = write_valid_q && (start_word || !(write_select_q || write_data_q)
                       || (write_data_q && !(target_valid_q && data_taken)));

  // TARGET AND ADDRESS
  always_ff @(posedge clk) begin
    if (reset) begin
      target_valid_q <= 1'b0;
      target_q <= '0;
      address_q <= '0;
    end else if (entry && write_select_q) begin
      target_valid_q <= 1'b1;
      target_q <= write_payload_q[17:16];
      address_q <= write_payload_q[ADDR_W-1:0];
    end else if (entry && write_data_q) begin
      address_q <= address_q + ADDR_W'(1);
    end
  end

  // TABLE WRITE PORTS
  assign map_write = data_entry && map_target;
`ifdef TIP_8K
  // The map space is field-major, so that each address increment moves to the next pixel index
  // and so to the next bank.
  assign map_index = address_q[INDEX_W-1:0];
  assign map_field = address_q[ADDR_W-1:INDEX_W];
`else
  assign map_index = address_q[13:2];
  assign map_field = address_q[1:0];
`endif
  assign map_value = value;

  assign tab_write = data_entry && planck_target && planck_space && planck_open;
  assign tab_index = address_q[8:1];
  assign tab_field = address_q[0];
  assign tab_value = value;

  // PLANCK WINDOW
  // Reloaded with W + 15 at every accepted pixel; Planck words pass only at zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_count_q <= '0;
    end else if (pix_go) begin
      window_count_q <= (frame_start ? pending_width : frame_width) + 9'd15;
    end else if (window_count_q != '0) begin
      window_count_q <= window_count_q - 9'd1;
    end
  end

  // PENDING REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_width <= RESET_WIDTH;
      pending_height <= RESET_HEIGHT;
      pending_emissivity <= RESET_EMISSIVITY;
      pending_tracker_enable <= 1'b1;
    end else if (register_write) begin
      case (address_q)
        REG_WIDTH: begin
          if (width_ok) begin
            pending_width <= value_size;
          end
        end
        REG_HEIGHT: begin
          if (height_ok) begin
            pending_height <= value[HEIGHT_W-1:0];
          end
        end
        REG_EMISSIVITY: pending_emissivity <= value;
        REG_CONTROL: pending_tracker_enable <= value[0];
        default: ;
      endcase
    end
  end

  // MONITOR
  // Kept on the free-running clock and apart from the other pending and frame registers, in the
  // form that release 1.3 gave it in metal.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_monitor <= 1'b0;
    end else if (register_write && address_q == REG_CONTROL) begin
      pending_monitor <= value[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_monitor <= 1'b0;
    end else if (frame_start) begin
      frame_monitor <= pending_monitor;
    end
  end

  // SHIFT OVERRIDES
  always_ff @(posedge clk) begin
    if (reset) begin
      override_x_valid <= 1'b0;
      override_y_valid <= 1'b0;
    end else if (frame_start) begin
      override_x_valid <= 1'b0;
      override_y_valid <= 1'b0;
    end else if (register_write) begin
      if (address_q == REG_SHIFT_X) begin
        override_x_valid <= 1'b1;
      end
      if (address_q == REG_SHIFT_Y) begin
        override_y_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_write && address_q == REG_SHIFT_X) begin
      override_x <= value[9:0];
    end
    if (register_write && address_q == REG_SHIFT_Y) begin
      override_y <= value[9:0];
    end
  end

  // FRAME REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_emissivity <= RESET_EMISSIVITY;
      frame_tracker_enable <= 1'b1;
    end else if (frame_start) begin
      frame_emissivity <= pending_emissivity;
      frame_tracker_enable <= pending_tracker_enable;
    end
  end

endmodule
