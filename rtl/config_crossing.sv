// Command handshake into the core, frame start and interrupt registers.
module config_crossing
  import reproject_pkg::*;
(
  // APB SIDE
  input  logic       pclk,
  input  logic       prst,
  input  logic       scan_en,
  input  logic       command_write,
  input  logic [2:0] command_select,  // CTRL, IRQ_STATUS, IRQ_ENABLE
  input  logic [2:0] command_value,
  input  frame_cfg_t shadow_cfg,
  output logic       command_open,
  output logic [2:0] open_select,
  output logic [2:0] open_value,

  // CORE SIDE
  input  logic       clk,
  input  logic       rst,
  input  logic       frame_done,
  input  logic       read_error,
  input  logic       write_error,
  output frame_cfg_t pending_cfg,
  output frame_cfg_t active_cfg,
  output logic       promote,
  output logic       frame_start,
  output logic       running,
  output logic       busy,
  output logic       pending_committed,
  output logic [2:0] irq_status,
  output logic [2:0] irq_enable,
  output logic       irq
);

  logic       apb_control_clk;
  logic       apb_command_clk;
  logic       open_q;
  logic       request_q;
  logic       acknowledge_sync;
  logic       fresh_sync;
  logic       close;
  logic       rerequest;
  logic       core_control_clk;
  logic       core_command_clk;
  logic       request_sync;
  logic       reset_delay_q;
  logic       reset_late_q;
  logic       execute;
  logic       execute_q;
  logic       acknowledge_q;
  logic       fresh_q;
  logic [2:0] select_q;
  logic [2:0] value_q;

  // APB SIDE OF THE HANDSHAKE
  clock_gate u_apb_control_gate (
    .clk         (pclk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (apb_control_clk)
  );

  // Command data have no reset. They stay stable over presetn, so that a command
  // which the core has already seen completes with the data it was given.
  clock_gate u_apb_command_gate (
    .clk         (pclk),
    .enable      (command_write),
    .test_enable (scan_en),
    .gated_clk   (apb_command_clk)
  );

  always_ff @(posedge apb_command_clk) begin
    open_select <= command_select;
    open_value  <= command_value;
  end

  synchronizer #(.STAGES(2)) u_acknowledge_sync (
    .clk      (apb_control_clk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  synchronizer #(.STAGES(2)) u_fresh_sync (
    .clk      (apb_control_clk),
    .data_in  (fresh_q),
    .data_out (fresh_sync)
  );

  // A core reset after the core executed the command but before the command closed
  // undoes its effect. The core then shows fresh, and the request is raised again.
  assign close     = open_q & ~request_q & ~acknowledge_sync & ~fresh_sync;
  assign rerequest = open_q & ~request_q & ~acknowledge_sync & fresh_sync;

  always_ff @(posedge apb_control_clk) begin
    if (prst) begin
      open_q    <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (command_write) begin
        open_q <= 1'b1;
      end else if (close) begin
        open_q <= 1'b0;
      end
      if (command_write | rerequest) begin
        request_q <= 1'b1;
      end else if (acknowledge_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  assign command_open = open_q | acknowledge_sync;

  // CORE SIDE OF THE HANDSHAKE
  clock_gate u_core_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (core_control_clk)
  );

  synchronizer #(.STAGES(2)) u_request_sync (
    .clk      (core_control_clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  assign execute = request_sync & ~acknowledge_q & ~execute_q & ~rst;

  clock_gate u_core_command_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .gated_clk   (core_command_clk)
  );

  always_ff @(posedge core_command_clk) begin
    select_q <= open_select;
    value_q  <= open_value;
  end

  // A core reset sets fresh at once and clears the acknowledge two cycles later,
  // so that the APB side never sees the acknowledge fall before fresh rises.
  always_ff @(posedge core_control_clk) begin
    reset_delay_q <= rst;
    reset_late_q  <= rst & reset_delay_q;
  end

  always_ff @(posedge core_control_clk) begin
    if (rst) begin
      execute_q     <= 1'b0;
      acknowledge_q <= acknowledge_q & ~reset_late_q;
      fresh_q       <= 1'b1;
    end else begin
      execute_q     <= execute;
      acknowledge_q <= execute_q | (acknowledge_q & request_sync);
      fresh_q       <= fresh_q & ~execute_q;
    end
  end

  // COMMANDS
  logic       commit;
  logic       start_request;
  logic [2:0] status_clear;
  logic       enable_write;

  assign commit        = execute_q & select_q[0] & value_q[0];
  assign start_request = execute_q & select_q[0] & value_q[1];
  assign status_clear  = (execute_q & select_q[1]) ? value_q : 3'b000;
  assign enable_write  = execute_q & select_q[2];

  // FRAME CONTROL
  logic committed_q;
  logic pending_q;
  logic start_pending_q;
  logic running_q;
  logic frame_start_q;
  logic start_now;

  assign start_now = start_pending_q & ~running_q & ~execute_q & ~rst;
  assign promote   = start_now & pending_q;

  always_ff @(posedge core_control_clk) begin
    if (rst) begin
      committed_q     <= 1'b0;
      pending_q       <= 1'b0;
      start_pending_q <= 1'b0;
      running_q       <= 1'b0;
      frame_start_q   <= 1'b0;
    end else begin
      committed_q   <= committed_q | commit;
      pending_q     <= commit | (pending_q & ~promote);
      frame_start_q <= start_now;
      if (start_request & (committed_q | commit)) begin
        start_pending_q <= 1'b1;
      end else if (start_now) begin
        start_pending_q <= 1'b0;
      end
      if (start_now) begin
        running_q <= 1'b1;
      end else if (frame_done) begin
        running_q <= 1'b0;
      end
    end
  end

  assign frame_start       = frame_start_q;
  assign running           = running_q;
  assign busy              = running_q | start_pending_q;
  assign pending_committed = pending_q;

  // PENDING AND ACTIVE SETS
  logic pending_clk;
  logic active_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_cfg <= '0;
    end else begin
      pending_cfg <= shadow_cfg;
    end
  end

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (promote | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_cfg <= '0;
    end else begin
      active_cfg <= pending_cfg;
    end
  end

  // INTERRUPT
  logic [2:0] status_set;
  logic [2:0] irq_status_q;
  logic [2:0] irq_enable_q;
  logic       irq_q;

  assign status_set = {write_error, read_error, frame_done & running_q};

  always_ff @(posedge core_control_clk) begin
    if (rst) begin
      irq_status_q <= 3'b000;
      irq_enable_q <= 3'b000;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~status_clear) | status_set;
      if (enable_write) begin
        irq_enable_q <= value_q;
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq_status = irq_status_q;
  assign irq_enable = irq_enable_q;
  assign irq        = irq_q;

endmodule
