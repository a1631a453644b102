// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [2:0] release_q;

  // These are the only flip-flops with an asynchronous clear.
  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      release_q <= 3'b000;
    end else begin
      release_q <= {release_q[1:0], 1'b1};
    end
  end

  // TEST BYPASS
  assign reset_n = test_mode ? raw_reset_n : release_q[2];

endmodule
