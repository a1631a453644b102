// Command handshake under a core reset swept over every clk cycle of a COMMIT.
module config_crossing_tb;
  import reproject_pkg::*;

  // Clock pairs, as clk and pclk half periods in ns, and reset lengths in clk edges.
  localparam int  PAIRS = 4;
  localparam real CLK_HALVES [PAIRS]  = '{0.3333, 0.5, 0.25, 0.4};
  localparam real PCLK_HALVES [PAIRS] = '{5.0, 3.5, 6.65, 2.05};
  localparam int  LENGTHS = 2;
  localparam int  RESET_EDGES [LENGTHS] = '{8, 40};

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real  clk_half = CLK_HALVES[0];
  real  pclk_half = PCLK_HALVES[0];

  always #(clk_half) clk = ~clk;

  initial begin
    #1.37;
    forever #(pclk_half) pclk = ~pclk;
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

  // DEVICE UNDER TEST
  logic       command_write = 1'b0;
  logic [2:0] command_select = 3'b000;
  logic [2:0] command_value = 3'b000;
  frame_cfg_t shadow_cfg = '0;
  logic       command_open;
  logic [2:0] open_select;
  logic [2:0] open_value;
  frame_cfg_t pending_cfg;
  frame_cfg_t active_cfg;
  logic       promote;
  logic       frame_start;
  logic       running;
  logic       busy;
  logic       pending_committed;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic       irq;

  config_crossing dut (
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
    .frame_done        (1'b0),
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

  // CHECKS
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // A COMMIT counts as executed at a clk edge where the core is out of reset, since
  // the frame registers take the reset at the same edge otherwise.
  int commits_before = 0;
  int commits_after = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.commit && !rst) begin
      if (reset_seen) begin
        commits_after++;
      end else begin
        commits_before++;
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge, away from the gated clocks' rising edge.
  function automatic frame_cfg_t random_set();
    frame_cfg_t set = '0;
    for (int bit_index = 0; bit_index < $bits(frame_cfg_t); bit_index += 32) begin
      set = (set << 32) | frame_cfg_t'($urandom());
    end
    return set;
  endfunction

  task automatic write_command(logic [2:0] select, logic [2:0] value);
    while (command_open) begin
      @(negedge pclk);
    end
    command_select = select;
    command_value  = value;
    command_write  = 1'b1;
    @(negedge pclk);
    command_write  = 1'b0;
  endtask

  task automatic reset_core(int edges);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(clk_half);
    rst_n = 1'b1;
  endtask

  task automatic settle(int pclk_cycles);
    repeat (pclk_cycles) @(negedge pclk);
    while (command_open) begin
      @(negedge pclk);
    end
    repeat (pclk_cycles) @(negedge pclk);
  endtask

  // One COMMIT with rst_n falling offset clk edges after the pclk edge that takes the
  // CTRL write. The frame register write that waited behind the COMMIT changes the
  // shadow set between the first and second pclk edges after the close, as the APB
  // registers do at the second.
  task automatic commit_with_reset(int offset, int edges, output realtime fallen, output realtime closed,
                                   output frame_cfg_t given);
    frame_cfg_t later;
    reset_core(edges);
    settle(12);
    given = random_set();
    later = random_set();
    shadow_cfg = given;
    commits_before = 0;
    commits_after = 0;
    reset_seen = 1'b0;
    closed = 0.0;
    command_select = 3'b001;
    command_value  = 3'b001;
    command_write  = 1'b1;
    fork
      begin
        @(negedge pclk);
        command_write = 1'b0;
      end
      begin
        @(posedge pclk);
        repeat (offset) @(posedge clk);
        @(negedge clk);
        fallen = $realtime;
        reset_seen = 1'b1;
        reset_core(edges);
      end
      begin
        @(posedge command_open);
        @(negedge command_open);
        closed = $realtime;
        @(posedge pclk);
        @(negedge pclk);
        shadow_cfg = later;
      end
    join
    settle(30);
  endtask

  // SWEEP
  task automatic sweep(int pair, int length);
    realtime fallen, closed, open_time, undisturbed;
    frame_cfg_t given;
    int offsets, required, repeated, cleared;
    clk_half  = CLK_HALVES[pair];
    pclk_half = PCLK_HALVES[pair];
    settle(8);

    // An undisturbed COMMIT gives the length of the sweep.
    shadow_cfg = random_set();
    write_command(3'b001, 3'b001);
    open_time = $realtime - pclk_half;
    @(negedge command_open);
    undisturbed = $realtime - open_time;
    settle(30);
    offsets = int'((undisturbed + 10.0 * pclk_half) / (2.0 * clk_half)) + 1;

    required = 0;
    repeated = 0;
    cleared = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      string label;
      commit_with_reset(offset, RESET_EDGES[length], fallen, closed, given);
      label = $sformatf("clk %0.3f ns, pclk %0.2f ns, reset of %0d edges at offset %0d", 2.0 * clk_half,
                        2.0 * pclk_half, RESET_EDGES[length], offset);
      if (closed == 0.0) begin
        fail($sformatf("%s: the command never closed", label));
        continue;
      end
      if (commits_before > 1 || commits_after > 1) begin
        fail($sformatf("%s: executed %0d times before the reset and %0d times after it", label, commits_before,
                       commits_after));
      end

      // A reset that falls while the command is open, or within a pclk cycle after it
      // closes, must be followed by exactly one execution with the data the command had.
      // One that falls two pclk cycles or more after the close must leave the set cleared.
      if (fallen < closed + 2.0 * pclk_half) begin
        required++;
        if (commits_after == 0) begin
          fail($sformatf("%s: the COMMIT was lost to the reset", label));
        end
      end
      if (fallen >= closed + 4.0 * pclk_half && commits_after > 0) begin
        fail($sformatf("%s: a reset after the command executed it again", label));
      end
      if (commits_after > 0) begin
        repeated++;
        if (!pending_committed) begin
          fail($sformatf("%s: pending set not committed after the repeat", label));
        end
        if (pending_cfg !== given) begin
          fail($sformatf("%s: pending set differs from the set the COMMIT was given", label));
        end
      end else begin
        cleared++;
        if (pending_committed || pending_cfg !== '0) begin
          fail($sformatf("%s: pending set not cleared by a reset after the command", label));
        end
      end
    end
    if (required == 0 || cleared == 0) begin
      fail($sformatf("clk %0.3f ns, pclk %0.2f ns: the sweep missed a side (%0d required, %0d cleared)",
                     2.0 * clk_half, 2.0 * pclk_half, required, cleared));
    end
    $display("config_crossing_tb: clk %0.3f ns, pclk %0.2f ns, reset of %0d edges: close after %0.1f ns, %0d offsets, %0d required, %0d executed after the reset, %0d cleared",
             2.0 * clk_half, 2.0 * pclk_half, RESET_EDGES[length], undisturbed, offsets, required, repeated, cleared);
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    settle(4);
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int length = 0; length < LENGTHS; length++) begin
        sweep(pair, length);
      end
    end
    if (errors == 0) begin
      $display("config_crossing_tb: 1 passed, 0 failed");
    end else begin
      $display("config_crossing_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("config_crossing_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("config_crossing_tb: 0 passed, 1 failed (time-out)");
    $error("config_crossing_tb timed out");
    $finish;
  end

endmodule
