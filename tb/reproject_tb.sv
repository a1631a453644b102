module reproject_tb;
  import bench_pkg::*;
  import reproject_ref_pkg::*;
  import frame_check_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID                 = 12'h000;
  localparam logic [11:0] CTRL               = 12'h004;
  localparam logic [11:0] STATUS             = 12'h008;
  localparam logic [11:0] IRQ_STATUS         = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE         = 12'h010;
  localparam logic [11:0] CNT_CYCLES         = 12'h020;
  localparam logic [11:0] CNT_PIXELS         = 12'h024;
  localparam logic [11:0] CNT_STALL_MISS     = 12'h028;
  localparam logic [11:0] CNT_STALL_CONFLICT = 12'h02C;
  localparam logic [11:0] CNT_STALL_OUTPUT   = 12'h030;
  localparam logic [11:0] CNT_DEMAND_MISSES  = 12'h034;
  localparam logic [11:0] CNT_FETCHES        = 12'h038;
  localparam logic [11:0] LAT_MIN            = 12'h03C;
  localparam logic [11:0] LAT_MAX            = 12'h040;
  localparam logic [11:0] CNT_FRAMES         = 12'h044;
  localparam logic [11:0] MODE               = 12'h080;
  localparam logic [11:0] IN_FACE_SIZE       = 12'h084;
  localparam logic [11:0] IN_BASE_LO         = 12'h088;
  localparam logic [11:0] IN_BASE_HI         = 12'h08C;
  localparam logic [11:0] IN_STRIDE          = 12'h090;
  localparam logic [11:0] IN_PLANE_STRIDE    = 12'h094;
  localparam logic [11:0] OUT_BASE_LO        = 12'h098;
  localparam logic [11:0] OUT_BASE_HI        = 12'h09C;
  localparam logic [11:0] OUT_STRIDE         = 12'h0A0;
  localparam logic [11:0] GRAD_BASE_LO       = 12'h0A4;
  localparam logic [11:0] GRAD_BASE_HI       = 12'h0A8;
  localparam logic [11:0] OUT_TILES_X        = 12'h0AC;
  localparam logic [11:0] OUT_TILES_Y        = 12'h0B0;
  localparam logic [11:0] OUT_FACE_TILES     = 12'h0B4;
  localparam logic [11:0] WIN_X0             = 12'h0B8;
  localparam logic [11:0] WIN_Y0             = 12'h0BC;
  localparam logic [11:0] WIN_COLS           = 12'h0C0;
  localparam logic [11:0] WIN_ROWS           = 12'h0C4;
  localparam logic [11:0] STEP_X             = 12'h0C8;
  localparam logic [11:0] START_X            = 12'h0CC;
  localparam logic [11:0] STEP_Y             = 12'h0D0;
  localparam logic [11:0] START_Y            = 12'h0D4;
  localparam logic [11:0] ROT_00             = 12'h0D8;
  localparam logic [11:0] FP_LON             = 12'h0FC;
  localparam logic [11:0] FP_LAT             = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5250_4A01;
  localparam int          LATENCY = 34;
  localparam logic [31:0] CTRL_COMMIT = 32'd1;
  localparam logic [31:0] CTRL_START = 32'd2;

  // CLOCKS
  realtime clk_period;
  realtime pclk_period;
  realtime pclk_first_edge;
  logic    clk;
  logic    pclk;
  logic    rst_n;
  logic    presetn;
  longint  clk_cycles;

  // ENGINE PORTS
  logic [3:0]   axr_arid;
  logic [39:0]  axr_araddr;
  logic [7:0]   axr_arlen;
  logic [2:0]   axr_arsize;
  logic [1:0]   axr_arburst;
  logic [3:0]   axr_arcache;
  logic [2:0]   axr_arprot;
  logic         axr_arvalid;
  logic         axr_arready;
  logic [3:0]   axr_rid;
  logic [255:0] axr_rdata;
  logic [1:0]   axr_rresp;
  logic         axr_rlast;
  logic         axr_rvalid;
  logic         axr_rready;
  logic [3:0]   axw_awid;
  logic [39:0]  axw_awaddr;
  logic [7:0]   axw_awlen;
  logic [2:0]   axw_awsize;
  logic [1:0]   axw_awburst;
  logic [3:0]   axw_awcache;
  logic [2:0]   axw_awprot;
  logic         axw_awvalid;
  logic         axw_awready;
  logic [255:0] axw_wdata;
  logic [31:0]  axw_wstrb;
  logic         axw_wlast;
  logic         axw_wvalid;
  logic         axw_wready;
  logic [3:0]   axw_bid;
  logic [1:0]   axw_bresp;
  logic         axw_bvalid;
  logic         axw_bready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
    .axr_arready (axr_arready),
    .axr_rid     (axr_rid),
    .axr_rdata   (axr_rdata),
    .axr_rresp   (axr_rresp),
    .axr_rlast   (axr_rlast),
    .axr_rvalid  (axr_rvalid),
    .axr_rready  (axr_rready),
    .axw_awid    (axw_awid),
    .axw_awaddr  (axw_awaddr),
    .axw_awlen   (axw_awlen),
    .axw_awsize  (axw_awsize),
    .axw_awburst (axw_awburst),
    .axw_awcache (axw_awcache),
    .axw_awprot  (axw_awprot),
    .axw_awvalid (axw_awvalid),
    .axw_awready (axw_awready),
    .axw_wdata   (axw_wdata),
    .axw_wstrb   (axw_wstrb),
    .axw_wlast   (axw_wlast),
    .axw_wvalid  (axw_wvalid),
    .axw_wready  (axw_wready),
    .axw_bid     (axw_bid),
    .axw_bresp   (axw_bresp),
    .axw_bvalid  (axw_bvalid),
    .axw_bready  (axw_bready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  apb_driver apb (
    .pclk    (pclk),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  axi_read_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (axr_arid),
    .araddr  (axr_araddr),
    .arlen   (axr_arlen),
    .arsize  (axr_arsize),
    .arburst (axr_arburst),
    .arcache (axr_arcache),
    .arprot  (axr_arprot),
    .arvalid (axr_arvalid),
    .arready (axr_arready),
    .rid     (axr_rid),
    .rdata   (axr_rdata),
    .rresp   (axr_rresp),
    .rlast   (axr_rlast),
    .rvalid  (axr_rvalid),
    .rready  (axr_rready)
  );

  axi_write_slave writes (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axw_awid),
    .awaddr  (axw_awaddr),
    .awlen   (axw_awlen),
    .awsize  (axw_awsize),
    .awburst (axw_awburst),
    .awcache (axw_awcache),
    .awprot  (axw_awprot),
    .awvalid (axw_awvalid),
    .awready (axw_awready),
    .wdata   (axw_wdata),
    .wstrb   (axw_wstrb),
    .wlast   (axw_wlast),
    .wvalid  (axw_wvalid),
    .wready  (axw_wready),
    .bid     (axw_bid),
    .bresp   (axw_bresp),
    .bvalid  (axw_bvalid),
    .bready  (axw_bready)
  );

  model_vector_check vectors ();

  // RUN STATE
  string       test_name;
  int unsigned seed;
  logic [63:0] random_state;
  logic [31:0] texture_seed;
  longint      irq_rise_cycle;
  longint      start_cycle;
  int unsigned frames_since_reset;  // what CNT_FRAMES must read after the next snapshot
  longint      watchdog_ns;
  logic [31:0] last_lat_min;
  logic [31:0] last_lat_max;
  logic [31:0] last_cnt_cycles;

  frame_stats_t last_stats;
  bit           stats_valid;        // last_stats belong to the frame started last
  bit           read_order_frame;   // the memory's request log holds this frame's reads alone
  read_order_stats_t last_order;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    clk_cycles = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    irq_rise_cycle = 0;
    start_cycle = 0;
    frames_since_reset = 0;
    last_lat_min = '0;
    last_lat_max = '0;
    last_cnt_cycles = '0;
    last_stats = '{default: 0};
    stats_valid = 1'b0;
    read_order_frame = 1'b0;
    last_order = '{default: 0};
  end

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  always @(posedge irq)
    irq_rise_cycle = clk_cycles;

  // FRAME SET-UP
  function automatic longint round_divide(longint numerator, longint denominator);
    return (2 * numerator + denominator) / (2 * denominator);
  endfunction

  // Orientation from yaw about y, then pitch about x, then roll about z, in Q1.16.
  function automatic void set_orientation(ref frame_config_t cfg, input real yaw, input real pitch, input real roll);
    real pi, cy, sy, cp, sp, cr, sr;
    real m[9];
    pi = 3.141592653589793;
    cy = $cos(yaw * pi / 180.0);
    sy = $sin(yaw * pi / 180.0);
    cp = $cos(pitch * pi / 180.0);
    sp = $sin(pitch * pi / 180.0);
    cr = $cos(roll * pi / 180.0);
    sr = $sin(roll * pi / 180.0);
    m[0] = cy * cr + sy * sp * sr;
    m[1] = -cy * sr + sy * sp * cr;
    m[2] = sy * cp;
    m[3] = cp * sr;
    m[4] = cp * cr;
    m[5] = -sp;
    m[6] = -sy * cr + cy * sp * sr;
    m[7] = sy * sr + cy * sp * cr;
    m[8] = cy * cp;
    for (int k = 0; k < 9; k++)
      cfg.rot[k] = round_real(m[k] * 65536.0) & 18'h3FFFF;
  endfunction

  // Input planes at 0x10_0000_0000 with rows of exactly the widened row length and a gap
  // between planes, outputs at 0x20_0000_0000 and gradient words at 0x30_0001_0000.
  function automatic void set_memory_layout(ref frame_config_t cfg, input longint f_in, input longint width);
    cfg.in_face_size = f_in;
    cfg.in_base = 40'h10_0000_0000;
    cfg.in_stride = ((f_in + 4) * 4 + 31) / 32 * 32;
    cfg.in_plane_stride = (f_in + 4) * cfg.in_stride + 2048;
    cfg.out_base = 40'h20_0000_0000;
    cfg.out_stride = width * 4;
    cfg.grad_base = 40'h30_0001_0000;
  endfunction

  function automatic frame_config_t eac_frame(longint f_in, longint face_tiles, real yaw, real pitch, real roll,
                                              longint win_x0, longint win_y0, longint win_cols, longint win_rows);
    frame_config_t cfg;
    longint f_out;
    f_out = 64 * face_tiles;
    cfg.eac = 1'b1;
    set_memory_layout(cfg, f_in, 3 * f_out);
    cfg.out_tiles_x = 3 * face_tiles;
    cfg.out_tiles_y = 2 * face_tiles;
    cfg.out_face_tiles = face_tiles;
    cfg.win_x0 = win_x0;
    cfg.win_y0 = win_y0;
    cfg.win_cols = win_cols;
    cfg.win_rows = win_rows;
    cfg.step_x = round_divide(64'sd1 << 32, 4 * f_out);
    cfg.start_x = (round_divide(64'sd1 << 24, 8 * f_out) - (64'sd1 << 21)) & 24'hFFFFFF;
    cfg.step_y = cfg.step_x;
    cfg.start_y = cfg.start_x;
    set_orientation(cfg, yaw, pitch, roll);
    cfg.fp_lon = 0;
    cfg.fp_lat = round_divide(f_in << 16, f_out);
    return cfg;
  endfunction

  function automatic frame_config_t erp_frame(longint f_in, longint tiles_x, longint tiles_y, real yaw, real pitch,
                                              real roll, longint win_x0, longint win_y0, longint win_cols,
                                              longint win_rows);
    frame_config_t cfg;
    longint width, height;
    width = 64 * tiles_x;
    height = 64 * tiles_y;
    cfg.eac = 1'b0;
    set_memory_layout(cfg, f_in, width);
    cfg.out_tiles_x = tiles_x;
    cfg.out_tiles_y = tiles_y;
    cfg.out_face_tiles = 0;
    cfg.win_x0 = win_x0;
    cfg.win_y0 = win_y0;
    cfg.win_cols = win_cols;
    cfg.win_rows = win_rows;
    cfg.step_x = round_divide(64'sd1 << 32, width);
    cfg.start_x = (round_divide(64'sd1 << 24, 2 * width) - (64'sd1 << 23)) & 24'hFFFFFF;
    cfg.step_y = ((64'sd1 << 32) - round_divide(64'sd1 << 32, 2 * height)) & 32'hFFFF_FFFF;
    cfg.start_y = ((64'sd1 << 22) - round_divide(64'sd1 << 24, 4 * height)) & 24'hFFFFFF;
    set_orientation(cfg, yaw, pitch, roll);
    cfg.fp_lon = round_divide((4 * f_in) << 16, width);
    cfg.fp_lat = round_divide((2 * f_in) << 16, height);
    return cfg;
  endfunction

  // REGISTERS
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;    // bits that exist
  } register_write_t;

  function automatic void frame_registers(frame_config_t cfg, ref register_write_t list[$]);
    list.delete();
    list.push_back('{MODE, 32'(cfg.eac), 32'h1});
    list.push_back('{IN_FACE_SIZE, 32'(cfg.in_face_size), 32'h1FFF});
    list.push_back('{IN_BASE_LO, 32'(cfg.in_base), 32'hFFFF_FFE0});
    list.push_back('{IN_BASE_HI, 32'(cfg.in_base >> 32), 32'hFF});
    list.push_back('{IN_STRIDE, 32'(cfg.in_stride), 32'h00FF_FFE0});
    list.push_back('{IN_PLANE_STRIDE, 32'(cfg.in_plane_stride), 32'hFFFF_FFE0});
    list.push_back('{OUT_BASE_LO, 32'(cfg.out_base), 32'hFFFF_FFC0});
    list.push_back('{OUT_BASE_HI, 32'(cfg.out_base >> 32), 32'hFF});
    list.push_back('{OUT_STRIDE, 32'(cfg.out_stride), 32'h00FF_FFC0});
    list.push_back('{GRAD_BASE_LO, 32'(cfg.grad_base), 32'hFFFF_FFFC});
    list.push_back('{GRAD_BASE_HI, 32'(cfg.grad_base >> 32), 32'hFF});
    list.push_back('{OUT_TILES_X, 32'(cfg.out_tiles_x), 32'hFF});
    list.push_back('{OUT_TILES_Y, 32'(cfg.out_tiles_y), 32'hFF});
    list.push_back('{OUT_FACE_TILES, 32'(cfg.out_face_tiles), 32'h7F});
    list.push_back('{WIN_X0, 32'(cfg.win_x0), 32'hFF});
    list.push_back('{WIN_Y0, 32'(cfg.win_y0), 32'hFF});
    list.push_back('{WIN_COLS, 32'(cfg.win_cols), 32'hFF});
    list.push_back('{WIN_ROWS, 32'(cfg.win_rows), 32'hFF});
    list.push_back('{STEP_X, 32'(cfg.step_x), 32'hFFFF_FFFF});
    list.push_back('{START_X, 32'(cfg.start_x), 32'hFF_FFFF});
    list.push_back('{STEP_Y, 32'(cfg.step_y), 32'hFFFF_FFFF});
    list.push_back('{START_Y, 32'(cfg.start_y), 32'hFF_FFFF});
    for (int k = 0; k < 9; k++)
      list.push_back('{ROT_00 + 12'(4 * k), 32'(cfg.rot[k]), 32'h3_FFFF});
    list.push_back('{FP_LON, 32'(cfg.fp_lon), 32'hFF_FFFF});
    list.push_back('{FP_LAT, 32'(cfg.fp_lat), 32'hFF_FFFF});
  endfunction

  // Writes only the registers in which cfg differs from previous, or all of them.
  task automatic write_config(frame_config_t cfg, input bit all = 1'b1, input frame_config_t previous = cfg);
    register_write_t list[$], old[$];
    frame_registers(cfg, list);
    frame_registers(previous, old);
    foreach (list[k])
      if (all || list[k].value != old[k].value)
        apb.write(list[k].address, list[k].value);
  endtask

  task automatic check_config_readback(frame_config_t cfg, string when);
    register_write_t list[$];
    frame_registers(cfg, list);
    foreach (list[k])
      apb.expect_read(list[k].address, list[k].value & list[k].mask, '1, when);
  endtask

  // RESETS
  // Both resets fall together and each rises after its own count of rising clock edges,
  // released between edges.
  // The task notes each release itself, and no process waits on a reset's edge: a wait
  // that begins in the instant a reset falls can hide that fall from the asynchronous
  // clears of the reset synchronizers in some builds of the simulator.
  realtime rst_n_rose;
  realtime presetn_rose;
  task automatic reset_both(int clk_edges, int pclk_edges);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (clk_edges) @(posedge clk);
        #(clk_period / 2);
        rst_n = 1'b1;
        rst_n_rose = $realtime;
      end
      begin
        repeat (pclk_edges) @(posedge pclk);
        #(pclk_period / 2);
        presetn = 1'b1;
        presetn_rose = $realtime;
      end
    join
    frames_since_reset = 0;
  endtask

  task automatic reset_core(int clk_edges);
    rst_n = 1'b0;
    repeat (clk_edges) @(posedge clk);
    #(clk_period / 2);
    rst_n = 1'b1;
    frames_since_reset = 0;
  endtask

  task automatic reset_apb(int pclk_edges);
    presetn = 1'b0;
    repeat (pclk_edges) @(posedge pclk);
    #(pclk_period / 2);
    presetn = 1'b1;
  endtask

  // COMMANDS
  task automatic wait_command_closed(string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb.read(STATUS, status);
      reads++;
    end while (status[1] && reads < 200);
    if (status[1])
      bench_error($sformatf("command stayed open after %s", what));
  endtask

  task automatic command(logic [11:0] address, logic [31:0] value);
    apb.write(address, value);
    wait_command_closed($sformatf("a write of 0x%0h to 0x%03h", value, address));
  endtask

  // Opens a frame with CTRL and notes the clock cycle of the pclk edge that completed the
  // write, which lies half a pclk period before the driver returns.
  task automatic start(logic [31:0] ctrl = CTRL_COMMIT | CTRL_START);
    apb.write(CTRL, ctrl);
    start_cycle = clk_cycles - longint'(($realtime - apb.last_done) / clk_period);
    stats_valid = 1'b0;
    read_order_frame = 1'b0;
  endtask

  // A frame's read log must hold no burst of the frame before, whose fetch jobs run on after
  // its interrupt. An active job issues within a few cycles whenever its tracker has room.
  task automatic settle_reads();
    int quiet;
    longint waited;
    quiet = 0;
    waited = 0;
    while (quiet < 64 && waited < 200000) begin
      @(posedge clk);
      waited++;
      quiet = (axr_arvalid || memory.outstanding() != 0) ? 0 : quiet + 1;
    end
    if (quiet < 64)
      bench_error($sformatf("the read channel was still busy %0d cycles after the frame before", waited));
  endtask

  // Waits for a rising irq after from_cycle. Returns 0 for a frame that never ends.
  task automatic wait_frame(longint from_cycle, longint limit, output bit done);
    longint waited;
    waited = 0;
    while (!(irq && irq_rise_cycle >= from_cycle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    done = irq && irq_rise_cycle >= from_cycle;
    if (!done)
      bench_error($sformatf("frame never ended: no frame-done interrupt within %0d cycles", limit));
  endtask

  // FRAME CHECK
  // True when the first block row received is the first of cfg's walk.
  function automatic bit frame_matches(frame_config_t cfg);
    longint row_x[$], row_y[$];
    walk_block_rows(cfg, row_x, row_y);
    foreach (writes.received[k])
      if (writes.received[k].length == 2)
        return longint'(writes.received[k].address) == row_address(cfg, row_x[0], row_y[0]);
    return 1'b0;
  endfunction

  // Takes every burst received since the last check and holds them to cfg's window, with the
  // texture of the cubemap that cfg's input registers describe.
  function automatic void check_frame(frame_config_t cfg, string label);
    write_burst_t bursts[$];
    lane_result_t lanes[];
    bit halves[];
    read_order_stats_t order;
    logic [31:0] seed;
    int errors, found;
    bursts = writes.received;
    writes.received.delete();
    found = -1;
    foreach (memory.cubemaps[c])
      if (memory.cubemaps[c].plane_base == in_base(cfg) && memory.cubemaps[c].row_stride == in_stride(cfg)
          && memory.cubemaps[c].plane_stride == in_plane_stride(cfg) && memory.cubemaps[c].face_pixels == face_size(cfg))
        found = c;
    if (found < 0) begin
      bench_error($sformatf("%s: the memory holds no cubemap as the input registers describe it", label));
      return;
    end
    seed = memory.cubemaps[found].seed;
    errors = check_writes(cfg, seed, $sformatf("%s %0.3f ns: %s", run_name, $realtime, label), bursts, last_stats,
                          lanes, halves);
    stats_valid = 1'b1;
    if (read_order_frame) begin
      errors += check_read_order(cfg, $sformatf("%s %0.3f ns: %s", run_name, $realtime, label), memory.requests,
                                 bursts, lanes, halves, 5 * clk_period, order);
      bench_note($sformatf("%s: %0d read bursts, %0d row pairs, %0d for a tile that no waiting pair needs, %0d of them by the oldest job",
                           label, order.bursts, order.pair_starts, order.unexplained, order.oldest));
      bench_note($sformatf("%s: %0d split rows, %0d of them even rows whose pair another tile's job follows for a pair that can wait, %0d first parts cut by a retag",
                           label, order.splits, order.split_handed, order.split_cut));
      last_order = order;
      read_order_frame = 1'b0;
    end
    error_count += errors;
  endfunction

  // COUNTERS
  // The counters cross to pclk after the interrupt, so CNT_FRAMES is polled until this
  // frame's snapshot has arrived.
  task automatic check_counters(frame_config_t cfg, string label, longint measured_cycles = -1,
                                bit exact_latency = 1'b1);
    logic [31:0] frames, value;
    int reads;
    frames_since_reset++;
    reads = 0;
    do begin
      apb.read(CNT_FRAMES, frames);
      reads++;
    end while (frames != frames_since_reset && reads < 50);
    if (frames != frames_since_reset) begin
      bench_error($sformatf("%s: CNT_FRAMES reads %0d, expected %0d", label, frames, frames_since_reset));
      return;
    end
    apb.expect_read(CNT_PIXELS, 32'(window_pixels(cfg)), '1, {label, ", CNT_PIXELS against the window"});
    apb.read(LAT_MIN, last_lat_min);
    if (exact_latency ? last_lat_min[7:0] != LATENCY : last_lat_min[7:0] < LATENCY)
      bench_error($sformatf("%s: LAT_MIN reads %0d, the specification's latency is %0d", label, last_lat_min[7:0], LATENCY));
    apb.read(LAT_MAX, last_lat_max);
    if (last_lat_max[15:0] < last_lat_min[7:0])
      bench_error($sformatf("%s: LAT_MAX %0d is below LAT_MIN %0d", label, last_lat_max[15:0], last_lat_min[7:0]));
    apb.read(CNT_CYCLES, last_cnt_cycles);
    if (measured_cycles >= 0 && (longint'(last_cnt_cycles) > measured_cycles || longint'(last_cnt_cycles) < measured_cycles - 64))
      bench_error($sformatf("%s: CNT_CYCLES reads %0d, the bench counted %0d from the START write to the interrupt",
                            label, last_cnt_cycles, measured_cycles));
    apb.read(CNT_FETCHES, value);
    if (value == 0 || longint'(value) > memory.bursts)
      bench_error($sformatf("%s: CNT_FETCHES reads %0d with %0d read bursts since the run began", label, value,
                            memory.bursts));

    // stall and miss counts within the frame's own bounds
    for (int k = 0; k < 3; k++) begin
      apb.read(CNT_STALL_MISS + 12'(4 * k), value);
      if (value > last_cnt_cycles)
        bench_error($sformatf("%s: stall counter at 0x%03h reads %0d, more than CNT_CYCLES %0d", label,
                              CNT_STALL_MISS + 12'(4 * k), value, last_cnt_cycles));
    end
    apb.read(CNT_DEMAND_MISSES, value);
    if (longint'(value) > window_pixels(cfg) / 2)
      bench_error($sformatf("%s: CNT_DEMAND_MISSES reads %0d, more than the frame's pairs", label, value));
  endtask

  task automatic print_counters(string label);
    logic [31:0] value[7];
    apb.read(CNT_CYCLES, value[0]);
    apb.read(CNT_STALL_MISS, value[1]);
    apb.read(CNT_STALL_CONFLICT, value[2]);
    apb.read(CNT_STALL_OUTPUT, value[3]);
    apb.read(CNT_DEMAND_MISSES, value[4]);
    apb.read(CNT_FETCHES, value[5]);
    apb.read(LAT_MAX, value[6]);
    bench_note($sformatf("%s: cycles %0d, stalls miss %0d conflict %0d output %0d, demand misses %0d, fetches %0d, latency %0d to %0d",
                         label, value[0], value[1], value[2], value[3], value[4], value[5], last_lat_min[7:0], value[6]));
  endtask

  task automatic expect_irq_status(logic [31:0] expected, string label);
    apb.expect_read(IRQ_STATUS, expected, 32'h7, label);
  endtask

  // One frame from idle: registers, COMMIT and START, interrupt, checks, interrupt cleared.
  task automatic run_frame(frame_config_t cfg, string label, output longint cycles, input longint limit = 400000,
                           input bit write_registers = 1'b1, input logic [31:0] ctrl = CTRL_COMMIT | CTRL_START,
                           input bit exact_latency = 1'b1);
    bit done;
    cycles = 0;
    if (write_registers)
      write_config(cfg);
    settle_reads();
    memory.clear_requests();
    start(ctrl);
    read_order_frame = 1'b1;
    wait_frame(start_cycle, limit, done);
    if (!done)
      return;
    cycles = irq_rise_cycle - start_cycle;
    check_frame(cfg, label);
    check_counters(cfg, label, cycles, exact_latency);
    apb.expect_read(STATUS, 32'h8, 32'h9, {label, ", STATUS idle with a counter snapshot"});
    expect_irq_status(32'h1, label);
    command(IRQ_STATUS, 32'h7);
    if (irq)
      bench_error($sformatf("%s: irq still high after IRQ_STATUS was cleared", label));
  endtask

  // Scene checks judge the frame checked last. A frame that never ended has failed already.
  function automatic void require_faces(string label, int at_least);
    if (stats_valid && $countones(last_stats.faces) < at_least)
      bench_error($sformatf("%s: the window samples %0d input faces, the run needs %0d", label,
                            $countones(last_stats.faces), at_least));
  endfunction

  // RUN END
  // Any write after the last frame's interrupt is a write of no frame.
  task automatic end_run();
    repeat (2000) @(posedge clk);
    if (writes.received.size() != 0 || !writes.idle())
      bench_error($sformatf("%0d write bursts arrived after the last frame ended", writes.received.size()));
    $display("BENCH %s", error_count == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // APB RESET MONITOR
  // pready must be low from the first pclk edge that sees presetn low.
  int unsigned apb_reset_edges;
  initial apb_reset_edges = 0;
  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_reset_edges > 0 && apb_pready)
        bench_error("apb_pready high while presetn is low");
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
  end

  // CORE RESET MONITOR
  // Every AXI valid and ready must be low from the first clk edge that sees rst_n low until
  // rst_n rises. The outputs are sampled a quarter period after each edge, so that what the
  // last edge before the release leaves is judged too.
  always @(posedge clk) begin
    if (!rst_n) begin
      #(clk_period / 4);
      if (!rst_n && (axr_arvalid || axr_rready || axw_awvalid || axw_wvalid || axw_bready))
        bench_error($sformatf("arvalid %0d rready %0d awvalid %0d wvalid %0d bready %0d while rst_n is low",
                              axr_arvalid, axr_rready, axw_awvalid, axw_wvalid, axw_bready));
    end
  end

  // RUN SET-UP
  task automatic prepare(frame_config_t cfg);
    memory.set_cubemap(cfg, texture_seed);
    reset_both(16, 8);
    apb.expect_read(ID, ID_VALUE);
    command(IRQ_ENABLE, 32'h7);
  endtask

  // Waits until the write slave holds some bursts of the running frame, so that a reset or a
  // command lands in mid-traffic.
  task automatic wait_traffic(int unsigned bursts, longint limit = 200000);
    longint waited;
    waited = 0;
    while (writes.received.size() < bursts && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (writes.received.size() < bursts)
      bench_error($sformatf("no write traffic: %0d bursts after %0d cycles", writes.received.size(), limit));
  endtask

  // Checks that nothing is read or written for a while, as after an ignored START.
  task automatic expect_quiet(string label, longint cycles);
    longint bursts_before;
    bursts_before = memory.bursts;
    repeat (cycles) @(posedge clk);
    if (memory.bursts != bursts_before || writes.received.size() != 0 || !writes.idle())
      bench_error($sformatf("%s: the engine read %0d bursts and wrote %0d", label, memory.bursts - bursts_before,
                            writes.received.size()));
    writes.received.delete();
  endtask

  // WORKLOAD
  task automatic run_workload();
    frame_config_t cfg;
    longint cycles;
    cfg = eac_frame(2560, 40, 30.0, 20.0, 10.0, 65, 50, 5, 4);
    prepare(cfg);
    run_frame(cfg, "workload", cycles);
    require_faces("workload", 2);
    print_counters("workload");
    bench_note($sformatf("workload: %0d read bursts, most outstanding %0d", memory.bursts, memory.most_outstanding));
    if (cycles > 0) begin
      $display("FIGURE pixels_per_cycle %0.4f", real'(window_pixels(cfg)) / real'(cycles));
      $display("FIGURE latency_cycles %0d", last_lat_min[7:0]);
    end
    run_throughput_scene();
  endtask

  // THROUGHPUT SCENE
  // The sustained workload of the specification's throughput table, with its orientation
  // matrix as given there. Cycles, demand misses and fetches are held to that table's figures
  // with the margins of the verification note.
  localparam longint SCENE_CYCLES_MAX = 51882;     // 49,411 cycles plus 5%
  localparam longint SCENE_MISSES_MAX = 32;        // 0.1 per block over 320 blocks
  localparam longint SCENE_FETCHES_MIN = 212;      // 265 tiles less 20%
  localparam longint SCENE_FETCHES_MAX = 318;      // 265 tiles plus 20%

  task automatic run_throughput_scene();
    frame_config_t cfg;
    longint cycles;
    logic [31:0] misses, fetches;
    int rotation[9] = '{53333, -28899, 24807, 30792, 57840, 1182, -22415, 10694, 60648};
    cfg = eac_frame(2560, 40, 0.0, 0.0, 0.0, 9, 9, 5, 4);
    foreach (rotation[k])
      cfg.rot[k] = rotation[k] & 18'h3FFFF;
    writes.received.delete();
    run_frame(cfg, "throughput scene", cycles);
    require_faces("throughput scene", 2);
    if (cycles == 0)
      return;
    print_counters("throughput scene");
    apb.read(CNT_DEMAND_MISSES, misses);
    apb.read(CNT_FETCHES, fetches);
    if (last_cnt_cycles > SCENE_CYCLES_MAX)
      bench_error($sformatf("throughput scene: CNT_CYCLES reads %0d, above the bound of %0d", last_cnt_cycles,
                            SCENE_CYCLES_MAX));
    if (misses > SCENE_MISSES_MAX)
      bench_error($sformatf("throughput scene: CNT_DEMAND_MISSES reads %0d, above the bound of %0d", misses,
                            SCENE_MISSES_MAX));
    if (fetches < SCENE_FETCHES_MIN || fetches > SCENE_FETCHES_MAX)
      bench_error($sformatf("throughput scene: CNT_FETCHES reads %0d, outside %0d to %0d", fetches,
                            SCENE_FETCHES_MIN, SCENE_FETCHES_MAX));
    $display("FIGURE scene_pixels_per_cycle %0.4f", real'(window_pixels(cfg)) / real'(cycles));
  endtask

  // ERP ACROSS FACE EDGES
  // The first window meets three input faces near the top face. The second crosses the
  // latitude where the horizontal footprint reaches 2.0, so both levels appear in it.
  task automatic run_erp_edges();
    frame_config_t corner, level;
    longint cycles;
    logic [7:0] latency;
    corner = erp_frame(640, 32, 16, 10.0, 5.0, 0.0, 18, 3, 3, 2);
    level = erp_frame(640, 16, 16, 10.0, 5.0, 0.0, 7, 4, 3, 1);
    prepare(corner);
    run_frame(corner, "erp_edges corner", cycles);
    require_faces("erp_edges corner", 3);
    latency = last_lat_min[7:0];
    run_frame(level, "erp_edges level", cycles);
    require_faces("erp_edges level", 2);
    if (stats_valid && (last_stats.half_pixels == 0 || last_stats.full_pixels == 0))
      bench_error($sformatf("erp_edges level: %0d half and %0d full pixels, the run needs both",
                            last_stats.half_pixels, last_stats.full_pixels));
    if (error_count == 0)
      $display("FIGURE latency_cycles %0d", latency);
  endtask

  // EAC THROUGH A CUBE CORNER
  task automatic run_eac_corner();
    frame_config_t cfg;
    longint cycles;
    cfg = eac_frame(2560, 40, 45.0, 35.26, 45.0, 58, 58, 3, 3);
    prepare(cfg);
    run_frame(cfg, "eac_corner", cycles);
    require_faces("eac_corner", 3);
    if (error_count == 0)
      $display("FIGURE latency_cycles %0d", last_lat_min[7:0]);
  endtask

  // PHASE DRIFT
  // Steps of a 7680 x 3840 ERP frame are not whole phase units. The reference must put every
  // column and row within 1/128 of an output pixel of its exact angle, and the engine must
  // match the reference in the last tile column, the furthest from the phase of column 0.
  localparam real PHASE_TOLERANCE = 1.0 / 128.0;  // output pixels

  // Distance of a phase from an exact angle in phase units, in pixels of the given size.
  function automatic real phase_error(longint phase, real exact, real pixel_units);
    real difference;
    difference = real'(phase) - exact;
    while (difference > 8388608.0)
      difference -= 16777216.0;
    while (difference < -8388608.0)
      difference += 16777216.0;
    return ((difference < 0.0) ? -difference : difference) / pixel_units;
  endfunction

  task automatic run_phase_drift();
    frame_config_t cfg;
    longint cycles, width, height, worst_column, worst_row;
    real column_units, row_units, error, column_worst, row_worst;
    cfg = erp_frame(2560, 120, 60, 0.0, 0.0, 0.0, 119, 30, 1, 1);
    width = 64 * cfg.out_tiles_x;
    height = 64 * cfg.out_tiles_y;
    column_units = 16777216.0 / real'(width);
    row_units = 8388608.0 / real'(height);

    // longitude from -180 degrees at the left edge, latitude from +90 at the top
    column_worst = 0.0;
    worst_column = 0;
    for (longint x = 0; x < width; x++) begin
      error = phase_error(coordinate_phase(cfg.start_x, cfg.step_x, x), (real'(x) + 0.5) * column_units - 8388608.0,
                          column_units);
      if (error >= column_worst) begin
        column_worst = error;
        worst_column = x;
      end
    end
    row_worst = 0.0;
    worst_row = 0;
    for (longint y = 0; y < height; y++) begin
      error = phase_error(coordinate_phase(cfg.start_y, cfg.step_y, y), 4194304.0 - (real'(y) + 0.5) * row_units,
                          row_units);
      if (error >= row_worst) begin
        row_worst = error;
        worst_row = y;
      end
    end
    bench_note($sformatf("phase_drift: column %0d at phase %0d, exactly %0.2f; row %0d at phase %0d, exactly %0.2f",
                         width - 1, coordinate_phase(cfg.start_x, cfg.step_x, width - 1),
                         (real'(width) - 0.5) * column_units - 8388608.0, height - 1,
                         coordinate_phase(cfg.start_y, cfg.step_y, height - 1),
                         4194304.0 - (real'(height) - 0.5) * row_units + 16777216.0));
    bench_note($sformatf("phase_drift: furthest from its angle column %0d by %0.5f pixels, row %0d by %0.5f pixels",
                         worst_column, column_worst, worst_row, row_worst));
    if (column_worst > PHASE_TOLERANCE)
      bench_error($sformatf("phase_drift: column %0d lies %0.4f output pixels from its longitude, more than 1/128",
                            worst_column, column_worst));
    if (row_worst > PHASE_TOLERANCE)
      bench_error($sformatf("phase_drift: row %0d lies %0.4f output pixels from its latitude, more than 1/128",
                            worst_row, row_worst));
    $display("FIGURE column_phase_error %0.5f", column_worst);
    $display("FIGURE row_phase_error %0.5f", row_worst);

    prepare(cfg);
    run_frame(cfg, "phase_drift", cycles);
  endtask

  // HALF RESOLUTION
  // Both frames take half resolution everywhere, the first axis-aligned and the second
  // rotated. Lanes whose quads fall in two tiles conflict (one pair in seven even when
  // aligned, since a half-resolution tile holds 14 new columns), and fills stall the frame for
  // more than half its cycles, so every marked pair is held by the pairs around it. LAT_MIN
  // is therefore bounded below here, and held to 34 in every other run.
  task automatic run_half();
    frame_config_t aligned, rotated, forced;
    longint cycles;
    aligned = eac_frame(512, 4, 0.0, 0.0, 0.0, 5, 1, 2, 1);
    rotated = eac_frame(512, 4, 20.0, 10.0, 5.0, 4, 0, 3, 2);
    prepare(aligned);
    run_frame(aligned, "half aligned", cycles, 400000, 1'b1, CTRL_COMMIT | CTRL_START, 1'b0);
    if (stats_valid && last_stats.full_pixels != 0)
      bench_error($sformatf("half aligned: %0d pixels at full resolution", last_stats.full_pixels));
    print_counters("half aligned");
    if (cycles > 0)
      check_half_scene();
    run_frame(rotated, "half rotated", cycles, 400000, 1'b1, CTRL_COMMIT | CTRL_START, 1'b0);
    require_faces("half rotated", 2);
    if (stats_valid && last_stats.full_pixels != 0)
      bench_error($sformatf("half rotated: %0d pixels at full resolution", last_stats.full_pixels));
    print_counters("half rotated");
    if (cycles > 0)
      $display("FIGURE half_pixels_per_cycle %0.4f", real'(window_pixels(rotated)) / real'(cycles));

    // a footprint factor of 16 whose bits 17 to 19 are clear selects half resolution too
    forced = eac_frame(512, 8, 15.0, -5.0, 30.0, 9, 10, 1, 1);
    forced.fp_lat = 24'h10_0155;
    run_frame(forced, "half forced", cycles, 400000, 1'b1, CTRL_COMMIT | CTRL_START, 1'b0);
    if (stats_valid && last_stats.full_pixels != 0)
      bench_error($sformatf("half forced: %0d pixels at full resolution", last_stats.full_pixels));
  endtask

  // The performance model, run on the aligned frame's registers, needs 12,810 cycles, one
  // demand miss and 87 fetches. A block there covers 32 input pixels and so reaches past the
  // tiles of the block before it, and a box that the prefetch loses turns into demand misses.
  localparam longint HALF_CYCLES_MAX = 15372;      // 12,810 cycles plus 20%
  localparam longint HALF_MISSES_MAX = 8;          // 0.25 per block over 32 blocks
  localparam longint HALF_FETCHES_MIN = 70;        // 87 tiles less 20%
  localparam longint HALF_FETCHES_MAX = 104;       // 87 tiles plus 20%

  task automatic check_half_scene();
    logic [31:0] misses, fetches;
    apb.read(CNT_DEMAND_MISSES, misses);
    apb.read(CNT_FETCHES, fetches);
    if (last_cnt_cycles > HALF_CYCLES_MAX)
      bench_error($sformatf("half aligned: CNT_CYCLES reads %0d, above the bound of %0d", last_cnt_cycles,
                            HALF_CYCLES_MAX));
    if (misses > HALF_MISSES_MAX)
      bench_error($sformatf("half aligned: CNT_DEMAND_MISSES reads %0d, above the bound of %0d", misses,
                            HALF_MISSES_MAX));
    if (fetches < HALF_FETCHES_MIN || fetches > HALF_FETCHES_MAX)
      bench_error($sformatf("half aligned: CNT_FETCHES reads %0d, outside %0d to %0d", fetches, HALF_FETCHES_MIN,
                            HALF_FETCHES_MAX));
  endtask

  // HALF-RESOLUTION SAMPLE CENTRE
  // Output pixel (64, 0), the first of output face 1, lies at x_q = y_q = 32 on input face
  // 1, the centre of half-resolution pixel (0, 0), so it must be that pixel itself. The
  // expected value is averaged here from the texels, apart from the reference.
  task automatic run_half_centre();
    frame_config_t cfg;
    lane_result_t lane;
    bit half, found, done;
    logic [31:0] texels[4], expected, got;
    cfg = eac_frame(128, 1, 0.0, 0.0, 0.0, 1, 0, 1, 1);
    prepare(cfg);
    void'(output_pixel(cfg, texture_seed, 64, 0, lane, half));
    if (lane.face != 1 || lane.x_q != 32 || lane.y_q != 32 || !half)
      bench_error($sformatf("half_centre: pixel (64, 0) samples face %0d x_q %0d y_q %0d at %s resolution, the run needs face 1 at 32, 32 at half",
                            lane.face, lane.x_q, lane.y_q, half ? "half" : "full"));
    for (int k = 0; k < 4; k++)
      texels[k] = texel(texture_seed, 1, k % 2, k / 2);
    expected = '0;
    for (int index = 0; index < 3; index++)
      expected[10 * index +: 10] = 10'((component(texels[0], index) + component(texels[1], index)
                                        + component(texels[2], index) + component(texels[3], index) + 2) >>> 2);

    // The pixel is judged before the window, whose errors would hide this one.
    write_config(cfg);
    memory.clear_requests();
    start();
    read_order_frame = 1'b1;
    wait_frame(start_cycle, 400000, done);
    if (!done)
      return;
    found = 1'b0;
    foreach (writes.received[b])
      if (writes.received[b].length == 2 && longint'(writes.received[b].address) == row_address(cfg, 64, 0)) begin
        got = writes.received[b].data[0][31:0];
        found = 1'b1;
      end
    if (!found)
      bench_error("half_centre: pixel (64, 0) was never written");
    else if (got != expected)
      bench_error($sformatf("half_centre: pixel (64, 0) is 0x%08h, half-resolution pixel (0, 0) of input face 1 is 0x%08h",
                            got, expected));
    else
      bench_note($sformatf("half_centre: pixel (64, 0) is half-resolution pixel (0, 0) of input face 1, 0x%08h", got));

    check_frame(cfg, "half_centre");
    check_counters(cfg, "half_centre", irq_rise_cycle - start_cycle, 1'b0);
    if (stats_valid && last_stats.full_pixels != 0)
      bench_error($sformatf("half_centre: %0d pixels at full resolution", last_stats.full_pixels));
    command(IRQ_STATUS, 32'h7);
  endtask

  // AXI ERRORS AND BACK-PRESSURE
  task automatic run_axi_errors();
    frame_config_t cfg;
    longint cycles;
    bit done;
    cfg = erp_frame(512, 24, 12, -20.0, 10.0, 3.0, 14, 5, 3, 2);
    prepare(cfg);
    memory.arready_percent = 60;
    memory.rvalid_percent = 70;
    memory.latency_min = 150;
    memory.latency_max = 400;
    memory.error_permille = 20;
    writes.awready_percent = 50;
    writes.wready_percent = 50;
    writes.response_delay_max = 40;
    writes.error_permille = 100;

    // errors on both ports, with only frame done enabled so that irq marks the frame's end
    command(IRQ_ENABLE, 32'h1);
    write_config(cfg);
    start();
    wait_frame(start_cycle, 600000, done);
    if (!done)
      return;
    check_frame(cfg, "axi_errors with errors");
    check_counters(cfg, "axi_errors with errors", irq_rise_cycle - start_cycle);
    bench_note($sformatf("axi_errors: %0d read beats and %0d write responses answered with an error, %0d beats held by rready",
                         memory.error_beats, writes.error_responses, memory.stalled_beats));
    if (memory.error_beats == 0 || writes.error_responses == 0)
      bench_error("axi_errors: no error response was given, the run checks nothing");
    expect_irq_status(32'h7, "frame done, read error and write error");
    command(IRQ_STATUS, 32'h1);
    if (irq)
      bench_error("axi_errors: irq high with only the error bits set and only frame done enabled");
    command(IRQ_ENABLE, 32'h7);
    if (!irq)
      bench_error("axi_errors: irq low with both error bits set and enabled");

    // clearing and enables
    command(IRQ_STATUS, 32'h4);
    expect_irq_status(32'h2, "after clearing the write error");
    if (!irq)
      bench_error("axi_errors: irq low with the read error set and enabled");
    command(IRQ_ENABLE, 32'h5);
    if (irq)
      bench_error("axi_errors: irq high with the read error set but disabled");
    command(IRQ_STATUS, 32'h2);
    command(IRQ_ENABLE, 32'h7);
    expect_irq_status(32'h0, "after clearing every bit");

    // back-pressure alone
    memory.error_permille = 0;
    writes.error_permille = 0;
    run_frame(cfg, "axi_errors back-pressure only", cycles, 600000, 1'b0);
  endtask

  // CORE RESET ALONE
  task automatic run_reset_core();
    frame_config_t cfg;
    longint cycles;
    bit done;
    logic [31:0] status;
    cfg = eac_frame(192, 2, 25.0, 15.0, 30.0, 1, 1, 2, 1);
    prepare(cfg);

    // Back-pressure on the output keeps pairs waiting in the engine when the reset comes.
    writes.awready_percent = 40;
    writes.wready_percent = 40;
    memory.rvalid_percent = 80;

    // minimum length in mid-traffic, then a START that no commit since the reset allows
    write_config(cfg);
    start();
    wait_traffic(40);
    @(negedge clk);
    reset_core(8);
    writes.received.delete();
    apb.write(CTRL, CTRL_START, 1'b1);
    expect_quiet("reset_core, START with no commit since the reset", 3000);
    apb.read(STATUS, status);
    if (status[0] || status[2])
      bench_error($sformatf("reset_core: STATUS 0x%0h after the core reset, busy and committed must be clear", status));
    command(IRQ_ENABLE, 32'h7);
    command(CTRL, CTRL_COMMIT);
    expect_quiet("reset_core, COMMIT alone", 1000);
    apb.read(STATUS, status);
    if (!status[2])
      bench_error("reset_core: STATUS bit 2 clear after COMMIT");
    start(CTRL_START);
    wait_frame(start_cycle, 400000, done);
    if (!done)
      return;
    check_frame(cfg, "reset_core after a START alone");
    check_counters(cfg, "reset_core after a START alone", irq_rise_cycle - start_cycle);
    command(IRQ_STATUS, 32'h7);

    // a command opened while the core is in reset runs when the reset ends
    start();
    wait_traffic(40);
    @(negedge clk);
    rst_n = 1'b0;
    apb.expect_read(ID, ID_VALUE, '1, "during rst_n");
    apb.write(CTRL, CTRL_COMMIT | CTRL_START);
    repeat (8) @(posedge clk);
    #(clk_period / 2);
    rst_n = 1'b1;
    start_cycle = clk_cycles;
    frames_since_reset = 0;
    writes.received.delete();
    command(IRQ_ENABLE, 32'h7);
    wait_frame(start_cycle, 400000, done);
    if (!done)
      return;
    check_frame(cfg, "reset_core, command during the reset");
    check_counters(cfg, "reset_core, command during the reset");
    command(IRQ_STATUS, 32'h7);

    // A reset longer than a few pclk cycles spans the whole close on the APB side, which a
    // reset of the minimum length never does.
    sweep_core_reset(cfg, 8, 5, 0);
    sweep_core_reset(cfg, 100, 10, 1);

    // a frame after the sweeps
    command(IRQ_ENABLE, 32'h7);
    start();
    wait_frame(start_cycle, 400000, done);
    if (!done)
      return;
    check_frame(cfg, "reset_core after the sweeps");
    check_counters(cfg, "reset_core after the sweeps", irq_rise_cycle - start_cycle);
    command(IRQ_STATUS, 32'h7);
  endtask

  // rst_n falls at every step-th clk cycle of a COMMIT handshake and stays low for
  // reset_cycles. A frame register write behind the COMMIT waits for the close and so shows
  // when it came. The core must execute a command that is open when the reset falls, or that
  // closed less than a pclk cycle before, so STATUS shows a committed pending set once the
  // command has closed.
  // The write behind the COMMIT moves the window, and is undone before the next COMMIT. Where
  // it landed before the core left its reset and the COMMIT still stands, a repeat after the
  // reset must have committed the set that the COMMIT first copied, which a frame then shows.
  task automatic sweep_core_reset(frame_config_t cfg, int reset_cycles, int step, int least_repeats);
    realtime opened, fallen, risen, handshake;
    longint judged, lost, required, repeats;
    logic [31:0] status, moved_x0;
    string name;
    name = $sformatf("reset_core sweep of %0d-cycle resets", reset_cycles);
    moved_x0 = 32'(cfg.out_tiles_x - cfg.win_cols);
    if (moved_x0 == 32'(cfg.win_x0))
      moved_x0 = 0;
    apb.write(CTRL, CTRL_COMMIT);
    opened = apb.last_done;
    apb.write(WIN_X0, 32'(cfg.win_x0));
    handshake = apb.last_done - opened;
    judged = 0;
    lost = 0;
    required = 0;
    repeats = 0;
    for (longint offset = 0; offset * clk_period < handshake + 20 * clk_period; offset += step) begin
      string label;
      bit judge, moved;
      label = $sformatf("%s, rst_n %0d cycles into a COMMIT", name, offset);
      if (offset * clk_period < handshake - 2 * pclk_period)
        required++;
      apb.write(CTRL, CTRL_COMMIT);
      opened = apb.last_done;
      fork
        begin
          while ($realtime < opened + offset * clk_period)
            @(posedge clk);
          @(negedge clk);
          fallen = $realtime;
          reset_core(reset_cycles);
          risen = $realtime;
        end
        apb.write(WIN_X0, moved_x0);
      join

      // The write completes two pclk edges after the close, so a fall in the last pclk cycle
      // before the completion comes a pclk cycle or more after the close.
      judge = fallen < apb.last_done - pclk_period;
      moved = apb.last_done < risen;
      if (judge || moved) begin
        wait_command_closed(label);
        repeat (4) @(posedge pclk);
        apb.read(STATUS, status);
        if (judge) begin
          judged++;
          if (!status[2]) begin
            lost++;
            bench_error($sformatf("%s: STATUS 0x%0h, the COMMIT was lost to the reset", label, status));
          end
        end

        // The first such offset runs a frame. Its first block row tells the window, and a
        // core reset then abandons it.
        if (moved && status[2])
          repeats++;
        if (moved && status[2] && repeats == 1) begin
          writes.received.delete();
          start(CTRL_START);
          wait_traffic(1);
          if (!frame_matches(cfg))
            bench_error($sformatf("%s: the frame after the COMMIT writes 0x%010h first, outside the window that the COMMIT copied",
                                  label, writes.received[0].address));
          @(negedge clk);
          reset_core(8);
          writes.received.delete();
        end
      end
      apb.write(WIN_X0, 32'(cfg.win_x0));
    end
    bench_note($sformatf("%s: the write behind a COMMIT completes %0d clk cycles after it, %0d offsets judged of %0d required, %0d COMMITs lost, %0d repeated after the window moved",
                         name, longint'(handshake / clk_period), judged, required, lost, repeats));

    // The close moves by up to a pclk cycle with the phase of the clocks, so only offsets two
    // pclk cycles or more before the undisturbed completion are certain to be judged.
    if (judged < required)
      bench_error($sformatf("%s: %0d offsets judged, %0d fell well inside the handshake", name, judged, required));
    if (repeats < least_repeats)
      bench_error($sformatf("%s: %0d COMMITs repeated after the window moved, the run needs %0d", name, repeats,
                            least_repeats));
  endtask

  // APB RESET ALONE
  // presetn falls in each pclk cycle of a COMMIT handshake while a frame runs. The command
  // either completes or is cancelled, and whichever configuration the next frame shows must
  // be whole. Once an offset completes, every later one must.
  task automatic run_reset_apb();
    frame_config_t config_a, config_b, running, target;
    longint handshake, offsets;
    bit done, completed, seen_complete;
    logic [31:0] status;
    string label;
    config_a = eac_frame(192, 2, 25.0, 15.0, 30.0, 1, 1, 2, 1);
    config_b = eac_frame(192, 2, -35.0, 20.0, -10.0, 3, 2, 2, 1);
    config_b.out_base += 40'h100_0000;
    config_b.grad_base += 40'h1000;
    prepare(config_a);

    // an access on the first pclk edge after presetn rises, and shadow registers kept
    write_config(config_a);
    @(negedge pclk);
    reset_apb(4);
    apb.expect_read(ID, ID_VALUE, '1, "first access after presetn", 1'b1);
    check_config_readback(config_a, "after presetn");
    apb.write(WIN_X0, 32'(config_a.win_x0), 1'b0);
    reset_apb(4);
    apb.write(IN_FACE_SIZE, 32'(config_a.in_face_size), 1'b1);
    apb.expect_read(IN_FACE_SIZE, 32'(config_a.in_face_size), '1, "written on the first edge after presetn");
    check_test_mode_release();

    // length of an undisturbed handshake, in pclk cycles
    apb.write(CTRL, CTRL_COMMIT);
    handshake = 0;
    do begin
      apb.read(STATUS, status);
      handshake += 3;
    end while (status[1] && handshake < 300);
    offsets = handshake + 3;
    bench_note($sformatf("reset_apb: a COMMIT closes within %0d pclk cycles, sweeping %0d offsets", handshake, offsets));

    running = config_a;
    start();
    seen_complete = 1'b0;
    for (longint offset = 0; offset < offsets; offset++) begin
      label = $sformatf("reset_apb offset %0d", offset);
      target = (running.win_x0 == config_a.win_x0) ? config_b : config_a;
      wait_traffic(8);
      write_config(target, 1'b0, running);
      apb.write(CTRL, CTRL_COMMIT);
      #(offset * pclk_period + 0.05ns);
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      #(pclk_period / 2);
      presetn = 1'b1;
      apb.read(STATUS, status, 1'b1);
      check_config_readback(target, {label, ", shadow after presetn"});
      wait_command_closed(label);

      // the frame in flight keeps its configuration
      wait_frame(start_cycle, 400000, done);
      if (!done)
        return;
      check_frame(running, {label, ", frame in flight"});
      check_counters(running, {label, ", frame in flight"});
      command(IRQ_STATUS, 32'h7);

      // the next frame shows whether the COMMIT was taken
      start(CTRL_START);
      wait_traffic(8);
      if (frame_matches(target)) begin
        completed = 1'b1;
        running = target;
      end else if (frame_matches(running)) begin
        completed = 1'b0;
      end else begin
        bench_error($sformatf("%s: the next frame writes 0x%010h, which neither configuration does", label,
                              writes.received[0].address));
        return;
      end
      if (seen_complete && !completed)
        bench_error($sformatf("%s: COMMIT cancelled although an earlier reset let it complete", label));
      seen_complete |= completed;
      bench_note($sformatf("%s: COMMIT %s", label, completed ? "completed" : "cancelled"));
    end
    wait_frame(start_cycle, 400000, done);
    if (!done)
      return;
    check_frame(running, "reset_apb last frame");
    check_counters(running, "reset_apb last frame");
    command(IRQ_STATUS, 32'h7);
    if (!seen_complete)
      bench_error("reset_apb: no COMMIT completed, even after its handshake had closed");
  endtask

  // TEST MODE RELEASE
  // An access started on the first pclk edge after presetn rises waits for the reset
  // synchronizer, and in test mode, which bypasses it, no longer than any other access.
  // test_mode changes only while both resets are high and settled, so that it never makes
  // a reset edge of its own.
  task automatic check_test_mode_release();
    logic [31:0] value;
    int unsigned synchronized, bypassed, plain;
    @(negedge pclk);
    reset_apb(4);
    apb.read(ID, value, 1'b1);
    synchronized = apb.last_wait;
    apb.read(ID, value, 1'b1);
    plain = apb.last_wait;
    @(negedge pclk);
    test_mode = 1'b1;
    reset_apb(4);
    apb.expect_read(ID, ID_VALUE, '1, "first access after presetn in test mode", 1'b1);
    bypassed = apb.last_wait;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    test_mode = 1'b0;
    bench_note($sformatf("reset_apb: the first access after presetn waits %0d pclk cycles, %0d in test mode, any other %0d",
                         synchronized, bypassed, plain));
    if (synchronized <= plain)
      bench_error($sformatf("reset_apb: the first access after presetn waited %0d pclk cycles, no longer than any other",
                            synchronized));
    if (bypassed != plain)
      bench_error($sformatf("reset_apb: in test mode the first access after presetn waited %0d pclk cycles, any other %0d",
                            bypassed, plain));
  endtask

  // BOTH RESETS FROM A RANDOM START
  task automatic run_reset_both();
    frame_config_t cfg;
    longint cycles;
    logic [31:0] status;
    cfg = eac_frame(192, 2, 25.0, 15.0, 30.0, 1, 1, 1, 1);
    memory.set_cubemap(cfg, texture_seed);
    for (int round = 0; round < 2; round++) begin
      string label;
      label = $sformatf("reset_both round %0d", round);
      if (round > 0) begin
        start(CTRL_COMMIT | CTRL_START);
        wait_traffic(20);
        @(negedge clk);
      end
      reset_both(8, 4);
      writes.received.delete();
      apb.expect_read(ID, ID_VALUE, '1, {label, ", first access after presetn"}, 1'b1);
      apb.read(STATUS, status);
      if (status[2:0] != 0)
        bench_error($sformatf("%s: STATUS 0x%0h after both resets, busy, open and committed must be clear", label, status));
      apb.expect_read(CNT_FRAMES, 32'h0, '1, {label, ", CNT_FRAMES after the core reset"});
      expect_quiet({label, ", after both resets"}, 1000);
      apb.write(CTRL, CTRL_START);
      expect_quiet({label, ", START with no commit since the reset"}, 1000);
      command(IRQ_ENABLE, 32'h7);
      if (round == 0)
        write_config(cfg);
      else
        check_config_readback(cfg, {label, ", shadow after presetn"});
      run_frame(cfg, label, cycles, 400000, 1'b0);
    end
  endtask

  // POWER-UP
  // Every flip-flop starts at a random value (+verilator+rand+reset+2), both resets fall
  // together at 50 ps and rise at their minimum lengths, and pclk's first rising edge
  // (+pclk_edge_ns) comes after the core has left its reset. Runs whose names begin with
  // power_up differ only in their plusargs.
  localparam longint POWER_QUIET_CYCLES = 6000;

  bit     power_quiet;     // no AXI request and no irq allowed
  longint power_faults;

  initial begin
    power_quiet = 1'b0;
    power_faults = 0;
  end

  function automatic bit power_up_run();
    return test_name.substr(0, 7) == "power_up";
  endfunction

  // Sampled a quarter period after each edge, as the core reset monitor does, because the
  // first edge after the resets fall still shows the outputs' power-up values.
  always @(posedge clk) begin
    if (power_quiet) begin
      #(clk_period / 4);
      if (power_quiet && (axr_arvalid || axw_awvalid || axw_wvalid || irq)) begin
        if (power_faults == 0)
          bench_error($sformatf("arvalid %0d (0x%010h) awvalid %0d (0x%010h) wvalid %0d irq %0d before software started a frame",
                                axr_arvalid, axr_araddr, axw_awvalid, axw_awaddr, axw_wvalid, irq));
        power_faults++;
      end
    end
  end

  task automatic run_power_up();
    frame_config_t cfg;
    longint cycles;
    logic [31:0] status;
    realtime core_released, apb_released;
    int start_seed;
    cfg = eac_frame(192, 2, 25.0, 15.0, 30.0, 1, 1, 1, 1);
    memory.set_cubemap(cfg, texture_seed);
    #50ps;
    power_quiet = 1'b1;
    reset_both(8, 4);
    core_released = rst_n_rose;
    apb_released = presetn_rose;
    if (!$value$plusargs("verilator+seed+%d", start_seed))
      start_seed = 0;
    bench_note($sformatf("power_up: start state %0d, rst_n rose at %0.3f ns, presetn at %0.3f ns, the first pclk edge came at %0.3f ns",
                         start_seed, core_released, apb_released, pclk_first_edge));

    // The core's reset synchronizer takes three clk edges after rst_n rises.
    if (pclk_first_edge <= core_released + 3 * clk_period)
      bench_error($sformatf("power_up: pclk rose at %0.3f ns, before the core left its reset, the run checks nothing",
                            pclk_first_edge));

    // nothing written yet, then a START alone
    repeat (POWER_QUIET_CYCLES) @(posedge clk);
    apb.read(STATUS, status);
    if (status[2:0] != 0)
      bench_error($sformatf("power_up: STATUS 0x%0h with nothing written, busy, open and committed must be clear", status));
    apb.expect_read(CNT_FRAMES, 32'h0, '1, "power_up, CNT_FRAMES with nothing written");
    apb.write(CTRL, CTRL_START);
    expect_quiet("power_up, START with no commit since the reset", 1000);
    apb.read(STATUS, status);
    if (status[0])
      bench_error($sformatf("power_up: STATUS 0x%0h after a START with no commit, busy must be clear", status));
    power_quiet = 1'b0;
    bench_note($sformatf("power_up: %0d clk edges with an AXI request or irq before the first frame", power_faults));

    // the first frame that software starts
    command(IRQ_ENABLE, 32'h7);
    run_frame(cfg, "power_up frame", cycles);
    sweep_both_resets(cfg);
  endtask

  // Both resets fall together at their minimum lengths at every tenth clk cycle of a COMMIT
  // and START handshake. The command is dropped: after the resets nothing is committed or
  // running, a START alone starts nothing, and a frame register write completes. A frame
  // follows the sweep.
  task automatic sweep_both_resets(frame_config_t cfg);
    realtime opened, handshake;
    longint cycles, offsets;
    logic [31:0] status;
    string label;
    apb.write(CTRL, CTRL_COMMIT);
    opened = apb.last_done;
    apb.write(WIN_X0, 32'(cfg.win_x0));
    handshake = apb.last_done - opened;
    offsets = 0;
    for (longint offset = 0; offset * clk_period < handshake; offset += 10) begin
      label = $sformatf("power_up, both resets %0d cycles into a COMMIT and START", offset);
      apb.write(CTRL, CTRL_COMMIT | CTRL_START);
      opened = apb.last_done;
      while ($realtime < opened + offset * clk_period)
        @(posedge clk);
      @(negedge clk);
      reset_both(8, 4);
      offsets++;
      writes.received.delete();
      apb.read(STATUS, status, 1'b1);
      if (status[2:0] != 0)
        bench_error($sformatf("%s: STATUS 0x%0h after both resets, busy, open and committed must be clear", label, status));
      expect_quiet(label, 1000);
      apb.write(CTRL, CTRL_START);
      expect_quiet({label, ", then a START alone"}, 1000);
      apb.write(WIN_X0, 32'(cfg.win_x0));
      apb.expect_read(WIN_X0, 32'(cfg.win_x0), '1, {label, ", a frame register written after the resets"});
    end
    bench_note($sformatf("power_up: both resets swept through %0d offsets of a %0d-cycle COMMIT and START handshake",
                         offsets, longint'(handshake / clk_period)));
    $display("FIGURE both_reset_offsets %0d", offsets);

    command(IRQ_ENABLE, 32'h7);
    run_frame(cfg, "power_up, frame after the sweep", cycles);
  endtask

  // STALE BURSTS
  // Long and varying read latency, more tiles per encoder tile than slots, and frames that
  // follow each other through a held START with a new configuration each.
  task automatic run_stale();
    frame_config_t configs[3];
    longint in_flight, from_cycle;
    bit done;
    configs[0] = eac_frame(400, 4, 40.0, 25.0, 45.0, 6, 1, 2, 1);
    configs[1] = eac_frame(400, 4, -30.0, -15.0, 60.0, 2, 2, 2, 1);
    configs[2] = eac_frame(400, 4, 40.0, 25.0, 45.0, 9, 3, 1, 1);
    configs[1].out_base += 40'h200_0000;
    configs[1].grad_base += 40'h2000;
    prepare(configs[0]);

    // each frame reads a cubemap of its own, so a beat left over from a frame before is wrong
    for (int k = 1; k < 3; k++) begin
      configs[k].in_base += 40'h1_0000_0000 * k;
      memory.add_cubemap(configs[k], texture_seed ^ 32'(k * 32'h0101_0101));
    end
    memory.latency_min = 300;
    memory.latency_max = 2500;
    write_config(configs[0]);
    start();
    from_cycle = start_cycle;
    in_flight = 0;
    for (int k = 0; k < 3; k++) begin
      string label;
      label = $sformatf("stale frame %0d", k);
      if (k < 2) begin
        write_config(configs[k + 1], 1'b0, configs[k]);
        apb.write(CTRL, CTRL_COMMIT | CTRL_START);
      end
      wait_frame(from_cycle, 1500000, done);
      if (!done)
        return;
      from_cycle = irq_rise_cycle + 1;
      bench_note($sformatf("%s: %0d read bursts in flight at its end", label, memory.outstanding()));
      if (k < 2)
        in_flight += memory.outstanding();
      check_frame(configs[k], label);
      check_counters(configs[k], label);
      command(IRQ_STATUS, 32'h7);
    end
    if (in_flight == 0)
      bench_error("stale: no read burst was in flight at a frame start, so the case was not exercised");
  endtask

  // LANE READS HELD ON ONE ROW GROUP
  // A zero vertical step puts every output row on one latitude, so every pair reads the same
  // input rows while the tiles beside them fill. The horizontal footprint of 1.9 keeps the
  // fills coming.
  task automatic run_row_group();
    frame_config_t cfg;
    longint cycles;
    cfg = erp_frame(512, 17, 9, 15.0, 0.0, 0.0, 4, 3, 8, 1);
    cfg.step_y = 0;
    cfg.start_y = 466034;
    prepare(cfg);
    run_frame(cfg, "row_group", cycles);
    require_faces("row_group", 2);
    print_counters("row_group");
    run_shared_reads();
  endtask

  // LANES ON ONE RAY
  // A zero horizontal step gives both lanes of every pair the same ray and so the same quad.
  // Every bank that they touch then holds one word for both, which they share, so no lane
  // conflict may be counted, at either level.
  task automatic run_shared_reads();
    frame_config_t full, half;
    longint cycles;
    full = erp_frame(512, 17, 9, 15.0, 0.0, 0.0, 5, 2, 1, 1);
    half = eac_frame(512, 4, 20.0, 10.0, 5.0, 4, 0, 1, 1);
    full.step_x = 0;
    half.step_x = 0;
    half.out_base += 40'h100_0000;
    run_frame(full, "shared reads, full resolution", cycles);
    check_no_conflict("shared reads, full resolution", 1'b0);
    run_frame(half, "shared reads, half resolution", cycles, 400000, 1'b1, CTRL_COMMIT | CTRL_START, 1'b0);
    check_no_conflict("shared reads, half resolution", 1'b1);
  endtask

  task automatic check_no_conflict(string label, bit half);
    logic [31:0] conflicts;
    if (!stats_valid)
      return;
    if (half ? last_stats.full_pixels != 0 : last_stats.half_pixels != 0)
      bench_error($sformatf("%s: %0d full and %0d half pixels, the frame must be wholly at %s resolution", label,
                            last_stats.full_pixels, last_stats.half_pixels, half ? "half" : "full"));
    apb.read(CNT_STALL_CONFLICT, conflicts);
    if (conflicts != 0)
      bench_error($sformatf("%s: CNT_STALL_CONFLICT reads %0d with both lanes on one quad", label, conflicts));
  endtask

  // BASES, STRIDES AND THE END OF A PLANE
  // Low address bits that the registers drop are written set. Honoured, the output rows
  // would cross 4 KB and the reads would leave the planes. The window holds the corner where
  // input faces 0, 3 and 4 meet, so quads reach the last column and row of a 2560-pixel face.
  task automatic run_bounds();
    frame_config_t cfg;
    longint cycles;
    cfg = eac_frame(2560, 40, 0.3, 0.1, 0.0, 78, 78, 2, 2);
    cfg.out_base = 40'h80_8000_0020;
    cfg.out_stride += 32;
    cfg.grad_base = 40'h80_9000_0003;
    cfg.in_base += 16;
    cfg.in_stride += 8;
    cfg.in_plane_stride += 16;
    prepare(cfg);
    run_frame(cfg, "bounds", cycles);
    require_faces("bounds", 3);
    if (stats_valid && (last_stats.last_column < 2560 || last_stats.last_row < 2560))
      bench_error($sformatf("bounds: quads reach column %0d and row %0d, the run needs the plane's end",
                            last_stats.last_column, last_stats.last_row));
    if (memory.plane_end_bursts == 0)
      bench_error("bounds: no read reached the end of a plane");
    bench_note($sformatf("bounds: %0d of %0d read bursts reach the end of a plane", memory.plane_end_bursts, memory.bursts));
  endtask

  // SPLIT ROW
  // The read memory holds arready low for 300 cycles on each burst that ends on a 4 KB line,
  // as the first part of a split row does. The pairs run on meanwhile and come to wait, often
  // for a tile other than the split row's, and that tile's job must still not take the
  // channel before the second part.
  localparam int SPLIT_HOLD = 300;

  task automatic run_split_row();
    frame_config_t cfg;
    longint cycles;
    cfg = eac_frame(2560, 40, 30.0, 20.0, 10.0, 65, 50, 2, 2);
    prepare(cfg);
    memory.line_hold = SPLIT_HOLD;
    run_frame(cfg, "split_row", cycles);
    print_counters("split_row");
    if (stats_valid && last_order.split_handed == 0)
      bench_error($sformatf("split_row: of %0d split rows, no even row's pair was followed by another tile's job that a waiting pair can ask for, the run checks nothing",
                            last_order.splits));
  endtask

  // HEAD OF THE BURST TRACKER
  // A new burst becomes the tracker's head in the cycle in which the only tracked burst ends
  // when the last beat of that burst is given three cycles before the new burst's arvalid is
  // first seen. The memory cannot know that in advance, so the frame runs twice, each time
  // from a reset. In the first run the last beat of a lone outstanding burst waits for the next
  // arvalid, and the memory notes each wait. The second run repeats the first cycle for cycle
  // up to the chosen wait, which it ends three cycles before that arvalid. The arvalid came
  // while the beat was held, so giving the beat earlier cannot move it.
  localparam int DRAIN_LEAD = 3;

  task automatic run_tracker_head();
    frame_config_t cfg;
    longint cycles;
    int waits[$];
    int chosen;
    string listed;
    cfg = eac_frame(192, 2, 30.0, 20.0, 10.0, 1, 1, 1, 1);
    prepare(cfg);
    memory.latency_min = 4;
    memory.latency_max = 4;
    memory.drain_hold = 1'b1;
    memory.clear_drain();
    run_frame(cfg, "tracker_head, first run", cycles);
    waits = memory.drain_waits;
    chosen = -1;
    listed = "";
    foreach (waits[k]) begin
      if (chosen < 0 && waits[k] >= DRAIN_LEAD)
        chosen = k;
      listed = {listed, (k == 0) ? "" : ", ", (waits[k] < 0) ? "none" : $sformatf("%0d", waits[k])};
    end
    bench_note($sformatf("tracker_head, first run: a lone last beat waited %s cycles for the next arvalid", listed));
    if (chosen < 0) begin
      bench_error($sformatf("tracker_head: no arvalid came %0d cycles or more into a wait, the run checks nothing",
                            DRAIN_LEAD));
      return;
    end

    @(negedge clk);
    reset_core(8);
    command(IRQ_ENABLE, 32'h7);
    memory.clear_drain();
    memory.drain_target = chosen;
    memory.drain_release = waits[chosen] - DRAIN_LEAD;
    run_frame(cfg, "tracker_head, second run", cycles);
    if (memory.drain_taken < 0 || memory.drain_raised != memory.drain_taken + 2)
      bench_error($sformatf("tracker_head: the last beat of wait %0d was taken at cycle %0d and the next arvalid seen at %0d, not two cycles later",
                            chosen, memory.drain_taken, memory.drain_raised));
    else
      bench_note($sformatf("tracker_head, second run: wait %0d ended after %0d cycles, its last beat taken at cycle %0d and the next arvalid seen at %0d",
                           chosen, memory.drain_release, memory.drain_taken, memory.drain_raised));
  endtask

  // REGISTERS AND FRAME SEQUENCE
  task automatic run_registers();
    frame_config_t config_a, config_b;
    register_write_t list[$];
    logic [11:0] unmapped[6] = '{12'h014, 12'h018, 12'h048, 12'h07C, 12'h104, 12'hFFC};
    logic [31:0] status, data;
    longint cycles, wait_cycles;
    bit done, irq_seen;
    config_a = erp_frame(56, 4, 2, 20.0, 10.0, 5.0, 2, 0, 1, 1);
    config_b = erp_frame(56, 4, 2, -40.0, -10.0, 15.0, 1, 1, 1, 1);
    config_b.out_base += 40'h40_0000;
    config_b.grad_base += 40'h400;
    prepare(config_a);

    // map
    apb.read(STATUS, status);
    if (status[3:0] != 0)
      bench_error($sformatf("registers: STATUS 0x%0h after reset", status));
    frame_registers(config_a, list);
    foreach (list[k]) begin
      apb.write(list[k].address, '1);
      apb.expect_read(list[k].address, list[k].mask, '1, "all ones written");
      apb.write(list[k].address, '0);
      apb.expect_read(list[k].address, '0, '1, "zero written");
    end
    foreach (unmapped[k]) begin
      apb.access(1'b0, unmapped[k], '0, data);
      if (!apb.last_slverr)
        bench_error($sformatf("registers: read of unmapped 0x%03h without pslverr", unmapped[k]));
      apb.access(1'b1, unmapped[k], '1, data);
      if (!apb.last_slverr)
        bench_error($sformatf("registers: write to unmapped 0x%03h without pslverr", unmapped[k]));
    end
    command(IRQ_ENABLE, 32'h5);
    apb.expect_read(IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE");

    // a command is open at once, and a frame register write waits for it
    write_config(config_a);
    apb.write(CTRL, CTRL_COMMIT);
    apb.write(WIN_X0, 32'(config_a.win_x0));
    if (apb.last_wait == 0)
      bench_error("registers: a frame register write did not wait for the open command");
    apb.write(CTRL, CTRL_COMMIT);
    apb.read(STATUS, status);
    if (!status[1])
      bench_error("registers: STATUS bit 1 clear right after a CTRL write");
    wait_command_closed("COMMIT");
    apb.read(STATUS, status);
    if (status[1] || !status[2])
      bench_error($sformatf("registers: STATUS 0x%0h after COMMIT closed, expected bit 1 clear and bit 2 set", status));

    // a frame with the interrupt disabled, found by polling busy
    command(IRQ_ENABLE, 32'h0);
    irq_seen = 1'b0;
    start(CTRL_START);
    wait_cycles = 0;
    do begin
      apb.read(STATUS, status);
      irq_seen |= irq;
      wait_cycles++;
    end while (status[0] && wait_cycles < 3000);
    if (status[0])
      bench_error("registers: STATUS busy never fell");
    if (irq_seen || irq)
      bench_error("registers: irq rose with every enable clear");
    check_frame(config_a, "registers, polled frame");
    check_counters(config_a, "registers, polled frame");
    expect_irq_status(32'h1, "frame done with the interrupt disabled");
    command(IRQ_ENABLE, 32'h1);
    if (!irq)
      bench_error("registers: irq low after enabling a set frame-done bit");
    command(IRQ_STATUS, 32'h1);
    if (irq)
      bench_error("registers: irq high after clearing frame done");
    command(IRQ_ENABLE, 32'h7);

    // shadow writes during a frame change nothing until COMMIT, and a START while a frame
    // runs is held
    start(CTRL_START);
    write_config(config_b, 1'b0, config_a);
    apb.write(CTRL, CTRL_START);
    wait_frame(start_cycle, 400000, done);
    if (!done)
      return;
    check_frame(config_a, "registers, frame with shadow writes");
    check_counters(config_a, "registers, frame with shadow writes");
    command(IRQ_STATUS, 32'h7);
    wait_frame(irq_rise_cycle + 1, 400000, done);
    if (!done)
      return;
    check_frame(config_a, "registers, held START");
    check_counters(config_a, "registers, held START");
    command(IRQ_STATUS, 32'h7);
    check_config_readback(config_b, "shadow after two frames");
    command(CTRL, CTRL_COMMIT);
    run_frame(config_b, "registers, COMMIT then START", cycles, 400000, 1'b0, CTRL_START);

    // frames whose registers take values away from the usual sizes
    for (int k = 0; k < 4; k++) begin
      frame_config_t cfg;
      cfg = random_frame();
      memory.set_cubemap(cfg, texture_seed ^ 32'(k + 1));
      bench_note($sformatf("registers, random frame %0d: %s F_in %0d, %0d x %0d tiles, window at %0d, %0d, FP_LAT 0x%06h",
                           k, cfg.eac ? "EAC" : "ERP", cfg.in_face_size, cfg.out_tiles_x, cfg.out_tiles_y,
                           cfg.win_x0, cfg.win_y0, cfg.fp_lat));
      run_frame(cfg, $sformatf("registers, random frame %0d", k), cycles, 400000, 1'b1, CTRL_COMMIT | CTRL_START,
                !half_level(cfg, 65536));
    end
  endtask

  // An even face size from half to 1.9 times the given one, so that most frames stay at full
  // resolution.
  function automatic longint face_size_near(longint size);
    longint f_in;
    f_in = size * (50 + random_below(random_state, 140)) / 200 * 2;
    return (f_in < 56) ? 56 : f_in;
  endfunction

  // A legal frame drawn from the run's seed: any output format and size, face size, bases,
  // orientation and a one-tile window, with the phase registers moved off their nominal
  // values and, at times, a footprint factor far past 2.0.
  function automatic frame_config_t random_frame();
    frame_config_t cfg;
    longint f_in, tiles_x, tiles_y;
    real yaw, pitch, roll;
    yaw = real'(random_below(random_state, 3600)) / 10.0 - 180.0;
    pitch = real'(random_below(random_state, 1800)) / 10.0 - 90.0;
    roll = real'(random_below(random_state, 3600)) / 10.0 - 180.0;
    if (random_below(random_state, 2) == 0) begin
      tiles_x = 1 + random_below(random_state, 5);
      f_in = face_size_near(64 * tiles_x);
      cfg = eac_frame(f_in, tiles_x, yaw, pitch, roll, random_below(random_state, 3 * tiles_x),
                      random_below(random_state, 2 * tiles_x), 1, 1);
      cfg.step_x = (cfg.step_x + random_below(random_state, 16384)) & 32'hFFFF_FFFF;
      cfg.start_x = (cfg.start_x + random_below(random_state, 4096)) & 24'hFF_FFFF;
      cfg.step_y = (cfg.step_y + random_below(random_state, 16384)) & 32'hFFFF_FFFF;
      cfg.start_y = (cfg.start_y + random_below(random_state, 4096)) & 24'hFF_FFFF;
    end else begin
      tiles_x = 2 + random_below(random_state, 23);
      tiles_y = 1 + random_below(random_state, 12);
      f_in = face_size_near(16 * tiles_x);
      cfg = erp_frame(f_in, tiles_x, tiles_y, yaw, pitch, roll, random_below(random_state, tiles_x),
                      random_below(random_state, tiles_y), 1, 1);
      cfg.step_x = (cfg.step_x + random_below(random_state, 1 << 20)) & 32'hFFFF_FFFF;
      cfg.start_x = random_below(random_state, 1 << 24);
      cfg.start_y = (cfg.start_y + random_below(random_state, 65536)) & 24'hFF_FFFF;
      cfg.fp_lon = random_below(random_state, 1 << 24);
    end
    if (random_below(random_state, 3) == 0)
      cfg.fp_lat = (64'sd1 << (17 + random_below(random_state, 7))) | random_below(random_state, 1 << 17);
    cfg.in_base += 32 * random_below(random_state, 1 << 20);
    cfg.in_stride += 32 * random_below(random_state, 4);
    cfg.in_plane_stride = (f_in + 4) * in_stride(cfg) + 32 * random_below(random_state, 1024);
    cfg.out_base += 64 * random_below(random_state, 1 << 20);
    cfg.out_stride += 64 * random_below(random_state, 4);
    cfg.grad_base += 4 * random_below(random_state, 1 << 20);
    return cfg;
  endfunction

  // MAIN
  initial begin
    realtime period_ns, pclk_edge_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("pclk_edge_ns=%f", pclk_edge_ns))
      pclk_edge_ns = 5.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6666;
    run_name = test_name;
    clk_period = period_ns * 1.0ns;
    pclk_period = 10.0ns;
    pclk_first_edge = pclk_edge_ns * 1.0ns;

    // Both resets are asserted from time zero, except at power-up, where they fall at 50 ps.
    rst_n = power_up_run();
    presetn = power_up_run();
    random_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'd7;
    texture_seed = 32'h1234_5678 ^ 32'(seed);
    memory.random_state = random_state ^ 64'h1111;
    writes.random_state = random_state ^ 64'h2222;
    watchdog_ns = 2_000_000;

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(pclk_first_edge);
        forever begin
          pclk = 1'b1;
          #(pclk_period / 2);
          pclk = 1'b0;
          #(pclk_period / 2);
        end
      end
    join_none

    vectors.check_model("tests/cases/model_vectors.hex");
    vectors.check_filter("tests/cases/filter_vectors.hex");

    fork
      begin
        #(watchdog_ns * 1.0ns);
        bench_error($sformatf("watchdog: the run did not finish within %0d ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    bench_note($sformatf("clk period %0.4f ns, pclk period %0.1f ns, first pclk edge at %0.3f ns, seed %0d",
                         clk_period, pclk_period, pclk_first_edge, seed));
    if (power_up_run())
      run_power_up();
    else case (test_name)
      "workload":   run_workload();
      "erp_edges":  run_erp_edges();
      "eac_corner": run_eac_corner();
      "half":       run_half();
      "axi_errors": run_axi_errors();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_both": run_reset_both();
      "stale":      run_stale();
      "row_group":  run_row_group();
      "bounds":     run_bounds();
      "registers":  run_registers();
      "split_row":  run_split_row();
      "tracker_head": run_tracker_head();
      "half_centre": run_half_centre();
      "phase_drift": run_phase_drift();
      default:      bench_error($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
