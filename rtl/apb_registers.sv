// APB slave with the frame shadow registers, status and counter reads.
module apb_registers
  import reproject_pkg::*;
(
  input  logic             pclk,
  input  logic             rst,
  input  logic             scan_en,

  // APB
  input  logic [11:0]      apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // SHADOW SET
  output frame_cfg_t       shadow_cfg,

  // COMMANDS
  output logic             command_write,
  output logic [2:0]       command_select,   // CTRL, IRQ_STATUS, IRQ_ENABLE
  output logic [2:0]       command_value,
  input  logic             command_open,
  input  logic [2:0]       open_select,
  input  logic [2:0]       open_value,

  // STATUS FROM THE CORE
  input  logic             busy,
  input  logic             pending_committed,
  input  logic [2:0]       irq_status,
  input  logic [2:0]       irq_enable,
  input  logic             snapshot_valid,
  input  logic [7:0][31:0] counters,         // CYCLES to FETCHES, then FRAMES
  input  logic [7:0]       latency_min,
  input  logic [15:0]      latency_max
);

  localparam logic [31:0] IDENTITY = 32'h5250_4A01;
  localparam int FRAME_FIRST = 32;           // MODE at 0x080
  localparam int FRAME_REGS  = 33;           // MODE to FP_LAT

  logic [9:0]  index;
  logic        transfer_done;
  logic        frame_register;
  logic        command_register;
  logic        mapped;
  logic        read_only;
  logic        write_waits;
  logic        ready_next;
  logic [31:0] read_value;
  logic        control_clk;
  logic        read_clk;
  logic        ready_q;
  logic        error_q;
  logic [31:0] read_q;
  logic [FRAME_REGS-1:0] frame_write;
  logic [FRAME_REGS-1:0] frame_clk;

  // DECODE
  assign index            = apb_paddr[11:2];
  assign transfer_done    = apb_psel & apb_penable & ready_q;
  assign frame_register   = (index >= 10'(FRAME_FIRST)) & (index < 10'(FRAME_FIRST + FRAME_REGS));
  assign command_register = (index == 10'h001) | (index == 10'h003) | (index == 10'h004);
  assign mapped           = (index <= 10'h004) | ((index >= 10'h008) & (index <= 10'h011)) | frame_register;
  assign read_only        = (index == 10'h000) | (index == 10'h002) | ((index >= 10'h008) & (index <= 10'h011));

  // Writes to frame and command registers wait while a command is open, so that the
  // shadow set and the command data never change under the core's copy.
  assign write_waits = apb_pwrite & (frame_register | command_register) & command_open;
  assign ready_next  = apb_psel & ~transfer_done & ~write_waits;

  // TRANSFER CONTROL
  clock_gate u_control_gate (
    .clk         (pclk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      error_q <= ready_next & (~mapped | (apb_pwrite & read_only));
    end
  end

  // READ DATA
  clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (ready_next),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_value;
  end

  assign apb_pready  = ready_q & ~rst;
  assign apb_pslverr = error_q & apb_pready;
  assign apb_prdata  = read_q & {32{apb_pready}};

  // COMMANDS
  assign command_write     = transfer_done & apb_pwrite & command_register;
  assign command_select[0] = index == 10'h001;
  assign command_select[1] = index == 10'h003;
  assign command_select[2] = index == 10'h004;
  assign command_value     = apb_pwdata[2:0];

  // SHADOW SET
  // The shadow registers have no reset and keep their contents over presetn.
  for (genvar register = 0; register < FRAME_REGS; register++) begin : gen_frame
    assign frame_write[register] = transfer_done & apb_pwrite & (index == 10'(FRAME_FIRST + register));

    clock_gate u_gate (
      .clk         (pclk),
      .enable      (frame_write[register]),
      .test_enable (scan_en),
      .gated_clk   (frame_clk[register])
    );
  end

  logic        out_eac_q;
  logic [12:0] in_face_size_q;
  logic [31:5] in_base_low_q;
  logic [39:32] in_base_high_q;
  logic [23:5] in_stride_q;
  logic [31:5] in_plane_stride_q;
  logic [31:6] out_base_low_q;
  logic [39:32] out_base_high_q;
  logic [23:6] out_stride_q;
  logic [31:2] grad_base_low_q;
  logic [39:32] grad_base_high_q;
  logic [7:0]  out_tiles_x_q;
  logic [7:0]  out_tiles_y_q;
  logic [6:0]  out_face_tiles_q;
  logic [7:0]  win_x0_q;
  logic [7:0]  win_y0_q;
  logic [7:0]  win_cols_q;
  logic [7:0]  win_rows_q;
  logic [STEP_W-1:0]  step_x_q;
  logic [PHASE_W-1:0] start_x_q;
  logic [STEP_W-1:0]  step_y_q;
  logic [PHASE_W-1:0] start_y_q;
  logic [ROT_W-1:0] rot_q [9];
  logic [23:0] fp_lon_q;
  logic [23:0] fp_lat_q;

  always_ff @(posedge frame_clk[0]) out_eac_q <= apb_pwdata[0];
  always_ff @(posedge frame_clk[1]) in_face_size_q <= apb_pwdata[12:0];
  always_ff @(posedge frame_clk[2]) in_base_low_q <= apb_pwdata[31:5];
  always_ff @(posedge frame_clk[3]) in_base_high_q <= apb_pwdata[7:0];
  always_ff @(posedge frame_clk[4]) in_stride_q <= apb_pwdata[23:5];
  always_ff @(posedge frame_clk[5]) in_plane_stride_q <= apb_pwdata[31:5];
  always_ff @(posedge frame_clk[6]) out_base_low_q <= apb_pwdata[31:6];
  always_ff @(posedge frame_clk[7]) out_base_high_q <= apb_pwdata[7:0];
  always_ff @(posedge frame_clk[8]) out_stride_q <= apb_pwdata[23:6];
  always_ff @(posedge frame_clk[9]) grad_base_low_q <= apb_pwdata[31:2];
  always_ff @(posedge frame_clk[10]) grad_base_high_q <= apb_pwdata[7:0];
  always_ff @(posedge frame_clk[11]) out_tiles_x_q <= apb_pwdata[7:0];
  always_ff @(posedge frame_clk[12]) out_tiles_y_q <= apb_pwdata[7:0];
  always_ff @(posedge frame_clk[13]) out_face_tiles_q <= apb_pwdata[6:0];
  always_ff @(posedge frame_clk[14]) win_x0_q <= apb_pwdata[7:0];
  always_ff @(posedge frame_clk[15]) win_y0_q <= apb_pwdata[7:0];
  always_ff @(posedge frame_clk[16]) win_cols_q <= apb_pwdata[7:0];
  always_ff @(posedge frame_clk[17]) win_rows_q <= apb_pwdata[7:0];
  always_ff @(posedge frame_clk[18]) step_x_q <= apb_pwdata;
  always_ff @(posedge frame_clk[19]) start_x_q <= apb_pwdata[23:0];
  always_ff @(posedge frame_clk[20]) step_y_q <= apb_pwdata;
  always_ff @(posedge frame_clk[21]) start_y_q <= apb_pwdata[23:0];
  for (genvar element = 0; element < 9; element++) begin : gen_rot
    logic [ROT_W-1:0] element_q;

    always_ff @(posedge frame_clk[22 + element]) element_q <= apb_pwdata[ROT_W-1:0];

    assign rot_q[element] = element_q;
  end
  always_ff @(posedge frame_clk[31]) fp_lon_q <= apb_pwdata[23:0];
  always_ff @(posedge frame_clk[32]) fp_lat_q <= apb_pwdata[23:0];

  assign shadow_cfg.out_eac         = out_eac_q;
  assign shadow_cfg.in_face_size    = in_face_size_q;
  assign shadow_cfg.in_base         = {in_base_high_q, in_base_low_q};
  assign shadow_cfg.in_stride       = in_stride_q;
  assign shadow_cfg.in_plane_stride = in_plane_stride_q;
  assign shadow_cfg.out_base        = {out_base_high_q, out_base_low_q};
  assign shadow_cfg.out_stride      = out_stride_q;
  assign shadow_cfg.grad_base       = {grad_base_high_q, grad_base_low_q};
  assign shadow_cfg.out_tiles_x     = out_tiles_x_q;
  assign shadow_cfg.out_tiles_y     = out_tiles_y_q;
  assign shadow_cfg.out_face_tiles  = out_face_tiles_q;
  assign shadow_cfg.win_x0          = win_x0_q;
  assign shadow_cfg.win_y0          = win_y0_q;
  assign shadow_cfg.win_cols        = win_cols_q;
  assign shadow_cfg.win_rows        = win_rows_q;
  assign shadow_cfg.step_x          = step_x_q;
  assign shadow_cfg.start_x         = start_x_q;
  assign shadow_cfg.step_y          = step_y_q;
  assign shadow_cfg.start_y         = start_y_q;
  for (genvar element = 0; element < 9; element++) begin : gen_rot_out
    assign shadow_cfg.rot[element] = rot_q[element];
  end
  assign shadow_cfg.fp_lon          = fp_lon_q;
  assign shadow_cfg.fp_lat          = fp_lat_q;

  // READ MULTIPLEXER
  // A read while a command is open shows the command's effect, so that software
  // reads back what it has just written to IRQ_ENABLE or cleared in IRQ_STATUS.
  logic        open_start;
  logic [2:0]  open_clear;
  logic [2:0]  status_bits;
  logic [2:0]  enable_bits;

  assign open_start  = command_open & open_select[0] & open_value[1];
  assign open_clear  = (command_open & open_select[1]) ? open_value : 3'b000;
  assign status_bits = irq_status & ~open_clear;
  assign enable_bits = (command_open & open_select[2]) ? open_value : irq_enable;

  always_comb begin
    read_value = '0;
    case (index)
      10'h000: read_value = IDENTITY;
      10'h002: read_value[3:0] = {snapshot_valid, pending_committed, command_open, busy | open_start};
      10'h003: read_value[2:0] = status_bits;
      10'h004: read_value[2:0] = enable_bits;
      10'h008: read_value = counters[0];
      10'h009: read_value = counters[1];
      10'h00A: read_value = counters[2];
      10'h00B: read_value = counters[3];
      10'h00C: read_value = counters[4];
      10'h00D: read_value = counters[5];
      10'h00E: read_value = counters[6];
      10'h00F: read_value[7:0] = latency_min;
      10'h010: read_value[15:0] = latency_max;
      10'h011: read_value = counters[7];
      10'h020: read_value[0] = out_eac_q;
      10'h021: read_value[12:0] = in_face_size_q;
      10'h022: read_value[31:5] = in_base_low_q;
      10'h023: read_value[7:0] = in_base_high_q;
      10'h024: read_value[23:5] = in_stride_q;
      10'h025: read_value[31:5] = in_plane_stride_q;
      10'h026: read_value[31:6] = out_base_low_q;
      10'h027: read_value[7:0] = out_base_high_q;
      10'h028: read_value[23:6] = out_stride_q;
      10'h029: read_value[31:2] = grad_base_low_q;
      10'h02A: read_value[7:0] = grad_base_high_q;
      10'h02B: read_value[7:0] = out_tiles_x_q;
      10'h02C: read_value[7:0] = out_tiles_y_q;
      10'h02D: read_value[6:0] = out_face_tiles_q;
      10'h02E: read_value[7:0] = win_x0_q;
      10'h02F: read_value[7:0] = win_y0_q;
      10'h030: read_value[7:0] = win_cols_q;
      10'h031: read_value[7:0] = win_rows_q;
      10'h032: read_value = step_x_q;
      10'h033: read_value[23:0] = start_x_q;
      10'h034: read_value = step_y_q;
      10'h035: read_value[23:0] = start_y_q;
      10'h036: read_value[ROT_W-1:0] = rot_q[0];
      10'h037: read_value[ROT_W-1:0] = rot_q[1];
      10'h038: read_value[ROT_W-1:0] = rot_q[2];
      10'h039: read_value[ROT_W-1:0] = rot_q[3];
      10'h03A: read_value[ROT_W-1:0] = rot_q[4];
      10'h03B: read_value[ROT_W-1:0] = rot_q[5];
      10'h03C: read_value[ROT_W-1:0] = rot_q[6];
      10'h03D: read_value[ROT_W-1:0] = rot_q[7];
      10'h03E: read_value[ROT_W-1:0] = rot_q[8];
      10'h03F: read_value[23:0] = fp_lon_q;
      10'h040: read_value[23:0] = fp_lat_q;
      default: read_value = '0;
    endcase

    // Counters read as zero until the first snapshot after presetn arrives.
    if ((index >= 10'h008) & (index <= 10'h011) & ~snapshot_valid) begin
      read_value = '0;
    end
  end

endmodule
