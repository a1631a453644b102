module axi_stall_gate (
  input  logic clk,
  input  logic rst_n,

  // read data
  input  logic memory_rvalid,
  output logic memory_rready,
  output logic engine_rvalid,
  input  logic engine_rready,

  // write address
  input  logic engine_awvalid,
  output logic engine_awready,
  output logic slave_awvalid,
  input  logic slave_awready,

  // write data
  input  logic engine_wvalid,
  output logic engine_wready,
  output logic slave_wvalid,
  input  logic slave_wready,

  // write response
  input  logic slave_bvalid,
  output logic slave_bready,
  output logic engine_bvalid,
  input  logic engine_bready
);
  import bench_pkg::*;

  // Closing a channel takes valid away from the receiver and ready from the sender, so the
  // models behind the gate keep their payload and the engine waits. A model must not stall
  // a gated channel on its own, because it would then see valid drop.
  localparam int READ_DATA      = 0;
  localparam int WRITE_ADDRESS  = 1;
  localparam int WRITE_DATA     = 2;
  localparam int WRITE_RESPONSE = 3;

  // PATTERNS
  int unsigned closed_min[4];
  int unsigned closed_max[4];      // 0 keeps the channel open
  int unsigned open_min[4];
  int unsigned open_max[4];
  logic [63:0] random_state;

  logic [3:0]  open_q;
  longint      remaining[4];
  longint      closed_cycles[4];

  initial begin
    random_state = 64'd3;
    open_q = '1;
    clear_patterns();
  end

  function automatic void clear_patterns();
    for (int channel = 0; channel < 4; channel++) begin
      closed_min[channel] = 0;
      closed_max[channel] = 0;
      open_min[channel] = 1;
      open_max[channel] = 1;
      remaining[channel] = 0;
      closed_cycles[channel] = 0;
    end
  endfunction

  // Stretches of closed_min to closed_max cycles alternate with open ones.
  function automatic void set_pattern(int channel, int unsigned closed_low, int unsigned closed_high,
                                      int unsigned open_low, int unsigned open_high);
    closed_min[channel] = (closed_low == 0) ? 1 : closed_low;
    closed_max[channel] = closed_high;
    open_min[channel] = (open_low == 0) ? 1 : open_low;
    open_max[channel] = (open_high < open_min[channel]) ? open_min[channel] : open_high;
    remaining[channel] = 0;
  endfunction

  function automatic longint draw(int unsigned low, int unsigned high);
    return longint'(low) + longint'(random_below(random_state, high - low + 1));
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '1;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (closed_max[channel] == 0) begin
          open_q[channel] <= 1'b1;
        end else if (remaining[channel] > 0) begin
          remaining[channel]--;
        end else if (open_q[channel]) begin
          open_q[channel] <= 1'b0;
          remaining[channel] = draw(closed_min[channel], closed_max[channel]) - 1;
        end else begin
          open_q[channel] <= 1'b1;
          remaining[channel] = draw(open_min[channel], open_max[channel]) - 1;
        end
        if (!open_q[channel])
          closed_cycles[channel]++;
      end
    end
  end

  assign engine_rvalid  = memory_rvalid & open_q[READ_DATA];
  assign memory_rready  = engine_rready & open_q[READ_DATA];
  assign slave_awvalid  = engine_awvalid & open_q[WRITE_ADDRESS];
  assign engine_awready = slave_awready & open_q[WRITE_ADDRESS];
  assign slave_wvalid   = engine_wvalid & open_q[WRITE_DATA];
  assign engine_wready  = slave_wready & open_q[WRITE_DATA];
  assign engine_bvalid  = slave_bvalid & open_q[WRITE_RESPONSE];
  assign slave_bready   = engine_bready & open_q[WRITE_RESPONSE];

endmodule
