// Tile fetch over AXI with its burst tracker, skid buffer, realignment, half-resolution copy and write buffers.
module tile_fetch
  import reproject_pkg::*;
#(
  parameter int WRITE_DEPTH = 4,
  parameter int HALF_DEPTH  = 2,
  parameter int COMMITS     = 4    // commit pointer and count widths below follow this size
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  frame_cfg_t            cfg,
  input  logic                  frame_start,

  // RETAG FROM THE TAGS
  input  logic                  alloc_valid,
  input  logic [2:0]            alloc_slot,
  input  logic [2:0]            alloc_face,
  input  logic [7:0]            alloc_i,
  input  logic [7:0]            alloc_j,

  // PAIR WAITING FOR ROWS
  input  logic                  wait_valid,
  input  logic [2:0]            wait_slot,
  output logic [7:0][5:0]       valid_rows,

  // WRITE BUFFER HEADS
  output logic [19:0]           wb_valid,
  output logic [19:0]           wb_full,
  output logic [19:0][7:0]      wb_address,
  output logic [19:0][63:0]     wb_data,
  output logic [19:0]           wb_drop,
  input  logic [19:0]           wb_pop,

  // AXI4 READ
  output logic [3:0]            axr_arid,
  output logic [39:0]           axr_araddr,
  output logic [7:0]            axr_arlen,
  output logic [2:0]            axr_arsize,
  output logic [1:0]            axr_arburst,
  output logic [3:0]            axr_arcache,
  output logic [2:0]            axr_arprot,
  output logic                  axr_arvalid,
  input  logic                  axr_arready,
  input  logic [255:0]          axr_rdata,
  input  logic [1:0]            axr_rresp,
  input  logic                  axr_rvalid,
  output logic                  axr_rready,

  // EVENTS
  output logic                  ev_fetch,
  output logic                  ev_read_error,
  output logic                  fetch_idle
);

  localparam int SLOTS = 8;
  localparam int BANKS = 20;
  localparam int TRACKS = 64;
  localparam int SKID = 2;       // skid pointer and count widths below follow this size

  typedef struct packed {
    logic [2:0] slot;
    logic [4:0] row;
    logic [2:0] first;      // beat of the row that the burst starts with
    logic [2:0] beats;
    logic       row_end;    // last burst of the row
    logic       odd;        // odd tile column: the row starts 16 bytes into its first beat
  } track_t;

  typedef struct packed {
    logic [2:0]      slot;
    logic [4:0]      row;
    logic [3:0][6:0] full_mark;
    logic [1:0][6:0] half_mark;
  } commit_t;

  // CLOCK GATES
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // FRAME CONSTANTS IN 32-BYTE UNITS
  logic [34:0] base_beats;
  logic [26:0] plane_beats;
  logic [18:0] stride_beats;
  logic [23:0] band_beats_q;   // 28 rows of stride
  logic [12:0] face_size;

  assign base_beats   = cfg.in_base;
  assign plane_beats  = cfg.in_plane_stride;
  assign stride_beats = cfg.in_stride;
  assign face_size    = cfg.in_face_size;

  logic [18:0] stride_q;

  always_ff @(posedge control_clk) begin
    stride_q     <= stride_beats;
    band_beats_q <= {stride_q, 5'd0} - {3'd0, stride_q, 2'd0};
  end

  // ALLOCATION PIPELINE
  // Stage A multiplies out the face and row offsets, stage B adds the address and writes the
  // job. A retag of the same slot behind it cancels an entry.
  logic        a_valid_q;
  logic [2:0]  a_slot_q;
  logic [2:0]  a_face_q;
  logic [7:0]  a_i_q;
  logic [7:0]  a_j_q;
  logic        b_valid_q;
  logic [2:0]  b_slot_q;
  logic [29:0] b_face_offset_q;
  logic [31:0] b_row_offset_q;
  logic [9:0]  b_column_offset_q;
  logic [4:0]  b_last_row_q;
  logic [2:0]  b_beats_q;
  logic        b_odd_q;

  logic [29:0] face_offset;
  logic [31:0] row_offset;
  logic [12:0] tile_left;
  logic [12:0] tile_top;
  logic [13:0] rows_left;
  logic [4:0]  last_row;
  logic [12:0] last_column;
  logic [9:0]  first_beat;
  logic [9:0]  end_beat;
  logic [2:0]  row_beats;

  assign face_offset = (a_face_q[0] ? {3'd0, plane_beats} : 30'd0) + (a_face_q[1] ? {2'd0, plane_beats, 1'b0} : 30'd0) + (a_face_q[2] ? {1'd0, plane_beats, 2'b0} : 30'd0);
  assign row_offset  = a_j_q * band_beats_q;

  // Stored rows and the beats of one row, clipped to the plane.
  assign tile_left   = {a_i_q, 5'd0} - {3'd0, a_i_q, 2'd0};
  assign tile_top    = {a_j_q, 5'd0} - {3'd0, a_j_q, 2'd0};
  assign rows_left   = {1'b0, face_size} + 14'd4 - {1'b0, tile_top};
  assign last_row    = (rows_left >= 14'd32) ? 5'd31 : 5'(rows_left - 14'd1);
  assign last_column = (tile_left + 13'd31 < face_size + 13'd3) ? tile_left + 13'd31 : face_size + 13'd3;
  assign first_beat  = tile_left[12:3];
  assign end_beat    = 10'((last_column + 13'd8) >> 3);
  assign row_beats   = 3'(end_beat - first_beat);

  logic a_cancel;
  logic b_cancel;
  logic a_clk;
  logic b_clk;

  assign a_cancel = frame_start | (alloc_valid & a_valid_q & (alloc_slot == a_slot_q));
  assign b_cancel = frame_start | (alloc_valid & b_valid_q & (alloc_slot == b_slot_q));

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid_q),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      a_valid_q <= alloc_valid & ~frame_start;
      b_valid_q <= a_valid_q & ~a_cancel;
    end
  end

  always_ff @(posedge a_clk) begin
    a_slot_q <= alloc_slot;
    a_face_q <= alloc_face;
    a_i_q    <= alloc_i;
    a_j_q    <= alloc_j;
  end

  always_ff @(posedge b_clk) begin
    b_slot_q          <= a_slot_q;
    b_face_offset_q   <= face_offset;
    b_row_offset_q    <= row_offset;
    b_column_offset_q <= first_beat;
    b_last_row_q      <= last_row;
    b_beats_q         <= row_beats;
    b_odd_q           <= a_i_q[0];
  end

  logic        job_write;
  logic [34:0] job_address;

  assign job_write   = b_valid_q & ~b_cancel;
  assign job_address = base_beats + {5'd0, b_face_offset_q} + {3'd0, b_row_offset_q} + {25'd0, b_column_offset_q};

  // JOBS, ONE PER SLOT
  logic [SLOTS-1:0]        job_active_q;
  logic [SLOTS-1:0][34:0]  job_address_q;
  logic [SLOTS-1:0][4:0]   job_row_q;
  logic [SLOTS-1:0][4:0]   job_last_q;
  logic [SLOTS-1:0][2:0]   job_beats_q;
  logic [SLOTS-1:0]        job_second_q;
  logic [SLOTS-1:0]        job_odd_q;

  // Job age: newer_q[a][b] for a < b is set when job a was written after job b.
  logic [SLOTS-1:0][SLOTS-1:0] newer_q;

  function automatic logic is_newer(logic [SLOTS-1:0][SLOTS-1:0] order, int a, int b);
    return (a < b) ? order[a][b] : ~order[b][a];
  endfunction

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

  // READ ADDRESS ISSUE
  // The job is chosen one cycle ahead, and a burst is issued only into an empty address
  // register, one at most every other cycle, so that neither the choice nor AXI's ready sits
  // in front of the job update. A job keeps the channel for both rows of a row pair, so that
  // the half-resolution copy always finds its even row in the line buffer.
  logic             cur_valid_q;
  logic [2:0]       cur_slot_q;
  logic [SLOTS-1:0] oldest_job;
  logic             cur_mid;
  logic [2:0]       choice;
  logic [2:0]       sel;
  logic [6:0]       track_count_q;
  logic             ar_valid_q;
  logic [34:0]      ar_address_q;
  logic [2:0]       ar_length_q;
  logic             issue;

  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      oldest_job[a] = job_active_q[a];
      for (int b = 0; b < SLOTS; b++) begin
        if (b != a && job_active_q[b] && is_newer(newer_q, a, b)) begin
          oldest_job[a] = 1'b0;
        end
      end
    end
  end

  assign cur_mid = cur_valid_q & job_active_q[cur_slot_q] & (job_row_q[cur_slot_q][0] | job_second_q[cur_slot_q]);

  always_comb begin
    if (cur_mid) begin
      choice = cur_slot_q;
    end else if (wait_valid && job_active_q[wait_slot]) begin
      choice = wait_slot;
    end else begin
      choice = encode(oldest_job);
    end
  end

  // The chosen job's fields are copied with the choice. Nothing else changes them before
  // the issue: a job written in this cycle was inactive when chosen, and the copy says so.
  logic        view_active_q;
  logic [34:0] view_address_q;
  logic [4:0]  view_row_q;
  logic [4:0]  view_last_q;
  logic [2:0]  view_beats_q;
  logic        view_second_q;
  logic        view_odd_q;

  always_ff @(posedge control_clk) begin
    sel            <= choice;
    view_active_q  <= job_active_q[choice];
    view_address_q <= job_address_q[choice];
    view_row_q     <= job_row_q[choice];
    view_last_q    <= job_last_q[choice];
    view_beats_q   <= job_beats_q[choice];
    view_second_q  <= job_second_q[choice];
    view_odd_q     <= job_odd_q[choice];
  end

  assign issue = ~ar_valid_q & view_active_q & job_active_q[sel] & (track_count_q < 7'(TRACKS));

  // Burst of the selected job: the whole row, or its part before or after a 4 KB line.
  logic [34:0] row_address;
  logic [7:0]  room;
  logic        first_part;
  logic        second_part;
  logic [34:0] burst_address;
  logic [2:0]  burst_beats;
  logic [2:0]  burst_first;

  assign row_address   = view_address_q;
  assign room          = 8'd128 - {1'b0, row_address[6:0]};
  assign second_part   = view_second_q;
  assign first_part    = ~second_part & ({5'd0, view_beats_q} > room);
  assign burst_address = second_part ? {row_address[34:7] + 28'd1, 7'd0} : row_address;
  assign burst_beats   = second_part ? view_beats_q - room[2:0] : (first_part ? room[2:0] : view_beats_q);
  assign burst_first   = second_part ? room[2:0] : 3'd0;

  track_t new_track;

  assign new_track.slot    = sel;
  assign new_track.row     = view_row_q;
  assign new_track.first   = burst_first;
  assign new_track.beats   = burst_beats;
  assign new_track.row_end = ~first_part;
  assign new_track.odd     = view_odd_q;

  always_ff @(posedge control_clk) begin
    if (rst || frame_start) begin
      job_active_q <= '0;
      cur_valid_q  <= 1'b0;
    end else begin
      if (issue) begin
        cur_valid_q <= 1'b1;
        cur_slot_q  <= sel;
        if (first_part) begin
          job_second_q[sel] <= 1'b1;
        end else begin
          job_second_q[sel]  <= 1'b0;
          job_row_q[sel]     <= view_row_q + 5'd1;
          job_address_q[sel] <= view_address_q + {16'd0, stride_q};
          if (view_row_q == view_last_q) begin
            job_active_q[sel] <= 1'b0;
          end
        end
      end
      if (alloc_valid) begin
        job_active_q[alloc_slot] <= 1'b0;
      end
      if (job_write) begin
        job_active_q[b_slot_q] <= 1'b1;
      end
      // A job's fields are written whenever stage B holds one, cancelled or not. A cancelled
      // job leaves its slot inactive (the retag or the frame start clears it), and the fields
      // of an inactive slot are read by nothing until the slot's next job writes them all.
      // So the cancel, which comes late from the tag lookup, stays off the fields' enables.
      if (b_valid_q) begin
        job_address_q[b_slot_q] <= job_address;
        job_row_q[b_slot_q]     <= 5'd0;
        job_last_q[b_slot_q]    <= b_last_row_q;
        job_beats_q[b_slot_q]   <= b_beats_q;
        job_second_q[b_slot_q]  <= 1'b0;
        job_odd_q[b_slot_q]     <= b_odd_q;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = a + 1; b < SLOTS; b++) begin
        if (job_write && b_slot_q == 3'(a)) begin
          newer_q[a][b] <= 1'b1;
        end else if (job_write && b_slot_q == 3'(b)) begin
          newer_q[a][b] <= 1'b0;
        end
      end
    end
  end

  // AR PORT REGISTER
  always_ff @(posedge control_clk) begin
    if (rst) begin
      ar_valid_q <= 1'b0;
    end else begin
      ar_valid_q <= issue | (ar_valid_q & ~axr_arready);
    end
  end

  logic ar_clk;

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_address_q <= burst_address;
    ar_length_q  <= burst_beats - 3'd1;
  end

  assign axr_arid    = 4'd0;
  assign axr_araddr  = {ar_address_q, 5'd0};
  assign axr_arlen   = {5'd0, ar_length_q};
  assign axr_arsize  = 3'd5;
  assign axr_arburst = 2'd1;
  assign axr_arcache = 4'd0;
  assign axr_arprot  = 3'd0;
  assign axr_arvalid = ar_valid_q;

  // BURST TRACKER
  // One entry a burst, in issue order, which is the order of the read data. The stale flag
  // of every burst of a slot is set when the slot is retagged, and of all at a frame start.
  track_t [TRACKS-1:0] track_q;
  logic [TRACKS-1:0]   stale_q;
  logic [5:0]          track_write_q;
  logic [5:0]          track_read_q;
  logic                track_pop;
  logic                issue_stale;

  assign issue_stale = frame_start | (alloc_valid & (alloc_slot == sel));

  for (genvar e = 0; e < TRACKS; e++) begin : gen_track
    logic   entry_clk;
    track_t entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (issue & (track_write_q == 6'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= new_track;
    end

    assign track_q[e] = entry_q;
  end

  always_ff @(posedge control_clk) begin
    for (int e = 0; e < TRACKS; e++) begin
      if (issue && track_write_q == 6'(e)) begin
        stale_q[e] <= issue_stale;
      end else if (frame_start || (alloc_valid && track_q[e].slot == alloc_slot)) begin
        stale_q[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      track_count_q <= '0;
      track_write_q <= '0;
      track_read_q  <= '0;
    end else begin
      track_count_q <= track_count_q + 7'(issue) - 7'(track_pop);
      track_write_q <= track_write_q + 6'(issue);
      track_read_q  <= track_read_q + 6'(track_pop);
    end
  end

  // SKID BUFFER
  // RREADY is a register set from the count after this cycle's push and pop, so a beat that
  // arrives while it is high always finds an entry.
  logic [SKID-1:0][255:0] skid_q;
  logic                   skid_write_q;
  logic                   skid_read_q;
  logic [1:0]             skid_count_q;
  logic [1:0]             skid_count_d;
  logic                   rready_q;
  logic                   beat_in;
  logic                   beat_out;
  logic                   error_q;

  assign beat_in      = axr_rvalid & rready_q;
  assign skid_count_d = skid_count_q + 2'(beat_in) - 2'(beat_out);

  for (genvar e = 0; e < SKID; e++) begin : gen_skid
    logic         entry_clk;
    logic [255:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_in & (skid_write_q == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= axr_rdata;
    end

    assign skid_q[e] = entry_q;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      skid_count_q <= '0;
      skid_write_q <= '0;
      skid_read_q  <= '0;
      rready_q     <= 1'b0;
      error_q      <= 1'b0;
    end else begin
      skid_count_q <= skid_count_d;
      skid_write_q <= skid_write_q + 1'(beat_in);
      skid_read_q  <= skid_read_q + 1'(beat_out);
      rready_q     <= skid_count_d < 2'(SKID);
      error_q      <= beat_in & (axr_rresp != 2'd0);
    end
  end

  assign axr_rready = rready_q;

  // REALIGNMENT
  // Beat k of a row holds local columns 8k to 8k + 7, or 8k - 4 to 8k + 3 for an odd tile
  // column. Each beat gives one word to each bank of the row's group that it covers.
  track_t       head;
  logic         head_stale;
  logic [2:0]   beat_q;
  logic [2:0]   head_end_q;
  logic [2:0]   beat;
  logic         last_beat;
  logic         row_done;
  logic [255:0] data;
  track_t       head_q;
  track_t       next_head;
  logic [5:0]   following;

  // The head entry sits in a register, refilled from the entry after it when a burst ends,
  // so that the tracker's wide multiplexer stays off the fill path.
  assign following = track_read_q + 6'd1;

  always_comb begin
    if (track_pop) begin
      next_head = (issue && track_write_q == following) ? new_track : track_q[following];
    end else begin
      next_head = (issue && track_write_q == track_read_q) ? new_track : track_q[track_read_q];
    end
  end

  always_ff @(posedge control_clk) begin
    head_q     <= next_head;
    head_end_q <= next_head.first + next_head.beats - 3'd1;
    if (track_pop || track_count_q == 7'd0) begin
      beat_q <= next_head.first;
    end else begin
      beat_q <= beat_q + 3'(beat_out);
    end
  end

  assign head       = head_q;
  assign head_stale = stale_q[track_read_q];
  assign beat       = beat_q;
  assign last_beat  = beat_q == head_end_q;
  assign row_done   = last_beat & head.row_end;
  assign data       = skid_q[skid_read_q];

  logic [3:0]       full_valid;
  logic [3:0][7:0]  full_address;
  logic [3:0][63:0] full_word;
  logic [1:0]       half_valid;
  logic [1:0][7:0]  half_address;
  logic [1:0][63:0] half_word;
  logic             odd_row;

  assign odd_row = head.row[0];

  for (genvar column = 0; column < 4; column++) begin : gen_full_word
    localparam int SOURCE_EVEN = column;
    localparam int SOURCE_ODD = column ^ 2;
    logic [63:0] word;
    logic [1:0]  block;

    assign word  = head.odd ? data[64 * SOURCE_ODD +: 64] : data[64 * SOURCE_EVEN +: 64];
    assign block = (head.odd && column >= 2) ? beat[1:0] - 2'd1 : beat[1:0];

    assign full_valid[column]   = ~(head.odd & (beat == 3'd0) & (column >= 2)) & ~(head.odd & (beat == 3'd4) & (column < 2));
    assign full_address[column] = {head.slot, block, head.row[4:2]};
    assign full_word[column]    = {2'b00, word[61:32], 2'b00, word[29:0]};
  end

  // HALF-RESOLUTION COPY
  // The horizontal sums of an even row wait in the line buffer, by beat and pixel pair, for
  // the odd row below it, which adds its own and rounds.
  logic [3:0][32:0]       pair_sum;
  logic [4:0][3:0][32:0]  line_q;
  logic [3:0][31:0]       half_pixel;

  for (genvar q = 0; q < 4; q++) begin : gen_pair
    for (genvar part = 0; part < 3; part++) begin : gen_component
      logic [9:0]  left;
      logic [9:0]  right;
      logic [10:0] above;
      logic [11:0] total;

      assign left  = data[64 * q + 10 * part +: 10];
      assign right = data[64 * q + 32 + 10 * part +: 10];
      assign pair_sum[q][11 * part +: 11] = {1'b0, left} + {1'b0, right};
      assign above = line_q[beat][q][11 * part +: 11];
      assign total = {1'b0, pair_sum[q][11 * part +: 11]} + {1'b0, above} + 12'd2;
      assign half_pixel[q][10 * part +: 10] = total[11:2];
    end

    assign half_pixel[q][31:30] = 2'b00;
  end

  for (genvar p = 0; p < 2; p++) begin : gen_half_word
    logic [1:0] block;

    assign block           = (head.odd && p == 0) ? beat[1:0] - 2'd1 : beat[1:0];
    assign half_valid[p]   = odd_row & ~(head.odd & (beat == 3'd0) & (p == 0)) & ~(head.odd & (beat == 3'd4) & (p == 1));
    assign half_address[p] = {head.slot, block, head.row[4:2]};
    assign half_word[p]    = {half_pixel[2 * p + 1], half_pixel[2 * p]};
  end

  for (genvar k = 0; k < 5; k++) begin : gen_line
    logic              line_clk;
    logic [3:0][32:0]  entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_out & ~head_stale & ~odd_row & (beat == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      entry_q <= pair_sum;
    end

    assign line_q[k] = entry_q;
  end

  // BANK PUSHES
  logic [BANKS-1:0]       push;
  logic [BANKS-1:0][7:0]  push_address;
  logic [BANKS-1:0][63:0] push_word;
  logic [BANKS-1:0][2:0]  wb_count_q;
  logic [BANKS-1:0][6:0]  pushed_q;
  logic [BANKS-1:0]       bank_room;
  logic [BANKS-1:0]       wanted;
  logic                   fits;
  logic [2:0]             commit_count_q;

  for (genvar b = 0; b < 16; b++) begin : gen_full_target
    assign wanted[b]       = (head.row[1:0] == 2'(b / 4)) & full_valid[b % 4];
    assign push_address[b] = full_address[b % 4];
    assign push_word[b]    = full_word[b % 4];
  end

  for (genvar b = 16; b < BANKS; b++) begin : gen_half_target
    localparam int COLUMN = (b - 16) % 2;
    localparam int SOURCE = COLUMN;

    // An odd tile column shifts the half words by one, so bank column c takes word c ^ 1.
    assign wanted[b]       = (head.row[1] == 1'((b - 16) / 2)) & (head.odd ? half_valid[SOURCE ^ 1] : half_valid[SOURCE]);
    assign push_address[b] = head.odd ? half_address[SOURCE ^ 1] : half_address[SOURCE];
    assign push_word[b]    = head.odd ? half_word[SOURCE ^ 1] : half_word[SOURCE];
  end

  always_comb begin
    fits = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (wanted[b] && !bank_room[b]) begin
        fits = 1'b0;
      end
    end
    if (row_done && commit_count_q == 3'(COMMITS)) begin
      fits = 1'b0;
    end
  end

  assign beat_out  = (skid_count_q != 2'd0) & (head_stale | fits);
  assign track_pop = beat_out & last_beat;
  assign push      = wanted & {BANKS{beat_out & ~head_stale}};

  // WRITE BUFFERS, ONE PER BANK
  // Words keep their 60 pixel bits; bits 31:30 of each pixel are zero. A retag of a slot, or
  // a frame start, marks the words of that slot that still wait here, and they leave without
  // a write, so that nothing of the old tile reaches the SRAM after the retag. The word at
  // the head is written in the cycle that wb_pop is high and leaves at its end.
  for (genvar b = 0; b < BANKS; b++) begin : gen_write_buffer
    localparam int DEPTH = (b < 16) ? WRITE_DEPTH : HALF_DEPTH;
    localparam int INDEX = $clog2(DEPTH);
    logic [DEPTH-1:0][67:0] entry;
    logic [DEPTH-1:0]       drop_q;
    logic [1:0]             write_q;
    logic [1:0]             read_q;
    logic [67:0]            head_entry;
    logic [2:0]             waiting;

    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      logic        entry_clk;
      logic [67:0] entry_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push[b] & (write_q == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {push_address[b], push_word[b][61:32], push_word[b][29:0]};
      end

      assign entry[e] = entry_q;
    end

    always_ff @(posedge control_clk) begin
      if (rst) begin
        write_q       <= '0;
        read_q        <= '0;
        wb_count_q[b] <= '0;
        pushed_q[b]   <= '0;
      end else begin
        if (push[b]) begin
          write_q <= (write_q == 2'(DEPTH - 1)) ? 2'd0 : write_q + 2'd1;
        end
        if (wb_pop[b]) begin
          read_q <= (read_q == 2'(DEPTH - 1)) ? 2'd0 : read_q + 2'd1;
        end
        wb_count_q[b] <= wb_count_q[b] + 3'(push[b]) - 3'(wb_pop[b]);
        pushed_q[b]   <= pushed_q[b] + 7'(push[b]);
      end
    end

    always_ff @(posedge control_clk) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push[b] && write_q == 2'(e)) begin
          drop_q[e] <= frame_start | (alloc_valid & (push_address[b][7:5] == alloc_slot));
        end else if (frame_start || (alloc_valid && entry[e][67:65] == alloc_slot)) begin
          drop_q[e] <= 1'b1;
        end
      end
    end

    assign waiting       = wb_count_q[b] - 3'(wb_pop[b]);
    assign head_entry    = entry[read_q[INDEX-1:0]];
    assign bank_room[b]  = (wb_count_q[b] != 3'(DEPTH)) | wb_pop[b];
    assign wb_drop[b]    = drop_q[read_q[INDEX-1:0]];
    assign wb_valid[b]   = waiting != 3'd0;
    assign wb_full[b]    = waiting == 3'(DEPTH);
    assign wb_address[b] = head_entry[67:60];
    assign wb_data[b]    = {2'b00, head_entry[59:30], 2'b00, head_entry[29:0]};
  end

  // ROW COMMITS
  // A row is committed after its last beat. It becomes valid when every word pushed before
  // the commit into the banks of its group, and of its half group, has left the buffers.
  commit_t [COMMITS-1:0] commit_q;
  logic [COMMITS-1:0]    commit_stale_q;
  logic [1:0]            commit_write_q;
  logic [1:0]            commit_read_q;
  logic                  commit_push;
  logic                  commit_pop;
  commit_t               new_commit;
  commit_t               oldest_commit;
  logic                  written;

  assign commit_push    = beat_out & ~head_stale & row_done;
  assign new_commit.slot = head.slot;
  assign new_commit.row  = head.row;

  for (genvar column = 0; column < 4; column++) begin : gen_full_mark
    assign new_commit.full_mark[column] = pushed_q[4 * head.row[1:0] + 5'(column)] + 7'(push[4 * head.row[1:0] + 5'(column)]);
  end

  for (genvar column = 0; column < 2; column++) begin : gen_half_mark
    assign new_commit.half_mark[column] = pushed_q[16 + 2 * head.row[1] + 5'(column)] + 7'(push[16 + 2 * head.row[1] + 5'(column)]);
  end

  assign oldest_commit = commit_q[commit_read_q];

  always_comb begin
    logic [4:0] bank;
    logic [6:0] after;
    written = commit_count_q != 3'd0;
    for (int column = 0; column < 4; column++) begin
      bank  = {1'b0, oldest_commit.row[1:0], 2'(column)};
      after = pushed_q[bank] - oldest_commit.full_mark[column];
      if (7'(wb_count_q[bank]) > after) begin
        written = 1'b0;
      end
    end
    if (oldest_commit.row[0]) begin
      for (int column = 0; column < 2; column++) begin
        bank  = 5'd16 + {3'd0, oldest_commit.row[1], 1'(column)};
        after = pushed_q[bank] - oldest_commit.half_mark[column];
        if (7'(wb_count_q[bank]) > after) begin
          written = 1'b0;
        end
      end
    end
  end

  assign commit_pop = written;

  for (genvar e = 0; e < COMMITS; e++) begin : gen_commit
    logic    entry_clk;
    commit_t entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_push & (commit_write_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= new_commit;
    end

    assign commit_q[e] = entry_q;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      commit_count_q <= '0;
      commit_write_q <= '0;
      commit_read_q  <= '0;
    end else begin
      commit_count_q <= commit_count_q + 3'(commit_push) - 3'(commit_pop);
      commit_write_q <= commit_write_q + 2'(commit_push);
      commit_read_q  <= commit_read_q + 2'(commit_pop);
    end
  end

  always_ff @(posedge control_clk) begin
    for (int e = 0; e < COMMITS; e++) begin
      if (commit_push && commit_write_q == 2'(e)) begin
        commit_stale_q[e] <= frame_start | (alloc_valid & (alloc_slot == head.slot));
      end else if (frame_start || (alloc_valid && commit_q[e].slot == alloc_slot)) begin
        commit_stale_q[e] <= 1'b1;
      end
    end
  end

  // VALID ROWS
  logic [SLOTS-1:0][5:0] valid_rows_q;

  always_ff @(posedge control_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst || frame_start || (alloc_valid && alloc_slot == 3'(s))) begin
        valid_rows_q[s] <= '0;
      end else if (commit_pop && !commit_stale_q[commit_read_q] && oldest_commit.slot == 3'(s)) begin
        valid_rows_q[s] <= {1'b0, oldest_commit.row} + 6'd1;
      end
    end
  end

  assign valid_rows = valid_rows_q;

  // EVENTS
  logic fetch_q;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      fetch_q <= 1'b0;
    end else begin
      fetch_q <= alloc_valid;
    end
  end

  assign ev_fetch      = fetch_q;
  assign ev_read_error = error_q;
  assign fetch_idle    = (track_count_q == 7'd0) & ~ar_valid_q & ~(|job_active_q) & ~a_valid_q & ~b_valid_q;

endmodule
