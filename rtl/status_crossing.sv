// Status bits and the end-of-frame counter snapshot into the APB domain.
module status_crossing (
  // CORE SIDE
  input  logic             clk,
  input  logic             rst,
  input  logic             core_prst,           // presetn through a reset synchronizer of clk
  input  logic             scan_en,
  input  logic             busy,
  input  logic             pending_committed,
  input  logic [2:0]       irq_status,
  input  logic [2:0]       irq_enable,
  input  logic             frame_done,
  input  logic [7:0][31:0] counters,
  input  logic [7:0]       latency_min,
  input  logic [15:0]      latency_max,

  // APB SIDE
  input  logic             pclk,
  input  logic             prst,
  output logic             apb_busy,
  output logic             apb_pending_committed,
  output logic [2:0]       apb_irq_status,
  output logic [2:0]       apb_irq_enable,
  output logic             snapshot_valid,
  output logic [7:0][31:0] apb_counters,
  output logic [7:0]       apb_latency_min,
  output logic [15:0]      apb_latency_max
);

  logic             core_control_clk;
  logic             core_snapshot_clk;
  logic             apb_control_clk;
  logic             apb_snapshot_clk;
  logic [7:0]       status_q;
  logic [7:0]       status_sync;
  logic             frame_end_q;
  logic             snapshot_request_q;
  logic             snapshot_acknowledge_q;
  logic             request_sync;
  logic             acknowledge_sync;
  logic             apb_reset_q;
  logic             acknowledge_seen;
  logic             capture;
  logic             load;
  logic [7:0][31:0] counters_q;
  logic [7:0]       latency_min_q;
  logic [15:0]      latency_max_q;

  // STATUS BITS
  clock_gate u_core_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (core_control_clk)
  );

  // Registered in the core first, so that no combinational glitch is synchronized.
  always_ff @(posedge core_control_clk) begin
    if (rst) begin
      status_q <= '0;
    end else begin
      status_q <= {irq_enable, irq_status, pending_committed, busy};
    end
  end

  clock_gate u_apb_control_gate (
    .clk         (pclk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (apb_control_clk)
  );

  synchronizer #(.STAGES(2), .WIDTH(8)) u_status_sync (
    .clk      (apb_control_clk),
    .data_in  (status_q),
    .data_out (status_sync)
  );

  assign apb_busy              = status_sync[0];
  assign apb_pending_committed = status_sync[1];
  assign apb_irq_status        = status_sync[4:2];
  assign apb_irq_enable        = status_sync[7:5];

  // SNAPSHOT, CORE SIDE
  // Taken one cycle after frame done, when the counters have taken the frame's last
  // events and before the next frame start clears them. A frame that ends while the
  // previous snapshot is still crossing is not carried.
  synchronizer #(.STAGES(2)) u_acknowledge_sync (
    .clk      (core_control_clk),
    .data_in  (snapshot_acknowledge_q),
    .data_out (acknowledge_sync)
  );

  // The core takes the acknowledge as low while the APB domain is in reset, because
  // snapshot_acknowledge_q keeps its power-up value until the first pclk edge. The
  // reset is registered first since it asserts asynchronously.
  always_ff @(posedge core_control_clk) begin
    apb_reset_q <= core_prst;
  end

  assign acknowledge_seen = acknowledge_sync & ~apb_reset_q;
  assign capture          = frame_end_q & ~snapshot_request_q & ~acknowledge_seen;

  always_ff @(posedge core_control_clk) begin
    if (rst) begin
      frame_end_q        <= 1'b0;
      snapshot_request_q <= 1'b0;
    end else begin
      frame_end_q <= frame_done;
      if (capture) begin
        snapshot_request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        snapshot_request_q <= 1'b0;
      end
    end
  end

  clock_gate u_core_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (core_snapshot_clk)
  );

  always_ff @(posedge core_snapshot_clk) begin
    counters_q    <= counters;
    latency_min_q <= latency_min;
    latency_max_q <= latency_max;
  end

  // SNAPSHOT, APB SIDE
  synchronizer #(.STAGES(2)) u_request_sync (
    .clk      (apb_control_clk),
    .data_in  (snapshot_request_q),
    .data_out (request_sync)
  );

  assign load = request_sync & ~snapshot_acknowledge_q;

  always_ff @(posedge apb_control_clk) begin
    if (prst) begin
      snapshot_acknowledge_q <= 1'b0;
      snapshot_valid         <= 1'b0;
    end else begin
      snapshot_acknowledge_q <= request_sync;
      snapshot_valid         <= snapshot_valid | load;
    end
  end

  clock_gate u_apb_snapshot_gate (
    .clk         (pclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (apb_snapshot_clk)
  );

  always_ff @(posedge apb_snapshot_clk) begin
    apb_counters    <= counters_q;
    apb_latency_min <= latency_min_q;
    apb_latency_max <= latency_max_q;
  end

endmodule
