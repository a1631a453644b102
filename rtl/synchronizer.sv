// Flip-flop chain that brings a level from another clock domain.
module synchronizer #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0]             sync_first_q;  // only stage that can go metastable
  logic [STAGES-2:0][WIDTH-1:0] sync_chain_q;

  // No reset, so that after a reset of either domain the chain shows the
  // other side's true state within STAGES cycles.
  always_ff @(posedge clk) begin
    sync_first_q <= data_in;
  end

  always_ff @(posedge clk) begin
    sync_chain_q[0] <= sync_first_q;
  end

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : gen_stage
    always_ff @(posedge clk) begin
      sync_chain_q[stage] <= sync_chain_q[stage-1];
    end
  end

  assign data_out = sync_chain_q[STAGES-2];

endmodule
