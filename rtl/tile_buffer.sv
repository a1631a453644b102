// Twenty SRAM banks of the tile buffer and the bank multiplexer register of stage 29.
module tile_buffer
  import reproject_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // BANK PORTS
  input  logic [19:0]                         bank_ce,
  input  logic [19:0]                         bank_we,
  input  logic [19:0][7:0]                    bank_address,
  input  logic [19:0][63:0]                   bank_wdata,

  // READS IN FLIGHT
  input  logic                                rd_done,
  input  slot_tag_t                           rd_tag,
  input  logic [LANES-1:0]                    rd_lane,
  input  logic [LANES-1:0][5:0]               rd_fx,
  input  logic [LANES-1:0][5:0]               rd_fy,
  input  logic [LANES-1:0][3:0][4:0]          rd_bank,
  input  logic [LANES-1:0][3:0]               rd_upper,

  // STAGE 29
  output logic                                flt_valid,
  output slot_tag_t                           flt_tag,
  output logic [LANES-1:0][PIXEL_W-1:0]       flt_p00,
  output logic [LANES-1:0][PIXEL_W-1:0]       flt_p10,
  output logic [LANES-1:0][PIXEL_W-1:0]       flt_p01,
  output logic [LANES-1:0][PIXEL_W-1:0]       flt_p11,
  output logic [LANES-1:0][5:0]               flt_fx,
  output logic [LANES-1:0][5:0]               flt_fy
);

  localparam int BANKS = 20;

  // BANKS
  logic [BANKS-1:0][63:0] bank_rdata;

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    sram_256x64 u_bank (
      .clk     (clk),
      .ce      (bank_ce[k]),
      .we      (bank_we[k]),
      .address (bank_address[k]),
      .wdata   (bank_wdata[k]),
      .rdata   (bank_rdata[k])
    );
  end

  // CLOCK GATES
  logic control_clk;
  logic select_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (|rd_lane),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // STAGE 28: SELECTS BESIDE THE SRAM READ
  // Bank numbers are decoded here so that the multiplexer after the SRAMs is one AND-OR level.
  logic                                  s28_done_q;
  logic [LANES-1:0]                      s28_lane_q;
  slot_tag_t                             s28_tag_q;
  logic [LANES-1:0][5:0]                 s28_fx_q;
  logic [LANES-1:0][5:0]                 s28_fy_q;
  logic [LANES-1:0][3:0][BANKS-1:0]      s28_onehot_q;
  logic [LANES-1:0][3:0]                 s28_upper_q;
  logic [LANES-1:0][3:0][BANKS-1:0]      onehot;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_decode
    for (genvar q = 0; q < 4; q++) begin : gen_quad
      for (genvar k = 0; k < BANKS; k++) begin : gen_bank
        assign onehot[lane][q][k] = rd_bank[lane][q] == 5'(k);
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      s28_done_q <= 1'b0;
      s28_lane_q <= '0;
    end else begin
      s28_done_q <= rd_done;
      s28_lane_q <= rd_lane;
    end
  end

  always_ff @(posedge select_clk) begin
    s28_tag_q    <= rd_tag;
    s28_fx_q     <= rd_fx;
    s28_fy_q     <= rd_fy;
    s28_onehot_q <= onehot;
    s28_upper_q  <= rd_upper;
  end

  // STAGE 29: BANK MULTIPLEXER REGISTER
  // A lane loads its quad in the cycle that its reads return, so after a lane conflict lane 0
  // holds its quad for one cycle until lane 1 has read.
  logic flt_valid_q;
  slot_tag_t flt_tag_q;
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (s28_done_q),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      flt_valid_q <= 1'b0;
    end else begin
      flt_valid_q <= s28_done_q;
    end
  end

  always_ff @(posedge tag_clk) begin
    flt_tag_q <= s28_tag_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic                      lane_clk;
    logic [3:0][PIXEL_W-1:0]   pixel;
    logic [3:0][PIXEL_W-1:0]   pixel_q;
    logic [5:0]                fx_q;
    logic [5:0]                fy_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s28_lane_q[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    for (genvar q = 0; q < 4; q++) begin : gen_quad
      always_comb begin
        logic [63:0] word;
        word = '0;
        for (int k = 0; k < BANKS; k++) begin
          word = word | (bank_rdata[k] & {64{s28_onehot_q[lane][q][k]}});
        end
        pixel[q] = s28_upper_q[lane][q] ? word[63:32] : word[31:0];
      end
    end

    always_ff @(posedge lane_clk) begin
      pixel_q <= pixel;
      fx_q    <= s28_fx_q[lane];
      fy_q    <= s28_fy_q[lane];
    end

    assign flt_p00[lane] = pixel_q[0];
    assign flt_p10[lane] = pixel_q[1];
    assign flt_p01[lane] = pixel_q[2];
    assign flt_p11[lane] = pixel_q[3];
    assign flt_fx[lane]  = fx_q;
    assign flt_fy[lane]  = fy_q;
  end

  assign flt_valid = flt_valid_q;
  assign flt_tag   = flt_tag_q;

endmodule
