// Level select of a pixel pair from lane 0's latitude cosine and the footprint factors.
module footprint
  import reproject_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     stall,

  // FRAME CONFIGURATION
  input  logic                     out_eac,
  input  logic [23:0]              fp_lon,
  input  logic [23:0]              fp_lat,

  // LANE 0 AT STAGE 6
  input  logic signed [UNIT_W-1:0] cos_lat,

  // LEVEL AT STAGE 23, 1 FOR HALF RESOLUTION
  output logic [LANES-1:0]         level
);

  // CLOCK GATES
  logic advance;
  logic product_clk;
  logic delay_clk;

  assign advance = ~stall | rst;

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (delay_clk)
  );

  // STAGE 7: HORIZONTAL FOOTPRINT PRODUCTS
  logic signed [29:0] wide_low_7;   // cos(phi) FP_LON[11:0]
  logic signed [29:0] wide_high_7;  // cos(phi) FP_LON[23:12], weight 2^12

  always_ff @(posedge product_clk) begin
    wide_low_7 <= cos_lat * $signed({1'b0, fp_lon[11:0]});
    wide_high_7 <= cos_lat * $signed({1'b0, fp_lon[23:12]});
  end

  // STAGE 8: THRESHOLD
  logic signed [41:0] wide;
  logic               wide_half;
  logic               tall_half;

  assign wide = 42'(wide_low_7) + (42'(wide_high_7) <<< 12);
  assign wide_half = !wide[41] && (wide[40:33] != '0);
  assign tall_half = fp_lat[23:17] != '0;

  // STAGES 8 TO 22: LEVEL DELAY
  logic [22:8] level_delay;

  always_ff @(posedge delay_clk) begin
    level_delay[8] <= tall_half || (!out_eac && wide_half);
    level_delay[22:9] <= level_delay[21:8];
  end

  // STAGE 23: ONE COPY PER LANE
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic lane_clk;
    logic level_23;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (advance),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      level_23 <= level_delay[22];
    end

    assign level[lane] = level_23;
  end

endmodule
