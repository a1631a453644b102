// The walker against a copy with its probe slot counter mutated, for proofs on one mutant.
module probe_slot_walker_check
  import reproject_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input frame_cfg_t pending_cfg,
  input logic       promote,
  input logic       frame_start,
  input logic       stall,
  input logic       mark_request
);
  localparam int LANES = 2;

  // ACTIVE CONFIGURATION AND FRAME START
  // A promote and a frame start are taken only while the walk is done, which
  // probe_slot_frame_check proves of the frame control.
  frame_cfg_t active_cfg;
  logic       active_clk;
  logic       walk_done_rtl;
  logic       walk_done_mutant;
  logic       start;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      ((promote & walk_done_rtl) | rst),
    .test_enable (1'b0),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_cfg <= '0;
    end else begin
      active_cfg <= pending_cfg;
    end
  end

  assign start = frame_start & walk_done_rtl;

  // RTL AND MUTANT
  logic                          crd_valid_rtl, crd_valid_mutant;
  slot_tag_t                     crd_tag_rtl,   crd_tag_mutant;
  logic [LANES-1:0][2:0]         crd_face_rtl,  crd_face_mutant;
  logic [LANES-1:0][COORD_W-1:0] crd_cx_rtl,    crd_cx_mutant;
  logic [LANES-1:0][COORD_W-1:0] crd_cy_rtl,    crd_cy_mutant;

  tile_walker #(.LANES(LANES)) u_rtl (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg(active_cfg), .frame_start(start), .stall(stall),
    .mark_request(mark_request), .crd_valid(crd_valid_rtl), .crd_tag(crd_tag_rtl), .crd_face(crd_face_rtl),
    .crd_cx(crd_cx_rtl), .crd_cy(crd_cy_rtl), .walk_done(walk_done_rtl));

  tile_walker_mutant #(.LANES(LANES)) u_mutant (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg(active_cfg), .frame_start(start), .stall(stall),
    .mark_request(mark_request), .crd_valid(crd_valid_mutant), .crd_tag(crd_tag_mutant),
    .crd_face(crd_face_mutant), .crd_cx(crd_cx_mutant), .crd_cy(crd_cy_mutant), .walk_done(walk_done_mutant));

  // POWER-UP AND RESET
  // The RTL powers up in the mutant's state, with its counter holding what the mutant's
  // counter reads. The reset is held over the first two edges and is free after them.
  logic [1:0] edges_q = 2'd0;

  always_ff @(posedge clk) begin
    if (edges_q != 2'd3) begin
      edges_q <= edges_q + 2'd1;
    end
  end

  always_comb begin
    if (edges_q == 2'd0) begin
      assume (u_rtl.probe_slot_q  == u_mutant.probe_slot_q);
      assume (u_rtl.window_x_q    == u_mutant.window_x_q);
      assume (u_rtl.window_y_q    == u_mutant.window_y_q);
      assume (u_rtl.face_tiles_q  == u_mutant.face_tiles_q);
      assume (u_rtl.start_cursor  == u_mutant.start_cursor);
      assume (u_rtl.limit_x       == u_mutant.limit_x);
      assume (u_rtl.limit_y       == u_mutant.limit_y);
      assume (u_rtl.last_k        == u_mutant.last_k);
      assume (u_rtl.last_ty       == u_mutant.last_ty);
      assume (u_rtl.waiting_q     == u_mutant.waiting_q);
      assume (u_rtl.starting_q    == u_mutant.starting_q);
      assume (u_rtl.active_q      == u_mutant.active_q);
      assume (u_rtl.pixels_done_q == u_mutant.pixels_done_q);
      assume (u_rtl.probes_done_q == u_mutant.probes_done_q);
      assume (u_rtl.crd_valid_q   == u_mutant.crd_valid_q);
      assume (u_rtl.pixel_q       == u_mutant.pixel_q);
      assume (u_rtl.line_q        == u_mutant.line_q);
      assume (u_rtl.pair_q        == u_mutant.pair_q);
      assume (u_rtl.probe_q       == u_mutant.probe_q);
      assume (u_rtl.lead_q        == u_mutant.lead_q);
      assume (u_rtl.crd_tag_q     == u_mutant.crd_tag_q);
      assume (u_rtl.crd_face_q    == u_mutant.crd_face_q);
      assume (u_rtl.crd_cx_q      == u_mutant.crd_cx_q);
      assume (u_rtl.crd_cy_q      == u_mutant.crd_cy_q);
      assume (u_rtl.u_constant_gate.u_cell.open_q == u_mutant.u_constant_gate.u_cell.open_q);
      assume (u_rtl.u_walk_gate.u_cell.open_q     == u_mutant.u_walk_gate.u_cell.open_q);
      assume (u_rtl.u_crd_gate.u_cell.open_q      == u_mutant.u_crd_gate.u_cell.open_q);
    end
    if (edges_q < 2'd2) begin
      assume (rst);
    end
  end

  // PORTS
  always_comb begin
    assert (crd_valid_rtl == crd_valid_mutant);
    assert (crd_tag_rtl   == crd_tag_mutant);
    assert (crd_face_rtl  == crd_face_mutant);
    assert (crd_cx_rtl    == crd_cx_mutant);
    assert (crd_cy_rtl    == crd_cy_mutant);
    assert (walk_done_rtl == walk_done_mutant);
  end

`ifndef PORTS_ONLY
  // INDUCTION
  // Every register but bit 1 of the counter is equal in the two designs. While the walker
  // is active that bit is clear in the RTL, and the counter holds 1 only between the two
  // slots of a block that has two.
  always_comb begin
    assert (u_rtl.probe_slot_q[0] == u_mutant.probe_slot_q[0]);
    assert (u_rtl.window_x_q      == u_mutant.window_x_q);
    assert (u_rtl.window_y_q      == u_mutant.window_y_q);
    assert (u_rtl.face_tiles_q    == u_mutant.face_tiles_q);
    assert (u_rtl.start_cursor    == u_mutant.start_cursor);
    assert (u_rtl.limit_x         == u_mutant.limit_x);
    assert (u_rtl.limit_y         == u_mutant.limit_y);
    assert (u_rtl.last_k          == u_mutant.last_k);
    assert (u_rtl.last_ty         == u_mutant.last_ty);
    assert (u_rtl.waiting_q       == u_mutant.waiting_q);
    assert (u_rtl.starting_q      == u_mutant.starting_q);
    assert (u_rtl.active_q        == u_mutant.active_q);
    assert (u_rtl.pixels_done_q   == u_mutant.pixels_done_q);
    assert (u_rtl.probes_done_q   == u_mutant.probes_done_q);
    assert (u_rtl.crd_valid_q     == u_mutant.crd_valid_q);
    assert (u_rtl.pixel_q         == u_mutant.pixel_q);
    assert (u_rtl.line_q          == u_mutant.line_q);
    assert (u_rtl.pair_q          == u_mutant.pair_q);
    assert (u_rtl.probe_q         == u_mutant.probe_q);
    assert (u_rtl.lead_q          == u_mutant.lead_q);
    assert (u_rtl.u_constant_gate.u_cell.open_q == u_mutant.u_constant_gate.u_cell.open_q);
    assert (u_rtl.u_walk_gate.u_cell.open_q     == u_mutant.u_walk_gate.u_cell.open_q);
    assert (u_rtl.u_crd_gate.u_cell.open_q      == u_mutant.u_crd_gate.u_cell.open_q);
    if (edges_q != 2'd0) begin
      assert (u_rtl.start_cursor.count == 2'd0);
      assert (!(u_rtl.waiting_q && u_rtl.starting_q));
      assert (!(u_rtl.waiting_q || u_rtl.starting_q) || !(u_rtl.active_q || u_rtl.crd_valid_q));
    end
    if (edges_q != 2'd0 && u_rtl.active_q) begin
      assert (!u_rtl.probe_slot_q[1]);
      assert (!u_rtl.probe_slot_q[0] || (u_rtl.probe_slots == 3'd2 && !u_rtl.probes_done_q));
      assert (u_rtl.probes_done_q || u_rtl.probe_q.count != 2'd2);
    end
  end
`endif
endmodule
