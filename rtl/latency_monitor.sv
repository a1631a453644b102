// Latency of one marked pixel pair at a time, least and greatest over the frame.
module latency_monitor
  import reproject_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        stall,
  input  logic        crd_valid,
  input  slot_tag_t   crd_tag,
  input  logic        marked_out,
  output logic        mark_request,
  output logic [7:0]  latency_min,
  output logic [15:0] latency_max
);

  logic        control_clk;
  logic        figures_clk;
  logic        marked_in_stage0;
  logic        start;
  logic        finish;
  logic        in_flight_q;
  logic [15:0] count_q;
  logic [7:0]  latency_min_q;
  logic [15:0] latency_max_q;

  // MARK
  // The walker marks the next pixel pair that it loads while the request is high.
  // The request drops as soon as the marked pair sits in the coordinate register.
  assign marked_in_stage0 = crd_valid & crd_tag.mark & ~crd_tag.probe;
  assign mark_request     = ~in_flight_q & ~marked_in_stage0;
  assign start            = marked_in_stage0 & ~stall & ~in_flight_q;
  assign finish           = in_flight_q & marked_out;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // COUNT FROM THE CYCLE THAT THE PAIR LEAVES THE COORDINATE REGISTER
  always_ff @(posedge control_clk) begin
    if (rst) begin
      in_flight_q <= 1'b0;
      count_q     <= '0;
    end else begin
      if (start) begin
        in_flight_q <= 1'b1;
        count_q     <= 16'd1;
      end else if (finish) begin
        in_flight_q <= 1'b0;
      end else if (in_flight_q & (count_q != 16'hFFFF)) begin
        count_q <= count_q + 16'd1;
      end
    end
  end

  // FIGURES OF THE FRAME
  clock_gate u_figures_gate (
    .clk         (clk),
    .enable      (rst | frame_start | finish),
    .test_enable (scan_en),
    .gated_clk   (figures_clk)
  );

  always_ff @(posedge figures_clk) begin
    if (rst | frame_start) begin
      latency_min_q <= 8'hFF;
      latency_max_q <= '0;
    end else begin
      if (count_q < 16'(latency_min_q)) begin
        latency_min_q <= count_q[7:0];
      end
      if (count_q > latency_max_q) begin
        latency_max_q <= count_q;
      end
    end
  end

  assign latency_min = latency_min_q;
  assign latency_max = latency_max_q;

endmodule
