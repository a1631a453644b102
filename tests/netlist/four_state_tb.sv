// Reset of the gate-level netlist from an unknown state, with idle inputs.
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 0.6666ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime PCLK_PHASE = 3.7ns;    // unrelated to clk
  localparam realtime RESET_TIME = 100.2ns;  // 150 clk and 10 pclk cycles, between edges
  localparam int IDLE_PCLK_CYCLES = 48;
  localparam int CLK_PER_PCLK = 15;

  // CONTROL OUTPUTS
  // The checked set: every valid, ready and last of both AXI ports, the interrupt and the
  // APB handshake. Unknown bits of addresses and data are counted at the end, not judged.
  localparam int CONTROL_COUNT = 9;
  localparam string CONTROL_NAMES [CONTROL_COUNT] = '{
    "axr_arvalid", "axr_rready", "axw_awvalid", "axw_wvalid", "axw_wlast", "axw_bready",
    "irq", "apb_pready", "apb_pslverr"};

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [3:0]   axr_arid;
  logic [39:0]  axr_araddr;
  logic [7:0]   axr_arlen;
  logic [2:0]   axr_arsize;
  logic [1:0]   axr_arburst;
  logic [3:0]   axr_arcache;
  logic [2:0]   axr_arprot;
  logic         axr_arvalid;
  logic         axr_rready;
  logic [3:0]   axw_awid;
  logic [39:0]  axw_awaddr;
  logic [7:0]   axw_awlen;
  logic [2:0]   axw_awsize;
  logic [1:0]   axw_awburst;
  logic [3:0]   axw_awcache;
  logic [2:0]   axw_awprot;
  logic         axw_awvalid;
  logic [255:0] axw_wdata;
  logic [31:0]  axw_wstrb;
  logic         axw_wlast;
  logic         axw_wvalid;
  logic         axw_bready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  // DESIGN UNDER TEST
  // Every input but the clocks and resets is idle: no AXI traffic, no APB access, no scan.
  reproject dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axr_arid    (axr_arid),
    .axr_araddr  (axr_araddr),
    .axr_arlen   (axr_arlen),
    .axr_arsize  (axr_arsize),
    .axr_arburst (axr_arburst),
    .axr_arcache (axr_arcache),
    .axr_arprot  (axr_arprot),
    .axr_arvalid (axr_arvalid),
    .axr_arready (1'b0),
    .axr_rid     (4'd0),
    .axr_rdata   (256'd0),
    .axr_rresp   (2'd0),
    .axr_rlast   (1'b0),
    .axr_rvalid  (1'b0),
    .axr_rready  (axr_rready),
    .axw_awid    (axw_awid),
    .axw_awaddr  (axw_awaddr),
    .axw_awlen   (axw_awlen),
    .axw_awsize  (axw_awsize),
    .axw_awburst (axw_awburst),
    .axw_awcache (axw_awcache),
    .axw_awprot  (axw_awprot),
    .axw_awvalid (axw_awvalid),
    .axw_awready (1'b0),
    .axw_wdata   (axw_wdata),
    .axw_wstrb   (axw_wstrb),
    .axw_wlast   (axw_wlast),
    .axw_wvalid  (axw_wvalid),
    .axw_wready  (1'b0),
    .axw_bid     (4'd0),
    .axw_bresp   (2'd0),
    .axw_bvalid  (1'b0),
    .axw_bready  (axw_bready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // CHECK
  wire [447:0] data_outputs = {axr_arid, axr_araddr, axr_arlen, axr_arsize, axr_arburst, axr_arcache,
                               axr_arprot, axw_awid, axw_awaddr, axw_awlen, axw_awsize, axw_awburst,
                               axw_awcache, axw_awprot, axw_wdata, axw_wstrb, apb_prdata};

  function automatic logic [CONTROL_COUNT-1:0] control_outputs();
    return {axr_arvalid, axr_rready, axw_awvalid, axw_wvalid, axw_wlast, axw_bready,
            irq, apb_pready, apb_pslverr};
  endfunction

  int samples;
  int unknown_samples;
  int first_reports;
  logic [CONTROL_COUNT-1:0] ever_unknown;

  // Outputs are sampled a quarter clk period after every clk edge from the release on.
  task automatic sample();
    logic [CONTROL_COUNT-1:0] value = control_outputs();
    samples++;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if ($isunknown(value[CONTROL_COUNT-1-index])) begin
        ever_unknown[CONTROL_COUNT-1-index] = 1'b1;
        unknown_samples++;
        if (first_reports < 10) begin
          first_reports++;
          $display("ERROR %0.3f ns: %s is %b after reset", $realtime, CONTROL_NAMES[index],
                   value[CONTROL_COUNT-1-index]);
        end
      end
    end
  endtask

  initial begin
    ever_unknown = '0;
    #(RESET_TIME);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    repeat (IDLE_PCLK_CYCLES * CLK_PER_PCLK) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      sample();
    end

    $display("control outputs sampled %0d times over %0d pclk cycles", samples, IDLE_PCLK_CYCLES);
    $display("data outputs unknown at the end: %0d of %0d bits",
             $countbits(data_outputs, 1'bx, 1'bz), $bits(data_outputs));
    if (unknown_samples == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if (ever_unknown[CONTROL_COUNT-1-index]) $display("unknown after reset: %s", CONTROL_NAMES[index]);
      end
      $error("FOUR STATE FAIL: %0d unknown samples of control outputs", unknown_samples);
    end
    $finish;
  end

endmodule
