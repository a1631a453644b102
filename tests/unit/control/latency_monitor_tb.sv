// Latency monitor against latencies drawn by the testbench.
module latency_monitor_tb;
  import reproject_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   errors = 0;
  int   cycle = 0;

  always #1 clk = ~clk;

  logic        frame_start = 1'b0;
  logic        stall = 1'b0;
  logic        crd_valid = 1'b0;
  slot_tag_t   crd_tag = '0;
  logic        marked_out = 1'b0;
  logic        mark_request;
  logic [7:0]  latency_min;
  logic [15:0] latency_max;

  latency_monitor dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .frame_start  (frame_start),
    .stall        (stall),
    .crd_valid    (crd_valid),
    .crd_tag      (crd_tag),
    .marked_out   (marked_out),
    .mark_request (mark_request),
    .latency_min  (latency_min),
    .latency_max  (latency_max)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // WALKER AND PIPELINE MODEL
  // The coordinate register loads a new slot when not stalled, and marks a pixel pair
  // while the monitor asks for one. A marked pair that leaves reaches the output pixel
  // register after a latency that the testbench draws (34 plus any stall cycles).
  logic running = 1'b0;
  int   out_at = -1;
  int   in_flight = 0;
  int   marked_sent = 0;
  int   expected_min = 255;
  int   expected_max = 0;
  int   extra_limit = 6;

  // Inputs change at the falling edge, away from the gated clocks' rising edge.
  always @(negedge clk) begin
    cycle++;
    marked_out <= (cycle == out_at);
    if (cycle == out_at) begin
      in_flight--;
    end
    if (rst | ~running) begin
      crd_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      // The pair in the coordinate register leaves in this cycle unless stalled.
      if (crd_valid & crd_tag.mark & ~crd_tag.probe & ~stall) begin
        int latency;
        latency = 34 + $urandom_range(0, extra_limit);
        if (in_flight != 0) fail("second marked pair while one is in flight");
        out_at = cycle + latency - 1;
        in_flight++;
        marked_sent++;
        if (latency < expected_min) expected_min = latency;
        if (latency > expected_max) expected_max = latency;
      end
      if (~stall | ~crd_valid) begin
        slot_tag_t tag;
        logic      valid;
        valid = $urandom_range(0, 99) < 90;
        tag = '0;
        tag.probe = $urandom_range(0, 99) < 10;
        // Marks on probe slots are ignored by the monitor, since probes never reach
        // the output pixel register.
        tag.mark = valid & (tag.probe ? 1'($urandom_range(0, 1)) : mark_request);
        tag.x = COORD_W'($urandom());
        crd_valid <= valid;
        crd_tag <= tag;
      end
      stall <= $urandom_range(0, 99) < 20;
    end
  end

  // The request drops while a marked pair sits in the coordinate register.
  always @(posedge clk) begin
    if (!rst & crd_valid & crd_tag.mark & ~crd_tag.probe & mark_request) begin
      fail("mark request high with a marked pair in stage 0");
    end
  end

  task automatic run_frame(int cycles, int extra);
    @(negedge clk);
    frame_start <= 1'b1;
    @(negedge clk);
    frame_start <= 1'b0;
    expected_min = 255;
    expected_max = 0;
    extra_limit = extra;
    running = 1'b1;
    repeat (cycles) @(negedge clk);
    running = 1'b0;
    wait (in_flight == 0);
    repeat (3) @(negedge clk);
    if (latency_min !== 8'(expected_min)) fail($sformatf("LAT_MIN %0d, expected %0d", latency_min, expected_min));
    if (latency_max !== 16'(expected_max)) fail($sformatf("LAT_MAX %0d, expected %0d", latency_max, expected_max));
    $display("latency_monitor_tb: frame of %0d cycles, %0d marked pairs so far, LAT_MIN %0d, LAT_MAX %0d",
             cycles, marked_sent, latency_min, latency_max);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);
    run_frame(3000, 6);
    run_frame(3000, 0);
    run_frame(0, 0);
    if (marked_sent < 40) fail($sformatf("only %0d marked pairs", marked_sent));
    if (errors == 0) begin
      $display("latency_monitor_tb: 1 passed, 0 failed");
    end else begin
      $display("latency_monitor_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("latency_monitor_tb failed");
    end
    $finish;
  end

endmodule
