// Scan shift through all sixteen chains of the gate-level netlist.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam realtime PERIOD = 5ns;  // shift mode of the specification
  localparam int WINDOW = 32;        // shifts checked with every chain full
  localparam int REPORTS_PER_CHAIN = 4;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // DESIGN UNDER TEST
  // Scan enable and test mode high, both resets released, functional inputs at zero.
  reproject dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .axr_arid    (),
    .axr_araddr  (),
    .axr_arlen   (),
    .axr_arsize  (),
    .axr_arburst (),
    .axr_arcache (),
    .axr_arprot  (),
    .axr_arvalid (),
    .axr_arready (1'b0),
    .axr_rid     (4'd0),
    .axr_rdata   (256'd0),
    .axr_rresp   (2'd0),
    .axr_rlast   (1'b0),
    .axr_rvalid  (1'b0),
    .axr_rready  (),
    .axw_awid    (),
    .axw_awaddr  (),
    .axw_awlen   (),
    .axw_awsize  (),
    .axw_awburst (),
    .axw_awcache (),
    .axw_awprot  (),
    .axw_awvalid (),
    .axw_awready (1'b0),
    .axw_wdata   (),
    .axw_wstrb   (),
    .axw_wlast   (),
    .axw_wvalid  (),
    .axw_wready  (1'b0),
    .axw_bid     (4'd0),
    .axw_bresp   (2'd0),
    .axw_bvalid  (1'b0),
    .axw_bready  (),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN RECORD
  // The include gives CHAIN_COUNT, LONGEST_CHAIN, CHAIN_LENGTH, chain_state and read_chains,
  // which copies the output of every recorded flip-flop, by instance name, into chain_state.
  `include "scan_chains.svh"

  // PATTERN
  // Each chain shifts its own maximal-length sequence of degree 16. Any 17 successive bits
  // of it occur once in its period and never inverted, so a flip-flop that holds the bits of
  // another position, or their complement, disagrees within the window.
  logic [15:0] lfsr [CHAIN_COUNT];
  bit          shifted [CHAIN_COUNT][LONGEST_CHAIN + WINDOW];

  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  // CHECKS
  // Every scan flip-flop stores the complement of its scan input, so after n shifts the
  // flip-flop at position p shows the bit shifted in at shift n-1-p, inverted p+1 times,
  // and a chain of L flip-flops gives at scan_out the bit of shift n-L, inverted L times.
  int out_checked [CHAIN_COUNT];
  int out_errors [CHAIN_COUNT];
  int position_errors [CHAIN_COUNT];

  task automatic check_outputs(int shifts);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = CHAIN_LENGTH[chain];
      logic expected;
      if (shifts < length) continue;
      expected = shifted[chain][shifts - length] ^ length[0];
      out_checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (out_errors[chain] < REPORTS_PER_CHAIN) begin
          $display("ERROR chain %0d after %0d shifts: scan_out is %b, expected %b", chain, shifts,
                   scan_out[chain], expected);
        end
        out_errors[chain]++;
      end
    end
  endtask

  task automatic check_positions(int shifts);
    read_chains();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected = shifted[chain][shifts - 1 - position] ^ ~position[0];
        if (chain_state[chain][position] !== expected) begin
          if (position_errors[chain] < REPORTS_PER_CHAIN) begin
            $display("ERROR chain %0d position %0d after %0d shifts: flip-flop shows %b, expected %b",
                     chain, position, shifts, chain_state[chain][position], expected);
          end
          position_errors[chain]++;
        end
      end
    end
  endtask

  // SHIFT
  // clk rises at the start of each period and pclk a quarter period later, so a flip-flop of
  // the other clock in a chain changes its length. The pattern changes between the edges.
  initial begin
    int failures;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = 16'(32'h9E37 * (chain + 1)) | 16'h0001;
    end

    for (int shifts = 1; shifts <= LONGEST_CHAIN + WINDOW; shifts++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        shifted[chain][shifts - 1] = next_bit(chain);
        scan_in[chain] = shifted[chain][shifts - 1];
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 4) pclk = 1'b1;
      #(PERIOD / 4) clk = 1'b0;
      #(PERIOD / 8) pclk = 1'b0;
      check_outputs(shifts);
      if (shifts > LONGEST_CHAIN) check_positions(shifts);
      #(PERIOD / 8);
    end

    // VERDICT
    // A chain whose output was never compared over a whole window fails too.
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d: %5d flip-flops, scan_out %-8s, %3d bits checked, %0d wrong, %0d positions wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_LENGTH[chain] % 2 ? "inverted" : "true",
               out_checked[chain], out_errors[chain], position_errors[chain]);
      failures += out_errors[chain] + position_errors[chain];
      if (out_checked[chain] <= WINDOW) failures++;
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("SCAN FLUSH FAIL: %0d wrong bits", failures);
    end
    $finish;
  end

endmodule
