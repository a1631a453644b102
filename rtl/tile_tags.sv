// Tags of the eight tile slots, the tag stages 24 to 27 and the prefetch from probe corners.
module tile_tags
  import reproject_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  frame_cfg_t                    cfg,
  input  logic                          frame_start,
  input  logic                          stall_tags,
  input  logic                          stall_select,

  // STAGE 23
  input  logic                          in_valid,
  input  slot_tag_t                     in_tag,
  input  logic [LANES-1:0][2:0]         in_face,
  input  logic [LANES-1:0][POS_W-1:0]   in_x_q,
  input  logic [LANES-1:0][POS_W-1:0]   in_y_q,
  input  logic [LANES-1:0]              in_level,

  // CANDIDATE FOR THE ARBITER
  output logic                          cand_valid,
  output logic                          cand_probe,
  output slot_tag_t                     cand_tag,
  output logic [LANES-1:0]              cand_hit,
  output logic [LANES-1:0][2:0]         cand_slot,
  output logic [LANES-1:0]              cand_level,
  output logic [LANES-1:0][4:0]         cand_cx,
  output logic [LANES-1:0][4:0]         cand_cy,
  output logic [LANES-1:0][5:0]         cand_fx,
  output logic [LANES-1:0][5:0]         cand_fy,
  output logic [LANES-1:0][19:0]        cand_banks,
  input  logic                          cand_go,

  // BOTH POSSIBLE CANDIDATES, STAGE 26 AND STAGE 27, FOR THE ARBITER'S DECISION
  output logic [1:0][LANES-1:0][7:0]    src_match,
  output logic [1:0][LANES-1:0]         src_level,
  output logic [1:0][LANES-1:0][4:0]    src_cx,
  output logic [1:0][LANES-1:0][4:0]    src_cy,
  output logic [1:0][LANES-1:0][19:0]   src_banks,
  output logic [1:0]                    src_same_tile,

  // PAIR IN STAGE 27, FOR THE WORD ADDRESSES AT THE BANKS
  output logic [LANES-1:0][4:0]         held_cx,
  output logic [LANES-1:0][4:0]         held_cy,

  // RETAG
  output logic                          alloc_valid,
  output logic [2:0]                    alloc_slot,
  output logic [2:0]                    alloc_face,
  output logic [7:0]                    alloc_i,
  output logic [7:0]                    alloc_j,
  output logic                          ev_demand_miss
);

  localparam int SLOTS = 8;
  localparam int REQUESTS = 4;
  localparam int BOXES = 8;
  localparam logic [12:0] TILE_RECIPROCAL = 13'd2341;   // 2^16 / 28, exact for n below 5487
  localparam logic [7:0]  BOX_REACH = 8'd2;

  typedef struct packed {
    logic [2:0] face;
    logic [7:0] i;
    logic [7:0] j;
  } tile_t;

  typedef struct packed {
    tile_t       tile;
    logic        level;
    logic [4:0]  cx;
    logic [4:0]  cy;
    logic [5:0]  fx;
    logic [5:0]  fy;
    logic [19:0] banks;
  } lane_t;

  typedef struct packed {
    tile_t [3:0] corner;    // top-left, bottom-left, top-right, bottom-right
    logic  [3:0] block;
  } request_t;

  typedef struct packed {
    logic [2:0] face;
    logic [7:0] imin;
    logic [7:0] imax;
    logic [7:0] jmin;
    logic [7:0] jmax;
    logic [3:0] block;
  } box_t;

  // CLOCK GATES OF THE STALLED STAGES
  logic s24_clk;
  logic s25_clk;
  logic s26_clk;
  logic s27_clk;
  logic control_clk;

  clock_gate u_s24_gate (
    .clk         (clk),
    .enable      (~stall_tags | rst),
    .test_enable (scan_en),
    .gated_clk   (s24_clk)
  );

  clock_gate u_s25_gate (
    .clk         (clk),
    .enable      (~stall_tags | rst),
    .test_enable (scan_en),
    .gated_clk   (s25_clk)
  );

  clock_gate u_s26_gate (
    .clk         (clk),
    .enable      (~stall_tags | rst),
    .test_enable (scan_en),
    .gated_clk   (s26_clk)
  );

  clock_gate u_s27_gate (
    .clk         (clk),
    .enable      (~stall_tags | rst),
    .test_enable (scan_en),
    .gated_clk   (s27_clk)
  );

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // STAGE 24: LEVEL AND SAMPLE POSITION
  // n is x_0 + 2 at full resolution and 2 (x_0 + 1) at half, so that one division by 28
  // gives the tile index of either level.
  logic                    s24_valid_q;
  slot_tag_t               s24_tag_q;
  logic [LANES-1:0][2:0]   s24_face_q;
  logic [LANES-1:0]        s24_level_q;
  logic [LANES-1:0][12:0]  s24_nx_q;
  logic [LANES-1:0][12:0]  s24_ny_q;
  logic [LANES-1:0][5:0]   s24_fx_q;
  logic [LANES-1:0][5:0]   s24_fy_q;

  logic [LANES-1:0]        half;
  logic [LANES-1:0][12:0]  nx;
  logic [LANES-1:0][12:0]  ny;
  logic [LANES-1:0][5:0]   fx;
  logic [LANES-1:0][5:0]   fy;

  // With the half-resolution shift folded in, each level needs one addition: n = (x_q + 128) >> 6
  // at full resolution, and n = 2 ((x_q + 96) >> 7) at half, whose weight is bits 6:1 of the
  // same sum because 96 and -32 agree modulo 128.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_position
    logic [POS_W-1:0] x_full;
    logic [POS_W-1:0] y_full;
    logic [POS_W-1:0] x_half;
    logic [POS_W-1:0] y_half;

    assign half[lane] = in_level[lane] & ~in_tag.probe;
    assign x_full     = in_x_q[lane] + 20'd128;
    assign y_full     = in_y_q[lane] + 20'd128;
    assign x_half     = in_x_q[lane] + 20'd96;
    assign y_half     = in_y_q[lane] + 20'd96;
    assign nx[lane]   = half[lane] ? {x_half[18:7], 1'b0} : x_full[18:6];
    assign ny[lane]   = half[lane] ? {y_half[18:7], 1'b0} : y_full[18:6];
    assign fx[lane]   = half[lane] ? x_half[6:1] : in_x_q[lane][5:0];
    assign fy[lane]   = half[lane] ? y_half[6:1] : in_y_q[lane][5:0];
  end

  always_ff @(posedge s24_clk) begin
    if (rst) begin
      s24_valid_q <= 1'b0;
    end else begin
      s24_valid_q <= in_valid;
    end
  end

  always_ff @(posedge s24_clk) begin
    s24_tag_q   <= in_tag;
    s24_face_q  <= in_face;
    s24_level_q <= half;
    s24_nx_q    <= nx;
    s24_ny_q    <= ny;
    s24_fx_q    <= fx;
    s24_fy_q    <= fy;
  end

  // STAGE 25: TILE INDEX
  logic                    s25_valid_q;
  slot_tag_t               s25_tag_q;
  logic [LANES-1:0][2:0]   s25_face_q;
  logic [LANES-1:0]        s25_level_q;
  logic [LANES-1:0][12:0]  s25_nx_q;
  logic [LANES-1:0][12:0]  s25_ny_q;
  logic [LANES-1:0][7:0]   s25_i_q;
  logic [LANES-1:0][7:0]   s25_j_q;
  logic [LANES-1:0][5:0]   s25_fx_q;
  logic [LANES-1:0][5:0]   s25_fy_q;

  logic [LANES-1:0][7:0]   tile_i;
  logic [LANES-1:0][7:0]   tile_j;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_index
    logic [25:0] x_product;
    logic [25:0] y_product;

    assign x_product    = s24_nx_q[lane] * TILE_RECIPROCAL;
    assign y_product    = s24_ny_q[lane] * TILE_RECIPROCAL;
    assign tile_i[lane] = x_product[23:16];
    assign tile_j[lane] = y_product[23:16];
  end

  always_ff @(posedge s25_clk) begin
    if (rst) begin
      s25_valid_q <= 1'b0;
    end else begin
      s25_valid_q <= s24_valid_q;
    end
  end

  always_ff @(posedge s25_clk) begin
    s25_tag_q   <= s24_tag_q;
    s25_face_q  <= s24_face_q;
    s25_level_q <= s24_level_q;
    s25_nx_q    <= s24_nx_q;
    s25_ny_q    <= s24_ny_q;
    s25_i_q     <= tile_i;
    s25_j_q     <= tile_j;
    s25_fx_q    <= s24_fx_q;
    s25_fy_q    <= s24_fy_q;
  end

  // STAGE 26: LOCAL POSITION AND BANKS
  logic                    s26_valid_q;
  slot_tag_t               s26_tag_q;
  lane_t [LANES-1:0]       s26_lane_q;
  logic                    s26_same_q;

  lane_t [LANES-1:0]       local_lane;
  logic                    same_tile;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_local
    logic [12:0] x_rest;
    logic [12:0] y_rest;
    logic [4:0]  cx;
    logic [4:0]  cy;
    logic [4:0]  row_first;
    logic [4:0]  row_second;
    logic [4:0]  word_first;
    logic [4:0]  word_second;
    logic [19:0] banks;

    assign x_rest = s25_nx_q[lane] - {s25_i_q[lane], 5'd0} + {3'd0, s25_i_q[lane], 2'd0};
    assign y_rest = s25_ny_q[lane] - {s25_j_q[lane], 5'd0} + {3'd0, s25_j_q[lane], 2'd0};
    assign cx     = s25_level_q[lane] ? {1'b0, x_rest[4:1]} : x_rest[4:0];
    assign cy     = s25_level_q[lane] ? {1'b0, y_rest[4:1]} : y_rest[4:0];

    // Row groups and word columns of the quad: two rows, and a second word for odd columns.
    assign row_first   = s25_level_q[lane] ? {4'd0, cy[0]} : {3'd0, cy[1:0]};
    assign row_second  = s25_level_q[lane] ? {4'd0, ~cy[0]} : {3'd0, cy[1:0] + 2'd1};
    assign word_first  = s25_level_q[lane] ? {4'd0, cx[1]} : {3'd0, cx[2:1]};
    assign word_second = s25_level_q[lane] ? {4'd0, ~cx[1]} : {3'd0, cx[2:1] + 2'd1};

    always_comb begin
      banks = '0;
      if (!s25_tag_q.probe) begin
        if (s25_level_q[lane]) begin
          banks[5'd16 + 5'd2 * row_first + word_first]  = 1'b1;
          banks[5'd16 + 5'd2 * row_second + word_first] = 1'b1;
          if (cx[0]) begin
            banks[5'd16 + 5'd2 * row_first + word_second]  = 1'b1;
            banks[5'd16 + 5'd2 * row_second + word_second] = 1'b1;
          end
        end else begin
          banks[5'd4 * row_first + word_first]  = 1'b1;
          banks[5'd4 * row_second + word_first] = 1'b1;
          if (cx[0]) begin
            banks[5'd4 * row_first + word_second]  = 1'b1;
            banks[5'd4 * row_second + word_second] = 1'b1;
          end
        end
      end
    end

    assign local_lane[lane].tile.face = s25_face_q[lane];
    assign local_lane[lane].tile.i    = s25_i_q[lane];
    assign local_lane[lane].tile.j    = s25_j_q[lane];
    assign local_lane[lane].level     = s25_level_q[lane];
    assign local_lane[lane].cx        = cx;
    assign local_lane[lane].cy        = cy;
    assign local_lane[lane].fx        = s25_fx_q[lane];
    assign local_lane[lane].fy        = s25_fy_q[lane];
    assign local_lane[lane].banks     = banks;
  end

  if (LANES == 2) begin : gen_same
    assign same_tile = local_lane[0].tile == local_lane[1].tile;
  end else begin : gen_single
    assign same_tile = 1'b0;
  end

  always_ff @(posedge s26_clk) begin
    if (rst) begin
      s26_valid_q <= 1'b0;
    end else begin
      s26_valid_q <= s25_valid_q;
    end
  end

  always_ff @(posedge s26_clk) begin
    s26_tag_q  <= s25_tag_q;
    s26_lane_q <= local_lane;
    s26_same_q <= same_tile;
  end

  // STAGE 27: THE PAIR THAT WAS CANDIDATE IN THE LAST CYCLE
  // The stall register acts one cycle after the arbiter's decision, so a pair that must wait
  // is held here while stage 26 already holds the next one.
  logic                    s27_valid_q;
  slot_tag_t               s27_tag_q;
  lane_t [LANES-1:0]       s27_lane_q;
  logic                    s27_same_q;

  always_ff @(posedge s27_clk) begin
    if (rst) begin
      s27_valid_q <= 1'b0;
    end else begin
      s27_valid_q <= s26_valid_q;
    end
  end

  always_ff @(posedge s27_clk) begin
    s27_tag_q  <= s26_tag_q;
    s27_lane_q <= s26_lane_q;
    s27_same_q <= s26_same_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_held
    assign held_cx[lane] = s27_lane_q[lane].cx;
    assign held_cy[lane] = s27_lane_q[lane].cy;
  end

  // CANDIDATE
  lane_t [LANES-1:0] cand_lane;
  logic              cand_pair;

  assign cand_valid     = stall_select ? s27_valid_q : s26_valid_q;
  assign cand_tag       = stall_select ? s27_tag_q : s26_tag_q;
  assign cand_lane      = stall_select ? s27_lane_q : s26_lane_q;
  assign cand_probe     = cand_tag.probe;
  assign cand_pair      = cand_valid & ~cand_tag.probe;

  // TAG ARRAY
  logic [SLOTS-1:0]  tag_valid_q;
  tile_t [SLOTS-1:0] tag_q;

  function automatic logic [2:0] encode(logic [SLOTS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        index = index | 3'(s);
      end
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] lowest(logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] result;
    logic             found;
    result = '0;
    found  = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (mask[s] && !found) begin
        result[s] = 1'b1;
        found     = 1'b1;
      end
    end
    return result;
  endfunction

  // Both stage 26 and stage 27 are compared, and the stall register picks one of the results,
  // so that the wide candidate multiplexer stays off the arbiter's decision path.
  logic [LANES-1:0][SLOTS-1:0] cand_match;
  logic [SLOTS-1:0]            busy;
  lane_t [1:0][LANES-1:0]      source;

  assign source[0] = s26_lane_q;
  assign source[1] = s27_lane_q;

  for (genvar held = 0; held < 2; held++) begin : gen_source
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
        assign src_match[held][lane][s] = tag_valid_q[s] & (tag_q[s] == source[held][lane].tile);
      end

      assign src_level[held][lane] = source[held][lane].level;
      assign src_cx[held][lane]    = source[held][lane].cx;
      assign src_cy[held][lane]    = source[held][lane].cy;
      assign src_banks[held][lane] = source[held][lane].banks;
    end
  end

  assign src_same_tile = {s27_same_q, s26_same_q};

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_compare
    assign cand_match[lane] = stall_select ? src_match[1][lane] : src_match[0][lane];
    assign cand_hit[lane]   = |cand_match[lane];
    assign cand_slot[lane]  = encode(cand_match[lane]);
    assign cand_level[lane] = cand_lane[lane].level;
    assign cand_cx[lane]    = cand_lane[lane].cx;
    assign cand_cy[lane]    = cand_lane[lane].cy;
    assign cand_fx[lane]    = cand_lane[lane].fx;
    assign cand_fy[lane]    = cand_lane[lane].fy;
    assign cand_banks[lane] = cand_lane[lane].banks;
  end

  // Slots that the candidate reads are never evicted.
  always_comb begin
    busy = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cand_pair) begin
        busy = busy | cand_match[lane];
      end
    end
  end

  // LEAST RECENTLY USED ORDER
  // older_q[a][b] for a < b is set when slot a was used before slot b.
  logic [SLOTS-1:0][SLOTS-1:0] older_q;
  logic [SLOTS-1:0][SLOTS-1:0] older_d;
  logic [SLOTS-1:0]            touch;

  function automatic logic is_older(logic [SLOTS-1:0][SLOTS-1:0] order, int a, int b);
    return (a < b) ? order[a][b] : ~order[b][a];
  endfunction

  function automatic logic [SLOTS-1:0] oldest(logic [SLOTS-1:0] eligible, logic [SLOTS-1:0][SLOTS-1:0] order);
    logic [SLOTS-1:0] result;
    for (int a = 0; a < SLOTS; a++) begin
      result[a] = eligible[a];
      for (int b = 0; b < SLOTS; b++) begin
        if (b != a && eligible[b] && !is_older(order, a, b)) begin
          result[a] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  always_comb begin
    older_d = older_q;
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = a + 1; b < SLOTS; b++) begin
        if (touch[b]) begin
          older_d[a][b] = 1'b1;
        end else if (touch[a]) begin
          older_d[a][b] = 1'b0;
        end
      end
    end
  end

  // CLAIMS
  // A prefetch claims each slot that its box names for the box's block. A claimed slot is
  // protected from prefetch evictions until the pixel pairs have passed that block.
  logic [SLOTS-1:0]       claim_valid_q;
  logic [SLOTS-1:0][3:0]  claim_block_q;
  logic [3:0]             cur_block_q;
  logic [SLOTS-1:0]       protect;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_protect
    logic [3:0] ahead;

    assign ahead      = claim_block_q[s] - cur_block_q;
    assign protect[s] = claim_valid_q[s] & ~ahead[3];
  end

  // VICTIMS
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] open_slots;
  logic [SLOTS-1:0] prefetch_victim;
  logic [SLOTS-1:0] demand_victim;

  assign free_slots = ~tag_valid_q & ~busy;
  assign open_slots = tag_valid_q & ~busy & ~protect;

  always_comb begin
    if (|free_slots) begin
      prefetch_victim = lowest(free_slots);
      demand_victim   = lowest(free_slots);
    end else if (|open_slots) begin
      prefetch_victim = oldest(open_slots, older_q);
      demand_victim   = oldest(open_slots, older_q);
    end else begin
      prefetch_victim = '0;
      demand_victim   = oldest(~busy, older_q);
    end
  end

  // DEMAND MISS
  // A pair whose tile is absent names it here. The next cycle retags a slot for it, so the
  // pair finds the tile resident one cycle later and waits for its rows.
  logic       demand_valid_q;
  tile_t      demand_tile_q;
  logic       demand_capture;
  tile_t      missing_tile;
  logic       demand_event_q;

  always_comb begin
    demand_capture = 1'b0;
    missing_tile   = cand_lane[0].tile;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (cand_pair && !cand_hit[lane]) begin
        demand_capture = !demand_valid_q;
        missing_tile   = cand_lane[lane].tile;
      end
    end
  end

  // PREFETCH ENGINE AND LOOKUP PORT
  logic             engine_active_q;
  box_t             engine_box_q;
  logic [7:0]       engine_i_q;
  logic [7:0]       engine_j_q;
  tile_t            lookup_tile;
  logic [SLOTS-1:0] lookup_match;
  logic             lookup_hit;
  logic             engine_step;
  logic             engine_end;
  logic             demand_alloc;
  logic             prefetch_alloc;
  logic             prefetch_hit;
  logic [SLOTS-1:0] alloc_onehot;

  assign lookup_tile = demand_valid_q ? demand_tile_q : tile_t'{engine_box_q.face, engine_i_q, engine_j_q};

  for (genvar s = 0; s < SLOTS; s++) begin : gen_lookup
    assign lookup_match[s] = tag_valid_q[s] & (tag_q[s] == lookup_tile);
  end

  assign lookup_hit     = |lookup_match;
  assign demand_alloc   = demand_valid_q & ~lookup_hit;
  assign engine_step    = engine_active_q & ~demand_valid_q & (lookup_hit | (|prefetch_victim));
  assign prefetch_alloc = engine_step & ~lookup_hit;
  assign prefetch_hit   = engine_step & lookup_hit;
  assign engine_end     = engine_i_q == engine_box_q.imax && engine_j_q == engine_box_q.jmax;
  assign alloc_onehot   = demand_alloc ? demand_victim : prefetch_victim;

  assign alloc_valid = demand_alloc | prefetch_alloc;
  assign alloc_slot  = encode(alloc_onehot);
  assign alloc_face  = lookup_tile.face;
  assign alloc_i     = lookup_tile.i;
  assign alloc_j     = lookup_tile.j;

  assign touch = (cand_go & cand_pair ? busy : '0) | (prefetch_hit ? lookup_match : '0) | (alloc_valid ? alloc_onehot : '0);

  // CORNER STORE
  // Corners of the left and right lines of the probe column, by row of the block grid.
  tile_t [4:0] left_q;
  tile_t [4:0] right_q;
  tile_t [4:0] left_d;
  tile_t [4:0] right_d;
  logic [3:0]  column_base_q;
  logic [3:0]  column_base_d;
  logic        probe_taken;
  logic        shift;
  logic        up;

  assign probe_taken   = cand_go & cand_valid & cand_tag.probe;
  assign shift         = cand_tag.x[8];
  assign up            = cand_tag.y[2];
  assign column_base_d = (probe_taken & shift) ? column_base_q + 4'd4 : column_base_q;

  always_comb begin
    left_d  = left_q;
    right_d = right_q;
    if (probe_taken && shift) begin
      left_d = right_q;
    end
    if (probe_taken) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (cand_tag.x[4 * lane + 3]) begin
          right_d[cand_tag.x[4 * lane +: 3]] = cand_lane[lane].tile;
        end else begin
          left_d[cand_tag.x[4 * lane +: 3]] = cand_lane[lane].tile;
        end
      end
    end
  end

  // BOX REQUESTS
  // The four corners of a block are copied out when the probe that completes them passes,
  // because the store moves on with the next probe column.
  request_t [REQUESTS-1:0] request_q;
  logic [1:0]              request_write_q;
  logic [1:0]              request_read_q;
  logic [2:0]              request_count_q;
  logic [1:0]              new_requests;
  request_t [1:0]          new_request;
  logic                    request_pop;

  for (genvar box = 0; box < 2; box++) begin : gen_request
    logic       wanted;
    logic [1:0] block;
    logic [2:0] top;

    assign wanted = (box == 0) ? cand_tag.x[9] : cand_tag.x[12];
    assign block  = (box == 0) ? cand_tag.x[11:10] : cand_tag.y[1:0];
    assign top    = up ? 3'd3 - {1'b0, block} : {1'b0, block};

    assign new_request[box].corner[0] = left_d[top];
    assign new_request[box].corner[1] = left_d[top + 3'd1];
    assign new_request[box].corner[2] = right_d[top];
    assign new_request[box].corner[3] = right_d[top + 3'd1];
    assign new_request[box].block     = column_base_d + {2'd0, block};
    assign new_requests[box]          = probe_taken & wanted;
  end

  // A request that finds the queue full is dropped; its block then misses on demand.
  logic       push_first;
  logic       push_second;
  logic [2:0] request_room;

  assign request_room = 3'(REQUESTS) - request_count_q;
  assign push_first   = new_requests[0] & (request_room != 3'd0);
  assign push_second  = new_requests[1] & (request_room > {2'd0, push_first});

  // BOX FORMATION
  // A corner leads when no earlier corner of the request lies on its face, and every cycle
  // takes the next leader. The first stage spans the corners of the leader's face and notes
  // the edges shared with the other faces; the second grows the box toward those edges and
  // writes it into the queue.
  box_t [BOXES-1:0] box_q;
  logic [2:0]       box_write_q;
  logic [2:0]       box_read_q;
  logic [3:0]       box_count_q;
  logic [3:0]       led_q;
  logic [7:0]       last_tile_q;
  request_t         head;
  logic             head_valid_q;
  logic             head_load;
  logic [3:0]       leads_q;
  logic [3:0]       leads;
  logic [3:0]       leader;
  logic             leader_valid;
  logic             leader_last;
  box_t             span;
  logic [3:0]       span_edges;
  logic             span_valid_q;
  box_t             span_q;
  logic [3:0]       span_edges_q;
  box_t             grown;
  logic             box_push;
  logic             box_pop;
  logic             form;

  // The oldest request moves into a head register, with its leading corners worked out on
  // the way, when the head before it is done.
  assign head_load = (request_count_q != 3'd0) & (~head_valid_q | request_pop);

  always_ff @(posedge control_clk) begin
    if (head_load) begin
      head    <= request_q[request_read_q];
      leads_q <= leads;
    end
  end

  // Edge of face f shared with face g: bit 0 left, 1 right, 2 top, 3 bottom.
  function automatic logic [3:0] shared_edge(logic [2:0] f, logic [2:0] g);
    logic [3:0] edge_bits;
    edge_bits = 4'd0;
    case ({f, g})
      {3'd0, 3'd2}, {3'd1, 3'd2}, {3'd2, 3'd5}, {3'd3, 3'd4}, {3'd4, 3'd2}, {3'd5, 3'd2}: edge_bits = 4'b0100;
      {3'd0, 3'd3}, {3'd1, 3'd3}, {3'd2, 3'd4}, {3'd3, 3'd5}, {3'd4, 3'd3}, {3'd5, 3'd3}: edge_bits = 4'b1000;
      {3'd0, 3'd4}, {3'd1, 3'd5}, {3'd2, 3'd1}, {3'd3, 3'd1}, {3'd4, 3'd1}, {3'd5, 3'd0}: edge_bits = 4'b0001;
      {3'd0, 3'd5}, {3'd1, 3'd4}, {3'd2, 3'd0}, {3'd3, 3'd0}, {3'd4, 3'd0}, {3'd5, 3'd1}: edge_bits = 4'b0010;
      default: edge_bits = 4'b0000;
    endcase
    return edge_bits;
  endfunction

  always_comb begin
    request_t waiting;
    waiting = request_q[request_read_q];
    for (int a = 0; a < 4; a++) begin
      leads[a] = 1'b1;
      for (int c = 0; c < a; c++) begin
        if (waiting.corner[c].face == waiting.corner[a].face) begin
          leads[a] = 1'b0;
        end
      end
    end
  end

  assign leader       = head_valid_q ? 4'(lowest({4'd0, leads_q & ~led_q})) : 4'd0;
  assign leader_valid = |leader;
  assign leader_last  = (leads_q & ~led_q & ~leader) == 4'd0;

  always_comb begin
    tile_t first;
    first = '0;
    for (int a = 0; a < 4; a++) begin
      if (leader[a]) begin
        first = first | head.corner[a];
      end
    end

    span       = '0;
    span.face  = first.face;
    span.block = head.block;
    span.imin  = first.i;
    span.imax  = first.i;
    span.jmin  = first.j;
    span.jmax  = first.j;
    span_edges = 4'd0;
    for (int c = 0; c < 4; c++) begin
      if (head.corner[c].face == first.face) begin
        if (head.corner[c].i < span.imin) begin
          span.imin = head.corner[c].i;
        end
        if (head.corner[c].i > span.imax) begin
          span.imax = head.corner[c].i;
        end
        if (head.corner[c].j < span.jmin) begin
          span.jmin = head.corner[c].j;
        end
        if (head.corner[c].j > span.jmax) begin
          span.jmax = head.corner[c].j;
        end
      end else begin
        span_edges = span_edges | shared_edge(first.face, head.corner[c].face);
      end
    end
  end

  // A leader is taken only when the queue has room for it behind the box in the second stage.
  assign form        = leader_valid & ({1'b0, box_count_q} + {4'd0, span_valid_q} < 5'(BOXES));
  assign request_pop = form & leader_last;
  assign box_push    = span_valid_q;
  assign box_pop     = ~engine_active_q & (box_count_q != 4'd0);

  always_comb begin
    grown      = span_q;
    grown.imin = span_edges_q[0] ? ((span_q.imin > BOX_REACH) ? span_q.imin - BOX_REACH : 8'd0) : span_q.imin;
    grown.imax = span_edges_q[1] ? ((span_q.imax + BOX_REACH < last_tile_q) ? span_q.imax + BOX_REACH : last_tile_q) : span_q.imax;
    grown.jmin = span_edges_q[2] ? ((span_q.jmin > BOX_REACH) ? span_q.jmin - BOX_REACH : 8'd0) : span_q.jmin;
    grown.jmax = span_edges_q[3] ? ((span_q.jmax + BOX_REACH < last_tile_q) ? span_q.jmax + BOX_REACH : last_tile_q) : span_q.jmax;
  end

  always_ff @(posedge control_clk) begin
    span_q       <= span;
    span_edges_q <= span_edges;
  end

  // STATE UPDATE
  logic [12:0] face_size_q;
  logic [25:0] last_product;

  assign last_product = 26'(face_size_q + 13'd1) * 26'(TILE_RECIPROCAL);

  always_ff @(posedge control_clk) begin
    if (rst || frame_start) begin
      tag_valid_q     <= '0;
      claim_valid_q   <= '0;
      cur_block_q     <= '0;
      demand_valid_q  <= 1'b0;
      engine_active_q <= 1'b0;
      request_count_q <= '0;
      request_write_q <= '0;
      request_read_q  <= '0;
      box_count_q     <= '0;
      box_write_q     <= '0;
      box_read_q      <= '0;
      led_q           <= '0;
      span_valid_q    <= 1'b0;
      head_valid_q    <= 1'b0;
      column_base_q   <= 4'd12;
    end else begin
      if (cand_go && cand_pair && cand_tag.block_last) begin
        cur_block_q <= cur_block_q + 4'd1;
        for (int s = 0; s < SLOTS; s++) begin
          if (claim_block_q[s] == cur_block_q) begin
            claim_valid_q[s] <= 1'b0;
          end
        end
      end
      if (alloc_valid) begin
        tag_valid_q[alloc_slot]   <= 1'b1;
        claim_valid_q[alloc_slot] <= 1'b1;
      end
      if (prefetch_hit) begin
        claim_valid_q[encode(lookup_match)] <= 1'b1;
      end
      demand_valid_q <= demand_capture;
      if (box_pop) begin
        engine_active_q <= 1'b1;
      end else if (engine_step && engine_end) begin
        engine_active_q <= 1'b0;
      end
      request_count_q <= request_count_q + 3'(push_first) + 3'(push_second) - 3'(head_load);
      request_write_q <= request_write_q + 2'(push_first) + 2'(push_second);
      request_read_q  <= request_read_q + 2'(head_load);
      head_valid_q    <= head_load | (head_valid_q & ~request_pop);
      box_count_q     <= box_count_q + 4'(box_push) - 4'(box_pop);
      box_write_q     <= box_write_q + 3'(box_push);
      box_read_q      <= box_read_q + 3'(box_pop);
      span_valid_q <= form;
      if (request_pop) begin
        led_q <= '0;
      end else if (form) begin
        led_q <= led_q | leader;
      end
      column_base_q <= column_base_d;
    end
  end

  always_ff @(posedge control_clk) begin
    if (alloc_valid) begin
      tag_q[alloc_slot] <= lookup_tile;
    end
    if (alloc_valid) begin
      claim_block_q[alloc_slot] <= demand_alloc ? cur_block_q : engine_box_q.block;
    end else if (prefetch_hit) begin
      claim_block_q[encode(lookup_match)] <= engine_box_q.block;
    end
    older_q        <= older_d;
    demand_tile_q  <= missing_tile;
    demand_event_q <= demand_capture & ~rst;
    left_q         <= left_d;
    right_q        <= right_d;
    face_size_q    <= cfg.in_face_size;
    last_tile_q    <= last_product[23:16];
  end

  // ENGINE POSITION
  always_ff @(posedge control_clk) begin
    if (box_pop) begin
      engine_box_q <= box_q[box_read_q];
      engine_i_q   <= box_q[box_read_q].imin;
      engine_j_q   <= box_q[box_read_q].jmin;
    end else if (engine_step) begin
      if (engine_i_q == engine_box_q.imax) begin
        engine_i_q <= engine_box_q.imin;
        engine_j_q <= engine_j_q + 8'd1;
      end else begin
        engine_i_q <= engine_i_q + 8'd1;
      end
    end
  end

  // QUEUE ENTRIES
  for (genvar e = 0; e < REQUESTS; e++) begin : gen_request_entry
    logic entry_clk;
    logic first_here;
    logic second_here;

    assign first_here  = push_first & (request_write_q == 2'(e));
    assign second_here = push_second & (request_write_q + 2'(push_first) == 2'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here | second_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    request_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= first_here ? new_request[0] : new_request[1];
    end

    assign request_q[e] = entry_q;
  end

  for (genvar e = 0; e < BOXES; e++) begin : gen_box_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (box_push & (box_write_q == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    box_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= grown;
    end

    assign box_q[e] = entry_q;
  end

  assign ev_demand_miss = demand_event_q;

endmodule
