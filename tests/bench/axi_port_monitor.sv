module axi_port_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic         arvalid,
  input logic         arready,
  input logic         rvalid,
  input logic         rready,
  input logic         rlast,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic         awvalid,
  input logic         awready,
  input logic [255:0] wdata,
  input logic [31:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,
  input logic         bvalid,
  input logic         bready
);
  import bench_pkg::*;

  int unsigned read_burst_limit;

  // READ FIGURES
  int unsigned read_outstanding;
  int unsigned most_read_outstanding;
  longint      cycles_at_read_limit;
  longint      held_beats;              // cycles with rvalid high and rready low
  longint      read_bursts;

  // WRITE FIGURES
  longint      write_bursts;            // since the last core reset, as the three below
  longint      write_beats;
  longint      expected_beats;
  longint      write_responses;
  longint      most_write_outstanding;
  longint      aw_waits;                // cycles with awvalid high and awready low
  longint      w_waits;

  logic        ar_last_cycle;
  logic        ar_held;
  logic [47:0] ar_held_payload;
  logic        aw_held;
  logic [47:0] aw_held_payload;
  logic        w_held;
  logic [288:0] w_held_payload;

  initial begin
    read_burst_limit = 64;
    read_outstanding = 0;
    write_bursts = 0;
    write_beats = 0;
    expected_beats = 0;
    write_responses = 0;
    ar_last_cycle = 1'b0;
    ar_held = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    clear_figures();
  end

  // Clears the figures, not what is in flight.
  function automatic void clear_figures();
    most_read_outstanding = 0;
    cycles_at_read_limit = 0;
    held_beats = 0;
    read_bursts = 0;
    most_write_outstanding = 0;
    aw_waits = 0;
    w_waits = 0;
  endfunction

  // Every write burst accepted so far has all its beats and its response.
  function automatic bit writes_answered();
    return write_bursts == write_responses && write_beats == expected_beats && !awvalid && !wvalid;
  endfunction

  // The interconnect is reset with the core, which drops whatever is in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding = 0;
      write_bursts = 0;
      write_beats = 0;
      expected_beats = 0;
      write_responses = 0;
      ar_last_cycle = 1'b0;
      ar_held = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
    end else begin

      // outstanding reads
      // A burst whose last beat is taken at this edge no longer counts against one accepted
      // at the same edge.
      if (rvalid && rready && rlast && read_outstanding > 0)
        read_outstanding--;
      if (arvalid && arready) begin
        read_outstanding++;
        read_bursts++;
        if (read_outstanding > read_burst_limit)
          bench_error($sformatf("%0d read bursts outstanding after the burst at 0x%010h, the limit is %0d",
                                read_outstanding, araddr, read_burst_limit));
        if (ar_last_cycle)
          bench_error($sformatf("read burst at 0x%010h accepted in the cycle after the one before", araddr));
      end
      ar_last_cycle = arvalid && arready;
      if (read_outstanding > most_read_outstanding)
        most_read_outstanding = read_outstanding;
      if (read_outstanding >= read_burst_limit)
        cycles_at_read_limit++;
      if (rvalid && !rready)
        held_beats++;

      // payload held until ready
      if (ar_held && (!arvalid || {arlen, araddr} != ar_held_payload))
        bench_error("arvalid dropped or read address changed before arready");
      if (aw_held && (!awvalid || {awlen, awaddr} != aw_held_payload))
        bench_error("awvalid dropped or write address changed before awready");
      if (w_held && (!wvalid || {wlast, wstrb, wdata} != w_held_payload))
        bench_error("wvalid dropped or write data changed before wready");
      ar_held = arvalid && !arready;
      ar_held_payload = {arlen, araddr};
      aw_held = awvalid && !awready;
      aw_held_payload = {awlen, awaddr};
      w_held = wvalid && !wready;
      w_held_payload = {wlast, wstrb, wdata};

      // writes
      if (awvalid && awready) begin
        write_bursts++;
        expected_beats += longint'(awlen) + 1;
      end
      if (wvalid && wready)
        write_beats++;
      if (bvalid && bready)
        write_responses++;
      if (write_bursts - write_responses > most_write_outstanding)
        most_write_outstanding = write_bursts - write_responses;
      if (awvalid && !awready)
        aw_waits++;
      if (wvalid && !wready)
        w_waits++;
    end
  end

endmodule
