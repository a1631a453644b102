// Output pixel register, block-row bursts and tile gradient words on the AXI write port.
module output_packer
  import reproject_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  frame_cfg_t                    cfg,
  input  logic                          frame_start,

  // STAGE 33
  input  logic                          in_valid,
  input  slot_tag_t                     in_tag,
  input  logic [LANES-1:0][PIXEL_W-1:0] pixel,

  // AXI WRITE
  output logic [3:0]                    axw_awid,
  output logic [39:0]                   axw_awaddr,
  output logic [7:0]                    axw_awlen,
  output logic [2:0]                    axw_awsize,
  output logic [1:0]                    axw_awburst,
  output logic [3:0]                    axw_awcache,
  output logic [2:0]                    axw_awprot,
  output logic                          axw_awvalid,
  input  logic                          axw_awready,
  output logic [255:0]                  axw_wdata,
  output logic [31:0]                   axw_wstrb,
  output logic                          axw_wlast,
  output logic                          axw_wvalid,
  input  logic                          axw_wready,
  input  logic [3:0]                    axw_bid,
  input  logic [1:0]                    axw_bresp,
  input  logic                          axw_bvalid,
  output logic                          axw_bready,

  // CONTROL AND EVENTS
  output logic                          out_ready,
  output logic                          frame_done,
  output logic [1:0]                    ev_pixels,
  output logic                          ev_write_error,
  output logic                          marked_out
);

  localparam int SLOTS        = 8 / LANES;   // pixel slots of a beat, in lane groups
  localparam int GROUPS       = 16 / LANES;  // lane groups of a block row
  localparam int W_DEPTH      = 8;
  localparam int AW_DEPTH     = 6;           // pointers wrap at entry 5
  localparam int DATA_W       = 30;          // pixel bits 31:30 are written as zero
  localparam int MAX_BURSTS   = 62;

  // Room for 16 more pairs: the beats that they can complete after a partly filled
  // beat, the block rows that those beats can open, and two gradient words (one in
  // the gradient pipeline, one from a tile that those pairs can end).
  localparam int RESERVE_BEATS = (16 * LANES + 8 - LANES) / 8;
  localparam int RESERVE_ROWS  = (RESERVE_BEATS + 1) / 2;
  localparam int RESERVE_WORDS = 2;

  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // OUTPUT PIXEL REGISTER (STAGE 34)
  // The beat register is the output pixel register. Each pair lands in its slot of
  // the current beat, and a full beat is pushed while the next pair lands.
  logic                              load_pixels;
  logic                              stage_clk;
  logic                              valid34_q;
  logic [COORD_W-1:0]                x34_q;
  logic [COORD_W-1:0]                y34_q;
  logic                              mark34_q;
  logic                              tile_last34_q;
  logic                              frame_last34_q;
  logic [LANES-1:0][9:0]             luma34_q;
  logic [DATA_W-1:0]                 beat_q [8];
  logic [DATA_W*8-1:0]               beat_data;

  assign load_pixels = in_valid & ~in_tag.probe;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid34_q <= 1'b0;
    end else begin
      valid34_q <= load_pixels;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load_pixels),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    x34_q          <= in_tag.x;
    y34_q          <= in_tag.y;
    mark34_q       <= in_tag.mark;
    tile_last34_q  <= in_tag.tile_last;
    frame_last34_q <= in_tag.frame_last;
    for (int lane = 0; lane < LANES; lane++) begin
      luma34_q[lane] <= pixel[lane][9:0];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic                          slot_clk;
    logic [LANES-1:0][DATA_W-1:0] slot_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_pixels & (in_tag.x[2:LANES-1] == slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot_q[lane] <= pixel[lane][DATA_W-1:0];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign beat_q[LANES*slot+lane] = slot_q[lane];
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : gen_beat_data
    assign beat_data[DATA_W*slot+DATA_W-1:DATA_W*slot] = beat_q[slot];
  end

  assign marked_out = valid34_q & mark34_q;
  assign ev_pixels  = valid34_q ? 2'(LANES) : 2'd0;

  // BLOCK-ROW ADDRESS
  // Three cycles behind stage 34. A block row's first beat completes at least three
  // cycles after its first pair, so the last stage then holds that row's address.
  logic                stage35_clk;
  logic                stage36_clk;
  logic                stage37_clk;
  logic                valid35_q;
  logic                valid36_q;
  logic [21:0]         row_product_low_q;
  logic [21:0]         row_product_high_q;
  logic [8:0]          row_column_q;
  logic [30:0]         row_offset_q;
  logic [39:6]         row_address_q;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid35_q <= 1'b0;
      valid36_q <= 1'b0;
    end else begin
      valid35_q <= valid34_q;
      valid36_q <= valid35_q;
    end
  end

  clock_gate u_stage35_gate (
    .clk         (clk),
    .enable      (valid34_q),
    .test_enable (scan_en),
    .gated_clk   (stage35_clk)
  );

  always_ff @(posedge stage35_clk) begin
    row_product_low_q  <= y34_q * cfg.out_stride[14:6];
    row_product_high_q <= y34_q * cfg.out_stride[23:15];
    row_column_q       <= x34_q[12:4];
  end

  clock_gate u_stage36_gate (
    .clk         (clk),
    .enable      (valid35_q),
    .test_enable (scan_en),
    .gated_clk   (stage36_clk)
  );

  always_ff @(posedge stage36_clk) begin
    row_offset_q <= 31'(row_product_low_q) + {row_product_high_q, 9'd0} + 31'(row_column_q);
  end

  clock_gate u_stage37_gate (
    .clk         (clk),
    .enable      (valid36_q),
    .test_enable (scan_en),
    .gated_clk   (stage37_clk)
  );

  always_ff @(posedge stage37_clk) begin
    row_address_q <= cfg.out_base + 34'(row_offset_q);
  end

  // GRADIENT DIFFERENCES
  // One block row of luma is kept. Ahead of a pair's write, entry k still holds the
  // row above at column k, and entry k - 1 already holds the current row.
  logic [9:0]               line_q [16];
  logic [3:0]               column;
  logic                     use_left;
  logic                     use_up;
  logic [LANES-1:0][10:0]   difference_left;
  logic [LANES-1:0][10:0]   difference_up;

  assign column   = x34_q[3:0];
  assign use_left = column != 4'd0;
  assign use_up   = y34_q[3:0] != 4'd0;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_line
    logic                 line_clk;
    logic [LANES-1:0][9:0] group_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid34_q & (column[3:LANES-1] == group)),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      group_q <= luma34_q;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign line_q[LANES*group+lane] = group_q[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      difference_up[lane] = {1'b0, luma34_q[lane]} - {1'b0, line_q[column + 4'(lane)]};
      if (lane == 0) begin
        difference_left[lane] = {1'b0, luma34_q[0]} - {1'b0, line_q[column - 4'd1]};
      end else begin
        difference_left[lane] = {1'b0, luma34_q[lane]} - {1'b0, luma34_q[lane-1]};
      end
    end
  end

  // GRADIENT PIPELINE
  logic                     valid37_q;
  logic [LANES-1:0][10:0]   left35_q;
  logic [LANES-1:0][10:0]   up35_q;
  logic                     use_left35_q;
  logic                     use_up35_q;
  logic                     tile_last35_q;
  logic                     frame_last35_q;
  logic [13:0]              tile_product35_q;
  logic [6:0]               tile_x35_q;
  logic [2*LANES-1:0][9:0]  magnitude36_q;
  logic                     tile_last36_q;
  logic                     frame_last36_q;
  logic [13:0]              tile_index36_q;
  logic [11:0]              pair_sum37_q;
  logic                     tile_last37_q;
  logic                     frame_last37_q;
  logic [39:2]              tile_address37_q;
  logic [2*LANES-1:0][9:0]  magnitude;
  logic [11:0]              pair_sum;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid37_q <= 1'b0;
    end else begin
      valid37_q <= valid36_q;
    end
  end

  always_ff @(posedge stage35_clk) begin
    left35_q         <= difference_left;
    up35_q           <= difference_up;
    use_left35_q     <= use_left;
    use_up35_q       <= use_up;
    tile_last35_q    <= tile_last34_q;
    frame_last35_q   <= frame_last34_q;
    tile_product35_q <= y34_q[12:6] * cfg.out_tiles_x;
    tile_x35_q       <= x34_q[12:6];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude[2*lane]   = left35_q[lane][10] ? 10'(-left35_q[lane]) : left35_q[lane][9:0];
      magnitude[2*lane+1] = up35_q[lane][10] ? 10'(-up35_q[lane]) : up35_q[lane][9:0];
      if ((lane == 0) & ~use_left35_q) begin
        magnitude[2*lane] = '0;
      end
      if (~use_up35_q) begin
        magnitude[2*lane+1] = '0;
      end
    end
  end

  always_ff @(posedge stage36_clk) begin
    magnitude36_q  <= magnitude;
    tile_last36_q  <= tile_last35_q;
    frame_last36_q <= frame_last35_q;
    tile_index36_q <= tile_product35_q + 14'(tile_x35_q);
  end

  always_comb begin
    pair_sum = '0;
    for (int term = 0; term < 2 * LANES; term++) begin
      pair_sum = pair_sum + 12'(magnitude36_q[term]);
    end
  end

  always_ff @(posedge stage37_clk) begin
    pair_sum37_q     <= pair_sum;
    tile_last37_q    <= tile_last36_q;
    frame_last37_q   <= frame_last36_q;
    tile_address37_q <= cfg.grad_base + 38'(tile_index36_q);
  end

  // TILE SUM
  logic        sum_clk;
  logic        word_clk;
  logic [23:0] tile_sum_q;
  logic [23:0] tile_total;
  logic        word_done;
  logic [23:0] word_q;
  logic [39:2] word_address_q;
  logic        word_frame_last_q;
  logic        word_pending_q;
  logic        word_push;

  assign tile_total = tile_sum_q + 24'(pair_sum37_q);
  assign word_done  = valid37_q & tile_last37_q;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid37_q | frame_start | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst | frame_start | word_done) begin
      tile_sum_q <= '0;
    end else begin
      tile_sum_q <= tile_total;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q            <= tile_total;
    word_address_q    <= tile_address37_q;
    word_frame_last_q <= frame_last37_q;
  end

  // WRITE QUEUES
  // Beats and burst addresses enter two queues in the same burst order. A gradient
  // word waits for a cycle outside a block row, so that no burst's beats are split.
  logic                   beat_push;
  logic                   row_push;
  logic                   row_open_q;
  logic                   w_push;
  logic                   aw_push;
  logic                   w_pop;
  logic                   aw_pop;
  logic [DATA_W*8-1:0]    w_push_data;
  logic                   w_push_last;
  logic                   w_push_word;
  logic [2:0]             w_push_lane;
  logic [39:2]            aw_push_address;
  logic [2:0]             w_write_q;
  logic [2:0]             w_read_q;
  logic [3:0]             w_count_q;
  logic [3:0]             w_count_next;
  logic [2:0]             aw_write_q;
  logic [2:0]             aw_read_q;
  logic [2:0]             aw_count_q;
  logic [2:0]             aw_count_next;

  assign beat_push = valid34_q & (x34_q[2:0] == 3'(8 - LANES));
  assign row_push  = beat_push & ~x34_q[3];
  assign word_push = word_pending_q & ~row_open_q & ~beat_push & (w_count_q < 4'(W_DEPTH)) & (aw_count_q < 3'(AW_DEPTH));
  assign w_push    = beat_push | word_push;
  assign aw_push   = row_push | word_push;

  assign w_push_data     = beat_push ? beat_data : {8{DATA_W'(word_q)}};
  assign w_push_last     = beat_push ? x34_q[3] : 1'b1;
  assign w_push_word     = ~beat_push;
  assign w_push_lane     = word_address_q[4:2];
  assign aw_push_address = beat_push ? {row_address_q, 4'd0} : word_address_q;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      row_open_q     <= 1'b0;
      word_pending_q <= 1'b0;
    end else begin
      if (beat_push) begin
        row_open_q <= ~x34_q[3];
      end
      if (word_done) begin
        word_pending_q <= 1'b1;
      end else if (word_push) begin
        word_pending_q <= 1'b0;
      end
    end
  end

  logic [DATA_W*8-1:0] w_data_q [W_DEPTH];
  logic                w_last_q [W_DEPTH];
  logic                w_word_q [W_DEPTH];
  logic [2:0]          w_lane_q [W_DEPTH];
  logic [39:2]         aw_address_q [AW_DEPTH];
  logic                aw_word_q [AW_DEPTH];

  for (genvar entry = 0; entry < W_DEPTH; entry++) begin : gen_w_entry
    logic                entry_clk;
    logic [DATA_W*8-1:0] data_q;
    logic                last_q;
    logic                gradient_q;
    logic [2:0]          lane_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (w_push & (w_write_q == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q     <= w_push_data;
      last_q     <= w_push_last;
      gradient_q <= w_push_word;
      lane_q     <= w_push_lane;
    end

    assign w_data_q[entry] = data_q;
    assign w_last_q[entry] = last_q;
    assign w_word_q[entry] = gradient_q;
    assign w_lane_q[entry] = lane_q;
  end

  for (genvar entry = 0; entry < AW_DEPTH; entry++) begin : gen_aw_entry
    logic        entry_clk;
    logic [39:2] address_q;
    logic        gradient_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (aw_push & (aw_write_q == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q  <= aw_push_address;
      gradient_q <= ~beat_push;
    end

    assign aw_address_q[entry] = address_q;
    assign aw_word_q[entry]    = gradient_q;
  end

  assign w_count_next  = w_count_q + 4'(w_push) - 4'(w_pop);
  assign aw_count_next = aw_count_q + 3'(aw_push) - 3'(aw_pop);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      w_write_q  <= '0;
      w_read_q   <= '0;
      w_count_q  <= '0;
      aw_write_q <= '0;
      aw_read_q  <= '0;
      aw_count_q <= '0;
    end else begin
      w_write_q  <= w_write_q + 3'(w_push);
      w_read_q   <= w_read_q + 3'(w_pop);
      w_count_q  <= w_count_next;
      aw_write_q <= (aw_push && aw_write_q == 3'(AW_DEPTH - 1)) ? 3'd0 : aw_write_q + 3'(aw_push);
      aw_read_q  <= (aw_pop && aw_read_q == 3'(AW_DEPTH - 1)) ? 3'd0 : aw_read_q + 3'(aw_pop);
      aw_count_q <= aw_count_next;
    end
  end

  // ROOM FOR THE PAIRS IN FLIGHT
  logic out_ready_q;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      out_ready_q <= 1'b0;
    end else begin
      out_ready_q <= (w_count_next <= 4'(W_DEPTH - RESERVE_BEATS - RESERVE_WORDS))
                   & (aw_count_next <= 3'(AW_DEPTH - RESERVE_ROWS - RESERVE_WORDS));
    end
  end

  assign out_ready = out_ready_q;

  // AXI WRITE ADDRESS
  logic        aw_clk;
  logic        awvalid_q;
  logic [39:2] awaddr_q;
  logic        awlen_q;
  logic [5:0]  outstanding_q;
  logic        aw_accept;
  logic        b_accept;
  logic        bready_q;

  assign aw_accept = awvalid_q & axw_awready;
  assign b_accept  = axw_bvalid & bready_q;
  assign aw_pop    = (~awvalid_q | axw_awready) & (aw_count_q != 3'd0) & (outstanding_q < 6'(MAX_BURSTS));

  always_ff @(posedge control_clk) begin
    if (rst) begin
      awvalid_q     <= 1'b0;
      outstanding_q <= '0;
      bready_q      <= 1'b0;
    end else begin
      if (aw_pop) begin
        awvalid_q <= 1'b1;
      end else if (axw_awready) begin
        awvalid_q <= 1'b0;
      end
      outstanding_q <= outstanding_q + 6'(aw_accept) - 6'(b_accept);
      bready_q      <= 1'b1;
    end
  end

  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_pop),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    awaddr_q <= aw_address_q[aw_read_q];
    awlen_q  <= ~aw_word_q[aw_read_q];
  end

  assign axw_awid    = 4'd0;
  assign axw_awaddr  = {awaddr_q, 2'b00};
  assign axw_awlen   = {7'd0, awlen_q};
  assign axw_awsize  = 3'd5;
  assign axw_awburst = 2'd1;
  assign axw_awcache = 4'd0;
  assign axw_awprot  = 3'd0;
  assign axw_awvalid = awvalid_q;
  assign axw_bready  = bready_q;

  // AXI WRITE DATA
  logic                w_clk;
  logic                wvalid_q;
  logic [DATA_W*8-1:0] wdata_q;
  logic                wlast_q;
  logic [7:0]          wlanes_q;

  assign w_pop = (~wvalid_q | axw_wready) & (w_count_q != 4'd0);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      wvalid_q <= 1'b0;
    end else begin
      if (w_pop) begin
        wvalid_q <= 1'b1;
      end else if (axw_wready) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata_q  <= w_data_q[w_read_q];
    wlanes_q <= w_word_q[w_read_q] ? 8'(1 << w_lane_q[w_read_q]) : 8'hFF;
  end

  // WLAST is a control output, so it leaves reset low like WVALID.
  always_ff @(posedge w_clk) begin
    if (rst) begin
      wlast_q <= 1'b0;
    end else begin
      wlast_q <= w_last_q[w_read_q];
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_w_lane
    assign axw_wdata[32*lane+31:32*lane] = {2'b00, wdata_q[DATA_W*lane+DATA_W-1:DATA_W*lane]};
    assign axw_wstrb[4*lane+3:4*lane]    = {4{wlanes_q[lane]}};
  end

  assign axw_wlast  = wlast_q;
  assign axw_wvalid = wvalid_q;

  // FRAME DONE AND WRITE ERRORS
  // Done once the frame's last gradient word is queued, every queue is empty and
  // every burst has its response.
  logic frame_queued_q;
  logic frame_done_q;
  logic write_error_q;
  logic frame_empty;

  assign frame_empty = frame_queued_q & (w_count_q == 4'd0) & (aw_count_q == 3'd0) & ~wvalid_q & ~awvalid_q
                     & (outstanding_q == 6'd0);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      frame_queued_q <= 1'b0;
      frame_done_q   <= 1'b0;
      write_error_q  <= 1'b0;
    end else begin
      if (word_push & word_frame_last_q) begin
        frame_queued_q <= 1'b1;
      end else if (frame_empty | frame_start) begin
        frame_queued_q <= 1'b0;
      end
      frame_done_q  <= frame_empty;
      write_error_q <= b_accept & (axw_bresp != 2'b00);
    end
  end

  assign frame_done     = frame_done_q;
  assign ev_write_error = write_error_q;

endmodule
