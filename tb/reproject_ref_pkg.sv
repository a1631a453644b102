package reproject_ref_pkg;

  // FRAME CONFIGURATION AS WRITTEN
  // Fields hold register values as software writes them, low bits included. The functions
  // below apply the register widths, so a test can write bits that the engine must ignore.
  typedef struct {
    bit     eac;
    longint in_face_size;
    longint in_base;
    longint in_stride;
    longint in_plane_stride;
    longint out_base;
    longint out_stride;
    longint grad_base;
    longint out_tiles_x;
    longint out_tiles_y;
    longint out_face_tiles;
    longint win_x0;
    longint win_y0;
    longint win_cols;
    longint win_rows;
    longint step_x;
    longint start_x;
    longint step_y;
    longint start_y;
    longint rot[9];
    longint fp_lon;
    longint fp_lat;
  } frame_config_t;

  // One lane's result before the tile cache.
  typedef struct {
    longint cos_lat;
    longint face;
    longint x_q;
    longint y_q;
  } lane_result_t;

  localparam longint PHASE_MOD = 64'sd16777216;

  // TABLES
  typedef longint table_t[257];

  function automatic longint round_real(real value);
    return longint'($floor(value + 0.5));
  endfunction

  function automatic table_t make_table(int kind);
    table_t entries;
    real pi;
    pi = 3.141592653589793;
    for (int i = 0; i <= 256; i++)
      case (kind)
        0: entries[i] = round_real($sin(pi / 2.0 * i / 256.0) * 65536.0);
        1: entries[i] = round_real($tan(pi / 4.0 * i / 256.0) * 65536.0);
        2: entries[i] = round_real(4.0 / pi * $atan(i / 256.0) * 65536.0);
        default: entries[i] = round_real(134217728.0 / (256 + i));
      endcase
    return entries;
  endfunction

  localparam table_t SIN_TABLE = make_table(0);
  localparam table_t TAN_TABLE = make_table(1);
  localparam table_t ATN_TABLE = make_table(2);
  localparam table_t RCP_TABLE = make_table(3);

  // EFFECTIVE REGISTER VALUES
  function automatic longint field(longint value, int high, int low);
    return (value >>> low) & ((64'sd1 <<< (high - low + 1)) - 1);
  endfunction

  function automatic longint signed_field(longint value, int width);
    longint raw;
    raw = value & ((64'sd1 <<< width) - 1);
    if (raw >= (64'sd1 <<< (width - 1)))
      raw = raw - (64'sd1 <<< width);
    return raw;
  endfunction

  function automatic longint face_size(frame_config_t cfg);
    return field(cfg.in_face_size, 12, 0);
  endfunction

  function automatic longint in_base(frame_config_t cfg);
    return field(cfg.in_base, 39, 5) << 5;
  endfunction

  function automatic longint in_stride(frame_config_t cfg);
    return field(cfg.in_stride, 23, 5) << 5;
  endfunction

  function automatic longint in_plane_stride(frame_config_t cfg);
    return field(cfg.in_plane_stride, 31, 5) << 5;
  endfunction

  function automatic longint out_base(frame_config_t cfg);
    return field(cfg.out_base, 39, 6) << 6;
  endfunction

  function automatic longint out_stride(frame_config_t cfg);
    return field(cfg.out_stride, 23, 6) << 6;
  endfunction

  function automatic longint grad_base(frame_config_t cfg);
    return field(cfg.grad_base, 39, 2) << 2;
  endfunction

  function automatic longint window_pixels(frame_config_t cfg);
    return field(cfg.win_cols, 7, 0) * field(cfg.win_rows, 7, 0) * 4096;
  endfunction

  // PHASE FUNCTIONS
  // Functions marked no_inline_task are compiled once instead of being copied into every
  // caller, which keeps the bench's build to a minute.
  function automatic longint sine(longint phase);
    /* verilator no_inline_task */
    longint p, q, r, i, f, m;
    p = phase & (PHASE_MOD - 1);
    q = p >>> 22;
    r = p & ((64'sd1 <<< 22) - 1);
    if (q == 1 || q == 3)
      r = (64'sd1 <<< 22) - 1 - r;
    i = r >>> 14;
    f = r & 16383;
    m = SIN_TABLE[i] + (((SIN_TABLE[i + 1] - SIN_TABLE[i]) * f + 8192) >>> 14);
    return (q >= 2) ? -m : m;
  endfunction

  function automatic longint cosine(longint phase);
    /* verilator no_inline_task */
    return sine((phase + (64'sd1 <<< 22)) & (PHASE_MOD - 1));
  endfunction

  function automatic longint tangent(longint phase);
    /* verilator no_inline_task */
    longint ps, a, i, f, m;
    ps = signed_field(phase, 24);
    a = (ps < 0) ? -ps : ps;
    if (a > (64'sd1 <<< 21) - 1)
      a = (64'sd1 <<< 21) - 1;
    i = a >>> 13;
    f = a & 8191;
    m = TAN_TABLE[i] + (((TAN_TABLE[i + 1] - TAN_TABLE[i]) * f + 4096) >>> 13);
    return (ps >= 0) ? m : -m;
  endfunction

  // Phase of coordinate c. The step carries 8 fraction bits below the phase's own.
  function automatic longint coordinate_phase(longint start, longint step, longint c);
    longint product;
    product = (field(c, 12, 0) * field(step, 31, 0)) & 64'hFFFF_FFFF;
    return (field(start, 23, 0) + ((product + 128) >>> 8)) & (PHASE_MOD - 1);
  endfunction

  // FACE AXES
  // N, U and V of each face, as x, y and z.
  localparam int FACE_AXES[6][3][3] = '{
    '{'{ 1, 0, 0}, '{ 0, 0, -1}, '{0, -1,  0}},
    '{'{-1, 0, 0}, '{ 0, 0,  1}, '{0, -1,  0}},
    '{'{ 0, 1, 0}, '{ 1, 0,  0}, '{0,  0,  1}},
    '{'{ 0,-1, 0}, '{ 1, 0,  0}, '{0,  0, -1}},
    '{'{ 0, 0, 1}, '{ 1, 0,  0}, '{0, -1,  0}},
    '{'{ 0, 0,-1}, '{-1, 0,  0}, '{0, -1,  0}}
  };

  function automatic longint face_axis(longint face, int vector, int component);
    return longint'(FACE_AXES[face][vector][component]);
  endfunction

  // RECIPROCAL AND ARCTANGENT
  function automatic longint arctangent(longint v);
    /* verilator no_inline_task */
    longint a, i, f, m;
    a = (v < 0) ? -v : v;
    i = a >>> 8;
    f = a & 255;
    if (i == 256)
      m = 65536;
    else
      m = ATN_TABLE[i] + (((ATN_TABLE[i + 1] - ATN_TABLE[i]) * f + 128) >>> 8);
    return (v >= 0) ? m : -m;
  endfunction

  function automatic longint clamp_unit(longint v);
    if (v > 65536)
      return 65536;
    if (v < -65536)
      return -65536;
    return v;
  endfunction

  // ONE LANE, COORDINATE TO FACE POSITION
  function automatic lane_result_t project(frame_config_t cfg, longint face_out, longint c_x, longint c_y);
    /* verilator no_inline_task */
    lane_result_t result;
    longint p_x, p_y, d[3], e[3], abs_e[3];
    longint axis, face, big_m, s, t, n, m, i, f, r, t_s, t_t, a_s, a_t, f_in;

    // ray generator
    p_x = coordinate_phase(cfg.start_x, cfg.step_x, c_x);
    p_y = coordinate_phase(cfg.start_y, cfg.step_y, c_y);
    if (!cfg.eac) begin
      result.cos_lat = cosine(p_y);
      d[0] = (result.cos_lat * sine(p_x) + 32768) >>> 16;
      d[1] = sine(p_y);
      d[2] = (result.cos_lat * cosine(p_x) + 32768) >>> 16;
    end else begin
      longint t_a, t_b;
      result.cos_lat = 0;
      t_a = tangent(p_x);
      t_b = tangent(p_y);
      for (int k = 0; k < 3; k++)
        d[k] = 65536 * face_axis(face_out, 0, k) + t_a * face_axis(face_out, 1, k) + t_b * face_axis(face_out, 2, k);
    end

    // orientation
    for (int row = 0; row < 3; row++) begin
      e[row] = (signed_field(cfg.rot[3 * row], 18) * d[0] + signed_field(cfg.rot[3 * row + 1], 18) * d[1]
                + signed_field(cfg.rot[3 * row + 2], 18) * d[2] + 32768) >>> 16;
      abs_e[row] = (e[row] < 0) ? -e[row] : e[row];
    end

    // major axis
    if (abs_e[0] >= abs_e[1] && abs_e[0] >= abs_e[2])
      axis = 0;
    else if (abs_e[1] >= abs_e[2])
      axis = 1;
    else
      axis = 2;
    face = 2 * axis + ((e[axis] < 0) ? 1 : 0);
    big_m = 0;
    s = 0;
    t = 0;
    for (int k = 0; k < 3; k++) begin
      big_m += e[k] * face_axis(face, 0, k);
      s += e[k] * face_axis(face, 1, k);
      t += e[k] * face_axis(face, 2, k);
    end

    // reciprocal
    if (big_m == 0)
      big_m = 1;
    n = 0;
    while ((big_m >>> (n + 1)) != 0)
      n++;
    m = big_m <<< (19 - n);
    i = (m >>> 11) & 255;
    f = m & 2047;
    r = RCP_TABLE[i] - (((RCP_TABLE[i] - RCP_TABLE[i + 1]) * f + 1024) >>> 11);

    // minor scaling and arctangent
    t_s = clamp_unit((s * r + (64'sd1 <<< (n + 2))) >>> (n + 3));
    t_t = clamp_unit((t * r + (64'sd1 <<< (n + 2))) >>> (n + 3));
    a_s = arctangent(t_s);
    a_t = arctangent(t_t);

    // pixel scaling
    f_in = face_size(cfg);
    result.face = face;
    result.x_q = (((a_s + 65536) * f_in + 1024) >>> 11) - 32;
    result.y_q = (((a_t + 65536) * f_in + 1024) >>> 11) - 32;
    return result;
  endfunction

  function automatic bit half_level(frame_config_t cfg, longint cos_lat);
    /* verilator no_inline_task */
    if (field(cfg.fp_lat, 23, 0) >= 131072)
      return 1'b1;
    return !cfg.eac && (cos_lat * field(cfg.fp_lon, 23, 0) >= (64'sd1 <<< 33));
  endfunction

  // INPUT TEXTURE
  // A hash of face, column and row, so that a texel taken from a wrong place differs from
  // the right one. Bits 31:30 are random too, because the engine must ignore them.
  function automatic logic [31:0] texel(logic [31:0] seed, longint face, longint x, longint y);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = seed ^ (32'(face) * 32'h9E37_79B1) ^ (32'(x) * 32'h85EB_CA77) ^ (32'(y) * 32'hC2B2_AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic longint component(logic [31:0] pixel, int index);
    return longint'(pixel[10 * index +: 10]);
  endfunction

  function automatic logic [31:0] half_texel(logic [31:0] seed, longint face, longint j, longint k);
    /* verilator no_inline_task */
    logic [31:0] a, b, c, d, result;
    a = texel(seed, face, 2 * j, 2 * k);
    b = texel(seed, face, 2 * j + 1, 2 * k);
    c = texel(seed, face, 2 * j, 2 * k + 1);
    d = texel(seed, face, 2 * j + 1, 2 * k + 1);
    result = '0;
    for (int index = 0; index < 3; index++)
      result[10 * index +: 10] = 10'((component(a, index) + component(b, index) + component(c, index)
                                      + component(d, index) + 2) >>> 2);
    return result;
  endfunction

  // BILINEAR FILTER
  function automatic logic [31:0] bilinear(logic [31:0] p00, logic [31:0] p10, logic [31:0] p01, logic [31:0] p11,
                                           longint f_x, longint f_y);
    /* verilator no_inline_task */
    logic [31:0] result;
    longint h_0, h_1;
    result = '0;
    for (int index = 0; index < 3; index++) begin
      h_0 = (64 - f_x) * component(p00, index) + f_x * component(p10, index);
      h_1 = (64 - f_x) * component(p01, index) + f_x * component(p11, index);
      result[10 * index +: 10] = 10'(((64 - f_y) * h_0 + f_y * h_1 + 2048) >>> 12);
    end
    return result;
  endfunction

  // OUTPUT PIXEL
  function automatic logic [31:0] output_pixel(frame_config_t cfg, logic [31:0] seed, longint frame_x, longint frame_y,
                                              output lane_result_t lane, output bit half);
    /* verilator no_inline_task */
    longint face_out, c_x, c_y, f_out, x_0, y_0, f_x, f_y, x_h, y_h;
    logic [31:0] p00, p10, p01, p11;
    if (cfg.eac) begin
      f_out = 64 * field(cfg.out_face_tiles, 6, 0);
      face_out = 3 * (frame_y / f_out) + frame_x / f_out;
      c_x = frame_x % f_out;
      c_y = frame_y % f_out;
    end else begin
      face_out = 0;
      c_x = frame_x;
      c_y = frame_y;
    end
    lane = project(cfg, face_out, c_x, c_y);
    half = half_level(cfg, lane.cos_lat);
    if (!half) begin
      x_0 = lane.x_q >>> 6;
      y_0 = lane.y_q >>> 6;
      f_x = lane.x_q & 63;
      f_y = lane.y_q & 63;
      p00 = texel(seed, lane.face, x_0, y_0);
      p10 = texel(seed, lane.face, x_0 + 1, y_0);
      p01 = texel(seed, lane.face, x_0, y_0 + 1);
      p11 = texel(seed, lane.face, x_0 + 1, y_0 + 1);
    end else begin
      x_h = (lane.x_q - 32) >>> 1;
      y_h = (lane.y_q - 32) >>> 1;
      x_0 = x_h >>> 6;
      y_0 = y_h >>> 6;
      f_x = x_h & 63;
      f_y = y_h & 63;
      p00 = half_texel(seed, lane.face, x_0, y_0);
      p10 = half_texel(seed, lane.face, x_0 + 1, y_0);
      p01 = half_texel(seed, lane.face, x_0, y_0 + 1);
      p11 = half_texel(seed, lane.face, x_0 + 1, y_0 + 1);
    end
    return bilinear(p00, p10, p01, p11, f_x, f_y);
  endfunction

  // WALK ORDER
  // Returns the frame position of the first pixel of every block row of the window, in the
  // order in which the engine must write them.
  function automatic void walk_block_rows(frame_config_t cfg, ref longint row_x[$], ref longint row_y[$]);
    /* verilator no_inline_task */
    longint tile_x, tile_y, block_row;
    row_x.delete();
    row_y.delete();
    for (longint row = 0; row < field(cfg.win_rows, 7, 0); row++)
      for (longint k = 0; k < field(cfg.win_cols, 7, 0); k++) begin
        tile_x = field(cfg.win_x0, 7, 0) + k;
        tile_y = field(cfg.win_y0, 7, 0) + row;
        for (longint column = 0; column < 4; column++)
          for (longint step = 0; step < 4; step++) begin
            block_row = ((k + column) % 2 == 0) ? step : 3 - step;
            for (longint line = 0; line < 16; line++) begin
              row_x.push_back(64 * tile_x + 16 * column);
              row_y.push_back(64 * tile_y + 16 * block_row + line);
            end
          end
      end
  endfunction

  // GRADIENT SUM
  // image holds output pixels row-major with the given width; the tile's top-left pixel is at
  // column x and row y of it.
  function automatic logic [31:0] tile_gradient(const ref logic [31:0] image[], input longint width,
                                                input longint x, input longint y);
    /* verilator no_inline_task */
    logic [31:0] sum;
    longint a, b, here, c, r;
    sum = '0;
    for (int k = 0; k < 4096; k++) begin
      c = k % 64;
      r = k / 64;
      here = (y + r) * width + x + c;
      a = component(image[here], 0);
      if (c % 16 != 15) begin
        b = component(image[here + 1], 0);
        sum += 32'((b > a) ? b - a : a - b);
      end
      if (r % 16 != 15) begin
        b = component(image[here + width], 0);
        sum += 32'((b > a) ? b - a : a - b);
      end
    end
    return sum;
  endfunction

endpackage
