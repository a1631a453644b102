// Bank arbitration between the lanes and the fill, and the stall register with its clones.
module bank_arbiter
  import reproject_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // CANDIDATE FROM THE TAGS
  input  logic                          cand_valid,
  input  logic                          cand_probe,
  input  slot_tag_t                     cand_tag,
  input  logic [LANES-1:0]              cand_hit,
  input  logic [LANES-1:0][2:0]         cand_slot,
  input  logic [LANES-1:0]              cand_level,
  input  logic [LANES-1:0][4:0]         cand_cx,
  input  logic [LANES-1:0][4:0]         cand_cy,
  input  logic [LANES-1:0][5:0]         cand_fx,
  input  logic [LANES-1:0][5:0]         cand_fy,
  input  logic [LANES-1:0][19:0]        cand_banks,
  output logic                          cand_go,

  // BOTH POSSIBLE CANDIDATES: STAGE 26 (0) AND STAGE 27 (1)
  input  logic [1:0][LANES-1:0][7:0]    src_match,
  input  logic [1:0][LANES-1:0]         src_level,
  input  logic [1:0][LANES-1:0][4:0]    src_cx,
  input  logic [1:0][LANES-1:0][4:0]    src_cy,
  input  logic [1:0][LANES-1:0][19:0]   src_banks,
  input  logic [1:0]                    src_same_tile,

  // PAIR IN STAGE 27
  input  logic [LANES-1:0][4:0]         held_cx,
  input  logic [LANES-1:0][4:0]         held_cy,

  // ROW STATE AND OUTPUT ROOM
  input  logic [7:0][5:0]               valid_rows,
  input  logic                          out_ready,

  // WRITE BUFFERS, NOT COUNTING THE WORD WRITTEN IN THIS CYCLE
  input  logic [19:0]                   wb_valid,
  input  logic [19:0]                   wb_full,
  input  logic [19:0][7:0]              wb_address,
  input  logic [19:0][63:0]             wb_data,
  input  logic [19:0]                   wb_drop,
  output logic [19:0]                   wb_pop,

  // STALL REGISTER AND ITS CLONES
  output logic                          stall_pair,
  output logic [LANES-1:0]              stall_lane,
  output logic                          stall_tags,
  output logic                          stall_select,
  output logic                          wait_valid,
  output logic [2:0]                    wait_slot,

  // BANK PORTS, FROM REGISTERS THROUGH ONE MULTIPLEXER
  output logic [19:0]                   bank_ce,
  output logic [19:0]                   bank_we,
  output logic [19:0][7:0]              bank_address,
  output logic [19:0][63:0]             bank_wdata,

  // READS IN FLIGHT
  output logic                          rd_done,
  output slot_tag_t                     rd_tag,
  output logic [LANES-1:0]              rd_lane,
  output logic [LANES-1:0][5:0]         rd_fx,
  output logic [LANES-1:0][5:0]         rd_fy,
  output logic [LANES-1:0][3:0][4:0]    rd_bank,
  output logic [LANES-1:0][3:0]         rd_upper,

  // EVENTS
  output logic                          ev_stall_miss,
  output logic                          ev_stall_conflict,
  output logic                          ev_stall_output
);

  localparam int BANKS = 20;

  logic stall_select_q;   // stall clone that picks the candidate

  // Local address of the word that a quad at (cx, cy) reads in bank b, without the slot bits.
  function automatic logic [4:0] word_address(logic level, logic [4:0] cx, logic [4:0] cy, int b);
    logic [4:0] row;
    logic [3:0] column;
    if (level) begin
      row    = (cy[0] == 1'((b - 16) / 2)) ? cy : cy + 5'd1;
      column = (cx[1] == 1'((b - 16) % 2)) ? cx[4:1] : cx[4:1] + 4'd1;
      return {column[2:1], row[3:1]};
    end
    row    = (cy[1:0] == 2'(b / 4)) ? cy : cy + 5'd1;
    column = (cx[2:1] == 2'(b % 4)) ? cx[4:1] : cx[4:1] + 4'd1;
    return {column[3:2], row[4:2]};
  endfunction

  // READINESS AND CONFLICT OF BOTH POSSIBLE CANDIDATES
  // Each is worked out for stage 26 and for stage 27, and the stall register picks one, so
  // that the decision does not wait for the candidate multiplexer.
  logic [1:0][LANES-1:0] source_ready;
  logic [1:0]            source_conflict;

  for (genvar held = 0; held < 2; held++) begin : gen_source
    logic [LANES-1:0][BANKS-1:0][4:0] address;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      logic [4:0]       cy;
      logic [5:0]       needed;
      logic [7:0]       slot_ready;

      assign cy = src_cy[held][lane];

      for (genvar b = 0; b < BANKS; b++) begin : gen_word
        assign address[lane][b] = word_address(b >= 16, src_cx[held][lane], cy, b);
      end

      // A full row becomes valid with the half row that it completes, so half row v can be
      // read once full row 2v + 1 is valid.
      assign needed = src_level[held][lane] ? {cy, 1'b0} + 6'd4 : {1'b0, cy} + 6'd2;

      for (genvar s = 0; s < 8; s++) begin : gen_slot
        assign slot_ready[s] = src_match[held][lane][s] & (valid_rows[s] >= needed);
      end

      assign source_ready[held][lane] = |slot_ready;
    end

    if (LANES == 2) begin : gen_conflict
      logic [BANKS-1:0] clash;

      for (genvar b = 0; b < BANKS; b++) begin : gen_bank
        assign clash[b] = src_banks[held][0][b] & src_banks[held][1][b] & (~src_same_tile[held] | (address[0][b] != address[1][b]));
      end

      assign source_conflict[held] = |clash;
    end else begin : gen_single
      assign source_conflict[held] = 1'b0;
    end
  end

  logic [LANES-1:0] lane_ready;
  logic             conflict;

  assign lane_ready = stall_select_q ? source_ready[1] : source_ready[0];
  assign conflict   = stall_select_q ? source_conflict[1] : source_conflict[0];

  // QUAD PIXELS OF THE CANDIDATE, IN THE ORDER P00, P10, P01, P11
  logic [LANES-1:0][3:0][4:0] quad_bank;
  logic [LANES-1:0][3:0]      quad_upper;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_quad_lane
    for (genvar q = 0; q < 4; q++) begin : gen_quad
      logic [4:0] x;
      logic [4:0] y;

      assign x = (q % 2 == 1) ? cand_cx[lane] + 5'd1 : cand_cx[lane];
      assign y = (q / 2 == 1) ? cand_cy[lane] + 5'd1 : cand_cy[lane];
      assign quad_bank[lane][q]  = cand_level[lane] ? {3'b100, y[0], x[1]} : {1'b0, y[1:0], x[2:1]};
      assign quad_upper[lane][q] = x[0];
    end
  end

  // DECISION
  // The candidate is the pair that stage 27 holds in the next cycle. Its reads go to the
  // bank registers now, and the stall register says whether it stays there.
  logic             phase_q;
  logic             pair;
  logic             miss;
  logic             hold_output;
  logic             force_fill;
  logic             split;
  logic             read_first;
  logic             read_second;
  logic [BANKS-1:0] need;
  logic [BANKS-1:0] reads;
  logic             stall_d;

  assign pair        = cand_valid & ~cand_probe;
  assign miss        = pair & ~(&lane_ready);
  assign hold_output = pair & ~miss & ~out_ready;
  assign split       = conflict & ~phase_q;

  always_comb begin
    if (phase_q) begin
      need = cand_banks[LANES-1];
    end else if (split) begin
      need = cand_banks[0];
    end else begin
      need = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        need = need | cand_banks[lane];
      end
    end
  end

  // A write buffer that is full takes its bank ahead of the lane that wants it.
  assign force_fill  = pair & ~miss & ~hold_output & (|(wb_full & need));
  assign cand_go     = cand_valid & (cand_probe | (~miss & ~hold_output & ~force_fill & ~split));
  assign read_first  = pair & ~miss & ~hold_output & ~force_fill & ~phase_q;
  assign read_second = (LANES == 2) & pair & ~miss & ~hold_output & ~force_fill & (phase_q | ~conflict);
  assign stall_d     = cand_valid & ~cand_go;

  always_comb begin
    reads = '0;
    if (read_first) begin
      reads = reads | cand_banks[0];
    end
    if (read_second) begin
      reads = reads | cand_banks[LANES-1];
    end
  end

  // BANK OPERATIONS OF THE NEXT CYCLE
  // Fill writes take every bank that no lane reads.
  logic [BANKS-1:0] write;
  logic [BANKS-1:0] second_lane;

  assign write = wb_valid & ~reads;

  for (genvar b = 0; b < BANKS; b++) begin : gen_lane_select
    assign second_lane[b] = (LANES == 2) & ~(read_first & cand_banks[0][b]);
  end

  // CLOCK GATES
  logic control_clk;
  logic read_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_first | read_second),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // BANK PORTS
  // The operation of each bank and the lanes' slots are registers. The word addresses come
  // from the pair that stage 27 now holds, so the SRAM inputs see one multiplexer after them.
  logic [BANKS-1:0]       read_q;
  logic [BANKS-1:0]       write_q;
  logic [BANKS-1:0]       second_q;
  logic [LANES-1:0][2:0]  slot_q;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_q  <= '0;
      write_q <= '0;
    end else begin
      read_q  <= reads;
      write_q <= write;
    end
  end

  always_ff @(posedge read_clk) begin
    second_q <= second_lane;
    slot_q   <= cand_slot;
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_port
    logic       lane;
    logic [4:0] word;

    assign lane = (LANES == 2) & second_q[b];
    assign word = word_address(b >= 16, held_cx[lane], held_cy[lane], b);

    assign bank_ce[b]      = read_q[b] | (write_q[b] & ~wb_drop[b]);
    assign bank_we[b]      = write_q[b];
    assign bank_address[b] = write_q[b] ? wb_address[b] : {slot_q[lane], word};
    assign bank_wdata[b]   = wb_data[b];
  end

  assign wb_pop = write_q;

  // STALL REGISTER AND REGION CLONES
  // Each clone drives the gate enables of one region: the walker and the pair-wide carriers,
  // each lane's arithmetic, the tag stages, and the candidate multiplexer.
  logic stall_pair_q;
  logic stall_lane0_q;
  logic stall_lane1_q;
  logic stall_tags_q;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      stall_pair_q   <= 1'b0;
      stall_lane0_q  <= 1'b0;
      stall_lane1_q  <= 1'b0;
      stall_tags_q   <= 1'b0;
      stall_select_q <= 1'b0;
    end else begin
      stall_pair_q   <= stall_d;
      stall_lane0_q  <= stall_d;
      stall_lane1_q  <= stall_d;
      stall_tags_q   <= stall_d;
      stall_select_q <= stall_d;
    end
  end

  assign stall_pair    = stall_pair_q;
  assign stall_lane[0] = stall_lane0_q;
  if (LANES == 2) begin : gen_lane1_stall
    assign stall_lane[LANES-1] = stall_lane1_q;
  end
  assign stall_tags   = stall_tags_q;
  assign stall_select = stall_select_q;

  // PHASE, WAIT AND EVENTS
  logic       wait_valid_q;
  logic [2:0] wait_slot_q;
  logic       ev_stall_miss_q;
  logic       ev_stall_conflict_q;
  logic       ev_stall_output_q;
  logic [2:0] waiting_slot;

  always_comb begin
    waiting_slot = cand_slot[0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (!lane_ready[lane]) begin
        waiting_slot = cand_slot[lane];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      phase_q             <= 1'b0;
      wait_valid_q        <= 1'b0;
      ev_stall_miss_q     <= 1'b0;
      ev_stall_conflict_q <= 1'b0;
      ev_stall_output_q   <= 1'b0;
    end else begin
      phase_q             <= (phase_q | read_first & split) & ~cand_go;
      wait_valid_q        <= miss & (&cand_hit);
      ev_stall_miss_q     <= miss;
      ev_stall_conflict_q <= read_first & split;
      ev_stall_output_q   <= hold_output;
    end
  end

  always_ff @(posedge control_clk) begin
    wait_slot_q <= waiting_slot;
  end

  // READS IN FLIGHT
  logic                       rd_done_q;
  logic [LANES-1:0]           rd_lane_q;
  slot_tag_t                  rd_tag_q;
  logic [LANES-1:0][5:0]      rd_fx_q;
  logic [LANES-1:0][5:0]      rd_fy_q;
  logic [LANES-1:0][3:0][4:0] rd_bank_q;
  logic [LANES-1:0][3:0]      rd_upper_q;
  logic [LANES-1:0]           lane_read;

  assign lane_read[0] = read_first;
  if (LANES == 2) begin : gen_second_read
    assign lane_read[LANES-1] = read_second;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      rd_done_q <= 1'b0;
      rd_lane_q <= '0;
    end else begin
      rd_done_q <= pair & cand_go;
      rd_lane_q <= lane_read;
    end
  end

  always_ff @(posedge read_clk) begin
    rd_tag_q   <= cand_tag;
    rd_fx_q    <= cand_fx;
    rd_fy_q    <= cand_fy;
    rd_bank_q  <= quad_bank;
    rd_upper_q <= quad_upper;
  end

  assign rd_done  = rd_done_q;
  assign rd_lane  = rd_lane_q;
  assign rd_tag   = rd_tag_q;
  assign rd_fx    = rd_fx_q;
  assign rd_fy    = rd_fy_q;
  assign rd_bank  = rd_bank_q;
  assign rd_upper = rd_upper_q;

  assign wait_valid        = wait_valid_q;
  assign wait_slot         = wait_slot_q;
  assign ev_stall_miss     = ev_stall_miss_q;
  assign ev_stall_conflict = ev_stall_conflict_q;
  assign ev_stall_output   = ev_stall_output_q;

endmodule
