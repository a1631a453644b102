module reproject_eco_tb;
  import bench_pkg::*;
  import reproject_ref_pkg::*;
  import frame_check_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID               = 12'h000;
  localparam logic [11:0] CTRL             = 12'h004;
  localparam logic [11:0] STATUS           = 12'h008;
  localparam logic [11:0] IRQ_STATUS       = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE       = 12'h010;
  localparam logic [11:0] CNT_CYCLES       = 12'h020;
  localparam logic [11:0] CNT_PIXELS       = 12'h024;
  localparam logic [11:0] CNT_STALL_OUTPUT = 12'h030;
  localparam logic [11:0] LAT_MIN          = 12'h03C;
  localparam logic [11:0] CNT_FRAMES       = 12'h044;
  localparam logic [11:0] MODE             = 12'h080;  // first of the frame registers
  localparam int          FRAME_WORDS      = 33;       // MODE to FP_LAT

  localparam logic [31:0] ID_VALUE    = 32'h5250_4A01;
  localparam logic [31:0] CTRL_COMMIT = 32'd1;
  localparam logic [31:0] CTRL_START  = 32'd2;
  localparam int          LATENCY     = 34;
  localparam int          READ_BURSTS = 64;            // outstanding read bursts, unless +read_burst_limit
  localparam int          DIRECTION_W = 20;            // width of e_r

  // COEFFICIENTS
  localparam longint ONE    = 65536;
  localparam longint TOP    = 131071;
  localparam longint BOTTOM = -131072;

  // R = Rz(30) Ry(20) Rx(10), the orientation of the throughput figures
  localparam longint SCENE_ROTATION[9] = '{53333, -28899, 24807, 30792, 57840, 1182, -22415, 10694, 60648};

  typedef struct {
    string  name;
    longint coefficient[9];
  } orientation_t;

  // CHANNELS OF THE STALL GATE
  localparam int READ_DATA      = 0;
  localparam int WRITE_ADDRESS  = 1;
  localparam int WRITE_DATA     = 2;
  localparam int WRITE_RESPONSE = 3;

  // CLOCKS AND RESETS
  realtime clk_period;
  realtime pclk_period;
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

  // MODEL SIDE OF THE STALL GATE
  logic memory_rvalid;
  logic memory_rready;
  logic slave_awvalid;
  logic slave_awready;
  logic slave_wvalid;
  logic slave_wready;
  logic slave_bvalid;
  logic slave_bready;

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
    .rvalid  (memory_rvalid),
    .rready  (memory_rready)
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
    .awvalid (slave_awvalid),
    .awready (slave_awready),
    .wdata   (axw_wdata),
    .wstrb   (axw_wstrb),
    .wlast   (axw_wlast),
    .wvalid  (slave_wvalid),
    .wready  (slave_wready),
    .bid     (axw_bid),
    .bresp   (axw_bresp),
    .bvalid  (slave_bvalid),
    .bready  (slave_bready)
  );

  axi_stall_gate gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .memory_rvalid  (memory_rvalid),
    .memory_rready  (memory_rready),
    .engine_rvalid  (axr_rvalid),
    .engine_rready  (axr_rready),
    .engine_awvalid (axw_awvalid),
    .engine_awready (axw_awready),
    .slave_awvalid  (slave_awvalid),
    .slave_awready  (slave_awready),
    .engine_wvalid  (axw_wvalid),
    .engine_wready  (axw_wready),
    .slave_wvalid   (slave_wvalid),
    .slave_wready   (slave_wready),
    .slave_bvalid   (slave_bvalid),
    .slave_bready   (slave_bready),
    .engine_bvalid  (axw_bvalid),
    .engine_bready  (axw_bready)
  );

  axi_port_monitor ports (
    .clk     (clk),
    .rst_n   (rst_n),
    .araddr  (axr_araddr),
    .arlen   (axr_arlen),
    .arvalid (axr_arvalid),
    .arready (axr_arready),
    .rvalid  (axr_rvalid),
    .rready  (axr_rready),
    .rlast   (axr_rlast),
    .awaddr  (axw_awaddr),
    .awlen   (axw_awlen),
    .awvalid (axw_awvalid),
    .awready (axw_awready),
    .wdata   (axw_wdata),
    .wstrb   (axw_wstrb),
    .wlast   (axw_wlast),
    .wvalid  (axw_wvalid),
    .wready  (axw_wready),
    .bvalid  (axw_bvalid),
    .bready  (axw_bready)
  );

  // RUN STATE
  string       test_name;
  int unsigned seed;
  logic [63:0] random_state;
  logic [31:0] texture_seed;
  longint      irq_rise_cycle;
  realtime     irq_rise_time;
  longint      start_cycle;
  int unsigned frames_since_reset;
  frame_config_t shadow;            // frame registers as last written
  bit            shadow_known;
  frame_stats_t  last_stats;
  logic [31:0]   last_lat_min;
  logic [31:0]   last_stall_output;

  // ranges reached by the frames checked with check_ranges
  longint direction_most;
  longint direction_least;
  longint zero_rays;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_cycles = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    irq_rise_cycle = 0;
    start_cycle = 0;
    shadow_known = 1'b0;
    frames_since_reset = 0;
    last_stats = '{default: 0};
    last_lat_min = '0;
    last_stall_output = '0;
    direction_most = 0;
    direction_least = 0;
    zero_rays = 0;
  end

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  always @(posedge irq) begin
    irq_rise_cycle = clk_cycles;
    irq_rise_time = $realtime;
  end

  // FRAME SET-UP
  function automatic longint round_divide(longint numerator, longint denominator);
    return (2 * numerator + denominator) / (2 * denominator);
  endfunction

  // Input planes at 0x10_0000_0000 with a gap between them, output at 0x20_0000_0000 and
  // gradient words at 0x30_0001_0000.
  function automatic void place(ref frame_config_t cfg, input longint f_in, input longint width);
    cfg.in_face_size = f_in;
    cfg.in_base = 40'h10_0000_0000;
    cfg.in_stride = ((f_in + 4) * 4 + 31) / 32 * 32;
    cfg.in_plane_stride = (f_in + 4) * cfg.in_stride + 2048;
    cfg.out_base = 40'h20_0000_0000;
    cfg.out_stride = 4 * width;
    cfg.grad_base = 40'h30_0001_0000;
  endfunction

  function automatic void orient(ref frame_config_t cfg, input longint coefficient[9]);
    for (int k = 0; k < 9; k++)
      cfg.rot[k] = coefficient[k] & 18'h3FFFF;
  endfunction

  function automatic frame_config_t eac_config(longint f_in, longint face_tiles, longint win_x0, longint win_y0,
                                               longint win_cols, longint win_rows);
    frame_config_t cfg;
    longint f_out;
    cfg = '{default: 0};
    f_out = 64 * face_tiles;
    cfg.eac = 1'b1;
    place(cfg, f_in, 3 * f_out);
    cfg.out_tiles_x = 3 * face_tiles;
    cfg.out_tiles_y = 2 * face_tiles;
    cfg.out_face_tiles = face_tiles;
    cfg.win_x0 = win_x0;
    cfg.win_y0 = win_y0;
    cfg.win_cols = win_cols;
    cfg.win_rows = win_rows;
    cfg.step_x = round_divide(64'sd1 << 32, 4 * f_out);
    cfg.start_x = (round_divide(64'sd1 << 24, 8 * f_out) - (64'sd1 << 21)) & 24'hFF_FFFF;
    cfg.step_y = cfg.step_x;
    cfg.start_y = cfg.start_x;
    orient(cfg, '{ONE, 0, 0, 0, ONE, 0, 0, 0, ONE});
    cfg.fp_lat = round_divide(f_in << 16, f_out);
    return cfg;
  endfunction

  function automatic frame_config_t erp_config(longint f_in, longint tiles_x, longint tiles_y, longint win_x0,
                                               longint win_y0, longint win_cols, longint win_rows);
    frame_config_t cfg;
    longint width, height;
    cfg = '{default: 0};
    width = 64 * tiles_x;
    height = 64 * tiles_y;
    place(cfg, f_in, width);
    cfg.out_tiles_x = tiles_x;
    cfg.out_tiles_y = tiles_y;
    cfg.win_x0 = win_x0;
    cfg.win_y0 = win_y0;
    cfg.win_cols = win_cols;
    cfg.win_rows = win_rows;
    cfg.step_x = round_divide(64'sd1 << 32, width);
    cfg.start_x = (round_divide(64'sd1 << 24, 2 * width) - (64'sd1 << 23)) & 24'hFF_FFFF;
    cfg.step_y = ((64'sd1 << 32) - round_divide(64'sd1 << 32, 2 * height)) & 32'hFFFF_FFFF;
    cfg.start_y = ((64'sd1 << 22) - round_divide(64'sd1 << 24, 4 * height)) & 24'hFF_FFFF;
    orient(cfg, '{ONE, 0, 0, 0, ONE, 0, 0, 0, ONE});
    cfg.fp_lon = round_divide((4 * f_in) << 16, width);
    cfg.fp_lat = round_divide((2 * f_in) << 16, height);
    return cfg;
  endfunction

  // The frame registers from 0x080 on, in address order.
  function automatic logic [31:0] frame_word(frame_config_t cfg, int index);
    case (index)
      0:       return 32'(cfg.eac);
      1:       return 32'(cfg.in_face_size);
      2:       return 32'(cfg.in_base);
      3:       return 32'(cfg.in_base >> 32);
      4:       return 32'(cfg.in_stride);
      5:       return 32'(cfg.in_plane_stride);
      6:       return 32'(cfg.out_base);
      7:       return 32'(cfg.out_base >> 32);
      8:       return 32'(cfg.out_stride);
      9:       return 32'(cfg.grad_base);
      10:      return 32'(cfg.grad_base >> 32);
      11:      return 32'(cfg.out_tiles_x);
      12:      return 32'(cfg.out_tiles_y);
      13:      return 32'(cfg.out_face_tiles);
      14:      return 32'(cfg.win_x0);
      15:      return 32'(cfg.win_y0);
      16:      return 32'(cfg.win_cols);
      17:      return 32'(cfg.win_rows);
      18:      return 32'(cfg.step_x);
      19:      return 32'(cfg.start_x);
      20:      return 32'(cfg.step_y);
      21:      return 32'(cfg.start_y);
      31:      return 32'(cfg.fp_lon);
      32:      return 32'(cfg.fp_lat);
      default: return 32'(cfg.rot[index - 22]);
    endcase
  endfunction

  // Writes the registers in which cfg differs from the set written last, or all of them
  // after a reset, which keeps the bench's idle cycles down.
  task automatic write_frame(frame_config_t cfg);
    for (int k = 0; k < FRAME_WORDS; k++)
      if (!shadow_known || frame_word(cfg, k) != frame_word(shadow, k))
        apb.write(MODE + 12'(4 * k), frame_word(cfg, k));
    shadow = cfg;
    shadow_known = 1'b1;
  endtask

  // RESETS AND COMMANDS
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk);
        #(clk_period / 2);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge pclk);
        #(pclk_period / 2);
        presetn = 1'b1;
      end
    join
    frames_since_reset = 0;
    shadow_known = 1'b0;
  endtask

  task automatic command(logic [11:0] address, logic [31:0] value);
    logic [31:0] status;
    int reads;
    apb.write(address, value);
    reads = 0;
    do begin
      apb.read(STATUS, status);
      reads++;
    end while (status[1] && reads < 200);
    if (status[1])
      bench_error($sformatf("command stayed open after a write of 0x%0h to 0x%03h", value, address));
  endtask

  // Notes the clock cycle of the pclk edge that completed the CTRL write.
  task automatic start(logic [31:0] ctrl = CTRL_COMMIT | CTRL_START);
    apb.write(CTRL, ctrl);
    start_cycle = clk_cycles - longint'(($realtime - apb.last_done) / clk_period);
  endtask

  // The read log of a frame must hold no burst of the frame before.
  task automatic settle_reads();
    int quiet;
    longint waited;
    quiet = 0;
    waited = 0;
    while (quiet < 64 && waited < 400000) begin
      @(posedge clk);
      waited++;
      quiet = (axr_arvalid || memory.outstanding() != 0) ? 0 : quiet + 1;
    end
    if (quiet < 64)
      bench_error($sformatf("the read channel was still busy %0d cycles after the frame before", waited));
  endtask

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

  task automatic prepare(frame_config_t cfg);
    memory.set_cubemap(cfg, texture_seed);
    reset_both();
    apb.expect_read(ID, ID_VALUE);
    command(IRQ_ENABLE, 32'h7);
  endtask

  // READ-ONLY REGISTERS
  // A frame first fills the counters, LAT_MIN, LAT_MAX and STATUS. The core is idle during
  // the writes, so that each register holds still between the reads around its write.
  task automatic run_read_only();
    frame_config_t cfg;
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] value, data;

    cfg = eac_config(64, 1, 0, 0, 1, 1);
    orient(cfg, SCENE_ROTATION);
    prepare(cfg);
    run_frame(cfg, "read_only frame", 1'b0);
    addresses = '{ID, STATUS};
    for (logic [11:0] address = CNT_CYCLES; address <= CNT_FRAMES; address += 4)
      addresses.push_back(address);

    // each register written with its own value inverted
    foreach (addresses[k]) begin
      apb.read(addresses[k], value);
      values.push_back(value);
      apb.access(1'b1, addresses[k], ~value, data);
      if (!apb.last_slverr || apb.last_wait != 0)
        bench_error($sformatf("read_only: write to 0x%03h answered pslverr %0d after %0d wait cycles, expected 1 after 0",
                              addresses[k], apb.last_slverr, apb.last_wait));
      apb.expect_read(addresses[k], value, '1, "read-only register after a write");
    end

    bench_note($sformatf("read_only: STATUS 0x%0h, CNT_CYCLES %0d, CNT_PIXELS %0d, LAT_MIN %0d, LAT_MAX %0d, CNT_FRAMES %0d",
                         values[1], values[2], values[3], values[9], values[10], values[11]));

    // nothing else moved
    foreach (addresses[k])
      apb.expect_read(addresses[k], values[k], '1, "read-only register after every write");
    apb.expect_read(IRQ_STATUS, 32'h0, '1, "after the read-only writes");
    apb.expect_read(IRQ_ENABLE, 32'h7, '1, "after the read-only writes");
    for (int k = 0; k < FRAME_WORDS; k++)
      apb.expect_read(MODE + 12'(4 * k), frame_word(shadow, k), '1, "frame register after the read-only writes");
    if (irq)
      bench_error("read_only: irq high after the read-only writes");

    // A frame register write that waits shows the command still open after the write to CNT_CYCLES.
    apb.write(CTRL, CTRL_COMMIT);
    apb.access(1'b1, CNT_CYCLES, '1, data);
    if (!apb.last_slverr || apb.last_wait != 0)
      bench_error($sformatf("read_only: write to 0x%03h with a command open answered pslverr %0d after %0d wait cycles",
                            CNT_CYCLES, apb.last_slverr, apb.last_wait));
    apb.write(MODE, frame_word(shadow, 0));
    if (apb.last_wait == 0)
      bench_error("read_only: the command had closed before the write to CNT_CYCLES, which the run needs open");
    apb.expect_read(CNT_CYCLES, values[2], '1, "CNT_CYCLES after a write with a command open");
    $display("FIGURE read_only_registers %0d", addresses.size());
  endtask

  // RAY RANGES
  // e_r of one output pixel, as the specification's ray generator and orientation form it.
  function automatic void rotated_ray(frame_config_t cfg, longint frame_x, longint frame_y, output longint e[3]);
    longint face_out, c_x, c_y, f_out, p_x, p_y, d[3];
    if (cfg.eac) begin
      f_out = 64 * field(cfg.out_face_tiles, 6, 0);
      face_out = 3 * (frame_y / f_out) + frame_x / f_out;
      c_x = frame_x % f_out;
      c_y = frame_y % f_out;
    end else begin
      face_out = 0;
      c_x = frame_x;
      c_y = frame_y;
    end
    p_x = coordinate_phase(cfg.start_x, cfg.step_x, c_x);
    p_y = coordinate_phase(cfg.start_y, cfg.step_y, c_y);
    if (cfg.eac) begin
      for (int k = 0; k < 3; k++)
        d[k] = 65536 * face_axis(face_out, 0, k) + tangent(p_x) * face_axis(face_out, 1, k)
               + tangent(p_y) * face_axis(face_out, 2, k);
    end else begin
      d[0] = (cosine(p_y) * sine(p_x) + 32768) >>> 16;
      d[1] = sine(p_y);
      d[2] = (cosine(p_y) * cosine(p_x) + 32768) >>> 16;
    end
    for (int r = 0; r < 3; r++)
      e[r] = (signed_field(cfg.rot[3 * r], 18) * d[0] + signed_field(cfg.rot[3 * r + 1], 18) * d[1]
              + signed_field(cfg.rot[3 * r + 2], 18) * d[2] + 32768) >>> 16;
  endfunction

  // Every window pixel's e_r must fit DIRECTION_W bits signed and its face position must lie
  // in -32 to 64 F_in - 32.
  function automatic void check_ranges(frame_config_t cfg, string label, const ref lane_result_t lanes[]);
    longint e[3], left, top, width, height, position_high;
    left = 64 * field(cfg.win_x0, 7, 0);
    top = 64 * field(cfg.win_y0, 7, 0);
    width = 64 * field(cfg.win_cols, 7, 0);
    height = 64 * field(cfg.win_rows, 7, 0);
    position_high = 64 * face_size(cfg) - 32;
    for (longint row = 0; row < height; row++)
      for (longint column = 0; column < width; column++) begin
        lane_result_t lane;
        rotated_ray(cfg, left + column, top + row, e);
        if (e[0] == 0 && e[1] == 0 && e[2] == 0)
          zero_rays++;
        for (int r = 0; r < 3; r++) begin
          if (e[r] > direction_most)
            direction_most = e[r];
          if (e[r] < direction_least)
            direction_least = e[r];
          if (e[r] >= (64'sd1 <<< (DIRECTION_W - 1)) || e[r] < -(64'sd1 <<< (DIRECTION_W - 1)))
            bench_error($sformatf("%s: pixel (%0d, %0d) has e_%0d = %0d, outside %0d bits signed", label,
                                  left + column, top + row, r, e[r], DIRECTION_W));
        end
        lane = lanes[row * width + column];
        if (lane.x_q < -32 || lane.x_q > position_high || lane.y_q < -32 || lane.y_q > position_high)
          bench_error($sformatf("%s: pixel (%0d, %0d) samples x_q %0d y_q %0d, outside -32 to %0d", label,
                                left + column, top + row, lane.x_q, lane.y_q, position_high));
      end
  endfunction

  // FRAME CHECK
  // Holds the bursts received since the last check to cfg's window, and the read log to the
  // order of the fetch jobs when the frame started from idle.
  function automatic void check_frame(frame_config_t cfg, string label, bit read_order, bit ranges);
    write_burst_t bursts[$];
    lane_result_t lanes[];
    bit halves[];
    read_order_stats_t order;
    string where;
    int errors, found;
    bursts = writes.received;
    writes.received.delete();
    where = $sformatf("%s %0.3f ns: %s", run_name, $realtime, label);
    if (!ports.writes_answered())
      bench_error($sformatf("%s: frame done with %0d of %0d write bursts answered and %0d of %0d beats taken", label,
                            ports.write_responses, ports.write_bursts, ports.write_beats, ports.expected_beats));
    found = -1;
    foreach (memory.cubemaps[c])
      if (memory.cubemaps[c].plane_base == in_base(cfg) && memory.cubemaps[c].row_stride == in_stride(cfg)
          && memory.cubemaps[c].plane_stride == in_plane_stride(cfg) && memory.cubemaps[c].face_pixels == face_size(cfg))
        found = c;
    if (found < 0) begin
      bench_error($sformatf("%s: the memory holds no cubemap as the input registers describe it", label));
      return;
    end
    errors = check_writes(cfg, memory.cubemaps[found].seed, where, bursts, last_stats, lanes, halves);
    if (read_order)
      errors += check_read_order(cfg, where, memory.requests, bursts, lanes, halves, 5 * clk_period, order);
    error_count += errors;
    if (ranges)
      check_ranges(cfg, label, lanes);
  endfunction

  // COUNTERS
  task automatic check_counters(frame_config_t cfg, string label, longint measured_cycles, bit exact_latency);
    logic [31:0] frames, cycles;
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
      bench_error($sformatf("%s: LAT_MIN reads %0d, the specification's latency is %0d", label, last_lat_min[7:0],
                            LATENCY));
    apb.read(CNT_CYCLES, cycles);
    if (measured_cycles >= 0 && (longint'(cycles) > measured_cycles || longint'(cycles) < measured_cycles - 64))
      bench_error($sformatf("%s: CNT_CYCLES reads %0d, the bench counted %0d from the START write to the interrupt",
                            label, cycles, measured_cycles));
    apb.read(CNT_STALL_OUTPUT, last_stall_output);
  endtask

  // One frame from idle: registers, COMMIT and START, interrupt, checks, interrupt cleared.
  task automatic run_frame(frame_config_t cfg, string label, bit exact_latency, bit ranges = 1'b0,
                           longint limit = 600000);
    bit done;
    write_frame(cfg);
    settle_reads();
    memory.clear_requests();
    start();
    wait_frame(start_cycle, limit, done);
    if (!done)
      return;
    check_frame(cfg, label, 1'b1, ranges);
    check_counters(cfg, label, irq_rise_cycle - start_cycle, exact_latency);
    apb.expect_read(STATUS, 32'h8, 32'h9, {label, ", STATUS idle with a counter snapshot"});
    command(IRQ_STATUS, 32'h7);
    if (irq)
      bench_error($sformatf("%s: irq still high after IRQ_STATUS was cleared", label));
  endtask

  // ORIENTATIONS
  function automatic orientation_t orientation(string name, longint coefficient[9]);
    orientation_t result;
    result.name = name;
    result.coefficient = coefficient;
    return result;
  endfunction

  // Extremes, signed permutations and sets drawn from the run's seed. The null-diagonal
  // matrix maps every ray with d_y = d_z to zero, which output face 0 of EAC has on its
  // diagonal, so the projector meets M = 0.
  function automatic void orientation_list(ref orientation_t list[$]);
    longint drawn[9];
    longint corner[8] = '{BOTTOM, BOTTOM + 1, -ONE, -1, 0, 1, ONE, TOP};
    list.delete();
    list.push_back(orientation("identity", '{ONE, 0, 0, 0, ONE, 0, 0, 0, ONE}));
    list.push_back(orientation("all 131071", '{TOP, TOP, TOP, TOP, TOP, TOP, TOP, TOP, TOP}));
    list.push_back(orientation("all -131072", '{BOTTOM, BOTTOM, BOTTOM, BOTTOM, BOTTOM, BOTTOM, BOTTOM, BOTTOM, BOTTOM}));
    list.push_back(orientation("checkerboard", '{TOP, BOTTOM, TOP, BOTTOM, TOP, BOTTOM, TOP, BOTTOM, TOP}));
    list.push_back(orientation("mixed rows", '{TOP, TOP, BOTTOM, BOTTOM, BOTTOM, TOP, BOTTOM, TOP, TOP}));
    list.push_back(orientation("extreme diagonal", '{TOP, 0, 0, 0, BOTTOM, 0, 0, 0, TOP}));
    list.push_back(orientation("null diagonal", '{0, TOP, -TOP, 0, BOTTOM + 1, TOP, 0, ONE, -ONE}));
    list.push_back(orientation("cycle", '{0, ONE, 0, 0, 0, ONE, ONE, 0, 0}));
    list.push_back(orientation("signed cycle", '{0, 0, -ONE, -ONE, 0, 0, 0, ONE, 0}));
    list.push_back(orientation("signed swap", '{-ONE, 0, 0, 0, 0, ONE, 0, -ONE, 0}));
    list.push_back(orientation("signs of one", '{ONE, -ONE, ONE, -ONE, ONE, ONE, ONE, ONE, -ONE}));
    for (int set = 0; set < 2; set++) begin
      for (int k = 0; k < 9; k++)
        drawn[k] = longint'(random_below(random_state, 1 << 18)) - (64'sd1 << 17);
      list.push_back(orientation($sformatf("random %0d", set), drawn));
    end
    for (int k = 0; k < 9; k++)
      drawn[k] = corner[random_below(random_state, 8)];
    list.push_back(orientation("random corners", drawn));
  endfunction

  function automatic string coefficients(frame_config_t cfg);
    string text;
    text = "";
    for (int k = 0; k < 9; k++)
      text = {text, (k == 0) ? "" : " ", $sformatf("%0d", signed_field(cfg.rot[k], 18))};
    return text;
  endfunction

  // EXTREME ORIENTATIONS
  // Frames render one tile. EAC faces are one tile, so a frame renders a whole output face,
  // corners included, where |d| reaches 65536 in all three components at once. The ERP
  // frame is 256 x 128 pixels, so a tile spans a quarter turn of longitude and half the
  // latitude. Frame k takes output face or tile k in turn.
  function automatic frame_config_t orientation_frame(bit eac, int k);
    if (eac)
      return eac_config(64, 1, k % 3, (k / 3) % 2, 1, 1);
    return erp_config(56, 4, 2, k % 4, (k / 4) % 2, 1, 1);
  endfunction

  task automatic run_orientations(bit eac);
    orientation_t list[$];
    frame_config_t cfg;
    string label;
    orientation_list(list);
    foreach (list[k]) begin
      cfg = orientation_frame(eac, k);
      orient(cfg, list[k].coefficient);
      label = $sformatf("%s %s", eac ? "EAC" : "ERP", list[k].name);
      if (k == 0) begin
        prepare(cfg);
        memory.latency_min = 20;
        memory.latency_max = 20;
      end
      bench_note($sformatf("%s: ROT %s, window at %0d, %0d", label, coefficients(cfg), cfg.win_x0, cfg.win_y0));
      run_frame(cfg, label, 1'b1, 1'b1);
    end
    bench_note($sformatf("e_r from %0d to %0d, %0d zero rays", direction_least, direction_most, zero_rays));
    $display("FIGURE direction_most %0d", direction_most);
    $display("FIGURE direction_least %0d", direction_least);

    // An EAC corner reaches |e_r| of about 3 * 2^17, so the top bit of e_r carries data.
    // ERP directions are unit vectors and stay below 2^18.
    if (eac && (direction_most < (64'sd1 << 18) || direction_least >= -(64'sd1 << 18)))
      bench_error($sformatf("EAC: e_r ranged from %0d to %0d, the run needs both signs beyond 2^18", direction_least,
                            direction_most));
    if (eac && zero_rays == 0)
      bench_error("EAC: no ray rotated to zero, so M = 0 was not reached");
  endtask

  // CHAINED ORIENTATIONS
  // Frames follow each other through a held START, each with its own orientation and
  // output format committed while the one before runs, so the coefficients of every lane
  // change at a frame start. Gaps on every channel stall the pipeline inside the
  // orientation stages.
  task automatic run_chain();
    orientation_t list[$];
    frame_config_t configs[5];
    int picks[5] = '{1, 11, 3, 12, 13};
    longint from_cycle, output_stalls;
    realtime start_written;
    int held;
    bit done;
    orientation_list(list);

    // Build each frame in a plain variable and copy it into the array. Verilator passes an
    // array element to a ref argument through a temporary that it writes back without
    // filling it first, so orient(configs[k], ...) cleared every field set before the call.
    for (int k = 0; k < 5; k++) begin
      frame_config_t cfg;
      cfg = orientation_frame(k % 2, k);
      if (k % 2 == 1)
        cfg.in_base += 40'h1_0000_0000;
      orient(cfg, list[picks[k]].coefficient);
      cfg.out_base += 40'h100_0000 * (k % 2);
      cfg.grad_base += 40'h1000 * (k % 2);
      configs[k] = cfg;
    end

    prepare(configs[0]);
    memory.add_cubemap(configs[1], texture_seed ^ 32'h0101_0101);
    gate.set_pattern(READ_DATA, 10, 150, 20, 200);
    gate.set_pattern(WRITE_ADDRESS, 20, 200, 10, 100);
    gate.set_pattern(WRITE_DATA, 20, 200, 10, 100);
    gate.set_pattern(WRITE_RESPONSE, 1, 100, 1, 50);

    write_frame(configs[0]);
    start();
    from_cycle = start_cycle;
    held = 0;
    output_stalls = 0;
    for (int k = 0; k < 5; k++) begin
      string label;
      label = $sformatf("chain frame %0d", k);
      if (k < 4) begin
        write_frame(configs[k + 1]);
        apb.write(CTRL, CTRL_COMMIT | CTRL_START);
        start_written = apb.last_done;
      end
      wait_frame(from_cycle, 600000, done);
      if (!done)
        return;
      from_cycle = irq_rise_cycle + 1;

      // A START that completed two pclk cycles before the interrupt reached the core while
      // the frame ran.
      if (k < 4 && irq_rise_time - start_written > 2 * pclk_period)
        held++;
      bench_note($sformatf("%s: %s, ROT %s", label, configs[k].eac ? "EAC" : "ERP", coefficients(configs[k])));
      check_frame(configs[k], label, 1'b0, 1'b1);
      check_counters(configs[k], label, -1, 1'b0);
      output_stalls += last_stall_output;
      command(IRQ_STATUS, 32'h7);
    end
    bench_note($sformatf("chain: %0d of 4 STARTs written while a frame ran, %0d cycles of output stall", held,
                         output_stalls));
    $display("FIGURE chain_output_stall_cycles %0d", output_stalls);
    if (output_stalls == 0)
      bench_error("chain: no output stall, so the pipeline never held a pair for the write port");
    if (held < 4)
      bench_error($sformatf("chain: only %0d of 4 STARTs were written while the frame before ran", held));
  endtask

  // BURST TRACKER FULL
  // A read latency far above the time to issue the tracker's bursts keeps it at its limit.
  // The second frame draws each burst's latency and stalls arready at random, so the
  // tracker also drains and refills.
  task automatic run_tracker_full();
    frame_config_t cfg;
    cfg = eac_config(2560, 40, 9, 9, 1, 1);
    orient(cfg, SCENE_ROTATION);
    prepare(cfg);
    memory.latency_min = 1500;
    memory.latency_max = 1500;
    ports.clear_figures();
    run_frame(cfg, "tracker_full fixed latency", 1'b0);
    report_tracker("tracker_full fixed latency", "tracker_limit_cycles", 1000);
    cfg.win_y0 += 1;
    memory.latency_min = 100;
    memory.latency_max = 2000;
    memory.arready_percent = 50;
    ports.clear_figures();
    run_frame(cfg, "tracker_full drawn latency", 1'b0);
    report_tracker("tracker_full drawn latency", "tracker_limit_cycles_drawn", 100);
  endtask

  function automatic void report_tracker(string label, string figure, longint least_cycles);
    bench_note($sformatf("%s: %0d read bursts, at most %0d outstanding, %0d cycles at the limit of %0d", label,
                         ports.read_bursts, ports.most_read_outstanding, ports.cycles_at_read_limit,
                         ports.read_burst_limit));
    $display("FIGURE %s %0d", figure, ports.cycles_at_read_limit);
    if (ports.most_read_outstanding < ports.read_burst_limit || ports.cycles_at_read_limit < least_cycles)
      bench_error($sformatf("%s: the tracker held %0d bursts at most and was at the limit of %0d for %0d cycles, the run needs %0d",
                            label, ports.most_read_outstanding, ports.read_burst_limit, ports.cycles_at_read_limit,
                            least_cycles));
  endfunction

  // SKID AND WRITE BUFFERS FULL
  // Read data held back and then given one beat a cycle arrive while the lanes read the
  // banks, so words wait in the write buffers and beats in the skid buffer. RREADY low
  // with a beat offered shows a full skid buffer, whose head waits for room in a write
  // buffer. In the ERP frame a zero vertical step puts every output row on one latitude,
  // so the lanes keep reading the banks of the same two row groups while the tiles beside
  // them fill, and a horizontal footprint of 1.99 keeps the fills coming. At the latitude
  // phase 0x020000 a word lost from a full buffer is sampled later, which 0x010000 did not
  // give. The half-resolution frame fills the buffers of the half banks.
  task automatic run_skid_full();
    frame_config_t full, half;
    full = erp_config(540, 17, 9, 4, 3, 2, 1);
    full.step_y = 0;
    full.start_y = 24'h02_0000;
    half = eac_config(512, 4, 5, 1, 1, 1);
    half.in_base += 40'h1_0000_0000;
    prepare(full);
    memory.add_cubemap(half, texture_seed ^ 32'h0101_0101);
    gate.set_pattern(READ_DATA, 100, 400, 50, 300);
    ports.clear_figures();
    run_frame(full, "skid_full full resolution", 1'b0);
    report_skid("skid_full full resolution", "skid_held_full");
    ports.clear_figures();
    run_frame(half, "skid_full half resolution", 1'b0);
    report_skid("skid_full half resolution", "skid_held_half");
    if (last_stats.full_pixels != 0)
      bench_error($sformatf("skid_full half resolution: %0d pixels at full resolution", last_stats.full_pixels));
  endtask

  function automatic void report_skid(string label, string figure);
    bench_note($sformatf("%s: %0d read bursts, %0d cycles with a beat held by rready, gate closed %0d cycles",
                         label, ports.read_bursts, ports.held_beats, gate.closed_cycles[READ_DATA]));
    $display("FIGURE %s %0d", figure, ports.held_beats);
    if (ports.held_beats == 0)
      bench_error($sformatf("%s: rready never held a beat, so the skid buffer never filled", label));
  endfunction

  // OUTPUT BUFFERS FULL
  // Long stretches of awready or wready low fill the address or the data buffer of the
  // output packer until it refuses pairs, which CNT_STALL_OUTPUT counts. Held write
  // responses keep bursts outstanding. The last frame holds every channel at once.
  task automatic run_write_full();
    frame_config_t cfg;
    cfg = eac_config(256, 4, 1, 1, 1, 1);
    orient(cfg, SCENE_ROTATION);
    prepare(cfg);

    gate.set_pattern(WRITE_ADDRESS, 100, 300, 10, 60);
    write_frame_held(cfg, "write_full address held", "output_stall_address", 1'b1);

    gate.clear_patterns();
    gate.set_pattern(WRITE_DATA, 100, 300, 10, 60);
    write_frame_held(cfg, "write_full data held", "output_stall_data", 1'b1);

    gate.clear_patterns();
    gate.set_pattern(WRITE_RESPONSE, 500, 1500, 1, 20);
    write_frame_held(cfg, "write_full responses held", "output_stall_responses", 1'b0);

    gate.clear_patterns();
    memory.arready_percent = 50;
    gate.set_pattern(READ_DATA, 20, 200, 20, 200);
    gate.set_pattern(WRITE_ADDRESS, 50, 300, 1, 60);
    gate.set_pattern(WRITE_DATA, 50, 300, 1, 60);
    gate.set_pattern(WRITE_RESPONSE, 50, 600, 1, 40);
    write_frame_held(cfg, "write_full all held", "output_stall_all", 1'b1);
  endtask

  task automatic write_frame_held(frame_config_t cfg, string label, string figure, bit needs_stall);
    ports.clear_figures();
    run_frame(cfg, label, 1'b0);
    bench_note($sformatf("%s: CNT_STALL_OUTPUT %0d, awvalid waited %0d cycles, wvalid %0d, at most %0d write bursts outstanding",
                         label, last_stall_output, ports.aw_waits, ports.w_waits, ports.most_write_outstanding));
    $display("FIGURE %s %0d", figure, last_stall_output);
    if (needs_stall && last_stall_output == 0)
      bench_error($sformatf("%s: CNT_STALL_OUTPUT reads 0, the output buffers never refused a pair", label));
  endtask

  // ROW COMMIT QUEUE FULL
  // The first two columns of the matrix are opposite, so every ray of output face 1 lands on
  // one quad of input face 4 (tile (8, 5), rows 12 and 13), and the rays of output face 2 move
  // down column 222 of that face: its first block reads the bottom tile (8, 8), which has 10
  // rows, and its second block fetches the tile (8, 7) above. The base and strides end the
  // burst of row 8 of the bottom tile on a 4 KB line, where the memory holds arready, and the
  // output is held while rows 0 to 7 arrive. Rows 8 and 9 and the first rows of the tile above
  // then wait in buffers that face 1 keeps reading, so the commit queue is full when row 2 of
  // the tile above ends, and a beat of its row 3 waits for rready.
  task automatic run_commit_full();
    frame_config_t cfg;
    longint bottom_row, held_row, above_row, wait_cycles, held_cycles;
    bit output_held;
    cfg = eac_config(230, 1, 1, 0, 2, 1);
    cfg.in_base += 40'h640;
    cfg.in_stride = 960;
    cfg.in_plane_stride = 225280;
    cfg.step_x = 0;
    cfg.start_x = 0;
    cfg.step_y = 7193 * 256;
    cfg.start_y = 1258242;
    cfg.fp_lat = 0;
    orient(cfg, '{-59546, 59546, 0, 16443, -16443, -65536, -65536, 65536, 0});
    bottom_row = in_base(cfg) + 4 * in_plane_stride(cfg) + 28 * 8 * (in_stride(cfg) + 4);
    held_row = bottom_row + 8 * in_stride(cfg);
    above_row = bottom_row - (28 - 3) * in_stride(cfg);
    prepare(cfg);
    memory.latency_min = 100;
    memory.latency_max = 100;
    memory.line_hold = 250;
    output_held = 1'b0;
    held_cycles = 0;
    fork
      begin
        // A wait in a loop, not an event with iff: Verilator builds the iff condition of a
        // forked process into a trigger that reads the task's variables before the task runs.
        do
          @(posedge clk);
        while (!(axr_arvalid && axr_araddr == bottom_row));
        gate.set_pattern(WRITE_ADDRESS, 160, 160, 1000000, 1000000);
        output_held = 1'b1;
        forever begin
          @(posedge clk);
          if (axr_rvalid && !axr_rready && memory.pending.size() != 0 && memory.pending[0].address == above_row)
            held_cycles++;
        end
      end
    join_none
    run_frame(cfg, "commit_full", 1'b0, 1'b0, 20000);

    wait_cycles = -1;
    foreach (memory.requests[k])
      if (memory.requests[k].address == held_row)
        wait_cycles = longint'((memory.requests[k].at - memory.requests[k].raised) / clk_period);
    bench_note($sformatf("commit_full: row 8 of the bottom tile waited %0d cycles for arready, row 3 of the tile above %0d cycles for rready",
                         wait_cycles, held_cycles));
    $display("FIGURE commit_wait_cycles %0d", held_cycles);
    if (!output_held)
      bench_error("commit_full: the bottom tile was never read, so the output was not held for its rows 0 to 7");
    if (wait_cycles < 200)
      bench_error($sformatf("commit_full: row 8 of the bottom tile waited %0d cycles for arready, the run needs 200", wait_cycles));
    if (held_cycles < 50)
      bench_error($sformatf("commit_full: row 3 of the tile above waited %0d cycles for rready, the run needs 50", held_cycles));
  endtask

  // RUN END
  // Any write after the last frame's interrupt is a write of no frame.
  task automatic end_run();
    repeat (2000) @(posedge clk);
    if (writes.received.size() != 0 || !writes.idle() || ports.write_bursts != ports.write_responses)
      bench_error($sformatf("%0d write bursts arrived after the last frame ended, %0d await a response",
                            writes.received.size(), ports.write_bursts - ports.write_responses));
    $display("BENCH %s", error_count == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    realtime period_ns;
    int unsigned limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "rot_eac";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6666;
    if (!$value$plusargs("read_burst_limit=%d", limit))
      limit = READ_BURSTS;
    run_name = test_name;
    clk_period = period_ns * 1.0ns;
    pclk_period = 10.0ns;
    random_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'd7;
    texture_seed = 32'h8765_4321 ^ 32'(seed);
    memory.random_state = random_state ^ 64'h1111;
    writes.random_state = random_state ^ 64'h2222;
    gate.random_state = random_state ^ 64'h3333;
    ports.read_burst_limit = limit;

    fork
      forever #(clk_period / 2) clk = ~clk;
      forever #(pclk_period / 2) pclk = ~pclk;
    join_none

    // watchdog
    fork
      begin
        #(2_000_000 * 1.0ns);
        bench_error("watchdog: the run did not finish within 2 ms");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    bench_note($sformatf("clk period %0.4f ns, seed %0d, read burst limit %0d", clk_period, seed, limit));
    case (test_name)
      "read_only":    run_read_only();
      "rot_erp":      run_orientations(1'b0);
      "rot_eac":      run_orientations(1'b1);
      "rot_chain":    run_chain();
      "tracker_full": run_tracker_full();
      "skid_full":    run_skid_full();
      "write_full":   run_write_full();
      "commit_full":  run_commit_full();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
