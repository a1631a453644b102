module axi_read_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import bench_pkg::*;
  import reproject_ref_pkg::*;

  // CUBEMAPS
  // The planes hold a texture computed from face, column and row, so nothing is stored. A
  // run can place several cubemaps, each with its own texture, as frames of a video would.
  typedef struct {
    longint      plane_base;
    longint      row_stride;
    longint      plane_stride;
    longint      face_pixels;      // F_in
    logic [31:0] seed;
  } cubemap_t;

  cubemap_t cubemaps[$];

  // RESPONSE SHAPE
  int unsigned latency_min;        // cycles from the AR handshake to the first beat
  int unsigned latency_max;
  int unsigned arready_percent;
  int unsigned rvalid_percent;
  int unsigned error_permille;     // beats answered SLVERR or DECERR
  int unsigned burst_limit;        // outstanding bursts that the engine may keep
  int unsigned line_hold;          // if set, arready follows arvalid, this many cycles late for a burst that ends on a 4 KB line
  logic [63:0] random_state;

  // DRAINED CHANNEL
  // When the only outstanding burst has its last beat left and no new burst is raised, that
  // beat can wait for the next arvalid. One chosen wait ends after a set count instead.
  bit          drain_hold;
  int          drain_target;       // wait that ends after drain_release cycles, -1 for none
  int unsigned drain_release;
  int unsigned drain_limit;        // a wait that no arvalid ends lasts this long
  int          drain_waits[$];     // cycles of each wait, -1 where no arvalid came
  longint      drain_taken;        // the chosen wait: cycle at which its last beat was taken
  longint      drain_raised;       // and at which the next arvalid was first seen
  bit          drain_holding;
  longint      drain_start;
  longint      drain_burst;

  // STATISTICS
  longint      cycle;
  longint      bursts;
  longint      beats;
  longint      error_beats;
  longint      stalled_beats;      // beats offered while rready was low
  longint      plane_end_bursts;   // bursts that reach column or row F_in + 1
  int unsigned most_outstanding;

  typedef struct {
    logic [39:0] address;
    int unsigned length;
    longint      due;
    longint      logged;           // its place in the request log, counted since the start
  } read_burst_t;

  read_burst_t pending[$];
  read_request_t requests[$];      // every burst accepted since clear_requests()
  longint      logged;
  longint      log_base;           // place of requests[0]
  realtime     raised_at;
  int unsigned beat_index;
  logic        ar_held;
  logic [39:0] ar_held_address;
  logic [7:0]  ar_held_length;
  int unsigned ar_wait;

  initial begin
    cubemaps.delete();
    latency_min = 200;
    latency_max = 200;
    arready_percent = 100;
    rvalid_percent = 100;
    error_permille = 0;
    burst_limit = 64;
    line_hold = 0;
    ar_wait = 0;
    drain_hold = 1'b0;
    drain_target = -1;
    drain_release = 0;
    drain_limit = 1000;
    clear_drain();
    random_state = 64'd1;
    clear_statistics();
    pending.delete();
    beat_index = 0;
    ar_held = 1'b0;
    ar_held_address = '0;
    ar_held_length = '0;
    raised_at = 0;
    logged = 0;
    log_base = 0;
    arready = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    rvalid = 1'b0;
  end

  function automatic void clear_statistics();
    cycle = 0;
    bursts = 0;
    beats = 0;
    error_beats = 0;
    stalled_beats = 0;
    plane_end_bursts = 0;
    most_outstanding = 0;
  endfunction

  function automatic void clear_drain();
    drain_waits.delete();
    drain_taken = -1;
    drain_raised = -1;
    drain_holding = 1'b0;
    drain_burst = -1;
  endfunction

  function automatic int unsigned outstanding();
    return pending.size();
  endfunction

  function automatic void clear_requests();
    requests.delete();
    log_base = logged;
  endfunction

  function automatic void add_cubemap(frame_config_t cfg, logic [31:0] seed);
    cubemaps.push_back('{plane_base: in_base(cfg), row_stride: in_stride(cfg), plane_stride: in_plane_stride(cfg),
                         face_pixels: face_size(cfg), seed: seed});
  endfunction

  function automatic void set_cubemap(frame_config_t cfg, logic [31:0] seed);
    cubemaps.delete();
    add_cubemap(cfg, seed);
  endfunction

  // ADDRESS DECODE
  // A plane is F_in + 4 rows of the row stride. Inside a row only the bytes of columns -2 to
  // F_in + 1, widened to whole 32-byte beats, belong to the plane. Returns the cubemap that
  // holds the address, or -1.
  function automatic int locate(longint address, output longint face, output longint x, output longint y);
    longint offset, plane_offset, row_bytes;
    face = -1;
    x = 0;
    y = 0;
    foreach (cubemaps[c]) begin
      if (address < cubemaps[c].plane_base || cubemaps[c].row_stride == 0 || cubemaps[c].plane_stride == 0)
        continue;
      offset = address - cubemaps[c].plane_base;
      face = offset / cubemaps[c].plane_stride;
      plane_offset = offset % cubemaps[c].plane_stride;
      y = plane_offset / cubemaps[c].row_stride - 2;
      x = (plane_offset % cubemaps[c].row_stride) / 4 - 2;
      row_bytes = ((cubemaps[c].face_pixels + 4) * 4 + 31) / 32 * 32;
      if (face < 6 && y <= cubemaps[c].face_pixels + 1 && (plane_offset % cubemaps[c].row_stride) < row_bytes)
        return c;
    end
    return -1;
  endfunction

  function automatic logic [255:0] beat_data(longint address);
    logic [255:0] data;
    longint face, x, y;
    int c;
    for (int k = 0; k < 8; k++) begin
      c = locate(address + 4 * k, face, x, y);
      if (c < 0)
        data[32 * k +: 32] = 32'hBAD0_0000 | 32'(k);
      else if (x > cubemaps[c].face_pixels + 1)
        data[32 * k +: 32] = 32'h5EED_0000 ^ texel(cubemaps[c].seed, face, x, y);
      else
        data[32 * k +: 32] = texel(cubemaps[c].seed, face, x, y);
    end
    return data;
  endfunction

  // REQUEST CHECKS
  function automatic void check_request();
    longint face, x, y, first_x, first_y, last_x, last_y;
    longint address, last_byte;
    int cubemap;
    string where;
    where = $sformatf("read burst 0x%010h len %0d", araddr, arlen);
    if (arid != 0 || arsize != 3'd5 || arburst != 2'd1 || arcache != 0 || arprot != 0)
      bench_error($sformatf("%s: arid %0d arsize %0d arburst %0d arcache %0d arprot %0d, expected 0 5 1 0 0",
                            where, arid, arsize, arburst, arcache, arprot));
    if (araddr[4:0] != 0)
      bench_error($sformatf("%s: address not 32-byte aligned", where));
    if (arlen > 4)
      bench_error($sformatf("%s: more than five beats", where));
    address = longint'(araddr);
    last_byte = address + 32 * (longint'(arlen) + 1) - 1;
    if ((address >> 12) != (last_byte >> 12))
      bench_error($sformatf("%s: crosses a 4 KB boundary (last byte 0x%010h)", where, last_byte));
    for (int k = 0; k <= int'(arlen); k++)
      if (locate(address + 32 * k, face, x, y) < 0 || locate(address + 32 * k + 31, face, x, y) < 0)
        bench_error($sformatf("%s: beat %0d at 0x%010h lies outside the face planes", where, k, address + 32 * k));
    cubemap = locate(address, face, first_x, first_y);
    void'(locate(last_byte, face, last_x, last_y));
    if (cubemap >= 0 && (last_x >= cubemaps[cubemap].face_pixels + 1 || first_y == cubemaps[cubemap].face_pixels + 1))
      plane_end_bursts++;
  endfunction

  // CHANNELS
  // The memory is part of the interconnect, which is reset with the engine's core.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending.delete();
      beat_index = 0;
      ar_held = 1'b0;
      drain_holding = 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      cycle++;

      // A burst whose last beat is taken in this cycle no longer counts as outstanding
      // against a request accepted in the same cycle.
      if (rvalid && rready) begin
        beats++;
        beat_index++;
        if (rlast) begin
          if (pending[0].logged == drain_burst && drain_waits.size() == drain_target + 1)
            drain_taken = cycle;
          if (pending[0].logged >= log_base && pending[0].logged - log_base < requests.size())
            requests[pending[0].logged - log_base].delivered = $realtime;
          void'(pending.pop_front());
          beat_index = 0;
        end
      end

      // address channel
      if (ar_held && (!arvalid || araddr != ar_held_address || arlen != ar_held_length))
        bench_error("read address channel changed or dropped arvalid before arready");
      if (arvalid && !ar_held) begin
        raised_at = $realtime;
        ar_wait = ((araddr + 40'(32 * (int'(arlen) + 1))) % 4096 == 0) ? line_hold : 0;
        if (drain_holding) begin
          drain_waits.push_back(int'(cycle - drain_start));
          drain_holding = 1'b0;
        end
        if (drain_taken >= 0 && drain_raised < 0)
          drain_raised = cycle;
      end
      if (arvalid && arready) begin
        check_request();
        bursts++;
        requests.push_back('{address: araddr, length: int'(arlen) + 1, raised: raised_at, at: $realtime, delivered: 0});
        pending.push_back('{address: araddr, length: int'(arlen) + 1,
                            due: cycle + latency_min + random_below(random_state, latency_max - latency_min + 1),
                            logged: logged});
        logged++;
        if (pending.size() > burst_limit)
          bench_error($sformatf("%0d read bursts outstanding, more than %0d", pending.size(), burst_limit));
        if (pending.size() > most_outstanding)
          most_outstanding = pending.size();
      end
      ar_held = arvalid && !arready;
      ar_held_address = araddr;
      ar_held_length = arlen;
      if (line_hold == 0) begin
        arready <= random_below(random_state, 100) < arready_percent;
      end else if (arvalid && !arready && ar_wait > 0) begin
        ar_wait--;
        arready <= 1'b0;
      end else begin
        arready <= arvalid && !arready;
      end

      // drained channel
      if (drain_hold && !(rvalid && !rready) && pending.size() == 1 && pending[0].due <= cycle
          && beat_index + 1 == pending[0].length && pending[0].logged != drain_burst && !arvalid) begin
        drain_holding = 1'b1;
        drain_start = cycle;
        drain_burst = pending[0].logged;
      end
      if (drain_holding && drain_waits.size() == drain_target && cycle - drain_start >= drain_release) begin
        drain_waits.push_back(int'(drain_release));
        drain_holding = 1'b0;
      end else if (drain_holding && cycle - drain_start >= drain_limit) begin
        drain_waits.push_back(-1);
        drain_holding = 1'b0;
      end

      // data channel, in order, one beat a cycle at most
      if (rvalid && !rready) begin
        stalled_beats++;
      end else if (pending.size() > 0 && pending[0].due <= cycle && !drain_holding
                   && random_below(random_state, 100) < rvalid_percent) begin
        rvalid <= 1'b1;
        rid <= '0;
        rdata <= beat_data(longint'(pending[0].address) + 32 * beat_index);
        rlast <= (beat_index + 1 == pending[0].length);
        if (random_below(random_state, 1000) < error_permille) begin
          rresp <= (random_below(random_state, 2) == 0) ? 2'b10 : 2'b11;
          error_beats++;
        end else begin
          rresp <= 2'b00;
        end
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end
    end
  end

endmodule
