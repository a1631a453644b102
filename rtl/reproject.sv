// Cubemap reprojection engine top level.
module reproject #(
  parameter int LANES = 2
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 READ (INPUT CUBEMAP)
  output logic [3:0]   axr_arid,
  output logic [39:0]  axr_araddr,
  output logic [7:0]   axr_arlen,
  output logic [2:0]   axr_arsize,
  output logic [1:0]   axr_arburst,
  output logic [3:0]   axr_arcache,
  output logic [2:0]   axr_arprot,
  output logic         axr_arvalid,
  input  logic         axr_arready,
  input  logic [3:0]   axr_rid,
  input  logic [255:0] axr_rdata,
  input  logic [1:0]   axr_rresp,
  input  logic         axr_rlast,
  input  logic         axr_rvalid,
  output logic         axr_rready,

  // AXI4 WRITE (OUTPUT FRAME AND GRADIENTS)
  output logic [3:0]   axw_awid,
  output logic [39:0]  axw_awaddr,
  output logic [7:0]   axw_awlen,
  output logic [2:0]   axw_awsize,
  output logic [1:0]   axw_awburst,
  output logic [3:0]   axw_awcache,
  output logic [2:0]   axw_awprot,
  output logic         axw_awvalid,
  input  logic         axw_awready,
  output logic [255:0] axw_wdata,
  output logic [31:0]  axw_wstrb,
  output logic         axw_wlast,
  output logic         axw_wvalid,
  input  logic         axw_wready,
  input  logic [3:0]   axw_bid,
  input  logic [1:0]   axw_bresp,
  input  logic         axw_bvalid,
  output logic         axw_bready,

  // APB CONFIGURATION
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // INTERRUPT
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
