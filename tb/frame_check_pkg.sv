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
                                      ref write_burst_t bursts[$], output frame_stats_t stats);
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
    stats = '{default: 0};
    for (longint row = 0; row < height; row++)
      for (longint column = 0; column < width; column++) begin
        image[row * width + column] = output_pixel(cfg, seed, left + column, top + row, lane, half);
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


endpackage
