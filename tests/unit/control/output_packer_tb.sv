// Output packer on a two-tile window with write back-pressure.
module output_packer_tb;
  import reproject_pkg::*;

  parameter int LANES = 2;

  localparam int PIPELINE     = 15;          // 16 pairs in flight when out_ready falls
  localparam int PAIRS_PER_ROW = 16 / LANES;
  localparam logic [39:6] OUT_BASE  = 34'h04_8D15_9E1;
  localparam logic [23:6] OUT_STRIDE = 18'h2_6ACF;   // 10,138,560 bytes, to reach every stride bit
  localparam logic [39:2] GRAD_BASE = 38'h26_1D95_0C9;
  localparam int TILES_X = 3;
  localparam int WINDOW_X0 = 1;
  localparam int WINDOW_Y0 = 1;
  localparam int WINDOW_COLS = 2;
  localparam int WINDOW_ROWS = 1;
  localparam int ERROR_BURST = 37;            // this burst gets a SLVERR response

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  // DEVICE
  frame_cfg_t                    cfg;
  logic                          frame_start;
  logic                          in_valid;
  slot_tag_t                     in_tag;
  logic [LANES-1:0][PIXEL_W-1:0] pixel;
  logic [3:0]                    awid;
  logic [39:0]                   awaddr;
  logic [7:0]                    awlen;
  logic [2:0]                    awsize;
  logic [1:0]                    awburst;
  logic [3:0]                    awcache;
  logic [2:0]                    awprot;
  logic                          awvalid;
  logic                          awready;
  logic [255:0]                  wdata;
  logic [31:0]                   wstrb;
  logic                          wlast;
  logic                          wvalid;
  logic                          wready;
  logic [1:0]                    bresp;
  logic                          bvalid;
  logic                          bready;
  logic                          out_ready;
  logic                          frame_done;
  logic [1:0]                    ev_pixels;
  logic                          ev_write_error;
  logic                          marked_out;

  output_packer #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .cfg            (cfg),
    .frame_start    (frame_start),
    .in_valid       (in_valid),
    .in_tag         (in_tag),
    .pixel          (pixel),
    .axw_awid       (awid),
    .axw_awaddr     (awaddr),
    .axw_awlen      (awlen),
    .axw_awsize     (awsize),
    .axw_awburst    (awburst),
    .axw_awcache    (awcache),
    .axw_awprot     (awprot),
    .axw_awvalid    (awvalid),
    .axw_awready    (awready),
    .axw_wdata      (wdata),
    .axw_wstrb      (wstrb),
    .axw_wlast      (wlast),
    .axw_wvalid     (wvalid),
    .axw_wready     (wready),
    .axw_bid        (4'd0),
    .axw_bresp      (bresp),
    .axw_bvalid     (bvalid),
    .axw_bready     (bready),
    .out_ready      (out_ready),
    .frame_done     (frame_done),
    .ev_pixels      (ev_pixels),
    .ev_write_error (ev_write_error),
    .marked_out     (marked_out)
  );

  // PIXELS
  function automatic logic [31:0] pixel_at(int x, int y);
    logic [31:0] hash;
    hash = (32'(x) * 32'h9E37_79B1) ^ (32'(y) * 32'h85EB_CA77);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return {2'b00, hash[29:0]};
  endfunction

  function automatic int luma_at(int x, int y);
    return int'(pixel_at(x, y) & 32'h3FF);
  endfunction

  function automatic int difference(int a, int b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Gradient of one encoder tile, summed block by block as the specification defines it.
  function automatic int tile_gradient(int tile_x, int tile_y);
    int sum;
    sum = 0;
    for (int block_y = 0; block_y < 4; block_y++) begin
      for (int block_x = 0; block_x < 4; block_x++) begin
        int x0;
        int y0;
        x0 = 64 * tile_x + 16 * block_x;
        y0 = 64 * tile_y + 16 * block_y;
        for (int r = 0; r < 16; r++) begin
          for (int c = 0; c < 15; c++) begin
            sum += difference(luma_at(x0 + c + 1, y0 + r), luma_at(x0 + c, y0 + r));
          end
        end
        for (int r = 0; r < 15; r++) begin
          for (int c = 0; c < 16; c++) begin
            sum += difference(luma_at(x0 + c, y0 + r + 1), luma_at(x0 + c, y0 + r));
          end
        end
      end
    end
    return sum;
  endfunction

  // WALK
  typedef struct {
    slot_tag_t tag;
  } slot_t;

  slot_t        walk[$];
  logic [39:0]  row_address[$];
  int           row_x[$];
  int           row_y[$];
  logic [39:0]  word_address[$];
  int           word_value[$];
  int           marked_pairs = 0;
  int           pixels_expected = 0;

  task automatic build_walk();
    int tiles;
    int tile;
    tiles = WINDOW_COLS * WINDOW_ROWS;
    tile = 0;
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int k = 0; k < WINDOW_COLS; k++) begin
        int tile_x;
        int tile_y;
        tile_x = WINDOW_X0 + k;
        tile_y = WINDOW_Y0 + row;
        for (int column = 0; column < 4; column++) begin
          for (int step = 0; step < 4; step++) begin
            int block_row;
            block_row = ((k + column) % 2 == 0) ? step : 3 - step;
            for (int r = 0; r < 16; r++) begin
              int x0;
              int y;
              x0 = 64 * tile_x + 16 * column;
              y = 64 * tile_y + 16 * block_row + r;
              row_address.push_back({OUT_BASE, 6'd0} + 40'(y) * {16'd0, OUT_STRIDE, 6'd0} + 40'(4 * x0));
              row_x.push_back(x0);
              row_y.push_back(y);
              for (int pair = 0; pair < PAIRS_PER_ROW; pair++) begin
                slot_t slot;
                slot.tag = '0;
                slot.tag.x = COORD_W'(x0 + LANES * pair);
                slot.tag.y = COORD_W'(y);
                slot.tag.row_last = pair == PAIRS_PER_ROW - 1;
                slot.tag.block_last = slot.tag.row_last & (r == 15);
                slot.tag.tile_last = slot.tag.block_last & (column == 3) & (step == 3);
                slot.tag.frame_last = slot.tag.tile_last & (tile == tiles - 1);
                slot.tag.mark = $urandom_range(0, 99) < 3;
                marked_pairs += int'(slot.tag.mark);
                pixels_expected += LANES;
                walk.push_back(slot);
                // Probe slots produce no output.
                if ($urandom_range(0, 99) < 4) begin
                  slot_t probe;
                  probe.tag = '0;
                  probe.tag.probe = 1'b1;
                  probe.tag.x = COORD_W'($urandom_range(0, 8191));
                  probe.tag.y = COORD_W'($urandom_range(0, 8191));
                  probe.tag.row_last = 1'($urandom_range(0, 1));
                  probe.tag.tile_last = 1'($urandom_range(0, 1));
                  walk.push_back(probe);
                end
              end
            end
          end
        end
        word_address.push_back({GRAD_BASE, 2'b00} + 40'(4 * (tile_y * TILES_X + tile_x)));
        word_value.push_back(tile_gradient(tile_x, tile_y));
        tile++;
      end
    end
  endtask

  // ISSUE AND PIPELINE
  // Slots are issued like the arbiter does, only while out_ready is high, and reach
  // stage 33 a fixed number of cycles later.
  logic                          pipe_valid [PIPELINE];
  slot_tag_t                     pipe_tag   [PIPELINE];
  logic [LANES-1:0][PIXEL_W-1:0] pipe_pixel [PIPELINE];
  int                            issued = 0;
  int                            in_flight_max = 0;
  logic                          issue_enable = 1'b0;

  always_ff @(posedge clk) begin
    logic issue;
    issue = issue_enable & out_ready & (issued < walk.size()) & ($urandom_range(0, 99) < 85);
    for (int stage = PIPELINE - 1; stage > 0; stage--) begin
      pipe_valid[stage] <= pipe_valid[stage-1];
      pipe_tag[stage]   <= pipe_tag[stage-1];
      pipe_pixel[stage] <= pipe_pixel[stage-1];
    end
    pipe_valid[0] <= issue;
    if (issue) begin
      slot_tag_t tag;
      tag = walk[issued].tag;
      pipe_tag[0] <= tag;
      for (int lane = 0; lane < LANES; lane++) begin
        pipe_pixel[0][lane] <= tag.probe ? 32'hDEAD_BEEF : pixel_at(int'(tag.x) + lane, int'(tag.y));
      end
      issued <= issued + 1;
    end
    if (rst) begin
      for (int stage = 0; stage < PIPELINE; stage++) begin
        pipe_valid[stage] <= 1'b0;
      end
    end
  end

  assign in_valid = pipe_valid[PIPELINE-1];
  assign in_tag   = pipe_tag[PIPELINE-1];
  assign pixel    = pipe_pixel[PIPELINE-1];

  // AXI WRITE SLAVE
  // Random ready and response delays. Bursts are checked in arrival order against the
  // walk: block rows strictly in walk order, gradient words after their tile's rows.
  typedef struct {
    logic [39:0] address;
    logic [7:0]  length;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  burst_t      aw_queue[$];
  beat_t       w_queue[$];
  int          b_queue[$];
  int          rows_seen = 0;
  int          words_seen = 0;
  int          bursts_accepted = 0;
  int          responses = 0;
  int          write_errors = 0;
  int          frame_done_count = 0;
  int          marked_seen = 0;
  int          pixels_seen = 0;
  logic [39:0] held_awaddr;
  logic [255:0] held_wdata;
  logic        aw_waiting = 1'b0;
  logic        w_waiting = 1'b0;
  int          stress = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    awready <= (stress == 0) ? 1'b1 : ($urandom_range(0, 99) < 12);
    wready  <= (stress == 0) ? 1'b1 : ($urandom_range(0, 99) < 12);
    if (rst) begin
      awready <= 1'b0;
      wready  <= 1'b0;
    end
  end

  task automatic check_beat(burst_t burst, beat_t beat, int beat_index);
    if (burst.length == 8'd1) begin
      int x0;
      int y;
      if (rows_seen >= row_address.size()) begin
        fail("more block rows than the window holds");
        return;
      end
      if (burst.address !== row_address[rows_seen]) begin
        fail($sformatf("row %0d address %h, expected %h", rows_seen, burst.address, row_address[rows_seen]));
      end
      x0 = row_x[rows_seen] + 8 * beat_index;
      y = row_y[rows_seen];
      for (int k = 0; k < 8; k++) begin
        if (beat.data[32*k+:32] !== pixel_at(x0 + k, y)) begin
          fail($sformatf("pixel (%0d, %0d) is %h, expected %h", x0 + k, y, beat.data[32*k+:32], pixel_at(x0 + k, y)));
        end
      end
      if (beat.strobe !== 32'hFFFF_FFFF) fail("pixel beat strobes");
      if (beat.last !== (beat_index == 1)) fail("wlast of a block row");
    end else if (burst.length == 8'd0) begin
      int lane;
      lane = int'(burst.address[4:2]);
      if (words_seen >= word_address.size()) begin
        fail("more gradient words than tiles");
        return;
      end
      if (burst.address !== word_address[words_seen]) begin
        fail($sformatf("gradient word address %h, expected %h", burst.address, word_address[words_seen]));
      end
      if (beat.strobe !== (32'hF << (4 * lane))) fail($sformatf("gradient strobes %h", beat.strobe));
      if (beat.data[32*lane+:32] !== 32'(word_value[words_seen])) begin
        fail($sformatf("gradient of tile %0d is %0d, expected %0d", words_seen, beat.data[32*lane+:32], word_value[words_seen]));
      end
      // The word follows the last block row of its tile.
      if (rows_seen < 256 * (words_seen + 1)) fail("gradient word ahead of its tile's rows");
      if (beat.last !== 1'b1) fail("wlast of a gradient word");
    end else begin
      fail($sformatf("burst length %0d", burst.length));
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      bvalid <= 1'b0;
    end else begin
      // Valid must hold, and address and data stay stable, until accepted.
      if (aw_waiting & ~awvalid) fail("awvalid dropped before awready");
      if (aw_waiting & awvalid & (awaddr !== held_awaddr)) fail("awaddr changed while waiting");
      if (w_waiting & ~wvalid) fail("wvalid dropped before wready");
      if (w_waiting & wvalid & (wdata !== held_wdata)) fail("wdata changed while waiting");
      aw_waiting = awvalid & ~awready;
      w_waiting  = wvalid & ~wready;
      held_awaddr = awaddr;
      held_wdata = wdata;

      if (awvalid & awready) begin
        burst_t burst;
        burst.address = awaddr;
        burst.length  = awlen;
        if ((awid != 0) | (awsize != 3'd5) | (awburst != 2'd1) | (awcache != 0) | (awprot != 0)) begin
          fail("fixed AW fields wrong");
        end
        if ((awaddr[11:0] + 12'(32 * (32'(awlen) + 1) - 1)) < awaddr[11:0]) begin
          fail($sformatf("burst at %h crosses 4 KB", awaddr));
        end
        aw_queue.push_back(burst);
      end

      // AXI allows a burst's beats ahead of its address, so both are queued and a
      // burst is checked once its address and all its beats have arrived.
      if (wvalid & wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        w_queue.push_back(beat);
      end
      while ((aw_queue.size() > 0) && (w_queue.size() > int'(aw_queue[0].length))) begin
        burst_t burst;
        burst = aw_queue.pop_front();
        for (int beat_index = 0; beat_index <= int'(burst.length); beat_index++) begin
          beat_t beat;
          beat = w_queue.pop_front();
          check_beat(burst, beat, beat_index);
        end
        b_queue.push_back(bursts_accepted);
        bursts_accepted++;
        if (burst.length == 8'd1) rows_seen++;
        else words_seen++;
      end

      // Responses in order, after a random delay; one carries SLVERR.
      if (bvalid & bready) begin
        void'(b_queue.pop_front());
        responses++;
      end
      if ((bvalid & ~bready) | ((b_queue.size() > 0) & ($urandom_range(0, 99) < 30))) begin
        bvalid <= 1'b1;
        bresp  <= (b_queue[0] == ERROR_BURST) ? 2'b10 : 2'b00;
      end else begin
        bvalid <= 1'b0;
      end
      if (frame_done) begin
        frame_done_count++;
        if ((responses != row_address.size() + word_address.size()) | (b_queue.size() != 0)) begin
          fail("frame done before the last write response");
        end
      end
      if (ev_write_error) write_errors++;
      if (marked_out) marked_seen++;
      pixels_seen += int'(ev_pixels);
    end
  end

  // OCCUPANCY
  int ready_low_cycles = 0;
  int peak_beats = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (issue_enable & ~out_ready) ready_low_cycles++;
      if (int'(dut.w_count_q) > peak_beats) peak_beats = int'(dut.w_count_q);
      if (dut.w_count_q > 4'd8) fail("beat queue overflow");
      if (dut.aw_count_q > 4'd8) fail("address queue overflow");
    end
  end

  // SEQUENCE
  initial begin
    cfg = '0;
    cfg.out_base = OUT_BASE;
    cfg.out_stride = OUT_STRIDE;
    cfg.grad_base = GRAD_BASE;
    cfg.out_tiles_x = 8'(TILES_X);
    cfg.out_tiles_y = 8'd2;
    cfg.win_x0 = 8'(WINDOW_X0);
    cfg.win_y0 = 8'(WINDOW_Y0);
    cfg.win_cols = 8'(WINDOW_COLS);
    cfg.win_rows = 8'(WINDOW_ROWS);
    frame_start = 1'b0;
    bresp = 2'b00;
    build_walk();

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    issue_enable <= 1'b1;

    // Half the frame with the write port always ready, then back-pressure.
    wait (rows_seen >= 256);
    stress = 1;

    fork
      wait (frame_done_count == 1);
      begin
        repeat (200000) @(posedge clk);
        fail("time-out before frame done");
      end
    join_any
    repeat (50) @(posedge clk);

    if (rows_seen != row_address.size()) fail($sformatf("%0d block rows written, expected %0d", rows_seen, row_address.size()));
    if (words_seen != word_address.size()) fail($sformatf("%0d gradient words, expected %0d", words_seen, word_address.size()));
    if (frame_done_count != 1) fail($sformatf("frame done pulsed %0d times", frame_done_count));
    if (write_errors != 1) fail($sformatf("%0d write error events, expected 1", write_errors));
    if (marked_seen != marked_pairs) fail($sformatf("%0d marked pairs out, expected %0d", marked_seen, marked_pairs));
    if (ready_low_cycles == 0) fail("back-pressure never reached out_ready");
    if (pixels_seen != pixels_expected) fail($sformatf("%0d pixels counted, expected %0d", pixels_seen, pixels_expected));

    if (errors == 0) begin
      $display("output_packer_tb LANES=%0d: %0d rows, %0d gradient words, out_ready low %0d cycles, peak %0d beats queued",
               LANES, rows_seen, words_seen, ready_low_cycles, peak_beats);
      $display("output_packer_tb: 1 passed, 0 failed");
    end else begin
      $display("output_packer_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("output_packer_tb failed");
    end
    $finish;
  end

endmodule
