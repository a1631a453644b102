// Walker of the output window with the probe schedule, ending in the coordinate register.
module tile_walker
  import reproject_pkg::*;
#(
  parameter int LANES          = 2,
  parameter int PROBE_DISTANCE = 3
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  frame_cfg_t                      cfg,
  input  logic                            frame_start,
  input  logic                            stall,
  input  logic                            mark_request,

  // COORDINATE REGISTER
  output logic                            crd_valid,
  output slot_tag_t                       crd_tag,
  output logic [LANES-1:0][2:0]           crd_face,
  output logic [LANES-1:0][COORD_W-1:0]   crd_cx,
  output logic [LANES-1:0][COORD_W-1:0]   crd_cy,
  output logic                            walk_done
);

  localparam int PAIRS = 16 / LANES;
  localparam logic [3:0] LAST_PAIR = 4'(PAIRS - 1);
  localparam logic [2:0] SLOT_SCALE = (LANES == 1) ? 3'd2 : 3'd1;

  // Position of a cursor in the walk: the tile in the frame and in its output face, and
  // the block inside the tile.
  typedef struct packed {
    logic [7:0] tx;         // tile column in the frame
    logic [7:0] ty;         // tile row in the frame
    logic [7:0] k;          // tile index in the window row
    logic [6:0] ox;         // tile column in the output face (frame for ERP)
    logic [6:0] oy;         // tile row in the output face (frame for ERP)
    logic [1:0] face_col;
    logic       face_row;
    logic [1:0] column;     // block column in the tile
    logic [1:0] count;      // block index in the column, in walk order
  } cursor_t;

  // FRAME CONSTANTS
  // They are worked out over two register stages from the configuration, and the walk
  // begins two cycles after the frame start, so that the configuration only has to be in
  // place by the frame start.
  logic [6:0]         face_tiles;
  logic [7:0]         face_tiles_twice;
  logic [1:0]         start_face_col;
  logic               start_face_row;
  logic [6:0]         start_ox;
  logic [6:0]         start_oy;
  logic [COORD_W-1:0] limit_x_d;
  logic [COORD_W-1:0] limit_y_d;
  cursor_t            start_cursor_d;
  logic [7:0]         last_k;
  logic [7:0]         last_ty;
  logic [COORD_W-1:0] limit_x;
  logic [COORD_W-1:0] limit_y;
  cursor_t            start_cursor;

  logic [7:0]         window_x_q;
  logic [7:0]         window_y_q;
  logic [6:0]         face_tiles_q;

  assign face_tiles       = face_tiles_q;
  assign face_tiles_twice = {face_tiles, 1'b0};

  always_comb begin
    start_face_col = 2'd0;
    start_ox       = window_x_q[6:0];
    start_face_row = 1'b0;
    start_oy       = window_y_q[6:0];
    if (cfg.out_eac) begin
      if (window_x_q >= face_tiles_twice) begin
        start_face_col = 2'd2;
        start_ox       = 7'(window_x_q - face_tiles_twice);
      end else if (window_x_q >= {1'b0, face_tiles}) begin
        start_face_col = 2'd1;
        start_ox       = 7'(window_x_q - {1'b0, face_tiles});
      end
      if (window_y_q >= {1'b0, face_tiles}) begin
        start_face_row = 1'b1;
        start_oy       = 7'(window_y_q - {1'b0, face_tiles});
      end
    end
  end

  always_comb begin
    start_cursor_d          = '0;
    start_cursor_d.tx       = window_x_q;
    start_cursor_d.ty       = window_y_q;
    start_cursor_d.ox       = start_ox;
    start_cursor_d.oy       = start_oy;
    start_cursor_d.face_col = start_face_col;
    start_cursor_d.face_row = start_face_row;
  end

  always_comb begin
    if (cfg.out_eac) begin
      limit_x_d = {face_tiles, 6'd0} - 13'd1;
      limit_y_d = {face_tiles, 6'd0} - 13'd1;
    end else begin
      limit_x_d = {cfg.out_tiles_x[6:0], 6'd0} - 13'd1;
      limit_y_d = {cfg.out_tiles_y[6:0], 6'd0} - 13'd1;
    end
  end

  logic constant_clk;
  logic starting_q;
  logic waiting_q;

  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    if (rst) begin
      waiting_q  <= 1'b0;
      starting_q <= 1'b0;
    end else begin
      waiting_q  <= frame_start;
      starting_q <= waiting_q;
    end
  end

  always_ff @(posedge constant_clk) begin
    window_x_q   <= cfg.win_x0;
    window_y_q   <= cfg.win_y0;
    face_tiles_q <= cfg.out_face_tiles;
    start_cursor <= start_cursor_d;
    limit_x      <= limit_x_d;
    limit_y      <= limit_y_d;
    last_k       <= cfg.win_cols - 8'd1;
    last_ty      <= cfg.win_y0 + cfg.win_rows - 8'd1;
  end

  // Next block of a cursor in walk order; wraps to the window start after the last block.
  function automatic cursor_t next_block(cursor_t position);
    cursor_t result;
    result = position;
    result.count = position.count + 2'd1;
    if (position.count == 2'd3) begin
      result.column = position.column + 2'd1;
      if (position.column == 2'd3) begin
        if (position.k != last_k) begin
          result.k  = position.k + 8'd1;
          result.tx = position.tx + 8'd1;
          result.ox = position.ox + 7'd1;
          if (cfg.out_eac && position.ox + 7'd1 == face_tiles) begin
            result.ox       = 7'd0;
            result.face_col = position.face_col + 2'd1;
          end
        end else begin
          result.k        = 8'd0;
          result.tx       = start_cursor.tx;
          result.ox       = start_cursor.ox;
          result.face_col = start_cursor.face_col;
          result.ty       = position.ty + 8'd1;
          result.oy       = position.oy + 7'd1;
          if (cfg.out_eac && position.oy + 7'd1 == face_tiles) begin
            result.oy       = 7'd0;
            result.face_row = 1'b1;
          end
        end
      end
    end
    return result;
  endfunction

  function automatic logic is_last_block(cursor_t position);
    return position.count == 2'd3 && position.column == 2'd3 && position.k == last_k && position.ty == last_ty;
  endfunction

  function automatic logic [2:0] face_of(cursor_t position);
    return cfg.out_eac ? 3'(3 * position.face_row + position.face_col) : 3'd0;
  endfunction

  // Top-down when the tile index in the window row and the block column add up to an even number.
  function automatic logic walks_up(cursor_t position);
    return position.k[0] ^ position.column[0];
  endfunction

  // Left corner line not yet probed: first column of a window row or of an output face.
  function automatic logic is_fresh(cursor_t position);
    return position.column == 2'd0 && (position.k == 8'd0 || (cfg.out_eac && position.ox == 7'd0));
  endfunction

  // WALK STATE
  logic       active_q;
  logic       pixels_done_q;
  logic       probes_done_q;
  cursor_t    pixel_q;
  logic [3:0] line_q;
  logic [3:0] pair_q;
  cursor_t    probe_q;
  logic [1:0] probe_slot_q;
  logic [3:0] lead_q;

  logic       at_block_start;
  logic       emit_probe;
  logic       emit_pair;
  logic       emit;

  assign at_block_start = line_q == 4'd0 && pair_q == 4'd0;
  assign emit_probe     = active_q && !probes_done_q && at_block_start && lead_q <= 4'(PROBE_DISTANCE);
  assign emit_pair      = active_q && !pixels_done_q && !emit_probe;
  assign emit           = emit_probe || emit_pair;

  // PROBE SLOT OF THE PROBE CURSOR
  logic       probe_up;
  logic       probe_fresh;
  logic [2:0] probe_slots;
  logic       probe_block_end;
  logic [1:0] pair_slot;
  logic       left_slot;
  logic [2:0] first_index;
  logic       corner_line [2];
  logic [2:0] corner_index [2];
  logic [2:0] corner_row [2];
  logic       box0_valid;
  logic [1:0] box0_block;
  logic       box1_valid;
  logic [1:0] box1_block;
  logic       probe_shift;

  assign probe_up    = walks_up(probe_q);
  assign probe_fresh = is_fresh(probe_q);

  logic [2:0] corner_pairs;

  always_comb begin
    case (probe_q.count)
      2'd0, 2'd1: corner_pairs = probe_fresh ? 3'd2 : 3'd1;
      2'd3: corner_pairs = 3'd1;
      default: corner_pairs = 3'd0;
    endcase
  end

  assign probe_slots = corner_pairs * SLOT_SCALE;

  assign probe_block_end = {1'b0, probe_slot_q} == probe_slots - 3'd1;

  // A two-lane slot carries two corners. A one-lane build sends each of them in a slot of
  // its own, and only the second of the two forms boxes.
  assign pair_slot   = (LANES == 1) ? {1'b0, probe_slot_q[1]} : probe_slot_q;
  assign left_slot   = probe_fresh && pair_slot == 2'd0 && probe_q.count != 2'd3;
  assign first_index = (probe_q.count == 2'd0) ? 3'd0 : 3'd2;

  always_comb begin
    if (probe_q.count == 2'd3) begin
      corner_line[0]  = 1'b0;
      corner_index[0] = 3'd4;
      corner_line[1]  = 1'b1;
      corner_index[1] = 3'd4;
    end else begin
      corner_line[0]  = !left_slot;
      corner_index[0] = first_index;
      corner_line[1]  = !left_slot;
      corner_index[1] = first_index + 3'd1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : gen_corner_row
    assign corner_row[c] = probe_up ? 3'd4 - corner_index[c] : corner_index[c];
  end

  always_comb begin
    box0_valid = !left_slot && probe_q.count != 2'd2;
    box0_block = probe_q.count;
    box1_valid = !left_slot && probe_q.count == 2'd1;
    box1_block = 2'd2;
    probe_shift = probe_q.count == 2'd0 && pair_slot == 2'd0;
    if (LANES == 1) begin
      box0_valid  = box0_valid && probe_slot_q[0];
      box1_valid  = box1_valid && probe_slot_q[0];
      probe_shift = probe_shift && !probe_slot_q[0];
    end
  end

  // Corner coordinates, clamped to the face (EAC) or the frame (ERP).
  logic [LANES-1:0][COORD_W-1:0] probe_cx;
  logic [LANES-1:0][COORD_W-1:0] probe_cy;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_probe_lane
    localparam int CORNER = LANES == 1 ? 0 : lane;
    logic       line;
    logic [2:0] row;
    logic [COORD_W:0] x;   // one bit wider, so the corner past tile 127 still clamps
    logic [COORD_W:0] y;

    assign line = (LANES == 1) ? corner_line[probe_slot_q[0]] : corner_line[CORNER];
    assign row  = (LANES == 1) ? corner_row[probe_slot_q[0]] : corner_row[CORNER];
    assign x    = {1'b0, probe_q.ox, probe_q.column, 4'd0} + {9'd0, line, 4'd0};
    assign y    = {1'b0, probe_q.oy, 6'd0} + {7'd0, row, 4'd0};

    assign probe_cx[lane] = (x > {1'b0, limit_x}) ? limit_x : x[COORD_W-1:0];
    assign probe_cy[lane] = (y > {1'b0, limit_y}) ? limit_y : y[COORD_W-1:0];
  end

  // Probe fields in the pipeline tag.
  slot_tag_t probe_tag;

  always_comb begin
    probe_tag         = '0;
    probe_tag.probe   = 1'b1;
    probe_tag.x[3:0]  = {corner_line[0], corner_row[0]};
    probe_tag.x[7:4]  = {corner_line[1], corner_row[1]};
    if (LANES == 1) begin
      probe_tag.x[3:0] = {corner_line[probe_slot_q[0]], corner_row[probe_slot_q[0]]};
      probe_tag.x[7:4] = '0;
    end
    probe_tag.x[8]     = probe_shift;
    probe_tag.x[9]     = box0_valid;
    probe_tag.x[11:10] = box0_valid ? box0_block : 2'd0;
    probe_tag.x[12]    = box1_valid;
    probe_tag.y[1:0]   = box1_valid ? box1_block : 2'd0;
    probe_tag.y[2]     = probe_up;
  end

  // PIXEL PAIR OF THE PIXEL CURSOR
  logic       pixel_up;
  logic [1:0] pixel_row;
  logic       row_last;
  logic       block_last;
  logic       tile_last;
  logic       frame_last;
  slot_tag_t  pair_tag;
  logic [LANES-1:0][COORD_W-1:0] pair_cx;
  logic [LANES-1:0][COORD_W-1:0] pair_cy;

  assign pixel_up   = walks_up(pixel_q);
  assign pixel_row  = pixel_up ? 2'd3 - pixel_q.count : pixel_q.count;
  assign row_last   = pair_q == LAST_PAIR;
  assign block_last = row_last && line_q == 4'd15;
  assign tile_last  = block_last && pixel_q.column == 2'd3 && pixel_q.count == 2'd3;
  assign frame_last = block_last && is_last_block(pixel_q);

  always_comb begin
    pair_tag            = '0;
    pair_tag.mark       = mark_request;
    pair_tag.row_last   = row_last;
    pair_tag.block_last = block_last;
    pair_tag.tile_last  = tile_last;
    pair_tag.frame_last = frame_last;
    pair_tag.x          = {pixel_q.tx[6:0], pixel_q.column, 4'd0} + 13'(LANES * pair_q);
    pair_tag.y          = {pixel_q.ty[6:0], pixel_row, line_q};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_pair_lane
    assign pair_cx[lane] = {pixel_q.ox, pixel_q.column, 4'd0} + 13'(LANES * pair_q + lane);
    assign pair_cy[lane] = {pixel_q.oy, pixel_row, line_q};
  end

  // CURSOR UPDATES
  logic       active_d;
  logic       pixels_done_d;
  logic       probes_done_d;
  cursor_t    pixel_d;
  logic [3:0] line_d;
  logic [3:0] pair_d;
  cursor_t    probe_d;
  logic [1:0] probe_slot_d;
  logic [3:0] lead_d;
  cursor_t    probe_next;
  logic [3:0] probe_step;

  // The cursor never rests on the third block of a column, which has no probe slot.
  always_comb begin
    probe_next = next_block(probe_q);
    probe_step = 4'd1;
    if (probe_next.count == 2'd2) begin
      probe_next = next_block(probe_next);
      probe_step = 4'd2;
    end
  end

  always_comb begin
    active_d      = active_q;
    pixels_done_d = pixels_done_q;
    probes_done_d = probes_done_q;
    pixel_d       = pixel_q;
    line_d        = line_q;
    pair_d        = pair_q;
    probe_d       = probe_q;
    probe_slot_d  = probe_slot_q;
    lead_d        = lead_q;

    if (emit_probe) begin
      probe_slot_d = probe_slot_q + 2'd1;
      if (probe_block_end) begin
        probe_slot_d = 2'd0;
        probe_d      = probe_next;
        lead_d       = lead_q + probe_step;
        if (is_last_block(probe_q)) begin
          probes_done_d = 1'b1;
        end
      end
    end

    if (emit_pair) begin
      pair_d = pair_q + 4'd1;
      if (row_last) begin
        pair_d = 4'd0;
        line_d = line_q + 4'd1;
      end
      if (block_last) begin
        pixel_d = next_block(pixel_q);
        lead_d  = lead_q - 4'd1;
      end
      if (frame_last) begin
        pixels_done_d = 1'b1;
        active_d      = 1'b0;
      end
    end

    if (starting_q) begin
      active_d      = 1'b1;
      pixels_done_d = 1'b0;
      probes_done_d = 1'b0;
      pixel_d       = start_cursor;
      line_d        = 4'd0;
      pair_d        = 4'd0;
      probe_d       = start_cursor;
      probe_slot_d  = 2'd0;
      lead_d        = 4'd0;
    end
  end

  // CLOCK GATES
  logic walk_clk;
  logic crd_clk;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (~stall | rst | starting_q),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  clock_gate u_crd_gate (
    .clk         (clk),
    .enable      (~stall & emit),
    .test_enable (scan_en),
    .gated_clk   (crd_clk)
  );

  // WALK REGISTERS
  logic crd_valid_q;

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      active_q      <= 1'b0;
      pixels_done_q <= 1'b1;
      probes_done_q <= 1'b1;
      crd_valid_q   <= 1'b0;
    end else begin
      active_q      <= active_d;
      pixels_done_q <= pixels_done_d;
      probes_done_q <= probes_done_d;
      crd_valid_q   <= emit;
    end
  end

  always_ff @(posedge walk_clk) begin
    pixel_q      <= pixel_d;
    line_q       <= line_d;
    pair_q       <= pair_d;
    probe_q      <= probe_d;
    probe_slot_q <= probe_slot_d;
    lead_q       <= lead_d;
  end

  // COORDINATE REGISTER
  slot_tag_t                     crd_tag_q;
  logic [LANES-1:0][2:0]         crd_face_q;
  logic [LANES-1:0][COORD_W-1:0] crd_cx_q;
  logic [LANES-1:0][COORD_W-1:0] crd_cy_q;

  always_ff @(posedge crd_clk) begin
    if (emit_probe) begin
      crd_tag_q  <= probe_tag;
      crd_cx_q   <= probe_cx;
      crd_cy_q   <= probe_cy;
      crd_face_q <= {LANES{face_of(probe_q)}};
    end else begin
      crd_tag_q  <= pair_tag;
      crd_cx_q   <= pair_cx;
      crd_cy_q   <= pair_cy;
      crd_face_q <= {LANES{face_of(pixel_q)}};
    end
  end

  assign crd_valid = crd_valid_q;
  assign crd_tag   = crd_tag_q;
  assign crd_face  = crd_face_q;
  assign crd_cx    = crd_cx_q;
  assign crd_cy    = crd_cy_q;
  assign walk_done = !active_q && !crd_valid_q && !starting_q && !waiting_q;

endmodule
