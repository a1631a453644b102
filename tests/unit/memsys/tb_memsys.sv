// Testbench of the tile tags, bank arbiter, tile fetch and tile buffer against model vectors.
module tb_memsys;
  import reproject_pkg::*;

  localparam int LANES = 2;
  localparam int BANKS = 20;
  localparam int WATCHDOG = 3_000_000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.3333 clk = ~clk;

  // SCENE
  string       scene;
  string       directory;
  frame_cfg_t  cfg;
  int          latency;
  int          gap;
  int          expect_conflicts;
  int          expect_stale;
  int          expect_forced;

  int                             slot_frame [$];
  logic [31:0]                    slot_tag [$];
  logic [LANES-1:0][2:0]          slot_face [$];
  logic [LANES-1:0][POS_W-1:0]    slot_x [$];
  logic [LANES-1:0][POS_W-1:0]    slot_y [$];
  logic [LANES-1:0]               slot_level [$];
  logic [LANES-1:0][3:0][31:0]    want_quad [$];
  logic [LANES-1:0][5:0]          want_fx [$];
  logic [LANES-1:0][5:0]          want_fy [$];
  logic [39:0]                    want_address [$];
  int                             want_beats [$];
  int                             frame_pairs [int];
  logic [4:0]                     map_bank [1280];
  logic [4:0]                     map_address [1280];
  logic                           map_upper [1280];

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("mismatch: %s", message);
    end
  endtask

  task automatic load_scene();
    int    file;
    int    count;
    int    frame;
    logic [31:0] tag;
    int    face [LANES];
    int    x [LANES];
    int    y [LANES];
    int    level [LANES];
    logic [31:0] word [LANES][4];
    int    fx [LANES];
    int    fy [LANES];
    logic [39:0] address;
    int    beats;
    int    values [3];
    longint settings [6];

    file = $fopen({directory, "/config.txt"}, "r");
    if (file == 0) begin
      $display("FAIL memsys %s: no config in %s", scene, directory);
      $finish;
    end
    for (int k = 0; k < 6; k++) begin
      count = $fscanf(file, "%d", settings[k]);
      if (count != 1) begin
        $display("FAIL memsys %s: config line %0d unreadable", scene, k + 1);
        $finish;
      end
    end
    $fclose(file);
    cfg = '0;
    cfg.in_face_size    = 13'(settings[0]);
    cfg.in_base         = 35'(settings[1] >> 5);
    cfg.in_stride       = 19'(settings[2] >> 5);
    cfg.in_plane_stride = 27'(settings[3] >> 5);
    latency             = int'(settings[4]);
    gap                 = int'(settings[5]);

    file = $fopen({directory, "/slots.txt"}, "r");
    while ($fscanf(file, "%d %h %d %d %d %d %d %d %d %d", frame, tag, face[0], x[0], y[0], level[0], face[1], x[1], y[1], level[1]) == 10) begin
      logic [LANES-1:0][2:0]       f;
      logic [LANES-1:0][POS_W-1:0] px;
      logic [LANES-1:0][POS_W-1:0] py;
      logic [LANES-1:0]            lv;
      for (int lane = 0; lane < LANES; lane++) begin
        f[lane]  = 3'(face[lane]);
        px[lane] = POS_W'(x[lane]);
        py[lane] = POS_W'(y[lane]);
        lv[lane] = level[lane][0];
      end
      slot_frame.push_back(frame);
      slot_tag.push_back(tag);
      slot_face.push_back(f);
      slot_x.push_back(px);
      slot_y.push_back(py);
      slot_level.push_back(lv);
      if (!tag[31]) begin
        frame_pairs[frame] = frame_pairs.exists(frame) ? frame_pairs[frame] + 1 : 1;
      end
    end
    $fclose(file);

    file = $fopen({directory, "/expect.txt"}, "r");
    while ($fscanf(file, "%h %h %h %h %d %d %h %h %h %h %d %d", word[0][0], word[0][1], word[0][2], word[0][3], fx[0], fy[0],
                   word[1][0], word[1][1], word[1][2], word[1][3], fx[1], fy[1]) == 12) begin
      logic [LANES-1:0][3:0][31:0] quad;
      logic [LANES-1:0][5:0]       qx;
      logic [LANES-1:0][5:0]       qy;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int q = 0; q < 4; q++) begin
          quad[lane][q] = word[lane][q];
        end
        qx[lane] = 6'(fx[lane]);
        qy[lane] = 6'(fy[lane]);
      end
      want_quad.push_back(quad);
      want_fx.push_back(qx);
      want_fy.push_back(qy);
    end
    $fclose(file);

    file = $fopen({directory, "/bursts.txt"}, "r");
    while ($fscanf(file, "%h %d", address, beats) == 2) begin
      want_address.push_back(address);
      want_beats.push_back(beats);
    end
    $fclose(file);

    file = $fopen({directory, "/counts.txt"}, "r");
    count = $fscanf(file, "%d %d %d", expect_conflicts, expect_stale, expect_forced);
    $fclose(file);
    if (count != 3) begin
      $display("FAIL memsys %s: counts unreadable", scene);
      $finish;
    end

    file = $fopen({directory, "/../mapping.txt"}, "r");
    for (int k = 0; k < 1280; k++) begin
      if ($fscanf(file, "%d %d %d", values[0], values[1], values[2]) != 3) begin
        $display("FAIL memsys %s: mapping line %0d unreadable", scene, k + 1);
        $finish;
      end
      map_bank[k]    = 5'(values[0]);
      map_address[k] = 5'(values[1]);
      map_upper[k]   = values[2][0];
    end
    $fclose(file);

    if (slot_tag.size() == 0 || want_quad.size() == 0) begin
      $display("FAIL memsys %s: no slots or no expected pairs", scene);
      $finish;
    end
  endtask

  // DEVICE
  logic                          frame_start;
  logic                          in_valid;
  slot_tag_t                     in_tag;
  logic [LANES-1:0][2:0]         in_face;
  logic [LANES-1:0][POS_W-1:0]   in_x_q;
  logic [LANES-1:0][POS_W-1:0]   in_y_q;
  logic [LANES-1:0]              in_level;

  logic                          cand_valid;
  logic                          cand_probe;
  slot_tag_t                     cand_tag;
  logic [LANES-1:0]              cand_hit;
  logic [LANES-1:0][2:0]         cand_slot;
  logic [LANES-1:0]              cand_level;
  logic [LANES-1:0][4:0]         cand_cx;
  logic [LANES-1:0][4:0]         cand_cy;
  logic [LANES-1:0][5:0]         cand_fx;
  logic [LANES-1:0][5:0]         cand_fy;
  logic [LANES-1:0][19:0]        cand_banks;
  logic                          cand_go;
  logic                          alloc_valid;
  logic [2:0]                    alloc_slot;
  logic [2:0]                    alloc_face;
  logic [7:0]                    alloc_i;
  logic [7:0]                    alloc_j;
  logic                          ev_demand_miss;
  logic [7:0][5:0]               valid_rows;
  logic [19:0]                   wb_valid;
  logic [19:0]                   wb_full;
  logic [19:0][7:0]              wb_address;
  logic [19:0][63:0]             wb_data;
  logic [19:0]                   wb_drop;
  logic [19:0]                   wb_pop;
  logic [1:0][LANES-1:0][7:0]    src_match;
  logic [1:0][LANES-1:0]         src_level;
  logic [1:0][LANES-1:0][4:0]    src_cx;
  logic [1:0][LANES-1:0][4:0]    src_cy;
  logic [1:0][LANES-1:0][19:0]   src_banks;
  logic [1:0]                    src_same_tile;
  logic [LANES-1:0][4:0]         held_cx;
  logic [LANES-1:0][4:0]         held_cy;
  logic                          stall_pair;
  logic [LANES-1:0]              stall_lane;
  logic                          stall_tags;
  logic                          stall_select;
  logic                          wait_valid;
  logic [2:0]                    wait_slot;
  logic [19:0]                   bank_ce;
  logic [19:0]                   bank_we;
  logic [19:0][7:0]              bank_address;
  logic [19:0][63:0]             bank_wdata;
  logic                          rd_done;
  slot_tag_t                     rd_tag;
  logic [LANES-1:0]              rd_lane;
  logic [LANES-1:0][5:0]         rd_fx;
  logic [LANES-1:0][5:0]         rd_fy;
  logic [LANES-1:0][3:0][4:0]    rd_bank;
  logic [LANES-1:0][3:0]         rd_upper;
  logic                          ev_stall_miss;
  logic                          ev_stall_conflict;
  logic                          ev_stall_output;
  logic                          flt_valid;
  slot_tag_t                     flt_tag;
  logic [LANES-1:0][31:0]        flt_p00;
  logic [LANES-1:0][31:0]        flt_p10;
  logic [LANES-1:0][31:0]        flt_p01;
  logic [LANES-1:0][31:0]        flt_p11;
  logic [LANES-1:0][5:0]         flt_fx;
  logic [LANES-1:0][5:0]         flt_fy;
  logic                          ev_fetch;
  logic                          ev_read_error;
  logic                          fetch_idle;

  logic [3:0]                    axr_arid;
  logic [39:0]                   axr_araddr;
  logic [7:0]                    axr_arlen;
  logic [2:0]                    axr_arsize;
  logic [1:0]                    axr_arburst;
  logic [3:0]                    axr_arcache;
  logic [2:0]                    axr_arprot;
  logic                          axr_arvalid;
  logic                          axr_arready;
  logic [255:0]                  axr_rdata;
  logic [1:0]                    axr_rresp;
  logic                          axr_rlast;
  logic                          axr_rvalid;
  logic                          axr_rready;

  tile_tags #(.LANES(LANES)) u_tile_tags (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .cfg            (cfg),
    .frame_start    (frame_start),
    .stall_tags     (stall_tags),
    .stall_select   (stall_select),
    .in_valid       (in_valid),
    .in_tag         (in_tag),
    .in_face        (in_face),
    .in_x_q         (in_x_q),
    .in_y_q         (in_y_q),
    .in_level       (in_level),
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
    .scan_en           (1'b0),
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
    .out_ready         (1'b1),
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
    .scan_en       (1'b0),
    .cfg           (cfg),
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
    .axr_arvalid   (axr_arvalid),
    .axr_arready   (axr_arready),
    .axr_rdata     (axr_rdata),
    .axr_rresp     (axr_rresp),
    .axr_rvalid    (axr_rvalid),
    .axr_rready    (axr_rready),
    .ev_fetch      (ev_fetch),
    .ev_read_error (ev_read_error),
    .fetch_idle    (fetch_idle)
  );

  tile_buffer #(.LANES(LANES)) u_tile_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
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
    .flt_p00      (flt_p00),
    .flt_p10      (flt_p10),
    .flt_p01      (flt_p01),
    .flt_p11      (flt_p11),
    .flt_fx       (flt_fx),
    .flt_fy       (flt_fy)
  );

  // TEXTURE
  function automatic logic [31:0] texel(int face, int x, int y);
    int column;
    int row;
    column = x + 2;
    row    = y + 2;
    return {2'b10, 3'(face), 2'(column >> 10), 2'(row >> 10), 3'b101, 10'(row), 10'(column)};
  endfunction

  // STAGE-23 DRIVER
  // The stage-23 register holds while the stall register is set, as the pipeline ahead does.
  int cycle = 0;
  int next_slot = 0;
  int frame = -1;
  int pairs_out = 0;
  int frame_out_target = 0;
  int wait_cycles = 0;
  int done_cycle = 0;
  bit finished = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst) begin
      in_valid    <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      if (!stall_pair) begin
        if (frame >= 0 && next_slot < slot_tag.size() && slot_frame[next_slot] == frame) begin
          in_valid  <= 1'b1;
          in_tag    <= slot_tag[next_slot];
          in_face   <= slot_face[next_slot];
          in_x_q    <= slot_x[next_slot];
          in_y_q    <= slot_y[next_slot];
          in_level  <= slot_level[next_slot];
          next_slot <= next_slot + 1;
        end else begin
          in_valid <= 1'b0;
        end
      end
      // The next frame starts once every pair of this one has left the tile buffer.
      if (!frame_start && (frame < 0 || (pairs_out == frame_out_target && !(next_slot < slot_tag.size() && slot_frame[next_slot] == frame)))) begin
        if (next_slot < slot_tag.size()) begin
          if (wait_cycles >= gap) begin
            frame            <= slot_frame[next_slot];
            frame_start      <= 1'b1;
            frame_out_target <= frame_out_target + frame_pairs[slot_frame[next_slot]];
            wait_cycles      <= 0;
          end else begin
            wait_cycles <= wait_cycles + 1;
          end
        end else if (!finished) begin
          finished   <= 1'b1;
          done_cycle <= cycle;
        end
      end
    end
  end

  // OUTPUT CHECK
  always @(posedge clk) begin
    if (!rst && flt_valid) begin
      if (pairs_out >= want_quad.size()) begin
        fail($sformatf("pair %0d beyond the expected %0d", pairs_out, want_quad.size()));
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [3:0][31:0] got;
          got = {flt_p11[lane], flt_p01[lane], flt_p10[lane], flt_p00[lane]};
          if (got != want_quad[pairs_out][lane] || flt_fx[lane] != want_fx[pairs_out][lane] || flt_fy[lane] != want_fy[pairs_out][lane]) begin
            fail($sformatf("pair %0d lane %0d: quad %h f %0d,%0d, model %h f %0d,%0d", pairs_out, lane, got, flt_fx[lane], flt_fy[lane],
                           want_quad[pairs_out][lane], want_fx[pairs_out][lane], want_fy[pairs_out][lane]));
          end
        end
      end
      pairs_out <= pairs_out + 1;
    end
  end

  // AXI READ MEMORY
  // Fixed latency, one beat a cycle in order. Every burst is checked against the planes.
  typedef struct {
    logic [39:0] address;
    int          beats;
    int          due;
  } burst_t;

  burst_t     bursts [$];
  int         beat_index = 0;
  int         outstanding = 0;
  int         bursts_seen = 0;
  longint     plane_bytes;
  longint     row_bytes;

  assign axr_arready = 1'b1;
  assign axr_rresp   = 2'b00;

  function automatic logic [31:0] memory_pixel(logic [39:0] address);
    longint offset;
    longint face;
    longint row;
    longint column;
    offset = longint'(address) - longint'({cfg.in_base, 5'd0});
    face   = offset / longint'({cfg.in_plane_stride, 5'd0});
    offset = offset % longint'({cfg.in_plane_stride, 5'd0});
    row    = offset / longint'({cfg.in_stride, 5'd0});
    column = (offset % longint'({cfg.in_stride, 5'd0})) / 4;
    if (column > longint'(cfg.in_face_size) + 3) begin
      return 32'h0bad_0000 | 32'(column);
    end
    return texel(int'(face), int'(column) - 2, int'(row) - 2);
  endfunction

  always @(posedge clk) begin
    if (!rst && axr_arvalid && axr_arready) begin
      longint start;
      longint face;
      longint offset;
      longint row;
      longint first_byte;
      int     beats;
      beats = int'(axr_arlen) + 1;
      start = longint'(axr_araddr) - longint'({cfg.in_base, 5'd0});
      plane_bytes = longint'({cfg.in_plane_stride, 5'd0});
      row_bytes   = longint'({cfg.in_stride, 5'd0});
      face   = start / plane_bytes;
      offset = start % plane_bytes;
      row    = offset / row_bytes;
      first_byte = offset % row_bytes;
      if (axr_arid != 0 || axr_arsize != 3'd5 || axr_arburst != 2'd1 || axr_arcache != 0 || axr_arprot != 0 || axr_arlen > 4) begin
        fail($sformatf("burst %h: id %0d size %0d burst %0d cache %0d prot %0d len %0d", axr_araddr, axr_arid, axr_arsize, axr_arburst, axr_arcache, axr_arprot, axr_arlen));
      end
      if (axr_araddr[4:0] != 0 || (axr_araddr & 40'hfff) + 40'(32 * beats) > 40'h1000) begin
        fail($sformatf("burst %h of %0d beats is unaligned or crosses 4 KB", axr_araddr, beats));
      end
      if (start < 0 || face > 5 || row > longint'(cfg.in_face_size) + 3 || first_byte + 32 * beats > ((longint'(cfg.in_face_size) + 4) * 4 + 31) / 32 * 32) begin
        fail($sformatf("burst %h of %0d beats reads outside the planes (face %0d row %0d byte %0d)", axr_araddr, beats, face, row, first_byte));
      end
      if (want_address.size() > 0) begin
        if (bursts_seen >= want_address.size()) begin
          fail($sformatf("burst %h beyond the %0d expected", axr_araddr, want_address.size()));
        end else if (axr_araddr != want_address[bursts_seen] || beats != want_beats[bursts_seen]) begin
          fail($sformatf("burst %0d: %h of %0d beats, model %h of %0d", bursts_seen, axr_araddr, beats, want_address[bursts_seen], want_beats[bursts_seen]));
        end
      end
      bursts_seen++;
      bursts.push_back('{axr_araddr, beats, cycle + latency});
      outstanding++;
      if (outstanding > 64) begin
        fail($sformatf("%0d bursts outstanding", outstanding));
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      axr_rvalid <= 1'b0;
    end else begin
      if (axr_rvalid && axr_rready) begin
        beat_index++;
        if (beat_index == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat_index = 0;
          outstanding--;
        end
      end
      if (bursts.size() > 0 && bursts[0].due <= cycle) begin
        logic [39:0] address;
        address = bursts[0].address + 40'(32 * beat_index);
        for (int p = 0; p < 8; p++) begin
          axr_rdata[32 * p +: 32] <= memory_pixel(address + 40'(4 * p));
        end
        axr_rvalid <= 1'b1;
        axr_rlast  <= beat_index == bursts[0].beats - 1;
      end else begin
        axr_rvalid <= 1'b0;
      end
    end
  end

  // WRITE MONITOR
  // Every full-resolution word written must hold two pixels of the tile that its slot holds
  // now, at the bank and address that the model gives their local position.
  logic [7:0][2:0] shadow_face;
  logic [7:0][7:0] shadow_i;
  logic [7:0][7:0] shadow_j;
  int writes_checked = 0;

  always @(posedge clk) begin
    if (!rst && alloc_valid) begin
      shadow_face[alloc_slot] <= alloc_face;
      shadow_i[alloc_slot]    <= alloc_i;
      shadow_j[alloc_slot]    <= alloc_j;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 16; b++) begin
        if (bank_ce[b] && bank_we[b]) begin
          for (int half = 0; half < 2; half++) begin
            logic [31:0] pixel;
            int          face;
            int          x;
            int          y;
            int          slot;
            int          c_x;
            int          c_y;
            int          entry;
            pixel = bank_wdata[b][32 * half +: 32];
            if (pixel[22:20] == 3'b101) begin
              face  = int'(pixel[29:27]);
              x     = int'({pixel[26:25], pixel[9:0]}) - 2;
              y     = int'({pixel[24:23], pixel[19:10]}) - 2;
              slot  = int'(bank_address[b][7:5]);
              c_x   = x - (28 * int'(shadow_i[slot]) - 2);
              c_y   = y - (28 * int'(shadow_j[slot]) - 2);
              if (face != int'(shadow_face[slot]) || c_x < 0 || c_x > 31 || c_y < 0 || c_y > 31) begin
                fail($sformatf("bank %0d address %h: pixel of face %0d (%0d, %0d) in slot %0d of tile (%0d, %0d, %0d)",
                               b, bank_address[b], face, x, y, slot, shadow_face[slot], shadow_i[slot], shadow_j[slot]));
              end else begin
                entry = 32 * c_y + c_x;
                if (int'(map_bank[entry]) != b || map_address[entry] != bank_address[b][4:0] || int'(map_upper[entry]) != half) begin
                  fail($sformatf("pixel (%0d, %0d) of slot %0d in bank %0d address %h half %0d, model bank %0d address %h half %0d",
                                 c_x, c_y, slot, b, bank_address[b][4:0], half, map_bank[entry], map_address[entry], map_upper[entry]));
                end
                writes_checked++;
              end
            end
          end
        end
      end
    end
  end

  // READS OF WORDS THAT STILL WAIT IN A WRITE BUFFER
  int pending_reads = 0;

  for (genvar b = 0; b < BANKS; b++) begin : gen_pending
    localparam int DEPTH = (b < 16) ? 4 : 2;

    always @(posedge clk) begin
      if (!rst && bank_ce[b] && !bank_we[b]) begin
        for (int e = 0; e < DEPTH; e++) begin
          int index;
          index = (int'(u_tile_fetch.gen_write_buffer[b].read_q) + e) % DEPTH;
          if (e < int'(u_tile_fetch.wb_count_q[b]) && !u_tile_fetch.gen_write_buffer[b].drop_q[index]
              && u_tile_fetch.gen_write_buffer[b].entry[index][67:60] == bank_address[b]) begin
            pending_reads++;
            fail($sformatf("bank %0d address %h is read while its write waits in the buffer", b, bank_address[b]));
          end
        end
      end
    end
  end

  // ROWS VALID ONLY AFTER THEIR WRITES
  // No word of a valid row may wait in a write buffer or be written in this cycle. A half
  // word belongs to the odd full row that completes its half row.
  int early_rows = 0;

  function automatic int word_row(int bank, logic [7:0] address);
    if (bank < 16) begin
      return 4 * int'(address[2:0]) + bank / 4;
    end
    return 2 * (2 * int'(address[2:0]) + (bank - 16) / 2) + 1;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : gen_early
    localparam int DEPTH = (b < 16) ? 4 : 2;

    always @(posedge clk) begin
      if (!rst) begin
        for (int e = 0; e < DEPTH; e++) begin
          int         index;
          logic [7:0] address;
          index   = (int'(u_tile_fetch.gen_write_buffer[b].read_q) + e) % DEPTH;
          address = u_tile_fetch.gen_write_buffer[b].entry[index][67:60];
          if (e < int'(u_tile_fetch.wb_count_q[b]) && !u_tile_fetch.gen_write_buffer[b].drop_q[index]
              && int'(valid_rows[address[7:5]]) > word_row(b, address)) begin
            early_rows++;
            fail($sformatf("row %0d of slot %0d is valid while bank %0d still holds its word at %h", word_row(b, address), address[7:5], b, address));
          end
        end
        if (bank_ce[b] && bank_we[b] && int'(valid_rows[bank_address[b][7:5]]) > word_row(b, bank_address[b])) begin
          early_rows++;
          fail($sformatf("row %0d of slot %0d is valid while bank %0d writes its word at %h", word_row(b, bank_address[b]), bank_address[b][7:5], b, bank_address[b]));
        end
      end
    end
  end

  // COUNTERS
  int conflicts = 0;
  int stale_beats = 0;
  int forced = 0;
  int demand_misses = 0;
  int fetches = 0;
  int stall_miss = 0;

  always @(posedge clk) begin
    if (!rst) begin
      conflicts     <= conflicts + int'(ev_stall_conflict);
      stale_beats   <= stale_beats + int'({31'd0, u_tile_fetch.beat_out & u_tile_fetch.head_stale});
      forced        <= forced + int'(u_bank_arbiter.force_fill);
      demand_misses <= demand_misses + int'(ev_demand_miss);
      fetches       <= fetches + int'(ev_fetch);
      stall_miss    <= stall_miss + int'(ev_stall_miss);
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("scene=%s", scene)) begin
      $display("FAIL memsys: no +scene");
      $finish;
    end
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/memsys/vectors";
    end
    directory = {directory, "/", scene};
    load_scene();
    // Reset is released on the falling edge, clear of the gated clocks' rising edges.
    repeat (10) @(negedge clk);
    rst = 1'b0;
    while (!finished && cycle < WATCHDOG) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (!finished) begin
      fail($sformatf("watchdog: %0d of %0d pairs after %0d cycles", pairs_out, want_quad.size(), cycle));
    end
    if (pairs_out != want_quad.size()) begin
      fail($sformatf("%0d pairs out, model %0d", pairs_out, want_quad.size()));
    end
    if (want_address.size() > 0 && bursts_seen != want_address.size()) begin
      fail($sformatf("%0d bursts, model %0d", bursts_seen, want_address.size()));
    end
    if (expect_conflicts >= 0 && conflicts != expect_conflicts) begin
      fail($sformatf("%0d lane conflicts, model %0d", conflicts, expect_conflicts));
    end
    if (expect_stale > 0 && stale_beats == 0) begin
      fail("no stale beat was drained, so the scene did not retag a slot with bursts in flight");
    end
    if (expect_forced > 0 && forced == 0) begin
      fail("no write buffer filled up, so the scene did not hold reads on a filling row group");
    end
    if (writes_checked == 0) begin
      fail("no SRAM write was checked");
    end
    $display("memsys %s: %0d pairs in %0d cycles, %0d bursts, %0d tiles fetched, %0d demand misses, %0d miss stalls, %0d conflicts, %0d stale beats, %0d forced writes, %0d writes checked",
             scene, pairs_out, done_cycle, bursts_seen, fetches, demand_misses, stall_miss, conflicts, stale_beats, forced, writes_checked);
    if (errors == 0) begin
      $display("PASS memsys %s", scene);
    end else begin
      $display("FAIL memsys %s: %0d errors", scene, errors);
    end
    $finish;
  end

endmodule
