// Frame counters for cycles, pixels, stalls, misses and fetches.
module perf_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic             frame_done,
  input  logic             running,
  input  logic [1:0]       ev_pixels,
  input  logic             ev_stall_miss,
  input  logic             ev_stall_conflict,
  input  logic             ev_stall_output,
  input  logic             ev_demand_miss,
  input  logic             ev_fetch,
  output logic [7:0][31:0] counters   // CYCLES, PIXELS, STALL_MISS, STALL_CONFLICT, STALL_OUTPUT, DEMAND_MISSES, FETCHES, FRAMES
);

  logic [6:0][31:0] step;
  logic [7:0]       counter_enable;

  // EVENTS OF THE RUNNING FRAME
  assign step[0] = 32'd1;
  assign step[1] = {30'd0, ev_pixels};
  assign step[2] = {31'd0, ev_stall_miss};
  assign step[3] = {31'd0, ev_stall_conflict};
  assign step[4] = {31'd0, ev_stall_output};
  assign step[5] = {31'd0, ev_demand_miss};
  assign step[6] = {31'd0, ev_fetch};

  // A frame start clears the frame counters and counts its own cycle's events.
  for (genvar index = 0; index < 7; index++) begin : gen_frame_counter
    logic        counter_clk;
    logic [31:0] value_q;

    assign counter_enable[index] = rst | frame_start | (running & (step[index] != 32'd0));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value_q <= '0;
      end else if (frame_start) begin
        value_q <= step[index];
      end else begin
        value_q <= value_q + step[index];
      end
    end

    assign counters[index] = value_q;
  end

  // FRAMES SINCE THE CORE RESET
  logic        frames_clk;
  logic [31:0] frames_q;

  assign counter_enable[7] = rst | (running & frame_done);

  clock_gate u_frames_gate (
    .clk         (clk),
    .enable      (counter_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (frames_clk)
  );

  always_ff @(posedge frames_clk) begin
    if (rst) begin
      frames_q <= '0;
    end else begin
      frames_q <= frames_q + 32'd1;
    end
  end

  assign counters[7] = frames_q;

endmodule
