// Carry-save form of (base << 6) + weight * difference, modulo 2^(WIDTH+6).
module blend_carry_save #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0]  base,
  input  logic signed [WIDTH:0] difference,
  input  logic [5:0]        weight,
  output logic [WIDTH+5:0]  sum,
  output logic [WIDTH+5:0]  carry
);

  localparam int SUM_W = WIDTH + 6;

  // PARTIAL PRODUCTS
  logic [SUM_W-1:0]       extended;
  logic [6:0][SUM_W-1:0]  row;

  assign extended = SUM_W'(difference);
  assign row[0] = {base, 6'd0};

  for (genvar k = 0; k < 6; k++) begin : gen_row
    assign row[k + 1] = weight[k] ? extended << k : '0;
  end

  // REDUCTION, FOUR LEVELS
  logic [SUM_W-1:0] sum_1;
  logic [SUM_W-1:0] carry_1;
  logic [SUM_W-1:0] sum_2;
  logic [SUM_W-1:0] carry_2;
  logic [SUM_W-1:0] sum_3;
  logic [SUM_W-1:0] carry_3;
  logic [SUM_W-1:0] sum_4;
  logic [SUM_W-1:0] carry_4;

  carry_save_adder #(.WIDTH(SUM_W)) u_level_1a (
    .a    (row[0]),
    .b    (row[1]),
    .c    (row[2]),
    .sum  (sum_1),
    .carry(carry_1)
  );

  carry_save_adder #(.WIDTH(SUM_W)) u_level_1b (
    .a    (row[3]),
    .b    (row[4]),
    .c    (row[5]),
    .sum  (sum_2),
    .carry(carry_2)
  );

  carry_save_adder #(.WIDTH(SUM_W)) u_level_2 (
    .a    (sum_1),
    .b    (carry_1),
    .c    (sum_2),
    .sum  (sum_3),
    .carry(carry_3)
  );

  carry_save_adder #(.WIDTH(SUM_W)) u_level_3 (
    .a    (carry_2),
    .b    (row[6]),
    .c    (sum_3),
    .sum  (sum_4),
    .carry(carry_4)
  );

  carry_save_adder #(.WIDTH(SUM_W)) u_level_4 (
    .a    (carry_3),
    .b    (sum_4),
    .c    (carry_4),
    .sum  (sum),
    .carry(carry)
  );

endmodule
