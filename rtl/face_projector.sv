// Face projector of one lane, from the rotated direction to the input face position.
module face_projector
  import reproject_pkg::*;
  import angle_tables_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    stall,

  // FRAME CONFIGURATION
  input  logic [12:0]             in_face_size,

  // DIRECTION FROM STAGE 11
  input  logic signed [DIR_W-1:0] dir_x,
  input  logic signed [DIR_W-1:0] dir_y,
  input  logic signed [DIR_W-1:0] dir_z,

  // RESULTS AT STAGE 23
  output logic [2:0]              face,
  output logic signed [POS_W-1:0] x_q,
  output logic signed [POS_W-1:0] y_q
);

  // CLOCK GATES
  logic         advance;
  logic [23:12] stage_clk;

  assign advance = ~stall | rst;

  for (genvar stage = 12; stage <= 23; stage++) begin : gen_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (advance),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // STAGE 12: MAGNITUDE COMPARE
  logic [2:0][DIR_W-1:0] direction;
  logic [2:0][DIR_W-1:0] negated;
  logic [2:0][DIR_W-1:0] size;
  logic                  x_major;
  logic                  y_major;
  logic [2:0][DIR_W-1:0] direction_12;
  logic [2:0][DIR_W-1:0] negated_12;
  logic [1:0]            axis_12;

  assign direction[0] = dir_x;
  assign direction[1] = dir_y;
  assign direction[2] = dir_z;

  for (genvar k = 0; k < 3; k++) begin : gen_size
    assign negated[k] = -direction[k];
    assign size[k] = direction[k][DIR_W-1] ? negated[k] : direction[k];
  end

  assign x_major = (size[0] >= size[1]) && (size[0] >= size[2]);
  assign y_major = size[1] >= size[2];

  always_ff @(posedge stage_clk[12]) begin
    direction_12 <= direction;
    negated_12 <= negated;
    axis_12 <= x_major ? 2'd0 : y_major ? 2'd1 : 2'd2;
  end

  // STAGE 13: FACE, MAJOR AXIS AND LEADING ZEROS
  logic             axis_negative;
  logic [2:0]       face_select;
  logic [DIR_W-1:0] major;
  logic [DIR_W-1:0] across;
  logic [DIR_W-1:0] down;
  logic [4:0]       shift;
  logic [2:0]       face_13;
  logic [DIR_W-1:0] major_13;
  logic [DIR_W-1:0] across_13;
  logic [DIR_W-1:0] down_13;
  logic [4:0]       shift_13;

  assign axis_negative = direction_12[axis_12][DIR_W-1];
  assign face_select = {axis_12, axis_negative};
  assign major = axis_negative ? negated_12[axis_12] : direction_12[axis_12];

  // s and t from the face table
  always_comb begin
    case (face_select)
      3'd0: begin
        across = negated_12[2];
        down = negated_12[1];
      end
      3'd1: begin
        across = direction_12[2];
        down = negated_12[1];
      end
      3'd2: begin
        across = direction_12[0];
        down = direction_12[2];
      end
      3'd3: begin
        across = direction_12[0];
        down = negated_12[2];
      end
      3'd4: begin
        across = direction_12[0];
        down = negated_12[1];
      end
      default: begin
        across = negated_12[0];
        down = negated_12[1];
      end
    endcase
  end

  // shift = 19 - floor(log2(M)), with M of 0 taken as 1
  always_comb begin
    shift = 5'd19;
    for (int b = 1; b < DIR_W; b++) begin
      if (major[b]) begin
        shift = 5'(DIR_W - 1 - b);
      end
    end
  end

  always_ff @(posedge stage_clk[13]) begin
    face_13 <= face_select;
    major_13 <= major;
    across_13 <= across;
    down_13 <= down;
    shift_13 <= shift;
  end

  // STAGE 14: NORMALIZE
  // s and t take the same shift as M, so that the minor scaling ends in a fixed shift of 22.
  logic [DIR_W-1:0]   major_shifted;
  logic [18:0]        mantissa_14;  // m[18:0], m[19] is always set
  logic signed [20:0] across_14;
  logic signed [20:0] down_14;
  logic [2:0]         face_14;

  assign major_shifted = (major_13 == '0) ? DIR_W'(1) << shift_13 : major_13 << shift_13;

  always_ff @(posedge stage_clk[14]) begin
    mantissa_14 <= major_shifted[18:0];
    across_14 <= $signed({across_13[DIR_W-1], across_13}) <<< shift_13;
    down_14 <= $signed({down_13[DIR_W-1], down_13}) <<< shift_13;
    face_14 <= face_13;
  end

  // STAGE 15: RECIPROCAL TABLE
  rcp_entry_t         rcp;
  logic [19:0]        rcp_base_15;
  logic [10:0]        rcp_step_15;
  logic [10:0]        rcp_fraction_15;
  logic signed [20:0] across_15;
  logic signed [20:0] down_15;
  logic [2:0]         face_15;

  assign rcp = rcp_entry(mantissa_14[18:11]);

  always_ff @(posedge stage_clk[15]) begin
    rcp_base_15 <= rcp.base;
    rcp_step_15 <= rcp.step;
    rcp_fraction_15 <= mantissa_14[10:0];
    across_15 <= across_14;
    down_15 <= down_14;
    face_15 <= face_14;
  end

  // STAGE 16: RECIPROCAL INTERPOLATION
  // RCP[i] less the rounded product, written as one sum that rounds the difference up.
  logic [30:0]        rcp_sum;
  logic [19:0]        reciprocal_16;
  logic signed [20:0] across_16;
  logic signed [20:0] down_16;
  logic [2:0]         face_16;

  assign rcp_sum = {rcp_base_15, 11'd0} - rcp_step_15 * rcp_fraction_15 + 31'd1023;

  always_ff @(posedge stage_clk[16]) begin
    reciprocal_16 <= rcp_sum[30:11];
    across_16 <= across_15;
    down_16 <= down_15;
    face_16 <= face_15;
  end

  // STAGE 17: MINOR PRODUCTS
  logic signed [30:0] across_low_17;   // weight 1
  logic signed [30:0] across_high_17;  // weight 2^10
  logic signed [30:0] down_low_17;
  logic signed [30:0] down_high_17;
  logic [2:0]         face_17;

  always_ff @(posedge stage_clk[17]) begin
    across_low_17 <= across_16 * $signed({1'b0, reciprocal_16[9:0]});
    across_high_17 <= across_16 * $signed({1'b0, reciprocal_16[19:10]});
    down_low_17 <= down_16 * $signed({1'b0, reciprocal_16[9:0]});
    down_high_17 <= down_16 * $signed({1'b0, reciprocal_16[19:10]});
    face_17 <= face_16;
  end

  // STAGE 18: MINOR SUM AND CLAMP
  function automatic logic signed [UNIT_W-1:0] clamp_unit(input logic signed [19:0] value);
    if (value > 20'sd65536) begin
      return UNIT_W'(65536);
    end
    if (value < -20'sd65536) begin
      return -UNIT_W'(65536);
    end
    return value[UNIT_W-1:0];
  endfunction

  logic signed [41:0]       across_sum;
  logic signed [41:0]       down_sum;
  logic signed [UNIT_W-1:0] across_clamped;
  logic signed [UNIT_W-1:0] down_clamped;
  logic signed [UNIT_W-1:0] across_18;
  logic signed [UNIT_W-1:0] down_18;
  logic [2:0]               face_18;

  assign across_sum = 42'(across_low_17) + (42'(across_high_17) <<< 10) + 42'sd2097152;
  assign down_sum = 42'(down_low_17) + (42'(down_high_17) <<< 10) + 42'sd2097152;

  assign across_clamped = clamp_unit(across_sum[41:22]);
  assign down_clamped = clamp_unit(down_sum[41:22]);

  always_ff @(posedge stage_clk[18]) begin
    across_18 <= across_clamped;
    down_18 <= down_clamped;
    face_18 <= face_17;
  end

  // STAGE 19: ARCTANGENT MAGNITUDE
  logic [1:0][UNIT_W-1:0] tangent;
  logic [1:0][16:0]       atn_size_19;
  logic [1:0]             atn_negative_19;
  logic [2:0]             face_19;

  assign tangent[0] = across_18;
  assign tangent[1] = down_18;

  always_ff @(posedge stage_clk[19]) begin
    for (int k = 0; k < 2; k++) begin
      atn_size_19[k] <= tangent[k][UNIT_W-1] ? 17'(-tangent[k]) : tangent[k][16:0];
      atn_negative_19[k] <= tangent[k][UNIT_W-1];
    end
    face_19 <= face_18;
  end

  // STAGE 20: ARCTANGENT TABLE
  atn_entry_t [1:0] atn;
  logic [1:0][16:0] atn_base_20;
  logic [1:0][8:0]  atn_step_20;
  logic [1:0][7:0]  atn_fraction_20;
  logic [1:0]       atn_negative_20;
  logic [2:0]       face_20;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      atn[k] = atn_entry(atn_size_19[k][16:8]);
    end
  end

  always_ff @(posedge stage_clk[20]) begin
    for (int k = 0; k < 2; k++) begin
      atn_base_20[k] <= atn[k].base;
      atn_step_20[k] <= atn[k].step;
      atn_fraction_20[k] <= atn_size_19[k][7:0];
    end
    atn_negative_20 <= atn_negative_19;
    face_20 <= face_19;
  end

  // STAGE 21: ARCTANGENT INTERPOLATION AND OFFSET
  logic [1:0][25:0] atn_sum;
  logic [1:0][16:0] angle;
  logic [1:0][17:0] offset_21;  // a + 65536, 0 to 131072
  logic [2:0]       face_21;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      atn_sum[k] = {1'b0, atn_base_20[k], 8'd0} + atn_step_20[k] * atn_fraction_20[k] + 26'd128;
      angle[k] = atn_sum[k][24:8];
    end
  end

  always_ff @(posedge stage_clk[21]) begin
    for (int k = 0; k < 2; k++) begin
      offset_21[k] <= atn_negative_20[k] ? 18'd65536 - 18'(angle[k]) : 18'd65536 + 18'(angle[k]);
    end
    face_21 <= face_20;
  end

  // STAGE 22: PIXEL PRODUCTS
  logic [1:0][24:0] scaled_low_22;   // weight 1
  logic [1:0][23:0] scaled_high_22;  // weight 2^7
  logic [2:0]       face_22;

  always_ff @(posedge stage_clk[22]) begin
    for (int k = 0; k < 2; k++) begin
      scaled_low_22[k] <= offset_21[k] * in_face_size[6:0];
      scaled_high_22[k] <= offset_21[k] * in_face_size[12:7];
    end
    face_22 <= face_21;
  end

  // STAGE 23: PIXEL POSITION
  // The rounding constant and the half-pixel offset of 32 make one constant, 1024 - 32 * 2048.
  logic [1:0][30:0]         scaled;
  logic [1:0][POS_W-1:0]    position_23;
  logic [2:0]               face_23;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      scaled[k] = 31'(scaled_low_22[k]) + {scaled_high_22[k], 7'd0} - 31'd64512;
    end
  end

  always_ff @(posedge stage_clk[23]) begin
    for (int k = 0; k < 2; k++) begin
      position_23[k] <= scaled[k][30:11];
    end
    face_23 <= face_22;
  end

  assign face = face_23;
  assign x_q = position_23[0];
  assign y_q = position_23[1];

endmodule
