module apb_driver (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import bench_pkg::*;

  int unsigned wait_limit;    // pclk cycles an access may wait for pready
  int unsigned last_wait;     // cycles with pready low in the last access
  realtime     last_done;     // time of the edge that completed the last access
  logic        last_slverr;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    wait_limit = 4000;
    last_wait = 0;
    last_done = 0;
    last_slverr = 1'b0;
  end

  // ACCESS
  // Signals change only between pclk edges, because the simulator runs assignments in a task
  // as blocking ones and would race the engine's registers at an edge. The setup phase is
  // driven at the next falling edge, or at once when the caller asks for it (the engine then
  // samples it on the very next rising edge). Outputs of the engine are read at the rising
  // edge, before it updates them.
  typedef enum logic [1:0] {PLAIN, CHECKED, EXPECTED} request_kind_t;

  logic          request_pending;
  request_kind_t request_kind;     // PLAIN returns pslverr, CHECKED fails on it, EXPECTED also compares
  logic          request_write;
  logic [11:0]   request_address;
  logic [31:0]   request_data;
  logic [31:0]   request_mask;
  string         request_what;
  bit            request_at_once;
  logic [31:0]   response_data;

  initial begin
    request_pending = 1'b0;
    request_kind = PLAIN;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    request_mask = '0;
    request_what = "";
    request_at_once = 1'b0;
    response_data = '0;
  end

  function automatic string direction(logic write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  // One process runs every access and its checks, so that the simulator builds them once
  // and not at each call.
  initial forever begin
    bit done;
    wait (request_pending);
    if (!request_at_once)
      @(negedge pclk);
    paddr = request_address;
    pwrite = request_write;
    pwdata = request_write ? request_data : '0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    @(negedge pclk);
    penable = 1'b1;
    last_wait = 0;
    done = 1'b0;
    response_data = '0;
    while (!done) begin
      @(posedge pclk);
      if (pready) begin
        done = 1'b1;
        response_data = prdata;
        last_slverr = pslverr;
        last_done = $realtime;
      end else begin
        last_wait++;
        if (last_wait > wait_limit) begin
          bench_error($sformatf("APB %s of 0x%03h never completed (pready low for %0d pclk cycles)",
                                direction(request_write), request_address, last_wait));
          done = 1'b1;
          last_slverr = 1'b1;
          last_done = $realtime;
        end
      end
    end
    if (request_kind != PLAIN && last_slverr)
      bench_error($sformatf("APB %s of 0x%03h answered with pslverr", direction(request_write), request_address));
    if (request_kind == EXPECTED && (response_data & request_mask) != (request_data & request_mask))
      bench_error($sformatf("APB read of 0x%03h%s: expected 0x%08h, got 0x%08h (mask 0x%08h)", request_address,
                            request_what == "" ? "" : {" (", request_what, ")"}, request_data & request_mask,
                            response_data & request_mask, request_mask));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    request_pending = 1'b0;
  end

  task automatic run(request_kind_t kind, logic write, logic [11:0] address, logic [31:0] data, logic [31:0] mask,
                     string what, bit at_once);
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_what = what;
    request_at_once = at_once;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // A transfer whose pslverr the caller judges.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    run(PLAIN, write, address, data, '0, "", 1'b0);
    read_data = response_data;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit at_once = 1'b0);
    run(CHECKED, 1'b1, address, data, '0, "", at_once);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    run(CHECKED, 1'b0, address, '0, '0, "", at_once);
    data = response_data;
  endtask

  // Reads and compares, under a mask of the bits that matter.
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = '1, input string what = "", input bit at_once = 1'b0);
    run(EXPECTED, 1'b0, address, expected, mask, what, at_once);
  endtask

endmodule
