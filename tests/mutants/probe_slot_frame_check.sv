// Frame control and tag pipeline of the core, from the walker to the frame done, for proofs on one mutant.
module probe_slot_frame_check
  import reproject_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    pclk,
  input  logic                    prst,
  input  logic                    command_write,
  input  logic [2:0]              command_select,
  input  logic [2:0]              command_value,
  input  frame_cfg_t              shadow_cfg,
  input  logic                    read_error,
  input  logic                    mark_request,
  input  logic [1:0][2:0]         face23,
  input  logic [1:0][POS_W-1:0]   x_q23,
  input  logic [1:0][POS_W-1:0]   y_q23,
  input  logic [1:0]              level23,
  input  logic [1:0]              cand_hit,
  input  logic [1:0][2:0]         cand_slot,
  input  logic [1:0]              cand_level,
  input  logic [1:0][4:0]         cand_cx,
  input  logic [1:0][4:0]         cand_cy,
  input  logic [1:0][5:0]         cand_fx,
  input  logic [1:0][5:0]         cand_fy,
  input  logic [1:0][19:0]        cand_banks,
  input  logic [1:0][1:0][7:0]    src_match,
  input  logic [1:0][1:0]         src_level,
  input  logic [1:0][1:0][4:0]    src_cx,
  input  logic [1:0][1:0][4:0]    src_cy,
  input  logic [1:0][1:0][19:0]   src_banks,
  input  logic [1:0]              src_same_tile,
  input  logic [1:0][4:0]         held_cx,
  input  logic [1:0][4:0]         held_cy,
  input  logic [7:0][5:0]         valid_rows,
  input  logic [19:0]             wb_valid,
  input  logic [19:0]             wb_full,
  input  logic [19:0][7:0]        wb_address,
  input  logic [19:0][63:0]       wb_data,
  input  logic [19:0]             wb_drop,
  input  logic [1:0][PIXEL_W-1:0] pixel33,
  input  logic                    axw_awready,
  input  logic                    axw_wready,
  input  logic [3:0]              axw_bid,
  input  logic [1:0]              axw_bresp,
  input  logic                    axw_bvalid
);
  localparam int LANES = 2;
  localparam int TAG_W = $bits(slot_tag_t);
  localparam int FRAME_LAST = TAG_W - 6;   // bit of frame_last in a stage's payload

  // FRAME CONTROL
  frame_cfg_t pending_cfg;
  frame_cfg_t active_cfg;
  logic       promote;
  logic       frame_start;
  logic       frame_done;
  logic       write_error;

  config_crossing u_config_crossing (
    .pclk(pclk), .prst(prst), .scan_en(1'b0), .command_write(command_write), .command_select(command_select),
    .command_value(command_value), .shadow_cfg(shadow_cfg), .command_open(), .open_select(), .open_value(),
    .clk(clk), .rst(rst), .core_prst(prst), .frame_done(frame_done), .read_error(read_error), .write_error(write_error),
    .pending_cfg(pending_cfg), .active_cfg(active_cfg), .promote(promote), .frame_start(frame_start),
    .running(), .busy(), .pending_committed(), .irq_status(), .irq_enable(), .irq());

  // WALKER AND STAGES 1 TO 23
  logic      stall_pair;
  logic      stall_tags;
  logic      stall_select;
  logic      crd_valid;
  slot_tag_t crd_tag;
  logic      walk_done;
  logic      tag_valid23;
  slot_tag_t tag23;

  tile_walker #(.LANES(LANES)) u_tile_walker (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg(active_cfg), .frame_start(frame_start), .stall(stall_pair),
    .mark_request(mark_request), .crd_valid(crd_valid), .crd_tag(crd_tag), .crd_face(), .crd_cx(), .crd_cy(),
    .walk_done(walk_done));

  stage_delay #(.WIDTH(TAG_W), .DEPTH(23), .STALLED(1'b1)) u_front_delay (
    .clk(clk), .rst(rst), .scan_en(1'b0), .stall(stall_pair), .in_valid(crd_valid), .in_data(crd_tag),
    .out_valid(tag_valid23), .out_data(tag23));

  // MEMORY SYSTEM, STAGES 24 TO 29
  // The lanes, the tags' lookups and the fetch are cut off: what they give the arbiter is
  // free, so the arbiter may stall or pass any pair.
  logic                       cand_valid;
  logic                       cand_probe;
  slot_tag_t                  cand_tag;
  logic                       cand_go;
  logic                       out_ready;
  logic [19:0]                bank_ce;
  logic [19:0]                bank_we;
  logic [19:0][7:0]           bank_address;
  logic [19:0][63:0]          bank_wdata;
  logic                       rd_done;
  slot_tag_t                  rd_tag;
  logic [LANES-1:0]           rd_lane;
  logic [LANES-1:0][5:0]      rd_fx;
  logic [LANES-1:0][5:0]      rd_fy;
  logic [LANES-1:0][3:0][4:0] rd_bank;
  logic [LANES-1:0][3:0]      rd_upper;
  logic                       flt_valid;
  slot_tag_t                  flt_tag;

  tile_tags #(.LANES(LANES)) u_tile_tags (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg(active_cfg), .frame_start(frame_start), .stall_tags(stall_tags),
    .stall_select(stall_select), .in_valid(tag_valid23), .in_tag(tag23), .in_face(face23), .in_x_q(x_q23),
    .in_y_q(y_q23), .in_level(level23), .cand_valid(cand_valid), .cand_probe(cand_probe), .cand_tag(cand_tag),
    .cand_hit(), .cand_slot(), .cand_level(), .cand_cx(), .cand_cy(), .cand_fx(), .cand_fy(), .cand_banks(),
    .cand_go(cand_go), .src_match(), .src_level(), .src_cx(), .src_cy(), .src_banks(), .src_same_tile(),
    .held_cx(), .held_cy(), .alloc_valid(), .alloc_slot(), .alloc_face(), .alloc_i(), .alloc_j(),
    .ev_demand_miss());

  bank_arbiter #(.LANES(LANES)) u_bank_arbiter (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cand_valid(cand_valid), .cand_probe(cand_probe), .cand_tag(cand_tag),
    .cand_hit(cand_hit), .cand_slot(cand_slot), .cand_level(cand_level), .cand_cx(cand_cx), .cand_cy(cand_cy),
    .cand_fx(cand_fx), .cand_fy(cand_fy), .cand_banks(cand_banks), .cand_go(cand_go), .src_match(src_match),
    .src_level(src_level), .src_cx(src_cx), .src_cy(src_cy), .src_banks(src_banks), .src_same_tile(src_same_tile),
    .held_cx(held_cx), .held_cy(held_cy), .valid_rows(valid_rows), .out_ready(out_ready), .wb_valid(wb_valid),
    .wb_full(wb_full), .wb_address(wb_address), .wb_data(wb_data), .wb_drop(wb_drop), .wb_pop(),
    .stall_pair(stall_pair), .stall_lane(), .stall_tags(stall_tags), .stall_select(stall_select), .wait_valid(),
    .wait_slot(), .bank_ce(bank_ce), .bank_we(bank_we), .bank_address(bank_address), .bank_wdata(bank_wdata),
    .rd_done(rd_done), .rd_tag(rd_tag), .rd_lane(rd_lane), .rd_fx(rd_fx), .rd_fy(rd_fy), .rd_bank(rd_bank),
    .rd_upper(rd_upper), .ev_stall_miss(), .ev_stall_conflict(), .ev_stall_output());

  tile_buffer #(.LANES(LANES)) u_tile_buffer (
    .clk(clk), .rst(rst), .scan_en(1'b0), .bank_ce(bank_ce), .bank_we(bank_we), .bank_address(bank_address),
    .bank_wdata(bank_wdata), .rd_done(rd_done), .rd_tag(rd_tag), .rd_lane(rd_lane), .rd_fx(rd_fx), .rd_fy(rd_fy),
    .rd_bank(rd_bank), .rd_upper(rd_upper), .flt_valid(flt_valid), .flt_tag(flt_tag), .flt_p00(), .flt_p10(),
    .flt_p01(), .flt_p11(), .flt_fx(), .flt_fy());

  // STAGES 30 TO 33 AND OUTPUT PACKER
  logic      pixel_valid33;
  slot_tag_t tag33;

  stage_delay #(.WIDTH(TAG_W), .DEPTH(4), .STALLED(1'b0)) u_back_delay (
    .clk(clk), .rst(rst), .scan_en(1'b0), .stall(1'b0), .in_valid(flt_valid), .in_data(flt_tag),
    .out_valid(pixel_valid33), .out_data(tag33));

  output_packer #(.LANES(LANES)) u_output_packer (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg(active_cfg), .frame_start(frame_start), .in_valid(pixel_valid33),
    .in_tag(tag33), .pixel(pixel33), .axw_awid(), .axw_awaddr(), .axw_awlen(), .axw_awsize(), .axw_awburst(),
    .axw_awcache(), .axw_awprot(), .axw_awvalid(), .axw_awready(axw_awready), .axw_wdata(), .axw_wstrb(),
    .axw_wlast(), .axw_wvalid(), .axw_wready(axw_wready), .axw_bid(axw_bid), .axw_bresp(axw_bresp),
    .axw_bvalid(axw_bvalid), .axw_bready(), .out_ready(out_ready), .frame_done(frame_done), .ev_pixels(),
    .ev_write_error(write_error), .marked_out());

  // POWER-UP AND RESET
  // Each reset is held over the first two edges of its clock and is free after them.
  logic [1:0] core_edges_q = 2'd0;
  logic [1:0] apb_edges_q  = 2'd0;

  always_ff @(posedge clk) begin
    if (core_edges_q != 2'd3) begin
      core_edges_q <= core_edges_q + 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_edges_q != 2'd3) begin
      apb_edges_q <= apb_edges_q + 2'd1;
    end
  end

  always_comb begin
    if (core_edges_q < 2'd2) begin
      assume (rst);
    end
    if (apb_edges_q < 2'd2) begin
      assume (prst);
    end
  end

  // FRAME-LAST MARKS IN FLIGHT
  // A stage holds the mark when its valid bit and its tag's frame_last are set. Stage 27
  // counts only while the stall selects it, since it keeps a copy of a pair that has gone on.
  localparam int MARKS = 42;

  logic [MARKS-1:0] mark;
  logic             walking;

  assign mark[0] = u_tile_walker.crd_valid_q & u_tile_walker.crd_tag_q.frame_last;
  for (genvar stage = 1; stage <= 23; stage++) begin : gen_front
    assign mark[stage] = u_front_delay.gen_stalled.gen_stage[stage].valid_q
                       & u_front_delay.gen_stalled.gen_stage[stage].data_q[FRAME_LAST];
  end
  assign mark[24] = u_tile_tags.s24_valid_q & u_tile_tags.s24_tag_q.frame_last;
  assign mark[25] = u_tile_tags.s25_valid_q & u_tile_tags.s25_tag_q.frame_last;
  assign mark[26] = u_tile_tags.s26_valid_q & u_tile_tags.s26_tag_q.frame_last;
  assign mark[27] = u_tile_tags.s27_valid_q & u_tile_tags.s27_tag_q.frame_last & stall_select;
  assign mark[28] = u_bank_arbiter.rd_done_q & u_bank_arbiter.rd_tag_q.frame_last;
  assign mark[29] = u_tile_buffer.s28_done_q & u_tile_buffer.s28_tag_q.frame_last;
  assign mark[30] = u_tile_buffer.flt_valid_q & u_tile_buffer.flt_tag_q.frame_last;
  for (genvar stage = 1; stage <= 4; stage++) begin : gen_back
    assign mark[30 + stage] = u_back_delay.gen_free.gen_stage[stage].valid_q
                            & u_back_delay.gen_free.gen_stage[stage].data_q[FRAME_LAST];
  end
  assign mark[35] = u_output_packer.valid34_q & u_output_packer.frame_last34_q;
  assign mark[36] = u_output_packer.valid35_q & u_output_packer.frame_last35_q;
  assign mark[37] = u_output_packer.valid36_q & u_output_packer.frame_last36_q;
  assign mark[38] = u_output_packer.valid37_q & u_output_packer.frame_last37_q;
  assign mark[39] = u_output_packer.word_pending_q & u_output_packer.word_frame_last_q;
  assign mark[40] = u_output_packer.frame_queued_q;
  assign mark[41] = u_output_packer.frame_done_q;

  assign walking = frame_start | u_tile_walker.waiting_q | u_tile_walker.starting_q | u_tile_walker.active_q;

  // PROMOTE AND FRAME START ONLY WITH THE WALK DONE
  // The walk runs only while the frame control runs. At most one mark is in flight, and
  // only once the walk has ended, so no frame done comes while the walker is active.
  always_comb begin
    if (core_edges_q != 2'd0) begin
      assert (!promote || walk_done);
      assert (!frame_start || walk_done);

      assert ((mark & (mark - 1'b1)) == '0);
      assert (!(|mark) || (!walking && u_config_crossing.running_q));
      assert (!walking || u_config_crossing.running_q);
      assert (!u_tile_walker.active_q || !(frame_start || u_tile_walker.waiting_q || u_tile_walker.starting_q));
      assert (!(u_tile_walker.waiting_q && u_tile_walker.starting_q));
      assert (!(frame_start && (u_tile_walker.waiting_q || u_tile_walker.starting_q)));
      assert (!u_tile_walker.crd_valid_q || u_tile_walker.active_q || u_tile_walker.crd_tag_q.frame_last);
      assert (stall_pair == stall_tags && stall_tags == stall_select);
      assert (!u_bank_arbiter.rd_done_q || (|u_bank_arbiter.rd_lane_q));
    end
  end
endmodule
