// Sample position and tile index of the tag stages against the specification, at both levels.
module tb_tile_tags;
  import reproject_pkg::*;

  localparam int LANES = 2;
  localparam int DEPTH = 3;   // stage 23 inputs to the stage 26 candidate

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // STAGE 23 INPUTS
  frame_cfg_t                  cfg = '0;
  logic                        in_valid = 1'b0;
  slot_tag_t                   in_tag = '0;
  logic [LANES-1:0][2:0]       in_face = '0;
  logic [LANES-1:0][POS_W-1:0] in_x_q = '0;
  logic [LANES-1:0][POS_W-1:0] in_y_q = '0;
  logic [LANES-1:0]            in_level = '0;

  // CANDIDATE
  logic                        cand_valid;
  logic                        cand_probe;
  slot_tag_t                   cand_tag;
  logic [LANES-1:0]            cand_hit;
  logic [LANES-1:0][2:0]       cand_slot;
  logic [LANES-1:0]            cand_level;
  logic [LANES-1:0][4:0]       cand_cx;
  logic [LANES-1:0][4:0]       cand_cy;
  logic [LANES-1:0][5:0]       cand_fx;
  logic [LANES-1:0][5:0]       cand_fy;
  logic [LANES-1:0][19:0]      cand_banks;
  logic [1:0][LANES-1:0][7:0]  src_match;
  logic [1:0][LANES-1:0]       src_level;
  logic [1:0][LANES-1:0][4:0]  src_cx;
  logic [1:0][LANES-1:0][4:0]  src_cy;
  logic [1:0][LANES-1:0][19:0] src_banks;
  logic [1:0]                  src_same_tile;
  logic [LANES-1:0][4:0]       held_cx;
  logic [LANES-1:0][4:0]       held_cy;
  logic                        alloc_valid;
  logic [2:0]                  alloc_slot;
  logic [2:0]                  alloc_face;
  logic [7:0]                  alloc_i;
  logic [7:0]                  alloc_j;
  logic                        ev_demand_miss;

  tile_tags #(.LANES(LANES)) u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .cfg           (cfg),
    .frame_start   (1'b0),
    .stall_tags    (1'b0),
    .stall_select  (1'b0),
    .in_valid      (in_valid),
    .in_tag        (in_tag),
    .in_face       (in_face),
    .in_x_q        (in_x_q),
    .in_y_q        (in_y_q),
    .in_level      (in_level),
    .cand_valid    (cand_valid),
    .cand_probe    (cand_probe),
    .cand_tag      (cand_tag),
    .cand_hit      (cand_hit),
    .cand_slot     (cand_slot),
    .cand_level    (cand_level),
    .cand_cx       (cand_cx),
    .cand_cy       (cand_cy),
    .cand_fx       (cand_fx),
    .cand_fy       (cand_fy),
    .cand_banks    (cand_banks),
    .cand_go       (1'b1),
    .src_match     (src_match),
    .src_level     (src_level),
    .src_cx        (src_cx),
    .src_cy        (src_cy),
    .src_banks     (src_banks),
    .src_same_tile (src_same_tile),
    .held_cx       (held_cx),
    .held_cy       (held_cy),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_face    (alloc_face),
    .alloc_i       (alloc_i),
    .alloc_j       (alloc_j),
    .ev_demand_miss(ev_demand_miss)
  );

  // SPECIFICATION
  typedef struct {
    int first;     // x_0
    int weight;    // f_x
    int tile;      // i
    int local_at;  // c_x
  } axis_t;

  function automatic int floor_divide(int value, int divisor);
    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  function automatic axis_t expected_axis(int x_q, logic half);
    axis_t result;
    int    position;

    position = half ? ((x_q - 32) >>> 1) : x_q;
    result.first = position >>> 6;
    result.weight = position & 63;
    if (half) begin
      result.tile = floor_divide(result.first + 1, 14);
      result.local_at = result.first + 1 - 14 * result.tile;
    end else begin
      result.tile = floor_divide(result.first + 2, 28);
      result.local_at = result.first + 2 - 28 * result.tile;
    end
    return result;
  endfunction

  // CHECKS
  typedef struct {
    string name;
    logic  probe;
    logic  [LANES-1:0] level;
    int    x_q[LANES];
    int    y_q[LANES];
  } sent_t;

  sent_t sent[$];
  int    errors;
  int    checked;

  task automatic report(string what, sent_t pair, int lane, int got, int want);
    errors++;
    if (errors <= 10) begin
      $display("mismatch %s %s lane %0d, x_q %0d y_q %0d level %0d: got %0d expected %0d", pair.name, what, lane,
               pair.x_q[lane], pair.y_q[lane], pair.level[lane], got, want);
    end
  endtask

  task automatic check_candidate(sent_t pair);
    for (int lane = 0; lane < LANES; lane++) begin
      logic  half;
      axis_t x;
      axis_t y;

      half = pair.level[lane] & ~pair.probe;
      x = expected_axis(pair.x_q[lane], half);
      y = expected_axis(pair.y_q[lane], half);
      if (cand_level[lane] != half) report("level", pair, lane, int'(cand_level[lane]), int'(half));
      if (int'(cand_fx[lane]) != x.weight) report("f_x", pair, lane, int'(cand_fx[lane]), x.weight);
      if (int'(cand_fy[lane]) != y.weight) report("f_y", pair, lane, int'(cand_fy[lane]), y.weight);
      if (int'(cand_cx[lane]) != x.local_at) report("c_x", pair, lane, int'(cand_cx[lane]), x.local_at);
      if (int'(cand_cy[lane]) != y.local_at) report("c_y", pair, lane, int'(cand_cy[lane]), y.local_at);
      if (int'(u_dut.s26_lane_q[lane].tile.i) != x.tile) report("i", pair, lane, int'(u_dut.s26_lane_q[lane].tile.i), x.tile);
      if (int'(u_dut.s26_lane_q[lane].tile.j) != y.tile) report("j", pair, lane, int'(u_dut.s26_lane_q[lane].tile.j), y.tile);
    end
    checked++;
  endtask

  // One pair a cycle; the pair sent DEPTH cycles earlier is the stage 26 candidate.
  task automatic send(sent_t pair);
    @(negedge clk);
    if (sent.size() == DEPTH) begin
      check_candidate(sent.pop_front());
    end
    in_valid = 1'b1;
    in_tag = '0;
    in_tag.probe = pair.probe;
    for (int lane = 0; lane < LANES; lane++) begin
      in_face[lane] = 3'(lane + 1);
      in_x_q[lane] = POS_W'(pair.x_q[lane]);
      in_y_q[lane] = POS_W'(pair.y_q[lane]);
    end
    in_level = pair.level;
    sent.push_back(pair);
  endtask

  task automatic drain();
    while (sent.size() > 0) begin
      @(negedge clk);
      in_valid = 1'b0;
      check_candidate(sent.pop_front());
    end
  endtask

  // Every face position of a face size at both levels: lane 0 sweeps x_q, lane 1 sweeps y_q.
  task automatic sweep(int face_size);
    int    top;
    sent_t pair;

    top = 64 * face_size - 32;
    for (int level = 0; level < 2; level++) begin
      for (int v = -32; v <= top; v++) begin
        pair.name = $sformatf("F_in %0d", face_size);
        pair.probe = (v % 97) == 0;
        pair.level = {LANES{1'(level)}};
        pair.x_q[0] = v;
        pair.y_q[0] = top - 32 - v;
        pair.x_q[1] = $urandom_range(top + 32) - 32;
        pair.y_q[1] = v;
        send(pair);
      end
    end
  endtask

  initial begin
    sent_t centre;

    errors = 0;
    checked = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // The centre of half-resolution pixel (0, 0) lies at full-resolution position (1/2, 1/2),
    // so it samples that pixel alone.
    centre.name = "half-resolution centre";
    centre.probe = 1'b0;
    centre.level = '1;
    centre.x_q = '{32, 160};
    centre.y_q = '{32, 32};
    send(centre);

    sweep(56);
    sweep(2560);
    sweep(4096);
    drain();

    if (errors != 0) begin
      $display("FAIL tile_tags: %0d mismatches in %0d pairs", errors, checked);
      $fatal(1, "FAIL tile_tags");
    end
    $display("PASS tile_tags: %0d pairs", checked);
    $finish;
  end

endmodule
