// Ray generator of one lane, from the output coordinate to the rotated direction.
module ray_generator
  import reproject_pkg::*;
  import angle_tables_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     stall,

  // FRAME CONFIGURATION
  input  logic                     out_eac,
  input  logic [STEP_W-1:0]        step_x,
  input  logic [PHASE_W-1:0]       start_x,
  input  logic [STEP_W-1:0]        step_y,
  input  logic [PHASE_W-1:0]       start_y,
  input  logic [8:0][ROT_W-1:0]    rot,

  // COORDINATE REGISTER
  input  logic [2:0]               in_face,
  input  logic [COORD_W-1:0]       in_cx,
  input  logic [COORD_W-1:0]       in_cy,

  // RESULTS
  output logic signed [UNIT_W-1:0] cos_lat,  // stage 6
  output logic signed [DIR_W-1:0]  dir_x,    // stage 11
  output logic signed [DIR_W-1:0]  dir_y,
  output logic signed [DIR_W-1:0]  dir_z
);

  // Table slots. EAC output uses the two sine slots for the tangents.
  localparam int SIN_LAMBDA = 0;
  localparam int COS_LAMBDA = 1;
  localparam int SIN_PHI = 2;
  localparam int COS_PHI = 3;

  localparam logic signed [UNIT_W-1:0] ONE = UNIT_W'(65536);

  // CLOCK GATES
  logic        advance;
  logic [11:1] stage_clk;

  assign advance = ~stall | rst;

  for (genvar stage = 1; stage <= 11; stage++) begin : gen_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (advance),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // STAGE 1: PHASE PRODUCTS
  // Products are kept from bit 7 up. Nothing else in the sum has bits below 7, so the low
  // product's bits 6:0 never carry and are dropped.
  logic [STEP_W-1:0] product_x_low;
  logic [STEP_W-1:0] product_y_low;
  logic [STEP_W-1:7] phase_x_low_1;
  logic [STEP_W-1:7] phase_x_high_1;  // weight 2^7
  logic [STEP_W-1:7] phase_y_low_1;
  logic [STEP_W-1:7] phase_y_high_1;  // weight 2^7
  logic [2:0]        face_1;

  assign product_x_low = in_cx[6:0] * step_x;
  assign product_y_low = in_cy[6:0] * step_y;

  always_ff @(posedge stage_clk[1]) begin
    phase_x_low_1 <= product_x_low[STEP_W-1:7];
    phase_x_high_1 <= in_cx[12:7] * step_x[STEP_W-8:0];
    phase_y_low_1 <= product_y_low[STEP_W-1:7];
    phase_y_high_1 <= in_cy[12:7] * step_y[STEP_W-8:0];
    face_1 <= in_face;
  end

  // STAGE 2: PHASE SUM
  // Bits 31:7 of c * STEP + START * 2^8 + 2^7, whose bits 31:8 are the rounded phase.
  logic [STEP_W-1:7]  phase_x_sum;
  logic [STEP_W-1:7]  phase_y_sum;
  logic [PHASE_W-1:0] phase_x_2;
  logic [PHASE_W-1:0] phase_y_2;
  logic [2:0]         face_2;

  assign phase_x_sum = phase_x_low_1 + phase_x_high_1 + {start_x, 1'b1};
  assign phase_y_sum = phase_y_low_1 + phase_y_high_1 + {start_y, 1'b1};

  always_ff @(posedge stage_clk[2]) begin
    phase_x_2 <= phase_x_sum[STEP_W-1:8];
    phase_y_2 <= phase_y_sum[STEP_W-1:8];
    face_2 <= face_1;
  end

  // STAGE 3: FOLD
  logic [3:0][1:0]         quadrant;
  logic [3:0][PHASE_W-1:0] slot_phase;
  logic [1:0][PHASE_W-1:0] tangent_size;
  logic [1:0][20:0]        tangent_clamped;
  logic [3:0][21:0]        folded;
  logic [3:0][7:0]         fold_index;
  logic [3:0][13:0]        fold_fraction;
  logic [3:0]              fold_negative;

  assign slot_phase[SIN_LAMBDA] = phase_x_2;
  assign slot_phase[COS_LAMBDA] = phase_x_2;
  assign slot_phase[SIN_PHI] = phase_y_2;
  assign slot_phase[COS_PHI] = phase_y_2;

  assign quadrant[SIN_LAMBDA] = phase_x_2[23:22];
  assign quadrant[COS_LAMBDA] = phase_x_2[23:22] + 2'd1;
  assign quadrant[SIN_PHI] = phase_y_2[23:22];
  assign quadrant[COS_PHI] = phase_y_2[23:22] + 2'd1;

  assign tangent_size[0] = phase_x_2[23] ? -phase_x_2 : phase_x_2;
  assign tangent_size[1] = phase_y_2[23] ? -phase_y_2 : phase_y_2;

  for (genvar axis = 0; axis < 2; axis++) begin : gen_tangent_clamp
    assign tangent_clamped[axis] = (tangent_size[axis][23:21] != 3'd0) ? 21'h1FFFFF : tangent_size[axis][20:0];
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      folded[slot] = quadrant[slot][0] ? ~slot_phase[slot][21:0] : slot_phase[slot][21:0];
      fold_index[slot] = folded[slot][21:14];
      fold_fraction[slot] = folded[slot][13:0];
      fold_negative[slot] = quadrant[slot][1];
    end

    // tangent fraction doubled to share the 14-bit interpolation
    if (out_eac) begin
      fold_index[SIN_LAMBDA] = tangent_clamped[0][20:13];
      fold_fraction[SIN_LAMBDA] = {tangent_clamped[0][12:0], 1'b0};
      fold_negative[SIN_LAMBDA] = phase_x_2[23];
      fold_index[SIN_PHI] = tangent_clamped[1][20:13];
      fold_fraction[SIN_PHI] = {tangent_clamped[1][12:0], 1'b0};
      fold_negative[SIN_PHI] = phase_y_2[23];
    end
  end

  logic [3:0][7:0]  index_3;
  logic [3:0][13:0] fraction_3;
  logic [3:0]       negative_3;
  logic [2:0]       face_3;

  always_ff @(posedge stage_clk[3]) begin
    index_3 <= fold_index;
    fraction_3 <= fold_fraction;
    negative_3 <= fold_negative;
    face_3 <= face_2;
  end

  // STAGE 4: TABLE
  sin_entry_t [3:0] entry;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      entry[slot] = sin_entry(index_3[slot]);
    end
    if (out_eac) begin
      entry[SIN_LAMBDA] = sin_entry_t'(tan_entry(index_3[SIN_LAMBDA]));
      entry[SIN_PHI] = sin_entry_t'(tan_entry(index_3[SIN_PHI]));
    end
  end

  logic [3:0][15:0] base_4;
  logic [3:0][8:0]  step_4;
  logic [3:0][13:0] fraction_4;
  logic [3:0]       negative_4;
  logic [2:0]       face_4;

  always_ff @(posedge stage_clk[4]) begin
    for (int slot = 0; slot < 4; slot++) begin
      base_4[slot] <= entry[slot].base;
      step_4[slot] <= entry[slot].step;
    end
    fraction_4 <= fraction_3;
    negative_4 <= negative_3;
    face_4 <= face_3;
  end

  // STAGE 5: INTERPOLATION PRODUCT
  logic [3:0][22:0] product_5;
  logic [3:0][15:0] base_5;
  logic [3:0]       negative_5;
  logic [2:0]       face_5;

  always_ff @(posedge stage_clk[5]) begin
    for (int slot = 0; slot < 4; slot++) begin
      product_5[slot] <= step_4[slot] * fraction_4[slot];
    end
    base_5 <= base_4;
    negative_5 <= negative_4;
    face_5 <= face_4;
  end

  // STAGE 6: INTERPOLATION SUM AND SIGN
  logic [3:0][30:0]              interpolated;
  logic [3:0][16:0]              magnitude;
  logic [3:0][UNIT_W-1:0]        value;
  logic signed [3:0][UNIT_W-1:0] value_6;
  logic [2:0]                    face_6;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      interpolated[slot] = {base_5[slot], 14'd0} + 31'(product_5[slot]) + 31'd8192;
      magnitude[slot] = interpolated[slot][30:14];
      value[slot] = negative_5[slot] ? -UNIT_W'(magnitude[slot]) : UNIT_W'(magnitude[slot]);
    end
    if (out_eac) begin
      value[COS_PHI] = '0;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    value_6 <= value;
    face_6 <= face_5;
  end

  assign cos_lat = value_6[COS_PHI];

  // STAGE 7: DIRECTION PRODUCTS
  logic signed [UNIT_W-1:0] cos_phi;
  logic signed [UNIT_W-1:0] sin_lambda;
  logic signed [UNIT_W-1:0] cos_lambda;
  logic signed [26:0]       across_low_7;  // cos(phi) sin(lambda), weight 1
  logic signed [26:0]       across_high_7; // weight 2^9
  logic signed [26:0]       depth_low_7;   // cos(phi) cos(lambda), weight 1
  logic signed [26:0]       depth_high_7;  // weight 2^9
  logic signed [UNIT_W-1:0] tangent_a_7;
  logic signed [UNIT_W-1:0] up_7;          // sin(phi) or tan(p_y)
  logic [2:0]               face_7;

  assign cos_phi = value_6[COS_PHI];
  assign sin_lambda = value_6[SIN_LAMBDA];
  assign cos_lambda = value_6[COS_LAMBDA];

  always_ff @(posedge stage_clk[7]) begin
    across_low_7 <= cos_phi * $signed({1'b0, sin_lambda[8:0]});
    across_high_7 <= cos_phi * $signed(sin_lambda[17:9]);
    depth_low_7 <= cos_phi * $signed({1'b0, cos_lambda[8:0]});
    depth_high_7 <= cos_phi * $signed(cos_lambda[17:9]);
    tangent_a_7 <= value_6[SIN_LAMBDA];
    up_7 <= value_6[SIN_PHI];
    face_7 <= face_6;
  end

  // STAGE 8: DIRECTION AND BOOTH DIGITS
  logic signed [33:0]       across_sum;
  logic signed [33:0]       depth_sum;
  logic signed [UNIT_W-1:0] tangent_a_negated;
  logic signed [UNIT_W-1:0] tangent_b_negated;
  logic signed [UNIT_W-1:0] face_x;
  logic signed [UNIT_W-1:0] face_y;
  logic signed [UNIT_W-1:0] face_z;

  assign across_sum = 34'(across_low_7) + (34'(across_high_7) <<< 9) + 34'sd32768;
  assign depth_sum = 34'(depth_low_7) + (34'(depth_high_7) <<< 9) + 34'sd32768;

  assign tangent_a_negated = -tangent_a_7;
  assign tangent_b_negated = -up_7;

  // EAC face axes
  always_comb begin
    case (face_7)
      3'd0: begin
        face_x = ONE;
        face_y = tangent_b_negated;
        face_z = tangent_a_negated;
      end
      3'd1: begin
        face_x = -ONE;
        face_y = tangent_b_negated;
        face_z = tangent_a_7;
      end
      3'd2: begin
        face_x = tangent_a_7;
        face_y = ONE;
        face_z = up_7;
      end
      3'd3: begin
        face_x = tangent_a_7;
        face_y = -ONE;
        face_z = tangent_b_negated;
      end
      3'd4: begin
        face_x = tangent_a_7;
        face_y = tangent_b_negated;
        face_z = ONE;
      end
      default: begin
        face_x = tangent_a_negated;
        face_y = tangent_b_negated;
        face_z = -ONE;
      end
    endcase
  end

  // Booth digits of d_c, digit k from bits 2k+1, 2k and 2k-1
  logic signed [2:0][UNIT_W-1:0] direction;
  logic [2:0][8:0][2:0]          digit_bits;
  logic [2:0][8:0]               digit_one;
  logic [2:0][8:0]               digit_two;
  logic [2:0][8:0]               digit_negative;

  assign direction[0] = out_eac ? face_x : across_sum[33:16];
  assign direction[1] = out_eac ? face_y : up_7;
  assign direction[2] = out_eac ? face_z : depth_sum[33:16];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      digit_bits[c][0] = {direction[c][1:0], 1'b0};
      for (int k = 1; k < 9; k++) begin
        digit_bits[c][k] = direction[c][2 * k - 1 +: 3];
      end
      for (int k = 0; k < 9; k++) begin
        digit_one[c][k] = digit_bits[c][k][1] ^ digit_bits[c][k][0];
        digit_two[c][k] = (digit_bits[c][k] == 3'b100) | (digit_bits[c][k] == 3'b011);
        digit_negative[c][k] = digit_bits[c][k][2];
      end
    end
  end

  logic [2:0][8:0] one_8;       // digit is +-1
  logic [2:0][8:0] two_8;       // digit is +-2
  logic [2:0][8:0] negative_8;  // digit is negative, or a negative zero

  always_ff @(posedge stage_clk[8]) begin
    one_8 <= digit_one;
    two_8 <= digit_two;
    negative_8 <= digit_negative;
  end

  // STAGE 9: ORIENTATION PARTIAL PRODUCTS
  // rot comes straight from the lane register of the top level. That register loads only
  // at a frame start, when no slot of the old or the new frame is in stages 1 to 8.
  // Row 3k+c of e_r is digit k of d_c times R_rc at weight 4^k, 19 bits with the sign bit
  // inverted, and a negative digit adds one at the row's lowest bit. That one sits in the
  // free column below row k+1, but the three of digit 8 are summed into the last row. The
  // last row also holds 2^18, which makes up for the 27 inverted sign bits modulo 2^36,
  // and the rounding constant 2^15.
  localparam int          ROWS = 28;
  localparam logic [35:0] ROW_CONSTANT = 36'h000048000;

  logic [2:0][ROWS-1:0][35:0] rows;
  logic [1:0]                 top_negatives;

  always_comb begin
    top_negatives = 2'(negative_8[0][8]) + 2'(negative_8[1][8]) + 2'(negative_8[2][8]);
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 9; k++) begin
        for (int c = 0; c < 3; c++) begin
          logic [18:0] multiple;
          logic [18:0] selected;

          multiple = one_8[c][k] ? 19'($signed(rot[3 * r + c])) :
                     two_8[c][k] ? {rot[3 * r + c], 1'b0} : 19'd0;
          selected = multiple ^ {19{negative_8[c][k]}};
          rows[r][3 * k + c] = 36'({~selected[18], selected[17:0]}) << (2 * k);
          if (k > 0) begin
            rows[r][3 * k + c][2 * k - 2] = negative_8[c][k - 1];
          end
        end
      end
      rows[r][ROWS - 1] = ROW_CONSTANT | (36'(top_negatives) << 16);
    end
  end

  // Four levels of carry-save adders take the 28 rows to six, and each is registered in
  // the columns that it occupies. Columns 2:0 then hold one bit each and never carry into
  // bit 16, so they are dropped.
  localparam int PARTIAL_LOW[6]  = '{3, 3, 5, 8, 13, 15};
  localparam int PARTIAL_HIGH[6] = '{26, 24, 32, 31, 35, 35};

  logic [2:0][5:0][35:0] partial_9;

  for (genvar r = 0; r < 3; r++) begin : gen_reduce_9
    logic [27:0][35:0] heap_0;
    logic [18:0][35:0] heap_1;
    logic [12:0][35:0] heap_2;
    logic [8:0][35:0]  heap_3;
    logic [5:0][35:0]  heap_4;

    assign heap_0 = rows[r];

    // level 1, digits of equal weight together
    for (genvar a = 0; a < 9; a++) begin : gen_level_1
      carry_save_adder #(.WIDTH(36)) u_add (
        .a    (heap_0[3 * a]),
        .b    (heap_0[3 * a + 1]),
        .c    (heap_0[3 * a + 2]),
        .sum  (heap_1[2 * a]),
        .carry(heap_1[2 * a + 1])
      );
    end
    assign heap_1[18] = heap_0[27];

    // level 2
    for (genvar a = 0; a < 6; a++) begin : gen_level_2
      carry_save_adder #(.WIDTH(36)) u_add (
        .a    (heap_1[3 * a]),
        .b    (heap_1[3 * a + 1]),
        .c    (heap_1[3 * a + 2]),
        .sum  (heap_2[2 * a]),
        .carry(heap_2[2 * a + 1])
      );
    end
    assign heap_2[12] = heap_1[18];

    // level 3
    for (genvar a = 0; a < 4; a++) begin : gen_level_3
      carry_save_adder #(.WIDTH(36)) u_add (
        .a    (heap_2[3 * a]),
        .b    (heap_2[3 * a + 1]),
        .c    (heap_2[3 * a + 2]),
        .sum  (heap_3[2 * a]),
        .carry(heap_3[2 * a + 1])
      );
    end
    assign heap_3[8] = heap_2[12];

    // level 4, the constant row joins
    for (genvar a = 0; a < 3; a++) begin : gen_level_4
      carry_save_adder #(.WIDTH(36)) u_add (
        .a    (heap_3[3 * a]),
        .b    (heap_3[3 * a + 1]),
        .c    (heap_3[3 * a + 2]),
        .sum  (heap_4[2 * a]),
        .carry(heap_4[2 * a + 1])
      );
    end

    for (genvar v = 0; v < 6; v++) begin : gen_partial
      logic [PARTIAL_HIGH[v]:PARTIAL_LOW[v]] bits_9;

      always_ff @(posedge stage_clk[9]) begin
        bits_9 <= heap_4[v][PARTIAL_HIGH[v]:PARTIAL_LOW[v]];
      end

      assign partial_9[r][v] = 36'(bits_9) << PARTIAL_LOW[v];
    end
  end

  // STAGE 10: ORIENTATION SUM
  logic [2:0][19:0] e_10;

  for (genvar r = 0; r < 3; r++) begin : gen_reduce_10
    logic [3:0][35:0] heap_5;
    logic [2:0][35:0] heap_6;
    logic [1:0][35:0] heap_7;
    logic [35:0]      rotated;

    // levels 5 to 7
    for (genvar a = 0; a < 2; a++) begin : gen_level_5
      carry_save_adder #(.WIDTH(36)) u_add (
        .a    (partial_9[r][3 * a]),
        .b    (partial_9[r][3 * a + 1]),
        .c    (partial_9[r][3 * a + 2]),
        .sum  (heap_5[2 * a]),
        .carry(heap_5[2 * a + 1])
      );
    end

    carry_save_adder #(.WIDTH(36)) u_level_6 (
      .a    (heap_5[0]),
      .b    (heap_5[1]),
      .c    (heap_5[2]),
      .sum  (heap_6[0]),
      .carry(heap_6[1])
    );
    assign heap_6[2] = heap_5[3];

    carry_save_adder #(.WIDTH(36)) u_level_7 (
      .a    (heap_6[0]),
      .b    (heap_6[1]),
      .c    (heap_6[2]),
      .sum  (heap_7[0]),
      .carry(heap_7[1])
    );

    assign rotated = heap_7[0] + heap_7[1];

    always_ff @(posedge stage_clk[10]) begin
      e_10[r] <= rotated[35:16];
    end
  end

  // STAGE 11: ORIENTATION RESULT
  logic signed [2:0][DIR_W-1:0] e_11;

  always_ff @(posedge stage_clk[11]) begin
    e_11 <= e_10;
  end

  assign dir_x = e_11[0];
  assign dir_y = e_11[1];
  assign dir_z = e_11[2];

endmodule
