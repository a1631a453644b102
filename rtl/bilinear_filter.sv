// Bilinear filter of one lane on 10-bit Y, Cb and Cr, round half up.
module bilinear_filter
  import reproject_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // QUAD FROM STAGE 29
  input  logic               in_valid,
  input  logic [PIXEL_W-1:0] p00,
  input  logic [PIXEL_W-1:0] p10,
  input  logic [PIXEL_W-1:0] p01,
  input  logic [PIXEL_W-1:0] p11,
  input  logic [5:0]         f_x,
  input  logic [5:0]         f_y,

  // PIXEL AT STAGE 33
  output logic               out_valid,
  output logic [PIXEL_W-1:0] pixel
);

  // CLOCK GATES
  logic        valid_clk;
  logic [33:30] stage_clk;
  logic [33:30] stage_load;
  logic [33:30] valid;

  assign stage_load = {valid[32:30], in_valid};

  clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (valid_clk)
  );

  for (genvar stage = 30; stage <= 33; stage++) begin : gen_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[stage]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // VALID BITS
  always_ff @(posedge valid_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= stage_load;
    end
  end

  // STAGE 30: HORIZONTAL PRODUCTS
  // Each row is 64 * left + f_x * (right - left), kept as sum and carry.
  logic [2:0][1:0][15:0] horizontal_sum;
  logic [2:0][1:0][15:0] horizontal_carry;
  logic [2:0][1:0][15:0] horizontal_sum_30;
  logic [2:0][1:0][15:0] horizontal_carry_30;
  logic [5:0]            f_y_30;

  for (genvar k = 0; k < 3; k++) begin : gen_horizontal
    for (genvar h = 0; h < 2; h++) begin : gen_row
      logic [9:0]         left;
      logic [9:0]         right;
      logic signed [10:0] difference;

      assign left = h ? p01[10 * k +: 10] : p00[10 * k +: 10];
      assign right = h ? p11[10 * k +: 10] : p10[10 * k +: 10];
      assign difference = $signed({1'b0, right}) - $signed({1'b0, left});

      blend_carry_save #(.WIDTH(10)) u_blend (
        .base      (left),
        .difference(difference),
        .weight    (f_x),
        .sum       (horizontal_sum[k][h]),
        .carry     (horizontal_carry[k][h])
      );
    end
  end

  always_ff @(posedge stage_clk[30]) begin
    horizontal_sum_30 <= horizontal_sum;
    horizontal_carry_30 <= horizontal_carry;
    f_y_30 <= f_y;
  end

  // STAGE 31: HORIZONTAL SUM
  // The top row gets 32 here, so that 64 * (h_0 + 32) carries the vertical rounding constant.
  logic [2:0][1:0][15:0]  horizontal;
  logic [2:0][15:0]       top_31;
  logic [2:0][16:0]       rise_31;  // h_1 - h_0, signed
  logic [5:0]             f_y_31;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int h = 0; h < 2; h++) begin
        horizontal[k][h] = horizontal_sum_30[k][h] + horizontal_carry_30[k][h];
      end
    end
  end

  always_ff @(posedge stage_clk[31]) begin
    for (int k = 0; k < 3; k++) begin
      top_31[k] <= horizontal[k][0] + 16'd32;
      rise_31[k] <= {1'b0, horizontal[k][1]} - {1'b0, horizontal[k][0]};
    end
    f_y_31 <= f_y_30;
  end

  // STAGE 32: VERTICAL PRODUCTS
  logic [2:0][21:0] vertical_sum;
  logic [2:0][21:0] vertical_carry;
  logic [2:0][21:0] vertical_sum_32;
  logic [2:0][21:0] vertical_carry_32;

  for (genvar k = 0; k < 3; k++) begin : gen_vertical
    blend_carry_save #(.WIDTH(16)) u_blend (
      .base      (top_31[k]),
      .difference($signed(rise_31[k])),
      .weight    (f_y_31),
      .sum       (vertical_sum[k]),
      .carry     (vertical_carry[k])
    );
  end

  always_ff @(posedge stage_clk[32]) begin
    vertical_sum_32 <= vertical_sum;
    vertical_carry_32 <= vertical_carry;
  end

  // STAGE 33: VERTICAL SUM AND ROUNDING
  logic [2:0][21:0] vertical;
  logic [29:0]      pixel_33;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      vertical[k] = vertical_sum_32[k] + vertical_carry_32[k];
    end
  end

  always_ff @(posedge stage_clk[33]) begin
    for (int k = 0; k < 3; k++) begin
      pixel_33[10 * k +: 10] <= vertical[k][21:12];
    end
  end

  assign out_valid = valid[33];
  assign pixel = {2'b00, pixel_33};

endmodule
