package tip_stimulus_pkg;

  // RANDOM NUMBERS
  // A private generator keeps the stimulus the same in every simulator for a given seed.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h6D2B_79F5;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span = high - low + 1;
    return low + int'(next_random() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // INPUT WORDS
  localparam int TARGET_REGISTERS = 0;
  localparam int TARGET_MAP = 1;
  localparam int TARGET_PLANCK = 2;
  localparam int TARGET_NONE = 3;

  // MAP LAYOUT
`ifdef TIP_8K
  localparam int MAP_PIXELS = 8192;
  localparam int ADDRESS_BITS = 15;
`else
  localparam int MAP_PIXELS = 4096;
  localparam int ADDRESS_BITS = 14;
`endif
  localparam int MAP_ADDRESSES = 4 * MAP_PIXELS;

  // The derivative's map is field-major, so that consecutive data words walk consecutive pixels.
  function automatic int map_address(int pixel, int field);
`ifdef TIP_8K
    return field * MAP_PIXELS + pixel;
`else
    return pixel * 4 + field;
`endif
  endfunction

  function automatic logic [31:0] pixel_word(int a, int b, bit line_start, bit frame_start);
    return {6'd0, frame_start, line_start, b[11:0], a[11:0]};
  endfunction

  // Unnamed bits carry random values, which the design must ignore.
  function automatic logic [31:0] select_word(int target, int address);
    logic [31:0] word = next_random();
    word[31:26] = 6'd1;
    word[17:16] = target[1:0];
    word[ADDRESS_BITS-1:0] = address[ADDRESS_BITS-1:0];
    return word;
  endfunction

  function automatic logic [31:0] data_word(int value);
    logic [31:0] word = next_random();
    word[31:26] = 6'd2;
    word[15:0] = value[15:0];
    return word;
  endfunction

  function automatic logic [31:0] unknown_word(int tag);
    logic [31:0] word = next_random();
    word[31:26] = tag[5:0];
    return word;
  endfunction

  // SCENES
  typedef enum int {SCENE_SMOOTH, SCENE_STRIPES, SCENE_UNIFORM, SCENE_TABLE} scene_kind_t;

  typedef struct {
    scene_kind_t kind;
    real base;                          // band A background
    real slope_x;                       // band A gradient per px
    real slope_y;
    real spot_x;                        // hot spot centre, px
    real spot_y;
    real spot_height;
    real spot_sigma;
    real power_b;                       // band B = scale_b * 4095 * (A / 4095) ^ power_b
    real scale_b;
    real shift_x;                       // band B displacement, px
    real shift_y;
    int noise;                          // uniform noise, +- counts
    int level_a;                        // uniform and stripe levels
    int level_b;
  } scene_t;

  function automatic scene_t smooth_scene(real spot_x, real spot_y, real shift_x, real shift_y);
    scene_t scene;
    scene.kind = SCENE_SMOOTH;
    scene.base = 900.0;
    scene.slope_x = 6.0;
    scene.slope_y = -4.0;
    scene.spot_x = spot_x;
    scene.spot_y = spot_y;
    scene.spot_height = 2200.0;
    scene.spot_sigma = 5.0;
    scene.power_b = 1.4;
    scene.scale_b = 1.0;
    scene.shift_x = shift_x;
    scene.shift_y = shift_y;
    scene.noise = 0;
    scene.level_a = 0;
    scene.level_b = 0;
    return scene;
  endfunction

  function automatic scene_t uniform_scene(int level_a, int level_b);
    scene_t scene = smooth_scene(0.0, 0.0, 0.0, 0.0);
    scene.kind = SCENE_UNIFORM;
    scene.level_a = level_a;
    scene.level_b = level_b;
    return scene;
  endfunction

  function automatic real band_a(scene_t scene, real x, real y);
    real dx = x - scene.spot_x;
    real dy = y - scene.spot_y;
    real spot = scene.spot_height * $exp(-(dx * dx + dy * dy) / (2.0 * scene.spot_sigma * scene.spot_sigma));
    return scene.base + scene.slope_x * x + scene.slope_y * y + spot;
  endfunction

  function automatic int clamp_raw(real value, int noise);
    int raw = $rtoi(value + 0.5);
    if (noise > 0)
      raw += random_range(-noise, noise);
    if (raw < 0)
      raw = 0;
    if (raw > 4095)
      raw = 4095;
    return raw;
  endfunction

  function automatic int scene_a(scene_t scene, int x, int y);
    case (scene.kind)
      SCENE_STRIPES: return x % 2 == 0 ? scene.level_a : scene.level_b;
      SCENE_UNIFORM: return scene.level_a;
      default: return clamp_raw(band_a(scene, real'(x), real'(y)), scene.noise);
    endcase
  endfunction

  function automatic int scene_b(scene_t scene, int x, int y);
    real a;
    case (scene.kind)
      SCENE_STRIPES: return x % 2 == 1 ? scene.level_a : scene.level_b;
      SCENE_UNIFORM: return scene.level_b;
      default: begin
        a = band_a(scene, real'(x) - scene.shift_x, real'(y) - scene.shift_y);
        if (a < 1.0)
          a = 1.0;
        return clamp_raw(scene.scale_b * 4095.0 * $pow(a / 4095.0, scene.power_b), scene.noise);
      end
    endcase
  endfunction

  // STATUS WORD
  function automatic int status_shift_x(logic [31:0] status);
    return int'($signed(status[9:0]));
  endfunction

  function automatic int status_shift_y(logic [31:0] status);
    return int'($signed(status[19:10]));
  endfunction

  function automatic int registration_step(int shift);
    return (shift + 32) >>> 6;
  endfunction

  function automatic string status_text(logic [31:0] status);
    string text = $sformatf("frame %0d s (%0d, %0d) peak %0d", status[31:28], status_shift_x(status),
                            status_shift_y(status), status[23:20]);
    if (status[24])
      text = {text, " SHORT"};
    if (status[25])
      text = {text, " FRAMING"};
    if (status[26])
      text = {text, " GAP"};
    if (status[27])
      text = {text, " DROP"};
    return text;
  endfunction

endpackage
