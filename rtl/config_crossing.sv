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
  input  logic       core_prst,       // presetn through a reset synchronizer of clk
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
  logic       hold_q;
  logic       drop_q;
  logic       release_q;
  logic       replay_q;
  logic [1:0] settle_q;
  logic       acknowledge_sync;
  logic       fresh_sync;
  logic       idle;
  logic       asking;
  logic       close;
  logic       end_hold;
  logic       end_replay;
  logic       reorder;
  logic       done;
  logic       launch;
  logic       core_control_clk;
  logic       core_command_clk;
  logic       request_sync;
  logic       apb_reset_q;
  logic       request_seen;
  logic       reset_delay_q;
  logic       reset_late_q;
  logic       new_command;
  logic       repeat_command;
  logic       answer;
  logic       answer_q;
  logic       take_q;
  logic       execute_q;
  logic       acknowledge_q;
  logic       fresh_q;
  logic       held_q;
  logic       held_commit;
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

  // HANDSHAKE PHASES
  // The command closes three cycles after the acknowledge is seen. STATUS bits cross
  // with one register more than the acknowledge, so they show the command's effect by
  // then. The request stays up one cycle longer, and the core keeps the command until
  // it sees the request fall. A core reset in that time has the core execute the
  // command again from its own copy.
  // The request rises again right after the drop, marked by replay_q, so that a core
  // that was in reset while the request was low finds a request when its reset ends.
  // The request is held while fresh is up, and fresh that arrives after the request
  // fell raises it again.
  assign idle        = ~request_q & ~drop_q & ~release_q;
  assign asking      = request_q & ~hold_q & ~replay_q;
  assign close       = asking & acknowledge_sync & ~fresh_sync & (settle_q == 2'd3);
  assign end_hold    = hold_q & ~fresh_sync;
  assign end_replay  = request_q & replay_q & ~fresh_sync;
  assign reorder     = release_q & fresh_sync;
  assign done        = release_q & ~acknowledge_sync & ~fresh_sync;
  assign launch      = (command_write | open_q) & (idle | done) & ~acknowledge_sync;

  always_ff @(posedge apb_control_clk) begin
    if (prst) begin
      open_q    <= 1'b0;
      request_q <= 1'b0;
      hold_q    <= 1'b0;
      drop_q    <= 1'b0;
      release_q <= 1'b0;
      settle_q  <= 2'd0;
    end else begin
      open_q    <= command_write | (open_q & ~close);
      request_q <= launch | drop_q | reorder | (request_q & ~end_hold & ~end_replay);
      hold_q    <= close | (hold_q & ~end_hold);
      drop_q    <= end_hold;
      release_q <= end_replay | (release_q & ~done & ~reorder);
      if (asking & acknowledge_sync & ~fresh_sync & ~close) begin
        settle_q <= settle_q + 2'd1;
      end else begin
        settle_q <= 2'd0;
      end
    end
  end

  // The mark has no reset, so that the core never takes a replay request for a new
  // command while it still sees the request after presetn. A new request clears it.
  always_ff @(posedge apb_control_clk) begin
    replay_q <= drop_q | reorder | (replay_q & ~launch);
  end

  // After presetn the acknowledge of a command that the core had already seen holds
  // writes off until it falls.
  assign command_open = open_q | (idle & acknowledge_sync);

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

  // The core takes the request as low while the APB domain is in reset, because
  // request_q and the command data keep their power-up values until the first pclk
  // edge. The reset is registered first since it asserts asynchronously, and an answer
  // that raced it could be taken by some of the flip-flops below and not by others.
  always_ff @(posedge core_control_clk) begin
    apb_reset_q <= core_prst;
  end

  assign request_seen = request_sync & ~apb_reset_q;

  // A new command is taken with its data. A command repeated after a core reset uses
  // the core's copy, and a COMMIT keeps the pending set that it copied first, because
  // the shadow set may have changed since the command closed.
  assign new_command    = request_seen & ~acknowledge_q & ~replay_q;
  assign repeat_command = request_seen & fresh_q & (acknowledge_q | replay_q);
  assign answer         = (new_command | repeat_command) & ~answer_q & ~rst;

  clock_gate u_core_command_gate (
    .clk         (clk),
    .enable      (answer & new_command),
    .test_enable (scan_en),
    .gated_clk   (core_command_clk)
  );

  always_ff @(posedge core_command_clk) begin
    select_q <= open_select;
    value_q  <= open_value;
  end

  // A core reset sets fresh at once and lets the acknowledge fall two cycles later at
  // the earliest, so that the APB side never sees the acknowledge fall before fresh
  // rises.
  always_ff @(posedge core_control_clk) begin
    reset_delay_q <= rst;
    reset_late_q  <= rst & reset_delay_q;
  end

  always_ff @(posedge core_control_clk) begin
    if (rst) begin
      answer_q      <= 1'b0;
      take_q        <= 1'b0;
      execute_q     <= 1'b0;
      acknowledge_q <= acknowledge_q & (request_seen | ~reset_late_q);
      fresh_q       <= 1'b1;
    end else begin
      answer_q  <= answer;
      take_q    <= answer & new_command;
      execute_q <= answer & (new_command | held_q);
      if (answer_q) begin
        fresh_q <= 1'b0;
      end
      if (take_q) begin
        acknowledge_q <= 1'b1;
      end else if (~request_seen) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // held_q has no core reset, so that it survives one. It clears once the core sees
  // the request fall with no reset since its last answer, and in an APB reset, which
  // drops the command that a repeat would execute.
  always_ff @(posedge core_control_clk) begin
    if (apb_reset_q) begin
      held_q <= 1'b0;
    end else if (~rst) begin
      if (take_q) begin
        held_q <= 1'b1;
      end else if (~request_seen & ~fresh_q) begin
        held_q <= 1'b0;
      end
    end
  end

  assign held_commit = held_q & select_q[0] & value_q[0];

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
    .enable      ((commit & take_q) | (rst & ~held_commit)),  // kept over a reset for a repeat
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
