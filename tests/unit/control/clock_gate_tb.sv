// Registers behind the clock gate against registers on the plain clock.
module clock_gate_tb;

  logic clk = 1'b0;
  logic [15:0] count_q = '0;
  logic enable_q = 1'b0;
  logic [15:0] plain_q;
  logic [15:0] always_q;
  logic [15:0] gated_q;
  logic [15:0] gated_expect_q;
  logic [15:0] chained_q;
  logic [15:0] chained_expect_q;
  logic always_clk;
  logic gated_clk;
  int errors = 0;
  int cycles = 0;

  always #1 clk = ~clk;

  // SOURCE ON THE PLAIN CLOCK
  always_ff @(posedge clk) begin
    count_q <= count_q + 16'd1;
    enable_q <= count_q[0] ^ count_q[3];
    plain_q <= count_q;
    gated_expect_q <= enable_q ? count_q : gated_expect_q;
    chained_expect_q <= plain_q;
  end

  // GATE WITH ENABLE TIED HIGH
  clock_gate u_always (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (always_clk)
  );

  always_ff @(posedge always_clk) begin
    always_q <= count_q;
    chained_q <= always_q;
  end

  // GATE WITH A REGISTERED ENABLE
  clock_gate u_gated (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gated_q <= count_q;
  end

  // COMPARE BETWEEN EDGES
  always @(negedge clk) begin
    cycles++;
    if (cycles > 2) begin
      if (always_q !== plain_q) begin
        $display("ERROR cycle %0d: gated register %h, plain register %h", cycles, always_q, plain_q);
        errors++;
      end
      if (chained_q !== chained_expect_q) begin
        $display("ERROR cycle %0d: second gated stage %h, expected %h", cycles, chained_q, chained_expect_q);
        errors++;
      end
      if (cycles > 4 && gated_q !== gated_expect_q) begin
        $display("ERROR cycle %0d: enabled register %h, expected %h", cycles, gated_q, gated_expect_q);
        errors++;
      end
    end
    if (cycles == 2000) begin
      if (errors == 0) begin
        $display("clock_gate_tb: 1 passed, 0 failed");
      end else begin
        $display("clock_gate_tb: 0 passed, 1 failed (%0d mismatches)", errors);
        $error("clock_gate_tb failed");
      end
      $finish;
    end
  end

endmodule
