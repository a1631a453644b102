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
  input  logic [PHASE_W-1:0]       step_x,
  input  logic [PHASE_W-1:0]       start_x,
  input  logic [PHASE_W-1:0]       step_y,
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
  logic        copy_clk;

  assign advance = ~stall | rst;

  for (genvar stage = 1; stage <= 11; stage++) begin : gen_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (advance),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // The orientation copy loads every cycle, because the coefficients only change between frames.
  clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  // STAGE 1: PHASE PRODUCTS
  logic [PHASE_W-1:0] phase_x_low_1;
  logic [PHASE_W-8:0] phase_x_high_1;  // weight 2^7
  logic [PHASE_W-1:0] phase_y_low_1;
  logic [PHASE_W-8:0] phase_y_high_1;  // weight 2^7
  logic [2:0]         face_1;

  always_ff @(posedge stage_clk[1]) begin
    phase_x_low_1 <= in_cx[6:0] * step_x;
    phase_x_high_1 <= in_cx[12:7] * step_x[PHASE_W-8:0];
    phase_y_low_1 <= in_cy[6:0] * step_y;
    phase_y_high_1 <= in_cy[12:7] * step_y[PHASE_W-8:0];
    face_1 <= in_face;
  end

  // STAGE 2: PHASE SUM
  logic [PHASE_W-1:0] phase_x_2;
  logic [PHASE_W-1:0] phase_y_2;
  logic [2:0]         face_2;

  always_ff @(posedge stage_clk[2]) begin
    phase_x_2 <= phase_x_low_1 + {phase_x_high_1, 7'd0} + start_x;
    phase_y_2 <= phase_y_low_1 + {phase_y_high_1, 7'd0} + start_y;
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

  // STAGE 8: DIRECTION
  logic signed [33:0]       across_sum;
  logic signed [33:0]       depth_sum;
  logic signed [UNIT_W-1:0] tangent_a_negated;
  logic signed [UNIT_W-1:0] tangent_b_negated;
  logic signed [UNIT_W-1:0] face_x;
  logic signed [UNIT_W-1:0] face_y;
  logic signed [UNIT_W-1:0] face_z;
  logic signed [UNIT_W-1:0] d_x_8;
  logic signed [UNIT_W-1:0] d_y_8;
  logic signed [UNIT_W-1:0] d_z_8;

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

  always_ff @(posedge stage_clk[8]) begin
    d_x_8 <= out_eac ? face_x : across_sum[33:16];
    d_y_8 <= out_eac ? face_y : up_7;
    d_z_8 <= out_eac ? face_z : depth_sum[33:16];
  end

  // ORIENTATION COPY
  logic signed [8:0][ROT_W-1:0] rot_copy;

  always_ff @(posedge copy_clk) begin
    rot_copy <= rot;
  end

  // STAGE 9: ORIENTATION PRODUCTS
  // d is cut into three 6-bit digits and every coefficient-digit product gets a register of
  // its own. The sum of three products and its carry chain did not fit in one cycle at the
  // slow corner, so the reduction moves to stage 10 and the carry chain to stage 11.
  logic signed [2:0][UNIT_W-1:0]      d_8;
  logic signed [2:0][2:0][24:0]       part_low_9;     // R_rc d_c[5:0]
  logic signed [2:0][2:0][24:0]       part_middle_9;  // R_rc d_c[11:6], weight 2^6
  logic signed [2:0][2:0][24:0]       part_high_9;    // R_rc d_c[17:12], weight 2^12

  assign d_8[0] = d_x_8;
  assign d_8[1] = d_y_8;
  assign d_8[2] = d_z_8;

  always_ff @(posedge stage_clk[9]) begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        part_low_9[r][c] <= $signed(rot_copy[3 * r + c]) * $signed({1'b0, d_8[c][5:0]});
        part_middle_9[r][c] <= $signed(rot_copy[3 * r + c]) * $signed({1'b0, d_8[c][11:6]});
        part_high_9[r][c] <= $signed(rot_copy[3 * r + c]) * $signed(d_8[c][17:12]);
      end
    end
  end

  // STAGE 10: ORIENTATION REDUCTION
  // Nine shifted products and the rounding constant are reduced to a sum and a carry.
  logic [2:0][9:0][35:0] term;
  logic [2:0][35:0]      sum_10;
  logic [2:0][35:0]      carry_10;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        term[r][3 * c] = 36'($signed(part_low_9[r][c]));
        term[r][3 * c + 1] = 36'($signed(part_middle_9[r][c])) << 6;
        term[r][3 * c + 2] = 36'($signed(part_high_9[r][c])) << 12;
      end
      term[r][9] = 36'd32768;
    end
  end

  for (genvar r = 0; r < 3; r++) begin : gen_reduce
    logic [7:0][35:0] level_sum;
    logic [7:0][35:0] level_carry;

    // level 1, nine products
    for (genvar k = 0; k < 3; k++) begin : gen_level_1
      carry_save_adder #(.WIDTH(36)) u_add (
        .a    (term[r][3 * k]),
        .b    (term[r][3 * k + 1]),
        .c    (term[r][3 * k + 2]),
        .sum  (level_sum[k]),
        .carry(level_carry[k])
      );
    end

    // levels 2 to 5
    carry_save_adder #(.WIDTH(36)) u_level_2a (
      .a    (level_sum[0]),
      .b    (level_carry[0]),
      .c    (level_sum[1]),
      .sum  (level_sum[3]),
      .carry(level_carry[3])
    );

    carry_save_adder #(.WIDTH(36)) u_level_2b (
      .a    (level_carry[1]),
      .b    (level_sum[2]),
      .c    (level_carry[2]),
      .sum  (level_sum[4]),
      .carry(level_carry[4])
    );

    carry_save_adder #(.WIDTH(36)) u_level_3 (
      .a    (level_sum[3]),
      .b    (level_carry[3]),
      .c    (level_sum[4]),
      .sum  (level_sum[5]),
      .carry(level_carry[5])
    );

    carry_save_adder #(.WIDTH(36)) u_level_4 (
      .a    (level_carry[4]),
      .b    (term[r][9]),
      .c    (level_sum[5]),
      .sum  (level_sum[6]),
      .carry(level_carry[6])
    );

    carry_save_adder #(.WIDTH(36)) u_level_5 (
      .a    (level_carry[5]),
      .b    (level_sum[6]),
      .c    (level_carry[6]),
      .sum  (level_sum[7]),
      .carry(level_carry[7])
    );

    always_ff @(posedge stage_clk[10]) begin
      sum_10[r] <= level_sum[7];
      carry_10[r] <= level_carry[7];
    end
  end

  // STAGE 11: ORIENTATION SUM
  logic [2:0][35:0]             rotated;
  logic signed [2:0][DIR_W-1:0] e_11;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      rotated[r] = sum_10[r] + carry_10[r];
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    for (int r = 0; r < 3; r++) begin
      e_11[r] <= rotated[r][35:16];
    end
  end

  assign dir_x = e_11[0];
  assign dir_y = e_11[1];
  assign dir_z = e_11[2];

endmodule
