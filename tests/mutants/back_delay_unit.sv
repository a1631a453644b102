// Core reset synchronizer driving the back delay of the filter, for proofs on one mutant.
module back_delay_unit
  import reproject_pkg::*;
#(
  parameter int TAG_W = $bits(slot_tag_t)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_data,
  output logic             rst,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_data
);
  logic core_reset_clk;
  logic core_reset_n;

  clock_gate u_core_reset_gate (.clk(clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(core_reset_clk));
  reset_synchronizer u_core_reset (.clk(core_reset_clk), .raw_reset_n(rst_n), .test_mode(test_mode), .reset_n(core_reset_n));
  assign rst = ~core_reset_n;

  stage_delay #(.WIDTH(TAG_W), .DEPTH(4), .STALLED(1'b0)) u_back_delay (
    .clk(clk), .rst(rst), .scan_en(scan_en), .stall(1'b0), .in_valid(in_valid), .in_data(in_data),
    .out_valid(out_valid), .out_data(out_data));
endmodule
