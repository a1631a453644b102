// APB registers, command handshake and status under resets swept over the handshake.
module apb_control_tb;
  import reproject_pkg::*;

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS       = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [11:0] COUNTER_ADDRESS    = 12'h020;
  localparam logic [11:0] FRAME_ADDRESS      = 12'h080;
  localparam int          FRAME_REGS         = 33;
  localparam logic [11:0] OUTSIDE [7]        = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h07C, 12'h104, 12'hFFC};
  localparam real         CLK_HALF           = 0.3333;
  localparam real         PCLK_HALF          = 5.0;

  // Bits of each frame register, MODE to FP_LAT. The step registers are as wide as the
  // package's step fields.
  frame_cfg_t             step_probe;
  localparam logic [31:0] STEP_MASK = 32'((64'd1 << $bits(step_probe.step_x)) - 64'd1);
  localparam logic [31:0] FRAME_MASK [FRAME_REGS] = '{
    32'h0000_0001, 32'h0000_1FFF, 32'hFFFF_FFE0, 32'h0000_00FF, 32'h00FF_FFE0, 32'hFFFF_FFE0,
    32'hFFFF_FFC0, 32'h0000_00FF, 32'h00FF_FFC0, 32'hFFFF_FFFC, 32'h0000_00FF, 32'h0000_00FF,
    32'h0000_00FF, 32'h0000_007F, 32'h0000_00FF, 32'h0000_00FF, 32'h0000_00FF, 32'h0000_00FF,
    STEP_MASK, 32'h00FF_FFFF, STEP_MASK, 32'h00FF_FFFF,
    32'h0003_FFFF, 32'h0003_FFFF, 32'h0003_FFFF, 32'h0003_FFFF, 32'h0003_FFFF, 32'h0003_FFFF,
    32'h0003_FFFF, 32'h0003_FFFF, 32'h0003_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF
  };

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.17;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // CONTROL PATH, WIRED AS IN THE TOP LEVEL
  logic             core_reset_n;
  logic             apb_reset_n;
  logic             core_apb_reset_n;
  logic             rst;
  logic             prst;
  logic             core_prst;
  logic [11:0]      paddr = '0;
  logic             psel = 1'b0;
  logic             penable = 1'b0;
  logic             pwrite = 1'b0;
  logic [31:0]      pwdata = '0;
  logic [31:0]      prdata;
  logic             pready;
  logic             pslverr;
  frame_cfg_t       shadow_cfg;
  frame_cfg_t       pending_cfg;
  frame_cfg_t       active_cfg;
  logic             command_write;
  logic [2:0]       command_select;
  logic [2:0]       command_value;
  logic             command_open;
  logic [2:0]       open_select;
  logic [2:0]       open_value;
  logic             promote;
  logic             frame_start;
  logic             running;
  logic             busy;
  logic             pending_committed;
  logic [2:0]       irq_status;
  logic [2:0]       irq_enable;
  logic             irq;
  logic             frame_done = 1'b0;
  logic             read_error = 1'b0;
  logic             write_error = 1'b0;
  logic [7:0][31:0] counters = '0;
  logic [7:0]       latency_min = '0;
  logic [15:0]      latency_max = '0;
  logic             apb_busy;
  logic             apb_pending_committed;
  logic [2:0]       apb_irq_status;
  logic [2:0]       apb_irq_enable;
  logic             snapshot_valid;
  logic [7:0][31:0] apb_counters;
  logic [7:0]       apb_latency_min;
  logic [15:0]      apb_latency_max;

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

  apb_registers u_apb_registers (
    .pclk              (pclk),
    .rst               (prst),
    .scan_en           (1'b0),
    .apb_paddr         (paddr),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (pwrite),
    .apb_pwdata        (pwdata),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .shadow_cfg        (shadow_cfg),
    .command_write     (command_write),
    .command_select    (command_select),
    .command_value     (command_value),
    .command_open      (command_open),
    .open_select       (open_select),
    .open_value        (open_value),
    .busy              (apb_busy),
    .pending_committed (apb_pending_committed),
    .irq_status        (apb_irq_status),
    .irq_enable        (apb_irq_enable),
    .snapshot_valid    (snapshot_valid),
    .counters          (apb_counters),
    .latency_min       (apb_latency_min),
    .latency_max       (apb_latency_max)
  );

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
    .read_error        (read_error),
    .write_error       (write_error),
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
    .counters              (counters),
    .latency_min           (latency_min),
    .latency_max           (latency_max),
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
  task automatic check(logic condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR %0.3f ns: %s", $realtime, message);
      end
    end
  endtask

  // APB MASTER
  int last_wait_states = 0;

  // Inputs change and outputs are sampled at the falling edge. In Verilator a testbench
  // assignment made on the rising edge can reach registers behind a clock gate in that
  // same edge, when the assigned signal also feeds a gate's enable. A transfer is
  // dropped when presetn is asserted, as by a master in the same reset domain.
  logic transfer_aborted = 1'b0;

  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output logic error);
    transfer_aborted = 1'b0;
    @(negedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    @(negedge pclk);
    penable <= 1'b1;
    last_wait_states = 0;
    while (!pready && presetn) begin
      last_wait_states++;
      @(negedge pclk);
    end
    transfer_aborted = !presetn;
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused_data;
    logic        error;
    apb_transfer(1'b1, address, data, unused_data, error);
    check(!error, $sformatf("pslverr on a write to %h", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    check(!error, $sformatf("pslverr on a read of %h", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    check(data === expected, $sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic wait_command_closed();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, status);
      polls++;
    end while (status[1] && polls < 200);
    check(!status[1], "command never closed");
  endtask

  // FRAME SETS
  logic [31:0] frame_values [FRAME_REGS];

  function automatic frame_cfg_t frame_set(logic [31:0] values [FRAME_REGS]);
    frame_cfg_t cfg;
    cfg.out_eac         = values[0][0];
    cfg.in_face_size    = values[1][12:0];
    cfg.in_base         = {values[3][7:0], values[2][31:5]};
    cfg.in_stride       = values[4][23:5];
    cfg.in_plane_stride = values[5][31:5];
    cfg.out_base        = {values[7][7:0], values[6][31:6]};
    cfg.out_stride      = values[8][23:6];
    cfg.grad_base       = {values[10][7:0], values[9][31:2]};
    cfg.out_tiles_x     = values[11][7:0];
    cfg.out_tiles_y     = values[12][7:0];
    cfg.out_face_tiles  = values[13][6:0];
    cfg.win_x0          = values[14][7:0];
    cfg.win_y0          = values[15][7:0];
    cfg.win_cols        = values[16][7:0];
    cfg.win_rows        = values[17][7:0];
    cfg.step_x          = $bits(cfg.step_x)'(values[18]);
    cfg.start_x         = values[19][23:0];
    cfg.step_y          = $bits(cfg.step_y)'(values[20]);
    cfg.start_y         = values[21][23:0];
    for (int element = 0; element < 9; element++) begin
      cfg.rot[element] = values[22+element][17:0];
    end
    cfg.fp_lon          = values[31][23:0];
    cfg.fp_lat          = values[32][23:0];
    return cfg;
  endfunction

  task automatic write_frame_set();
    for (int register = 0; register < FRAME_REGS; register++) begin
      frame_values[register] = $urandom();
      apb_write(FRAME_ADDRESS + 12'(4 * register), frame_values[register]);
    end
  endtask

  // CORE EVENTS SEEN BY THE TESTBENCH
  int      commits = 0;
  int      frame_starts = 0;
  realtime acknowledge_fall = 0.0;

  // A COMMIT counts at a clk edge where the core is out of reset, since the frame
  // registers take the reset at the same edge otherwise.
  always @(posedge clk) begin
    if (u_config_crossing.commit && !rst) commits++;
    if (frame_start) frame_starts++;
  end

  always @(negedge u_config_crossing.acknowledge_q) acknowledge_fall = $realtime;

  task automatic frame_done_pulse();
    @(negedge clk);
    frame_done <= 1'b1;
    @(negedge clk);
    frame_done <= 1'b0;
  endtask

  // BOTH RESETS
  // The kinds: together at their minimum lengths, rst_n four clk cycles ahead, presetn a
  // pclk edge ahead, presetn ending first, and together during an IRQ_ENABLE write.
  localparam string RESET_ORDERS [5] = '{"together", "rst_n first", "presetn first", "presetn ends first",
                                         "together, IRQ_ENABLE"};

  task automatic both_resets(int kind);
    fork
      begin
        if (kind == 2) begin
          @(posedge pclk);
        end
        rst_n <= 1'b0;
        repeat (kind == 3 ? 80 : 8) @(posedge clk);
        #0.1;
        rst_n <= 1'b1;
      end
      begin
        if (kind == 1) begin
          repeat (4) @(posedge clk);
        end
        presetn <= 1'b0;
        repeat (4) @(posedge pclk);
        #0.1;
        presetn <= 1'b1;
      end
    join
  endtask

  // SEQUENCE
  logic [31:0] data;
  logic        error;
  frame_cfg_t  previous_pending;
  frame_cfg_t  expected_pending;
  int          cancelled = 0;
  int          completed = 0;
  int          reexecuted = 0;
  int          cleared = 0;
  int          met_before_execution = 0;
  int          met_after_execution = 0;

  initial begin
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    rst_n   <= 1'b1;
    repeat (4) @(posedge pclk);

    // IDENTITY AND RESET VALUES
    read_expect(ID_ADDRESS, 32'h5250_4A01, "ID");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS after reset");
    read_expect(IRQ_STATUS_ADDRESS, 32'd0, "IRQ_STATUS after reset");
    read_expect(IRQ_ENABLE_ADDRESS, 32'd0, "IRQ_ENABLE after reset");
    read_expect(COUNTER_ADDRESS, 32'd0, "CNT_CYCLES before a snapshot");
    check(last_wait_states == 0, "a read waited");

    // ADDRESSES OUTSIDE THE MAP
    foreach (OUTSIDE[i]) begin
      logic [11:0] address;
      address = OUTSIDE[i];
      apb_transfer(1'b0, address, 32'd0, data, error);
      check(error, $sformatf("no pslverr on a read of %h", address));
      apb_transfer(1'b1, address, 32'hFFFF_FFFF, data, error);
      check(error, $sformatf("no pslverr on a write to %h", address));
    end
    apb_transfer(1'b1, ID_ADDRESS, 32'h0, data, error);
    check(error, "no pslverr on a write to ID");
    read_expect(ID_ADDRESS, 32'h5250_4A01, "ID after a write");

    // FRAME REGISTERS READ BACK
    write_frame_set();
    for (int register = 0; register < FRAME_REGS; register++) begin
      read_expect(FRAME_ADDRESS + 12'(4 * register), frame_values[register] & FRAME_MASK[register], "frame register");
    end

    // START WITH NOTHING COMMITTED IS IGNORED
    apb_write(CTRL_ADDRESS, 32'd2);
    wait_command_closed();
    repeat (20) @(posedge clk);
    check(frame_starts == 0, "START without a committed set started a frame");
    read_expect(STATUS_ADDRESS, 32'd0, "STATUS after an ignored START");

    // COMMIT, WITH A WRITE THAT WAITS AND A READ THAT DOES NOT
    apb_write(CTRL_ADDRESS, 32'd1);
    read_expect(ID_ADDRESS, 32'h5250_4A01, "ID during a command");
    check(last_wait_states == 0, "a read waited for an open command");
    apb_write(FRAME_ADDRESS, frame_values[0]);
    check(last_wait_states > 0, "a frame register write did not wait for the open command");
    check(pending_cfg === frame_set(frame_values), "pending set differs from the shadow set after COMMIT");
    check(pending_committed, "pending set not marked committed");
    read_expect(STATUS_ADDRESS, 32'h4, "STATUS after COMMIT");

    // START, FRAME DONE AND THE INTERRUPT
    apb_write(CTRL_ADDRESS, 32'd2);
    apb_read(STATUS_ADDRESS, data);
    check(data[1:0] === 2'b11, $sformatf("STATUS while START is open reads %h", data));
    wait_command_closed();
    check(frame_starts == 1, "START did not start a frame");
    check(active_cfg === frame_set(frame_values), "active set differs after promotion");
    read_expect(STATUS_ADDRESS, 32'h1, "STATUS while running");
    counters = {32'd9, 32'd7, 32'd6, 32'd5, 32'd4, 32'd3, 32'd2, 32'd1};
    latency_min = 8'd34;
    latency_max = 16'd51;
    frame_done_pulse();
    repeat (60) @(posedge pclk);
    read_expect(STATUS_ADDRESS, 32'h8, "STATUS after frame done");
    read_expect(IRQ_STATUS_ADDRESS, 32'h1, "IRQ_STATUS after frame done");
    check(!irq, "irq high with no enable");
    for (int index = 0; index < 7; index++) begin
      read_expect(COUNTER_ADDRESS + 12'(4 * index), 32'(index + 1), "counter snapshot");
    end
    read_expect(12'h03C, 32'd34, "LAT_MIN");
    read_expect(12'h040, 32'd51, "LAT_MAX");
    read_expect(12'h044, 32'd9, "CNT_FRAMES");
    apb_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    read_expect(IRQ_ENABLE_ADDRESS, 32'h7, "IRQ_ENABLE right after its write");
    wait_command_closed();
    check(irq, "irq low with status and enable set");
    apb_write(IRQ_STATUS_ADDRESS, 32'h1);
    read_expect(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS right after its clear");
    wait_command_closed();
    repeat (4) @(posedge clk);
    check(!irq, "irq still high after the clear");

    // ERROR STATUS BITS
    @(negedge clk);
    read_error <= 1'b1;
    write_error <= 1'b1;
    @(negedge clk);
    read_error <= 1'b0;
    write_error <= 1'b0;
    repeat (40) @(posedge pclk);
    read_expect(IRQ_STATUS_ADDRESS, 32'h6, "IRQ_STATUS after read and write errors");
    check(irq, "irq low with error bits enabled");
    apb_write(IRQ_STATUS_ADDRESS, 32'h6);
    wait_command_closed();
    repeat (4) @(posedge clk);
    check(!irq, "irq still high after the error clear");

    // A START WHILE A FRAME RUNS IS HELD
    apb_write(CTRL_ADDRESS, 32'd2);
    wait_command_closed();
    check(frame_starts == 2, "second frame did not start");
    apb_write(CTRL_ADDRESS, 32'd2);
    wait_command_closed();
    check(frame_starts == 2, "START while running started a frame at once");
    frame_done_pulse();
    repeat (10) @(posedge clk);
    check(frame_starts == 3, "held START did not start the next frame");
    read_expect(STATUS_ADDRESS, 32'h9, "STATUS while the held frame runs");
    frame_done_pulse();
    repeat (60) @(posedge pclk);
    read_expect(STATUS_ADDRESS, 32'h8, "STATUS after the held frame");

    // PRESETN IN EACH CYCLE OF A COMMIT
    // Swept in core clock steps from the start of the CTRL write to well after the
    // command closes. The command completes if the core has seen it and is cancelled
    // otherwise, and the pending set is never a mix of the two.
    for (int offset = 0; offset < 200; offset++) begin
      int commits_before;
      previous_pending = pending_cfg;
      write_frame_set();
      commits_before = commits;
      fork
        begin
          apb_transfer(1'b1, CTRL_ADDRESS, 32'd1, data, error);
        end
        begin
          repeat (offset) @(posedge clk);
          #0.1;
          presetn <= 1'b0;
          repeat (2) @(posedge pclk);
          check(!pready, "pready high during presetn");
          repeat (2) @(posedge pclk);
          presetn <= 1'b1;
        end
      join
      wait (presetn);
      // First access right after the reset ends.
      read_expect(ID_ADDRESS, 32'h5250_4A01, "ID in the first cycle after presetn");
      wait_command_closed();
      if (commits > commits_before) begin
        completed++;
        check(pending_cfg === frame_set(frame_values), $sformatf("presetn at %0d: seen command left another set", offset));
      end else begin
        cancelled++;
        check(pending_cfg === previous_pending, $sformatf("presetn at %0d: cancelled command changed the set", offset));
      end
      for (int register = 0; register < FRAME_REGS; register += 7) begin
        read_expect(FRAME_ADDRESS + 12'(4 * register), frame_values[register] & FRAME_MASK[register], "shadow after presetn");
      end
    end
    check(cancelled > 0, "no presetn offset cancelled a command");
    check(completed > 0, "no presetn offset completed a command");

    // RST_N ALONE IN EACH CYCLE OF A COMMIT
    // A reset that reaches the core before its acknowledge falls is followed by the
    // command's execution. A later one clears the set that the command committed.
    for (int offset = 0; offset < 200; offset++) begin
      realtime reset_at;
      write_frame_set();
      fork
        apb_write(CTRL_ADDRESS, 32'd1);
        begin
          repeat (offset) @(posedge clk);
          #0.1;
          reset_at = $realtime;
          rst_n <= 1'b0;
          repeat (8) @(posedge clk);
          #0.1;
          rst_n <= 1'b1;
        end
      join
      wait_command_closed();
      repeat (10) @(posedge clk);
      if (acknowledge_fall > reset_at) begin
        reexecuted++;
        check(pending_cfg === frame_set(frame_values), $sformatf("rst_n at %0d: command not executed after the reset", offset));
        check(pending_committed, $sformatf("rst_n at %0d: set not committed after the reset", offset));
      end else begin
        cleared++;
        check(pending_cfg === '0, $sformatf("rst_n at %0d: set not cleared", offset));
        check(!pending_committed, $sformatf("rst_n at %0d: committed after the reset", offset));
      end
    end
    check(reexecuted > 0, "no rst_n offset fell inside a command");

    // BOTH RESETS DURING A COMMAND, THEN A NEW COMMIT
    // Swept in core clock steps from the start of the write. Wherever the two resets meet,
    // the core executes nothing after both are asserted, and what it executed before is
    // cleared by its reset, so the command is dropped.
    for (int kind = 0; kind < 5; kind++) begin
      for (int offset = 0; offset < 160; offset += 4) begin
        int      commits_before;
        int      commits_met;
        logic    irq_command;
        string   label;
        irq_command = kind == 4;
        label = $sformatf("both resets (%s) at %0d", RESET_ORDERS[kind], offset);
        write_frame_set();
        commits_before = commits;
        fork
          begin
            if (irq_command) begin
              apb_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'h7, data, error);
            end else begin
              apb_transfer(1'b1, CTRL_ADDRESS, 32'd1, data, error);
            end
          end
          begin
            repeat (offset) @(posedge clk);
            #0.1;
            both_resets(kind);
          end
          begin
            wait (!rst_n && !presetn);
            commits_met = commits;
          end
        join
        wait (rst_n && presetn);
        repeat (6) @(posedge pclk);
        if (commits_met > commits_before) begin
          met_after_execution++;
        end else begin
          met_before_execution++;
        end
        check(commits == commits_met, $sformatf("%s: the core executed the command after the resets met", label));
        check(pending_cfg === '0 && !pending_committed, $sformatf("%s: pending set not clear", label));
        check(irq_enable === 3'b000, $sformatf("%s: interrupt enables 0x%0h", label, irq_enable));
        read_expect(STATUS_ADDRESS, 32'd0, $sformatf("%s: STATUS", label));
        write_frame_set();
        apb_write(CTRL_ADDRESS, 32'd1);
        wait_command_closed();
        check(pending_cfg === frame_set(frame_values), $sformatf("%s: next COMMIT failed", label));
      end
    end
    check(met_after_execution > 0, "no reset pair met a command that the core had executed");
    check(met_before_execution > 0, "no reset pair met a command before the core executed it");

    // FRAME IN FLIGHT OVER PRESETN
    apb_write(CTRL_ADDRESS, 32'd3);
    wait_command_closed();
    expected_pending = active_cfg;
    presetn <= 1'b0;
    repeat (6) @(posedge pclk);
    presetn <= 1'b1;
    check(running, "presetn stopped the frame");
    check(active_cfg === expected_pending, "presetn changed the active set");
    frame_done_pulse();
    repeat (60) @(posedge pclk);
    read_expect(STATUS_ADDRESS, 32'h8, "STATUS after the frame that ran over presetn");

    $display("apb_control_tb: %0d checks; presetn sweep %0d cancelled, %0d completed; rst_n sweep %0d executed after the reset, %0d cleared; both resets %0d before and %0d after the core executed the command",
             checks, cancelled, completed, reexecuted, cleared, met_before_execution, met_after_execution);
    if (errors == 0) begin
      $display("apb_control_tb: 1 passed, 0 failed");
    end else begin
      $display("apb_control_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("apb_control_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("apb_control_tb: 0 passed, 1 failed (time-out)");
    $error("apb_control_tb timed out");
    $finish;
  end

endmodule
