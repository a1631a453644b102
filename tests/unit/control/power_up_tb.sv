// Power-up of the crossings from random register states, with the core reset ending before the first pclk edge.
module power_up_tb;
  import reproject_pkg::*;

  localparam real CLK_HALF  = 0.3333;
  localparam real PCLK_HALF = 5.0;
  localparam int  DIRECTED  = 4;
  localparam int  TRIALS    = 200;

  // CLOCKS AND RESETS
  // pclk stays low while pclk_running is clear, and its first rising edge comes when it is set.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  bit   pclk_running = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  always begin
    wait (pclk_running);
    pclk = 1'b1;
    #(PCLK_HALF);
    pclk = 1'b0;
    #(PCLK_HALF);
  end

  logic core_reset_n;
  logic apb_reset_n;
  logic core_apb_reset_n;
  logic rst;
  logic prst;
  logic core_prst;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .test_mode   (1'b0),
    .reset_n     (core_reset_n)
  );

  reset_synchronizer u_apb_reset (
    .clk         (pclk),
    .raw_reset_n (presetn),
    .test_mode   (1'b0),
    .reset_n     (apb_reset_n)
  );

  reset_synchronizer u_core_apb_reset (
    .clk         (clk),
    .raw_reset_n (presetn),
    .test_mode   (1'b0),
    .reset_n     (core_apb_reset_n)
  );

  assign rst       = ~core_reset_n;
  assign prst      = ~apb_reset_n;
  assign core_prst = ~core_apb_reset_n;

  // DEVICES UNDER TEST
  logic             command_write = 1'b0;
  logic [2:0]       command_select = 3'b000;
  logic [2:0]       command_value = 3'b000;
  frame_cfg_t       shadow_cfg = '0;
  logic             frame_done = 1'b0;
  logic             command_open;
  logic [2:0]       open_select;
  logic [2:0]       open_value;
  frame_cfg_t       pending_cfg;
  frame_cfg_t       active_cfg;
  logic             promote;
  logic             frame_start;
  logic             running;
  logic             busy;
  logic             pending_committed;
  logic [2:0]       irq_status;
  logic [2:0]       irq_enable;
  logic             irq;
  logic             apb_busy;
  logic             apb_pending_committed;
  logic [2:0]       apb_irq_status;
  logic [2:0]       apb_irq_enable;
  logic             snapshot_valid;
  logic [7:0][31:0] apb_counters;
  logic [7:0]       apb_latency_min;
  logic [15:0]      apb_latency_max;

  config_crossing u_config_crossing (
    .pclk              (pclk),
    .prst              (prst),
    .scan_en           (1'b0),
    .command_write     (command_write),
    .command_select    (command_select),
    .command_value     (command_value),
    .shadow_cfg        (shadow_cfg),
    .command_open      (command_open),
    .open_select       (open_select),
    .open_value        (open_value),
    .clk               (clk),
    .rst               (rst),
    .core_prst         (core_prst),
    .frame_done        (frame_done),
    .read_error        (1'b0),
    .write_error       (1'b0),
    .pending_cfg       (pending_cfg),
    .active_cfg        (active_cfg),
    .promote           (promote),
    .frame_start       (frame_start),
    .running           (running),
    .busy              (busy),
    .pending_committed (pending_committed),
    .irq_status        (irq_status),
    .irq_enable        (irq_enable),
    .irq               (irq)
  );

  status_crossing u_status_crossing (
    .clk                   (clk),
    .rst                   (rst),
    .core_prst             (core_prst),
    .scan_en               (1'b0),
    .busy                  (busy),
    .pending_committed     (pending_committed),
    .irq_status            (irq_status),
    .irq_enable            (irq_enable),
    .frame_done            (frame_done),
    .counters              ({8{32'h0000_0021}}),
    .latency_min           (8'd34),
    .latency_max           (16'd34),
    .pclk                  (pclk),
    .prst                  (prst),
    .apb_busy              (apb_busy),
    .apb_pending_committed (apb_pending_committed),
    .apb_irq_status        (apb_irq_status),
    .apb_irq_enable        (apb_irq_enable),
    .snapshot_valid        (snapshot_valid),
    .apb_counters          (apb_counters),
    .apb_latency_min       (apb_latency_min),
    .apb_latency_max       (apb_latency_max)
  );

  // CHECKS
  int errors = 0;
  int trial_errors = 0;
  int failed_trials = 0;

  task automatic fail(string message);
    errors++;
    trial_errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // From the end of the core reset until software writes, the core must stay idle.
  bit    watching = 1'b0;
  string trial_name;
  int    frame_starts = 0;

  always @(posedge clk) begin
    if (frame_start) begin
      frame_starts++;
    end
    if (watching && !rst && trial_errors == 0) begin
      if (frame_start || busy || running || promote) begin
        fail($sformatf("%s: the core started a frame before any command", trial_name));
      end else if (pending_committed || pending_cfg !== '0 || active_cfg !== '0) begin
        fail($sformatf("%s: the core committed a set before any command", trial_name));
      end else if (irq_enable !== 3'b000 || irq_status !== 3'b000 || irq) begin
        fail($sformatf("%s: interrupt state 0x%0h/0x%0h irq %0b before any command", trial_name, irq_enable,
                       irq_status, irq));
      end
    end
  end

  function automatic frame_cfg_t random_set();
    frame_cfg_t set = '0;
    for (int bit_index = 0; bit_index < $bits(frame_cfg_t); bit_index += 32) begin
      set = (set << 32) | frame_cfg_t'($urandom());
    end
    return set;
  endfunction

  // RANDOM START STATE
  // The handshake, status and snapshot registers and the core's copies take values of the
  // trial, as at power-up. The reset synchronizers are left alone, since both resets clear
  // them at once. The first four trials hold an open request for a COMMIT and START, for
  // an IRQ_ENABLE write, for a repeat from the core's copy, and a high snapshot acknowledge.
  task automatic scramble(int trial);
    logic request;
    logic acknowledge;
    request     = trial < DIRECTED ? 1'b1 : 1'($urandom());
    acknowledge = trial == 2 ? 1'b1 : trial < DIRECTED ? 1'b0 : 1'($urandom());

    // APB side of the command
    u_config_crossing.open_q    = 1'($urandom());
    u_config_crossing.request_q = request;
    u_config_crossing.hold_q    = 1'($urandom());
    u_config_crossing.drop_q    = 1'($urandom());
    u_config_crossing.release_q = 1'($urandom());
    u_config_crossing.replay_q  = trial < DIRECTED ? 1'b0 : 1'($urandom());
    u_config_crossing.settle_q  = 2'($urandom());
    case (trial)
      0, 3: begin
        u_config_crossing.open_select = 3'b001;  // COMMIT and START
        u_config_crossing.open_value  = 3'b011;
      end
      1: begin
        u_config_crossing.open_select = 3'b100;  // IRQ_ENABLE
        u_config_crossing.open_value  = 3'b111;
      end
      default: begin
        u_config_crossing.open_select = 3'($urandom());
        u_config_crossing.open_value  = 3'($urandom());
      end
    endcase
    u_config_crossing.u_acknowledge_sync.sync_first_q = 1'($urandom());
    u_config_crossing.u_acknowledge_sync.sync_chain_q = 1'($urandom());
    u_config_crossing.u_fresh_sync.sync_first_q       = 1'($urandom());
    u_config_crossing.u_fresh_sync.sync_chain_q       = 1'($urandom());

    // core side of the command
    u_config_crossing.u_request_sync.sync_first_q = request;
    u_config_crossing.u_request_sync.sync_chain_q = request;
    u_config_crossing.acknowledge_q = acknowledge;
    u_config_crossing.fresh_q       = 1'($urandom());
    u_config_crossing.answer_q      = 1'($urandom());
    u_config_crossing.take_q        = 1'($urandom());
    u_config_crossing.execute_q     = 1'($urandom());
    u_config_crossing.reset_delay_q = 1'($urandom());
    u_config_crossing.reset_late_q  = 1'($urandom());
    u_config_crossing.held_q        = trial == 2 ? 1'b1 : 1'($urandom());
    u_config_crossing.select_q      = trial == 2 ? 3'b001 : 3'($urandom());
    u_config_crossing.value_q       = trial == 2 ? 3'b011 : 3'($urandom());
    u_config_crossing.pending_cfg   = random_set();
    u_config_crossing.active_cfg    = random_set();

    // status and snapshot
    u_status_crossing.status_q                              = 8'($urandom());
    u_status_crossing.u_status_sync.sync_first_q            = 8'($urandom());
    u_status_crossing.u_status_sync.sync_chain_q            = 8'($urandom());
    u_status_crossing.frame_end_q                           = 1'($urandom());
    u_status_crossing.snapshot_request_q                    = 1'($urandom());
    u_status_crossing.snapshot_acknowledge_q                = trial == 3 ? 1'b1 : 1'($urandom());
    u_status_crossing.snapshot_valid                        = 1'($urandom());
    u_status_crossing.u_request_sync.sync_first_q           = 1'($urandom());
    u_status_crossing.u_request_sync.sync_chain_q           = 1'($urandom());
    u_status_crossing.u_acknowledge_sync.sync_first_q       = trial == 3 ? 1'b1 : 1'($urandom());
    u_status_crossing.u_acknowledge_sync.sync_chain_q       = trial == 3 ? 1'b1 : 1'($urandom());
  endtask

  // POWER-UP
  // pclk stops, both resets fall 50 ps after a clk edge and the registers take the trial's
  // values. rst_n rises after 8 clk edges and the core leaves its reset near 7.4 ns, before
  // pclk's first edge between 9 and 10 ns. presetn rises after 4 pclk edges.
  task automatic power_up(int trial);
    realtime start;
    realtime first_edge;
    if (pclk_running) begin
      @(negedge pclk);
      pclk_running = 1'b0;
    end
    @(posedge clk);
    start = $realtime;
    first_edge = 9.0 + real'($urandom_range(999)) / 1000.0;
    #0.05;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #0.01;
    scramble(trial);
    fork
      begin
        repeat (8) @(posedge clk);
        #(CLK_HALF);
        rst_n = 1'b1;
        watching = 1'b1;
      end
      begin
        #(start + first_edge - $realtime);
        pclk_running = 1'b1;
        repeat (4) @(posedge pclk);
        #(PCLK_HALF);
        presetn = 1'b1;
      end
    join
  endtask

  // COMMANDS
  task automatic write_command(logic [2:0] select, logic [2:0] value);
    @(negedge pclk);
    while (command_open) begin
      @(negedge pclk);
    end
    command_select = select;
    command_value  = value;
    command_write  = 1'b1;
    @(negedge pclk);
    command_write  = 1'b0;
    repeat (2) @(negedge pclk);
    while (command_open) begin
      @(negedge pclk);
    end
  endtask

  // ONE TRIAL
  // After both resets the APB side must read idle, and a first COMMIT and START must run
  // exactly one frame with the set that software wrote.
  task automatic trial_run(int trial);
    frame_cfg_t given;
    trial_name = $sformatf("trial %0d", trial);
    trial_errors = 0;
    power_up(trial);
    repeat (20) @(negedge pclk);
    if (command_open || apb_busy || apb_pending_committed || snapshot_valid || apb_irq_enable !== 3'b000
        || apb_irq_status !== 3'b000) begin
      fail($sformatf("%s: APB side reads open %0b, busy %0b, committed %0b, snapshot %0b, irq 0x%0h/0x%0h after both resets",
                     trial_name, command_open, apb_busy, apb_pending_committed, snapshot_valid, apb_irq_enable,
                     apb_irq_status));
    end
    watching = 1'b0;
    frame_starts = 0;

    given = random_set();
    shadow_cfg = given;
    write_command(3'b100, 3'b001);
    write_command(3'b001, 3'b011);
    repeat (20) @(negedge clk);
    if (frame_starts != 1 || !running || active_cfg !== given) begin
      fail($sformatf("%s: the first COMMIT and START gave %0d frame starts, running %0b, active set %s", trial_name,
                     frame_starts, running, active_cfg === given ? "as written" : "not as written"));
    end
    @(negedge clk);
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
    repeat (40) @(negedge pclk);
    if (!irq || busy || !snapshot_valid || apb_counters[0] !== 32'h21) begin
      fail($sformatf("%s: after the frame irq %0b, busy %0b, snapshot %0b", trial_name, irq, busy, snapshot_valid));
    end
    if (trial_errors > 0) begin
      failed_trials++;
    end
  endtask

  // SEQUENCE
  initial begin
    for (int trial = 0; trial < TRIALS; trial++) begin
      trial_run(trial);
    end
    $display("power_up_tb: %0d power-ups, %0d failed, %0d errors", TRIALS, failed_trials, errors);
    if (errors == 0) begin
      $display("power_up_tb: 1 passed, 0 failed");
    end else begin
      $display("power_up_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("power_up_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("power_up_tb: 0 passed, 1 failed (time-out)");
    $error("power_up_tb timed out");
    $finish;
  end

endmodule
