module axi_write_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);
  import bench_pkg::*;

  // RESPONSE SHAPE
  int unsigned awready_percent;
  int unsigned wready_percent;
  int unsigned response_delay_max;   // cycles from the last beat to bvalid, drawn from 1 up
  int unsigned error_permille;       // bursts answered SLVERR or DECERR
  logic [63:0] random_state;

  // RECEIVED BURSTS
  // Complete bursts in the order of their address handshakes, for the frame checks.
  write_burst_t received[$];
  longint       error_responses;
  longint       cycle;

  typedef struct {
    logic [39:0] address;
    int unsigned length;
  } write_address_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    longint      due;
    logic [1:0]  response;
  } write_response_t;

  write_address_t  addresses[$];
  write_beat_t     beats[$];
  write_response_t responses[$];
  longint          last_due;
  logic            aw_held;
  logic [39:0]     aw_held_address;
  logic [7:0]      aw_held_length;
  logic            w_held;
  logic [255:0]    w_held_data;
  logic [31:0]     w_held_strobe;
  logic            w_held_last;

  initial begin
    awready_percent = 100;
    wready_percent = 100;
    response_delay_max = 1;
    error_permille = 0;
    random_state = 64'd2;
    error_responses = 0;
    cycle = 0;
    received.delete();
    addresses.delete();
    beats.delete();
    responses.delete();
    last_due = 0;
    aw_held = 1'b0;
    aw_held_address = '0;
    aw_held_length = '0;
    w_held = 1'b0;
    w_held_data = '0;
    w_held_strobe = '0;
    w_held_last = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bid = '0;
    bresp = '0;
    bvalid = 1'b0;
  end

  // No burst waits for its data or its response.
  function automatic bit idle();
    return addresses.size() == 0 && beats.size() == 0 && responses.size() == 0 && !bvalid;
  endfunction

  // REQUEST CHECKS
  function automatic void check_request();
    longint last_byte;
    string where;
    where = $sformatf("write burst 0x%010h len %0d", awaddr, awlen);
    if (awid != 0 || awsize != 3'd5 || awburst != 2'd1 || awcache != 0 || awprot != 0)
      bench_error($sformatf("%s: awid %0d awsize %0d awburst %0d awcache %0d awprot %0d, expected 0 5 1 0 0",
                            where, awid, awsize, awburst, awcache, awprot));
    if (awlen > 1)
      bench_error($sformatf("%s: more than two beats", where));
    if (awlen == 1 && awaddr[5:0] != 0)
      bench_error($sformatf("%s: block row not 64-byte aligned", where));
    if (awaddr[1:0] != 0)
      bench_error($sformatf("%s: address not word aligned", where));
    last_byte = longint'({awaddr[39:5], 5'd0}) + 32 * (longint'(awlen) + 1) - 1;
    if ((longint'(awaddr) >> 12) != (last_byte >> 12))
      bench_error($sformatf("%s: crosses a 4 KB boundary (last byte 0x%010h)", where, last_byte));
  endfunction

  function automatic void check_burst(write_address_t request, write_beat_t first, write_beat_t second);
    string where;
    int unsigned lane;
    where = $sformatf("write burst 0x%010h len %0d", request.address, request.length - 1);
    if (request.length == 2) begin
      if (first.last || !second.last)
        bench_error($sformatf("%s: wlast %0d %0d, expected 0 1", where, first.last, second.last));
      if (first.strobe != '1 || second.strobe != '1)
        bench_error($sformatf("%s: wstrb 0x%08h 0x%08h, expected all ones", where, first.strobe, second.strobe));
    end else begin
      if (!first.last)
        bench_error($sformatf("%s: wlast low on its only beat", where));
      lane = 0;
      while (lane < 8 && first.strobe[4 * lane +: 4] == 0)
        lane++;
      if (lane == 8 || first.strobe != (32'hF << (4 * lane)) || 4 * lane < request.address[4:0])
        bench_error($sformatf("%s: wstrb 0x%08h is not one word at or after the address", where, first.strobe));
    end
  endfunction

  // CHANNELS
  // The slave is part of the interconnect, which is reset with the engine's core.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addresses.delete();
      beats.delete();
      responses.delete();
      received.delete();
      aw_held = 1'b0;
      w_held = 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      cycle++;

      // address channel
      if (aw_held && (!awvalid || awaddr != aw_held_address || awlen != aw_held_length))
        bench_error("write address channel changed or dropped awvalid before awready");
      if (awvalid && awready) begin
        check_request();
        addresses.push_back('{address: awaddr, length: int'(awlen) + 1});
      end
      aw_held = awvalid && !awready;
      aw_held_address = awaddr;
      aw_held_length = awlen;
      awready <= random_below(random_state, 100) < awready_percent;

      // data channel
      if (w_held && (!wvalid || wdata != w_held_data || wstrb != w_held_strobe || wlast != w_held_last))
        bench_error("write data channel changed or dropped wvalid before wready");
      if (wvalid && wready)
        beats.push_back('{data: wdata, strobe: wstrb, last: wlast});
      w_held = wvalid && !wready;
      w_held_data = wdata;
      w_held_strobe = wstrb;
      w_held_last = wlast;
      wready <= random_below(random_state, 100) < wready_percent;

      // pair addresses with data
      while (addresses.size() > 0 && beats.size() >= addresses[0].length) begin
        write_address_t request;
        write_beat_t first, second;
        write_burst_t burst;
        longint due;
        request = addresses.pop_front();
        first = beats.pop_front();
        second = (request.length == 2) ? beats.pop_front() : first;
        check_burst(request, first, second);
        burst.address = request.address;
        burst.length = request.length;
        burst.data[0] = first.data;
        burst.data[1] = second.data;
        burst.strobe[0] = first.strobe;
        burst.strobe[1] = second.strobe;
        burst.at = $realtime;
        received.push_back(burst);
        due = cycle + 1 + random_below(random_state, response_delay_max);
        if (due < last_due)
          due = last_due;
        last_due = due;
        responses.push_back('{due: due,
                              response: (random_below(random_state, 1000) < error_permille)
                                        ? ((random_below(random_state, 2) == 0) ? 2'b10 : 2'b11) : 2'b00});
      end

      // response channel, in order
      if (bvalid && bready) begin
        void'(responses.pop_front());
      end
      if (!(bvalid && !bready)) begin
        if (responses.size() > 0 && responses[0].due <= cycle) begin
          bvalid <= 1'b1;
          bid <= '0;
          bresp <= responses[0].response;
          if (responses[0].response != 2'b00)
            error_responses++;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
