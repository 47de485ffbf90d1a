// Shared sizes and constants of the thermal imaging pipeline.
package tip_pkg;

  // SIZING
`ifdef TIP_LANES
  localparam int LANES = `TIP_LANES;    // tracker lanes: 9 (3x3 offsets) or 5 (cross)
`else
  localparam int LANES = 9;
`endif

  // SAMPLE WIDTHS
  localparam int RAW_W = 12;
  localparam int CORR_W = 14;
  localparam int GAIN_W = 16;
  localparam int RATIO_W = 16;
  localparam int TEMP_W = 16;
  localparam int SHIFT_W = 10;          // signed, 1/1024 px
`ifdef TIP_8K
  localparam int ACC_W = 37;
`else
  localparam int ACC_W = 36;
`endif

  // GEOMETRY
  localparam int MAX_W = 256;
`ifdef TIP_8K
  localparam int MAP_WORDS = 8192;
  localparam int HEIGHT_W = 10;         // HEIGHT register, 3 to 512
`else
  localparam int MAP_WORDS = 4096;
  localparam int HEIGHT_W = 9;
`endif
  localparam int MAX_H = 2 ** (HEIGHT_W - 1);
  localparam int INDEX_W = $clog2(MAP_WORDS);   // pixel index and map word

  // PIPELINE
  localparam int LATENCY_D = 20;        // cycles beyond one line time
`ifdef TIP_8K
  localparam int FIRST_WORDS = 5;       // map words held in registers
`else
  localparam int FIRST_WORDS = 3;
`endif

  // INPUT TAGS
  localparam logic [5:0] TAG_PIXEL = 6'd0;
  localparam logic [5:0] TAG_SELECT = 6'd1;
  localparam logic [5:0] TAG_DATA = 6'd2;

  // CONFIGURATION TARGETS
  localparam logic [1:0] TARGET_REGISTERS = 2'd0;
  localparam logic [1:0] TARGET_MAP = 2'd1;
  localparam logic [1:0] TARGET_PLANCK = 2'd2;

  // REGISTER ADDRESSES
`ifdef TIP_8K
  localparam int ADDR_W = 15;           // configuration word address
`else
  localparam int ADDR_W = 14;
`endif
  localparam logic [ADDR_W-1:0] REG_WIDTH = ADDR_W'(0);
  localparam logic [ADDR_W-1:0] REG_HEIGHT = ADDR_W'(1);
  localparam logic [ADDR_W-1:0] REG_EMISSIVITY = ADDR_W'(2);
  localparam logic [ADDR_W-1:0] REG_SHIFT_X = ADDR_W'(3);
  localparam logic [ADDR_W-1:0] REG_SHIFT_Y = ADDR_W'(4);
  localparam logic [ADDR_W-1:0] REG_CONTROL = ADDR_W'(5);

  // RESET VALUES
  localparam logic [8:0] RESET_WIDTH = 9'd64;
  localparam logic [HEIGHT_W-1:0] RESET_HEIGHT = HEIGHT_W'(64);
  localparam logic [15:0] RESET_EMISSIVITY = 16'h8000;

  // TEMPERATURE CODES
  localparam logic [15:0] TEMP_SATURATED = 16'hFFFF;
  localparam logic [15:0] TEMP_MAX = 16'hFFFE;

endpackage
