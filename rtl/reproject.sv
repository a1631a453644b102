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

  import reproject_pkg::*;

  localparam int TAG_W = $bits(slot_tag_t);

  // RESETS
  // Both resets assert at once and release through three flip-flops of their own clock.
  // The reset synchronizers' clocks pass gates that are always on, like every other
  // register group, so that all branches of each clock tree have the same depth.
  // presetn also has a synchronizer of clk, so that the core's side of each crossing
  // knows when the APB registers have not yet been reset.
  logic core_reset_clk;
  logic apb_reset_clk;
  logic core_apb_reset_clk;
  logic core_reset_n;
  logic apb_reset_n;
  logic core_apb_reset_n;
  logic rst;
  logic prst;
  logic core_prst;

  clock_gate u_core_reset_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (core_reset_clk)
  );

  reset_synchronizer u_core_reset (
    .clk         (core_reset_clk),
    .raw_reset_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  clock_gate u_apb_reset_gate (
    .clk         (pclk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (apb_reset_clk)
  );

  reset_synchronizer u_apb_reset (
    .clk         (apb_reset_clk),
    .raw_reset_n (presetn),
    .test_mode   (test_mode),
    .reset_n     (apb_reset_n)
  );

  clock_gate u_core_apb_reset_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (core_apb_reset_clk)
  );

  reset_synchronizer u_core_apb_reset (
    .clk         (core_apb_reset_clk),
    .raw_reset_n (presetn),
    .test_mode   (test_mode),
    .reset_n     (core_apb_reset_n)
  );

  assign rst       = ~core_reset_n;
  assign prst      = ~apb_reset_n;
  assign core_prst = ~core_apb_reset_n;

  // APB REGISTERS AND CROSSINGS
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
  logic             apb_busy;
  logic             apb_pending_committed;
  logic [2:0]       apb_irq_status;
  logic [2:0]       apb_irq_enable;
  logic             snapshot_valid;
  logic [7:0][31:0] counters;
  logic [7:0][31:0] apb_counters;
  logic [7:0]       latency_min;
  logic [15:0]      latency_max;
  logic [7:0]       apb_latency_min;
  logic [15:0]      apb_latency_max;
  logic             frame_done;
  logic             ev_read_error;
  logic             ev_write_error;

  apb_registers u_apb_registers (
    .pclk              (pclk),
    .rst               (prst),
    .scan_en           (scan_en),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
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
    .scan_en           (scan_en),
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
    .read_error        (ev_read_error),
    .write_error       (ev_write_error),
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
    .scan_en               (scan_en),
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

  // LANE CONFIGURATION CLONES
  // Each lane gets its own copy of the frame registers that it reads, loaded from the
  // pending set in the same cycle as the active set, so that each copy can be placed
  // beside its lane.
  logic                     lane0_clone_clk;
  logic [8:0][ROT_W-1:0]    rot_lane0_q;
  logic [STEP_W-1:0]        step_x_lane0_q;
  logic [PHASE_W-1:0]       start_x_lane0_q;
  logic [STEP_W-1:0]        step_y_lane0_q;
  logic [PHASE_W-1:0]       start_y_lane0_q;
  logic                     out_eac_lane0_q;
  logic [12:0]              in_face_size_lane0_q;
  logic [8:0][ROT_W-1:0]    rot_lane1_q;
  logic [STEP_W-1:0]        step_x_lane1_q;
  logic [PHASE_W-1:0]       start_x_lane1_q;
  logic [STEP_W-1:0]        step_y_lane1_q;
  logic [PHASE_W-1:0]       start_y_lane1_q;
  logic                     out_eac_lane1_q;
  logic [12:0]              in_face_size_lane1_q;

  clock_gate u_lane0_clone_gate (
    .clk         (clk),
    .enable      (promote | rst),
    .test_enable (scan_en),
    .gated_clk   (lane0_clone_clk)
  );

  always_ff @(posedge lane0_clone_clk) begin
    if (rst) begin
      rot_lane0_q          <= '0;
      step_x_lane0_q       <= '0;
      start_x_lane0_q      <= '0;
      step_y_lane0_q       <= '0;
      start_y_lane0_q      <= '0;
      out_eac_lane0_q      <= 1'b0;
      in_face_size_lane0_q <= '0;
    end else begin
      rot_lane0_q          <= pending_cfg.rot;
      step_x_lane0_q       <= pending_cfg.step_x;
      start_x_lane0_q      <= pending_cfg.start_x;
      step_y_lane0_q       <= pending_cfg.step_y;
      start_y_lane0_q      <= pending_cfg.start_y;
      out_eac_lane0_q      <= pending_cfg.out_eac;
      in_face_size_lane0_q <= pending_cfg.in_face_size;
    end
  end

  if (LANES > 1) begin : gen_lane1_clone
    logic lane1_clone_clk;

    clock_gate u_lane1_clone_gate (
      .clk         (clk),
      .enable      (promote | rst),
      .test_enable (scan_en),
      .gated_clk   (lane1_clone_clk)
    );

    always_ff @(posedge lane1_clone_clk) begin
      if (rst) begin
        rot_lane1_q          <= '0;
        step_x_lane1_q       <= '0;
        start_x_lane1_q      <= '0;
        step_y_lane1_q       <= '0;
        start_y_lane1_q      <= '0;
        out_eac_lane1_q      <= 1'b0;
        in_face_size_lane1_q <= '0;
      end else begin
        rot_lane1_q          <= pending_cfg.rot;
        step_x_lane1_q       <= pending_cfg.step_x;
        start_x_lane1_q      <= pending_cfg.start_x;
        step_y_lane1_q       <= pending_cfg.step_y;
        start_y_lane1_q      <= pending_cfg.start_y;
        out_eac_lane1_q      <= pending_cfg.out_eac;
        in_face_size_lane1_q <= pending_cfg.in_face_size;
      end
    end
  end

  // WALKER (STAGE 0)
  // The arbiter's stall register comes in clones: one for the walker and the pair-wide
  // stages, one for each lane's arithmetic, and two for the tag stages.
  logic                            stall_pair;
  logic [LANES-1:0]                stall_lane;
  logic                            stall_tags;
  logic                            stall_select;
  logic                            mark_request;
  logic                            crd_valid;
  slot_tag_t                       crd_tag;
  logic [LANES-1:0][2:0]           crd_face;
  logic [LANES-1:0][COORD_W-1:0]   crd_cx;
  logic [LANES-1:0][COORD_W-1:0]   crd_cy;
  logic                            walk_done;

  tile_walker #(.LANES(LANES)) u_tile_walker (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg          (active_cfg),
    .frame_start  (frame_start),
    .stall        (stall_pair),
    .mark_request (mark_request),
    .crd_valid    (crd_valid),
    .crd_tag      (crd_tag),
    .crd_face     (crd_face),
    .crd_cx       (crd_cx),
    .crd_cy       (crd_cy),
    .walk_done    (walk_done)
  );

  // VALID AND TAG, STAGES 1 TO 23
  logic      tag_valid23;
  slot_tag_t tag23;

  stage_delay #(
    .WIDTH   (TAG_W),
    .DEPTH   (23),
    .STALLED (1'b1)
  ) u_front_delay (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .stall     (stall_pair),
    .in_valid  (crd_valid),
    .in_data   (crd_tag),
    .out_valid (tag_valid23),
    .out_data  (tag23)
  );

  // LANES, STAGES 1 TO 23 AND 30 TO 33
  logic signed [LANES-1:0][UNIT_W-1:0] cos_lat;
  logic [LANES-1:0][2:0]               face23;
  logic [LANES-1:0][POS_W-1:0]         x_q23;
  logic [LANES-1:0][POS_W-1:0]         y_q23;
  logic [LANES-1:0]                    level23;
  logic                                flt_valid;
  slot_tag_t                           flt_tag;
  logic [LANES-1:0][PIXEL_W-1:0]       p00;
  logic [LANES-1:0][PIXEL_W-1:0]       p10;
  logic [LANES-1:0][PIXEL_W-1:0]       p01;
  logic [LANES-1:0][PIXEL_W-1:0]       p11;
  logic [LANES-1:0][5:0]               f_x;
  logic [LANES-1:0][5:0]               f_y;
  logic [LANES-1:0][PIXEL_W-1:0]       pixel33;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic signed [DIR_W-1:0] dir_x;
    logic signed [DIR_W-1:0] dir_y;
    logic signed [DIR_W-1:0] dir_z;
    logic                    filter_valid;

    ray_generator u_ray_generator (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .stall   (stall_lane[l]),
      .out_eac (l == 0 ? out_eac_lane0_q : out_eac_lane1_q),
      .step_x  (l == 0 ? step_x_lane0_q : step_x_lane1_q),
      .start_x (l == 0 ? start_x_lane0_q : start_x_lane1_q),
      .step_y  (l == 0 ? step_y_lane0_q : step_y_lane1_q),
      .start_y (l == 0 ? start_y_lane0_q : start_y_lane1_q),
      .rot     (l == 0 ? rot_lane0_q : rot_lane1_q),
      .in_face (crd_face[l]),
      .in_cx   (crd_cx[l]),
      .in_cy   (crd_cy[l]),
      .cos_lat (cos_lat[l]),
      .dir_x   (dir_x),
      .dir_y   (dir_y),
      .dir_z   (dir_z)
    );

    face_projector u_face_projector (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .stall        (stall_lane[l]),
      .in_face_size (l == 0 ? in_face_size_lane0_q : in_face_size_lane1_q),
      .dir_x        (dir_x),
      .dir_y        (dir_y),
      .dir_z        (dir_z),
      .face         (face23[l]),
      .x_q          (x_q23[l]),
      .y_q          (y_q23[l])
    );

    bilinear_filter u_filter (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (flt_valid),
      .p00       (p00[l]),
      .p10       (p10[l]),
      .p01       (p01[l]),
      .p11       (p11[l]),
      .f_x       (f_x[l]),
      .f_y       (f_y[l]),
      .out_valid (filter_valid),
      .pixel     (pixel33[l])
    );
  end

  // FOOTPRINT, STAGES 7 TO 23
  footprint #(.LANES(LANES)) u_footprint (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .stall   (stall_pair),
    .out_eac (active_cfg.out_eac),
    .fp_lon  (active_cfg.fp_lon),
    .fp_lat  (active_cfg.fp_lat),
    .cos_lat (cos_lat[0]),
    .level   (level23)
  );

  // MEMORY SYSTEM, STAGES 24 TO 29
  logic                             out_ready;
  logic                             cand_valid;
  logic                             cand_probe;
  slot_tag_t                        cand_tag;
  logic [LANES-1:0]                 cand_hit;
  logic [LANES-1:0][2:0]            cand_slot;
  logic [LANES-1:0]                 cand_level;
  logic [LANES-1:0][4:0]            cand_cx;
  logic [LANES-1:0][4:0]            cand_cy;
  logic [LANES-1:0][5:0]            cand_fx;
  logic [LANES-1:0][5:0]            cand_fy;
  logic [LANES-1:0][19:0]           cand_banks;
  logic                             cand_go;
  logic [1:0][LANES-1:0][7:0]       src_match;
  logic [1:0][LANES-1:0]            src_level;
  logic [1:0][LANES-1:0][4:0]       src_cx;
  logic [1:0][LANES-1:0][4:0]       src_cy;
  logic [1:0][LANES-1:0][19:0]      src_banks;
  logic [1:0]                       src_same_tile;
  logic [LANES-1:0][4:0]            held_cx;
  logic [LANES-1:0][4:0]            held_cy;
  logic                             alloc_valid;
  logic [2:0]                       alloc_slot;
  logic [2:0]                       alloc_face;
  logic [7:0]                       alloc_i;
  logic [7:0]                       alloc_j;
  logic [7:0][5:0]                  valid_rows;
  logic [19:0]                      wb_valid;
  logic [19:0]                      wb_full;
  logic [19:0][7:0]                 wb_address;
  logic [19:0][63:0]                wb_data;
  logic [19:0]                      wb_drop;
  logic [19:0]                      wb_pop;
  logic                             wait_valid;
  logic [2:0]                       wait_slot;
  logic [19:0]                      bank_ce;
  logic [19:0]                      bank_we;
  logic [19:0][7:0]                 bank_address;
  logic [19:0][63:0]                bank_wdata;
  logic                             rd_done;
  slot_tag_t                        rd_tag;
  logic [LANES-1:0]                 rd_lane;
  logic [LANES-1:0][5:0]            rd_fx;
  logic [LANES-1:0][5:0]            rd_fy;
  logic [LANES-1:0][3:0][4:0]       rd_bank;
  logic [LANES-1:0][3:0]            rd_upper;
  logic                             ev_stall_miss;
  logic                             ev_stall_conflict;
  logic                             ev_stall_output;
  logic                             ev_demand_miss;
  logic                             ev_fetch;
  logic                             fetch_idle;
  logic                             fetch_arvalid;
  logic                             fetch_rready;

  tile_tags #(.LANES(LANES)) u_tile_tags (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg            (active_cfg),
    .frame_start    (frame_start),
    .stall_tags     (stall_tags),
    .stall_select   (stall_select),
    .in_valid       (tag_valid23),
    .in_tag         (tag23),
    .in_face        (face23),
    .in_x_q         (x_q23),
    .in_y_q         (y_q23),
    .in_level       (level23),
    .cand_valid     (cand_valid),
    .cand_probe     (cand_probe),
    .cand_tag       (cand_tag),
    .cand_hit       (cand_hit),
    .cand_slot      (cand_slot),
    .cand_level     (cand_level),
    .cand_cx        (cand_cx),
    .cand_cy        (cand_cy),
    .cand_fx        (cand_fx),
    .cand_fy        (cand_fy),
    .cand_banks     (cand_banks),
    .cand_go        (cand_go),
    .src_match      (src_match),
    .src_level      (src_level),
    .src_cx         (src_cx),
    .src_cy         (src_cy),
    .src_banks      (src_banks),
    .src_same_tile  (src_same_tile),
    .held_cx        (held_cx),
    .held_cy        (held_cy),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_face     (alloc_face),
    .alloc_i        (alloc_i),
    .alloc_j        (alloc_j),
    .ev_demand_miss (ev_demand_miss)
  );

  bank_arbiter #(.LANES(LANES)) u_bank_arbiter (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cand_valid        (cand_valid),
    .cand_probe        (cand_probe),
    .cand_tag          (cand_tag),
    .cand_hit          (cand_hit),
    .cand_slot         (cand_slot),
    .cand_level        (cand_level),
    .cand_cx           (cand_cx),
    .cand_cy           (cand_cy),
    .cand_fx           (cand_fx),
    .cand_fy           (cand_fy),
    .cand_banks        (cand_banks),
    .cand_go           (cand_go),
    .src_match         (src_match),
    .src_level         (src_level),
    .src_cx            (src_cx),
    .src_cy            (src_cy),
    .src_banks         (src_banks),
    .src_same_tile     (src_same_tile),
    .held_cx           (held_cx),
    .held_cy           (held_cy),
    .valid_rows        (valid_rows),
    .out_ready         (out_ready),
    .wb_valid          (wb_valid),
    .wb_full           (wb_full),
    .wb_address        (wb_address),
    .wb_data           (wb_data),
    .wb_drop           (wb_drop),
    .wb_pop            (wb_pop),
    .stall_pair        (stall_pair),
    .stall_lane        (stall_lane),
    .stall_tags        (stall_tags),
    .stall_select      (stall_select),
    .wait_valid        (wait_valid),
    .wait_slot         (wait_slot),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_address      (bank_address),
    .bank_wdata        (bank_wdata),
    .rd_done           (rd_done),
    .rd_tag            (rd_tag),
    .rd_lane           (rd_lane),
    .rd_fx             (rd_fx),
    .rd_fy             (rd_fy),
    .rd_bank           (rd_bank),
    .rd_upper          (rd_upper),
    .ev_stall_miss     (ev_stall_miss),
    .ev_stall_conflict (ev_stall_conflict),
    .ev_stall_output   (ev_stall_output)
  );

  tile_fetch u_tile_fetch (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg           (active_cfg),
    .frame_start   (frame_start),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_face    (alloc_face),
    .alloc_i       (alloc_i),
    .alloc_j       (alloc_j),
    .wait_valid    (wait_valid),
    .wait_slot     (wait_slot),
    .valid_rows    (valid_rows),
    .wb_valid      (wb_valid),
    .wb_full       (wb_full),
    .wb_address    (wb_address),
    .wb_data       (wb_data),
    .wb_drop       (wb_drop),
    .wb_pop        (wb_pop),
    .axr_arid      (axr_arid),
    .axr_araddr    (axr_araddr),
    .axr_arlen     (axr_arlen),
    .axr_arsize    (axr_arsize),
    .axr_arburst   (axr_arburst),
    .axr_arcache   (axr_arcache),
    .axr_arprot    (axr_arprot),
    .axr_arvalid   (fetch_arvalid),
    .axr_arready   (axr_arready),
    .axr_rdata     (axr_rdata),
    .axr_rresp     (axr_rresp),
    .axr_rvalid    (axr_rvalid),
    .axr_rready    (fetch_rready),
    .ev_fetch      (ev_fetch),
    .ev_read_error (ev_read_error),
    .fetch_idle    (fetch_idle)
  );

  tile_buffer #(.LANES(LANES)) u_tile_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_address (bank_address),
    .bank_wdata   (bank_wdata),
    .rd_done      (rd_done),
    .rd_tag       (rd_tag),
    .rd_lane      (rd_lane),
    .rd_fx        (rd_fx),
    .rd_fy        (rd_fy),
    .rd_bank      (rd_bank),
    .rd_upper     (rd_upper),
    .flt_valid    (flt_valid),
    .flt_tag      (flt_tag),
    .flt_p00      (p00),
    .flt_p10      (p10),
    .flt_p01      (p01),
    .flt_p11      (p11),
    .flt_fx       (f_x),
    .flt_fy       (f_y)
  );

  // TAG, STAGES 30 TO 33
  logic      pixel_valid33;
  slot_tag_t tag33;

  stage_delay #(
    .WIDTH   (TAG_W),
    .DEPTH   (4),
    .STALLED (1'b0)
  ) u_back_delay (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .stall     (1'b0),
    .in_valid  (flt_valid),
    .in_data   (flt_tag),
    .out_valid (pixel_valid33),
    .out_data  (tag33)
  );

  // OUTPUT PACKER (STAGE 34)
  logic       packer_awvalid;
  logic       packer_wvalid;
  logic       packer_bready;
  logic [1:0] ev_pixels;
  logic       marked_out;

  output_packer #(.LANES(LANES)) u_output_packer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg            (active_cfg),
    .frame_start    (frame_start),
    .in_valid       (pixel_valid33),
    .in_tag         (tag33),
    .pixel          (pixel33),
    .axw_awid       (axw_awid),
    .axw_awaddr     (axw_awaddr),
    .axw_awlen      (axw_awlen),
    .axw_awsize     (axw_awsize),
    .axw_awburst    (axw_awburst),
    .axw_awcache    (axw_awcache),
    .axw_awprot     (axw_awprot),
    .axw_awvalid    (packer_awvalid),
    .axw_awready    (axw_awready),
    .axw_wdata      (axw_wdata),
    .axw_wstrb      (axw_wstrb),
    .axw_wlast      (axw_wlast),
    .axw_wvalid     (packer_wvalid),
    .axw_wready     (axw_wready),
    .axw_bid        (axw_bid),
    .axw_bresp      (axw_bresp),
    .axw_bvalid     (axw_bvalid),
    .axw_bready     (packer_bready),
    .out_ready      (out_ready),
    .frame_done     (frame_done),
    .ev_pixels      (ev_pixels),
    .ev_write_error (ev_write_error),
    .marked_out     (marked_out)
  );

  // AXI HANDSHAKES HELD LOW IN RESET
  // The handshakes are gated by rst_n itself, so that they fall at once and not at the next
  // clock edge. Gating by the synchronized reset put its buffer tree into paths that have
  // little of the cycle left after the output budget. The ports are the same either way,
  // because rst_n is held for at least 8 cycles (the specification, section Resets), which
  // clears the registers behind them, and the synchronizer keeps them clear until release.
  assign axr_arvalid = fetch_arvalid & rst_n;
  assign axr_rready  = fetch_rready & rst_n;
  assign axw_awvalid = packer_awvalid & rst_n;
  assign axw_wvalid  = packer_wvalid & rst_n;
  assign axw_bready  = packer_bready & rst_n;

  // COUNTERS AND LATENCY
  perf_counters u_perf_counters (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .running           (running),
    .ev_pixels         (ev_pixels),
    .ev_stall_miss     (ev_stall_miss),
    .ev_stall_conflict (ev_stall_conflict),
    .ev_stall_output   (ev_stall_output),
    .ev_demand_miss    (ev_demand_miss),
    .ev_fetch          (ev_fetch),
    .counters          (counters)
  );

  latency_monitor u_latency_monitor (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .stall        (stall_pair),
    .crd_valid    (crd_valid),
    .crd_tag      (crd_tag),
    .marked_out   (marked_out),
    .mark_request (mark_request),
    .latency_min  (latency_min),
    .latency_max  (latency_max)
  );

  // SCAN
  // Chains are stitched after placement. The functional RTL drives the outputs low.
  assign scan_out = '0;

endmodule
