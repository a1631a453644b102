package frame_check_pkg;
  import bench_pkg::*;
  import reproject_ref_pkg::*;

  typedef struct {
    int     faces;          // bit per input face sampled
    longint half_pixels;
    longint full_pixels;
    longint last_column;    // greatest full-resolution column of a quad
    longint last_row;
  } frame_stats_t;

  // Prints the first few errors of one frame and counts them all. The caller adds the count
  // to the run's errors, which keeps these functions free of outside state.
  function automatic void report(ref int errors, input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR %s", message);
  endfunction

  function automatic longint row_address(frame_config_t cfg, longint x, longint y);
    return out_base(cfg) + y * out_stride(cfg) + x * 4;
  endfunction

  function automatic longint gradient_address(frame_config_t cfg, longint tile_x, longint tile_y);
    return grad_base(cfg) + 4 * (tile_y * field(cfg.out_tiles_x, 7, 0) + tile_x);
  endfunction

  function automatic logic [39:0] written_word(write_burst_t burst);
    int lane;
    lane = 0;
    while (lane < 7 && burst.strobe[0][4 * lane +: 4] == 0)
      lane++;
    return {burst.address[39:5], 5'd0} + 40'(4 * lane);
  endfunction

  // Holds one frame's bursts to cfg's window: each block row once, in walk order, with the
  // reference's pixels, each gradient word once with the reference's sum, and nothing else.
  function automatic int check_writes(frame_config_t cfg, logic [31:0] seed, string label,
                                      ref write_burst_t bursts[$], output frame_stats_t stats,
                                      ref lane_result_t lanes[], ref bit halves[]);
    /* verilator no_inline_task */
    longint row_x[$], row_y[$];
    int unsigned row_of[longint];
    int unsigned tile_of[longint];
    logic [31:0] image[];
    bit row_seen[];
    bit tile_seen[];
    longint width, height, left, top, tiles, next_row, index, shown, x, y;
    int errors;
    lane_result_t lane;
    bit half;
    logic [31:0] got, expected;

    errors = 0;

    // reference image of the window
    left = 64 * field(cfg.win_x0, 7, 0);
    top = 64 * field(cfg.win_y0, 7, 0);
    width = 64 * field(cfg.win_cols, 7, 0);
    height = 64 * field(cfg.win_rows, 7, 0);
    image = new[width * height];
    lanes = new[width * height];
    halves = new[width * height];
    stats = '{default: 0};
    for (longint row = 0; row < height; row++)
      for (longint column = 0; column < width; column++) begin
        image[row * width + column] = output_pixel(cfg, seed, left + column, top + row, lane, half);
        lanes[row * width + column] = lane;
        halves[row * width + column] = half;
        stats.faces |= 1 << lane.face;
        if (half) begin
          stats.half_pixels++;
        end else begin
          stats.full_pixels++;
          if ((lane.x_q >>> 6) + 1 > stats.last_column)
            stats.last_column = (lane.x_q >>> 6) + 1;
          if ((lane.y_q >>> 6) + 1 > stats.last_row)
            stats.last_row = (lane.y_q >>> 6) + 1;
        end
      end

    // expected addresses
    walk_block_rows(cfg, row_x, row_y);
    foreach (row_x[k])
      row_of[row_address(cfg, row_x[k], row_y[k])] = k;
    tiles = field(cfg.win_cols, 7, 0) * field(cfg.win_rows, 7, 0);
    for (longint k = 0; k < tiles; k++)
      tile_of[gradient_address(cfg, field(cfg.win_x0, 7, 0) + k % field(cfg.win_cols, 7, 0),
                               field(cfg.win_y0, 7, 0) + k / field(cfg.win_cols, 7, 0))] = k;
    row_seen = new[row_x.size()];
    tile_seen = new[tiles];

    // received bursts
    next_row = 0;
    foreach (bursts[b]) begin
      if (bursts[b].length == 2) begin
        if (!row_of.exists(longint'(bursts[b].address))) begin
          report(errors, $sformatf("%s: block row written at 0x%010h (at %0.3f ns), outside the window",
                                label, bursts[b].address, bursts[b].at));
          continue;
        end
        index = row_of[longint'(bursts[b].address)];
        if (row_seen[index]) begin
          report(errors, $sformatf("%s: block row at 0x%010h (pixels %0d..%0d, row %0d) written twice, again at %0.3f ns",
                                label, bursts[b].address, row_x[index], row_x[index] + 15, row_y[index], bursts[b].at));
          continue;
        end
        if (index != next_row)
          report(errors, $sformatf("%s: block row %0d (0x%010h, at %0.3f ns) written where walk order expects row %0d (0x%010h)",
                                label, index, bursts[b].address, bursts[b].at, next_row,
                                row_address(cfg, row_x[next_row], row_y[next_row])));
        row_seen[index] = 1'b1;
        next_row = index + 1;
        shown = 0;
        for (int k = 0; k < 16; k++) begin
          x = row_x[index] + k;
          y = row_y[index];
          got = bursts[b].data[k / 8][32 * (k % 8) +: 32];
          expected = image[(y - top) * width + x - left];
          if (got != expected && shown < 2) begin
            void'(output_pixel(cfg, seed, x, y, lane, half));
            report(errors, $sformatf("%s: pixel (%0d, %0d) at 0x%010h, written at %0.3f ns: expected 0x%08h, got 0x%08h (input face %0d x_q %0d y_q %0d, %s resolution)",
                                  label, x, y, row_address(cfg, x, y), bursts[b].at, expected, got, lane.face,
                                  lane.x_q, lane.y_q, half ? "half" : "full"));
            shown++;
          end
        end
      end else begin
        if (!tile_of.exists(longint'(written_word(bursts[b])))) begin
          report(errors, $sformatf("%s: gradient word written at 0x%010h (at %0.3f ns), not a window tile's",
                                label, written_word(bursts[b]), bursts[b].at));
          continue;
        end
        index = tile_of[longint'(written_word(bursts[b]))];
        if (tile_seen[index]) begin
          report(errors, $sformatf("%s: gradient word at 0x%010h written twice", label, written_word(bursts[b])));
          continue;
        end
        tile_seen[index] = 1'b1;
        expected = tile_gradient(image, width, 64 * (index % field(cfg.win_cols, 7, 0)),
                                 64 * (index / field(cfg.win_cols, 7, 0)));
        got = bursts[b].data[0][32 * (written_word(bursts[b]) % 32 / 4) +: 32];
        if (got != expected)
          report(errors, $sformatf("%s: gradient word of tile (%0d, %0d) at 0x%010h, written at %0.3f ns: expected 0x%08h, got 0x%08h",
                                label, field(cfg.win_x0, 7, 0) + index % field(cfg.win_cols, 7, 0),
                                field(cfg.win_y0, 7, 0) + index / field(cfg.win_cols, 7, 0),
                                written_word(bursts[b]), bursts[b].at, expected, got));
      end
    end

    // anything never written
    shown = 0;
    foreach (row_seen[k])
      if (!row_seen[k]) begin
        if (shown < 3)
          report(errors, $sformatf("%s: block row of pixels %0d..%0d, row %0d (0x%010h) never written",
                                label, row_x[k], row_x[k] + 15, row_y[k], row_address(cfg, row_x[k], row_y[k])));
        shown++;
      end
    if (shown > 3)
      report(errors, $sformatf("%s: %0d block rows never written in all", label, shown));
    foreach (tile_seen[k])
      if (!tile_seen[k])
        report(errors, $sformatf("%s: gradient word of window tile %0d never written", label, k));
    return errors;
  endfunction

  // READ ORDER
  typedef struct {
    longint bursts;
    longint pair_starts;   // bursts that begin a row pair
    longint unexplained;   // of these, for a tile that no waiting pair can have asked for
    longint oldest;        // of these, whose job issues a later row, so that it was the oldest
    longint splits;        // rows split at a 4 KB line, both parts read
    longint split_handed;  // even rows of these, whose pair the job of another tile follows, as a waiting pair can ask
    longint split_cut;     // first parts whose job was retagged before the second
  } read_order_stats_t;

  // The tile of a lane's quad as (face * columns + i) * columns + j, and the rows of its tile
  // column that the quad needs: from the tile's first stored row to last_row.
  function automatic void quad_rows(lane_result_t lane, bit half, longint columns, output longint tile,
                                    output longint first_row, output longint last_row);
    longint x_0, y_0, i, j;
    if (!half) begin
      x_0 = lane.x_q >>> 6;
      y_0 = lane.y_q >>> 6;
      i = (x_0 + 2) / 28;
      j = (y_0 + 2) / 28;
      last_row = y_0 + 1;
    end else begin
      x_0 = ((lane.x_q - 32) >>> 1) >>> 6;
      y_0 = ((lane.y_q - 32) >>> 1) >>> 6;
      i = (x_0 + 1) / 14;
      j = (y_0 + 1) / 14;
      last_row = 2 * y_0 + 3;
    end
    tile = (lane.face * columns + i) * columns + j;
    first_row = 28 * j - 2;
  endfunction

  function automatic string tile_name(longint tile, longint columns);
    return $sformatf("(%0d, %0d, %0d)", tile / columns / columns, tile / columns % columns, tile % columns);
  endfunction

  // Holds a frame's read bursts to the job order of the tile fetch. A job keeps the channel
  // for both rows of a row pair, and a split row for both parts, unless a retag ends it
  // between them. Between row pairs the job taken is the one that the waiting pair asks for,
  // else the oldest. The bench sees no wait, so a row pair is judged only where no pair that
  // can be waiting needs its tile. The waiting pair lies after every block row written before
  // the choice and no later than the first pair whose rows had not all arrived, and it asks
  // for the tile of one of its lanes. A job that begins an unexplained row pair was the
  // oldest, and stays older than every job written after it, so until it issues a later row
  // every other unexplained row pair is out of order.
  function automatic int check_read_order(frame_config_t cfg, string label, ref read_request_t requests[$],
                                          ref write_burst_t bursts[$], const ref lane_result_t lanes[],
                                          const ref bit halves[], input realtime margin,
                                          output read_order_stats_t stats);
    /* verilator no_inline_task */
    longint f_in, columns, plane_rows, width, left, top, pairs, count;
    longint row_x[$], row_y[$];
    realtime written[$];
    longint pair_tile[], pair_first[], pair_last[];
    bit issued[];               // rows whose data had arrived
    int window[];
    int kind[];                 // 0 outside the planes, 1 first burst of a row, 2 second part
    longint column[], row[], first_tile[], second_tile[], next_in_column[];
    bit waitable[];
    longint last_of_column[longint];
    longint cut_at[longint];    // first part alone, by the address of its second part
    longint cut_in[longint];    // first part alone, by tile column
    longint interval_start[$], interval_end[$], interval_tile[$];
    longint lo, hi, added, removed, rows_written, arrived, last_column, last_row, open_split, b_prev;
    int errors;

    errors = 0;
    stats = '{default: 0};
    f_in = face_size(cfg);
    columns = (f_in + 1) / 28 + 1;
    plane_rows = f_in + 4;
    issued = new[6 * columns * plane_rows];
    window = new[6 * columns * columns];
    left = 64 * field(cfg.win_x0, 7, 0);
    top = 64 * field(cfg.win_y0, 7, 0);
    width = 64 * field(cfg.win_cols, 7, 0);

    // lanes of every pair in walk order
    walk_block_rows(cfg, row_x, row_y);
    pairs = 8 * row_x.size();
    pair_tile = new[2 * pairs];
    pair_first = new[2 * pairs];
    pair_last = new[2 * pairs];
    foreach (row_x[m])
      for (int k = 0; k < 16; k++) begin
        longint index;
        index = (row_y[m] - top) * width + row_x[m] + k - left;
        quad_rows(lanes[index], halves[index], columns, pair_tile[16 * m + k], pair_first[16 * m + k],
                  pair_last[16 * m + k]);
      end
    foreach (bursts[w])
      if (bursts[w].length == 2)
        written.push_back(bursts[w].at);

    // rows, parts and the window of tiles that a waiting pair can ask for
    count = requests.size();
    stats.bursts = count;
    kind = new[count];
    column = new[count];
    row = new[count];
    first_tile = new[count];
    second_tile = new[count];
    next_in_column = new[count];
    waitable = new[count];
    lo = 0;
    hi = 0;
    added = 0;
    removed = 0;
    rows_written = 0;
    arrived = 0;
    last_column = -1;
    last_row = 0;
    open_split = -1;
    b_prev = -1;
    for (longint b = 0; b < count; b++) begin
      longint offset, plane_offset, face, y, beat, i, j, local_row, first_beat, last_column_px, beats;
      string where;
      where = $sformatf("%s: read burst 0x%010h at %0.3f ns", label, requests[b].address, requests[b].at);
      next_in_column[b] = -1;
      first_tile[b] = -1;
      second_tile[b] = -1;

      // the waiting pair follows every block row written before the choice, and no pair
      // after the first that lacks a row which had arrived before it
      while (rows_written < written.size() && written[rows_written] < requests[b].raised - margin)
        rows_written++;
      lo = 8 * rows_written;
      while (arrived < b && requests[arrived].delivered != 0 && requests[arrived].delivered < requests[b].raised) begin
        if (kind[arrived] != 0)
          issued[column[arrived] * plane_rows + row[arrived] + 2] = 1'b1;
        arrived++;
      end
      while (hi < pairs) begin
        bit ready;
        ready = 1'b1;
        for (int lane = 0; lane < 2 && ready; lane++)
          for (longint r = pair_first[2 * hi + lane]; r <= pair_last[2 * hi + lane] && ready; r++)
            ready = issued[pair_tile[2 * hi + lane] / columns * plane_rows + r + 2];
        if (!ready)
          break;
        hi++;
      end
      while (added < pairs && added <= hi) begin
        window[pair_tile[2 * added]]++;
        window[pair_tile[2 * added + 1]]++;
        added++;
      end

      offset = longint'(requests[b].address) - in_base(cfg);
      face = (offset < 0) ? 6 : offset / in_plane_stride(cfg);
      plane_offset = offset % in_plane_stride(cfg);
      y = plane_offset / in_stride(cfg) - 2;
      beat = (plane_offset % in_stride(cfg)) / 32;
      if (face >= 6 || y > f_in + 1 || beat * 32 >= (f_in + 4) * 4) begin
        report(errors, $sformatf("%s: outside the face planes of the frame", where));
        open_split = -1;
        continue;
      end

      // second part of a row split at a 4 KB line, right behind the first
      if (open_split >= 0 && requests[b].address == requests[open_split].address + 40'(32 * requests[open_split].length)) begin
        kind[b] = 2;
        column[b] = column[open_split];
        row[b] = row[open_split];
        stats.splits++;
        cut_at.delete(longint'(requests[b].address));
        open_split = -1;
        b_prev = b;
        continue;
      end

      // A first part alone belongs to a job retagged between the parts. Its second part never
      // comes and the job reads no later row, while a new job for the tile starts again at the
      // tile's first row. Only rows 4 to 27 of a tile, which no other tile holds, are judged
      // for a later row.
      if (open_split >= 0) begin
        cut_at[longint'(requests[open_split].address + 40'(32 * requests[open_split].length))] = open_split;
        cut_in[column[open_split]] = open_split;
        stats.split_cut++;
        open_split = -1;
      end
      if (cut_at.exists(longint'(requests[b].address))) begin
        longint first_part;
        first_part = cut_at[longint'(requests[b].address)];
        report(errors, $sformatf("%s: second part of the row split at 0x%010h, whose first part came at %0.3f ns with other bursts since",
                                 where, requests[b].address, requests[first_part].at));
        kind[b] = 2;
        column[b] = column[first_part];
        row[b] = row[first_part];
        stats.split_cut--;
        cut_at.delete(longint'(requests[b].address));
        cut_in.delete(column[b]);
        last_column = column[b];
        last_row = row[b];
        b_prev = b;
        continue;
      end

      i = (2 * beat + 6) / 7;
      first_beat = (28 * i) >> 3;
      if (first_beat != beat || i >= columns) begin
        report(errors, $sformatf("%s: begins inside the row of a tile", where));
        continue;
      end
      kind[b] = 1;
      column[b] = face * columns + i;
      row[b] = y;
      if (cut_in.exists(column[b])) begin
        longint cut_row, cut_tile;
        cut_row = row[cut_in[column[b]]];
        cut_tile = (cut_row + 2) / 28;
        if (y <= cut_row) begin
          cut_in.delete(column[b]);
        end else if (y <= 28 * cut_tile + 25 && cut_row + 2 - 28 * cut_tile >= 4) begin
          report(errors, $sformatf("%s: row %0d of tile column (%0d, %0d) follows the row split at 0x%010h, which had its first part only",
                                   where, y, face, i, requests[cut_in[column[b]]].address
                                   + 40'(32 * requests[cut_in[column[b]]].length)));
          cut_in.delete(column[b]);
        end
      end
      last_column_px = (28 * i + 31 < f_in + 3) ? 28 * i + 31 : f_in + 3;
      beats = ((last_column_px + 8) >> 3) - first_beat;
      if (requests[b].length < beats) begin
        if ((requests[b].address + 40'(32 * requests[b].length)) % 4096 != 0)
          report(errors, $sformatf("%s: %0d of the row's %0d beats, short of a 4 KB line", where,
                                   requests[b].length, beats));
        open_split = b;
        cut_at.delete(longint'(requests[b].address + 40'(32 * requests[b].length)));
      end
      j = (y + 2) / 28;
      local_row = y + 2 - 28 * j;
      first_tile[b] = column[b] * columns + j;
      if (local_row < 4 && j > 0)
        second_tile[b] = first_tile[b] - 1;
      if (last_of_column.exists(column[b]))
        next_in_column[last_of_column[column[b]]] = b;
      last_of_column[column[b]] = b;

      if (y % 2 != 0) begin
        // second row of a row pair, right behind the first
        if (last_column != column[b] || last_row != y - 1 || b_prev < 0 || column[b_prev] != column[b])
          report(errors, $sformatf("%s: row %0d of tile column (%0d, %0d) does not follow row %0d of that column",
                                   where, y, face, i, y - 1));
      end else begin
        stats.pair_starts++;
        if (lo > hi)
          lo = hi;
        while (removed < lo && removed < added) begin
          window[pair_tile[2 * removed]]--;
          window[pair_tile[2 * removed + 1]]--;
          removed++;
        end
        waitable[b] = window[first_tile[b]] > 0 || (second_tile[b] >= 0 && window[second_tile[b]] > 0);
        if (!waitable[b])
          stats.unexplained++;
      end
      last_column = column[b];
      last_row = y;
      b_prev = b;
    end
    if (open_split >= 0)
      stats.split_cut++;

    // split even rows whose row pair hands the channel to another tile's job
    for (longint b = 1; b < count; b++) begin
      if (kind[b] != 2 || kind[b - 1] != 1 || row[b] % 2 != 0 || row[b - 1] != row[b])
        continue;
      for (longint c = b + 1; c < count; c++)
        if (kind[c] == 1 && row[c] % 2 == 0) begin
          if (waitable[c] && first_tile[c] != first_tile[b - 1] && first_tile[c] != second_tile[b - 1])
            stats.split_handed++;
          break;
        end
    end

    // jobs that took the channel as the oldest, up to a later row of the same job; a burst at
    // the tile's first row may begin a new job for it, and ends the search
    for (longint b = 0; b < count; b++) begin
      longint last, j;
      if (kind[b] != 1 || row[b] % 2 != 0 || waitable[b] || second_tile[b] >= 0)
        continue;
      j = first_tile[b] % columns;
      last = -1;
      for (longint c = next_in_column[b]; c >= 0; c = next_in_column[c]) begin
        if (row[c] == 28 * j - 2)
          break;
        if (first_tile[c] == first_tile[b] && second_tile[c] < 0 && row[c] > row[b])
          last = c;
      end
      if (last >= 0) begin
        stats.oldest++;
        interval_start.push_back(b);
        interval_end.push_back(last);
        interval_tile.push_back(first_tile[b]);
      end
    end

    // no other unexplained row pair while an older job is still active
    begin
      int next_interval;
      int active[$];
      next_interval = 0;
      for (longint b = 0; b < count; b++) begin
        while (next_interval < interval_start.size() && interval_start[next_interval] < b) begin
          active.push_back(next_interval);
          next_interval++;
        end
        for (int k = active.size() - 1; k >= 0; k--)
          if (interval_end[active[k]] <= b)
            active.delete(k);
        if (kind[b] != 1 || row[b] % 2 != 0 || waitable[b])
          continue;
        foreach (active[k]) begin
          longint tile, last;
          tile = interval_tile[active[k]];
          last = interval_end[active[k]];
          if (first_tile[b] != tile && second_tile[b] != tile) begin
            report(errors, $sformatf("%s: read burst 0x%010h at %0.3f ns begins row %0d of tile %s, which no waiting pair needs, while the older job of tile %s is active and issues its row %0d at %0.3f ns",
                                     label, requests[b].address, requests[b].at, row[b] + 2 - 28 * (first_tile[b] % columns),
                                     tile_name(first_tile[b], columns), tile_name(tile, columns),
                                     row[last] + 2 - 28 * (tile % columns), requests[last].at));
            break;
          end
        end
      end
    end
    return errors;
  endfunction

endpackage
