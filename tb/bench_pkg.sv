package bench_pkg;

  int unsigned error_count = 0;
  int unsigned error_print_limit = 30;
  string       run_name = "";

  // ERRORS
  // Every check reports through here, so that the last line of a run can tell pass from fail.
  // Only the first few messages are printed, to keep a failing log readable.
  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR %s %0.3f ns: %s", run_name, $realtime, message);
    else if (error_count == error_print_limit + 1)
      $display("ERROR %s %0.3f ns: further errors are counted but not printed", run_name, $realtime);
  endfunction

  function automatic void bench_note(string message);
    $display("NOTE %s %0.3f ns: %s", run_name, $realtime, message);
  endfunction

  // WRITE BURSTS
  // A complete write burst as the write slave received it.
  typedef struct {
    logic [39:0]  address;
    int unsigned  length;
    logic [255:0] data[2];
    logic [31:0]  strobe[2];
    realtime      at;
  } write_burst_t;

  // READ BURSTS
  // A read burst as the memory accepted it: the clock edges at which its arvalid was first
  // seen, of the handshake and of its last beat (0 until that beat is taken).
  typedef struct {
    logic [39:0] address;
    int unsigned length;
    realtime     raised;
    realtime     at;
    realtime     delivered;
  } read_request_t;

  // RANDOM NUMBERS
  // The bench draws from its own generator, seeded by +seed, so that a run repeats exactly
  // whatever the simulator does with its own seed.
  function automatic logic [63:0] next_random(ref logic [63:0] state);
    logic [63:0] z;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // A number from 0 to range - 1.
  function automatic int unsigned random_below(ref logic [63:0] state, input int unsigned range);
    logic [63:0] value;
    value = next_random(state);
    return (range == 0) ? 0 : int'(value[31:0] % range);
  endfunction

endpackage
