// Level select against the reference model's vectors, in two-lane and one-lane builds, with random stalls.
module tb_footprint;
  import reproject_pkg::*;

  localparam int WORDS = 24;
  localparam int EXTRA_WORDS = 4;
  localparam int DEPTH = 17;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b1;

  always #5 clk = ~clk;

  // FRAME CONFIGURATION AND LATITUDE COSINE
  logic                     out_eac = 1'b0;
  logic [23:0]              fp_lon = '0;
  logic [23:0]              fp_lat = '0;
  logic signed [UNIT_W-1:0] cos_lat = '0;
  logic [1:0]               level_pair;
  logic [0:0]               level_single;

  footprint #(.LANES(2)) u_dut (
    .clk    (clk),
    .rst    (rst),
    .scan_en(1'b0),
    .stall  (stall),
    .out_eac(out_eac),
    .fp_lon (fp_lon),
    .fp_lat (fp_lat),
    .cos_lat(cos_lat),
    .level  (level_pair)
  );

  footprint #(.LANES(1)) u_dut_single (
    .clk    (clk),
    .rst    (rst),
    .scan_en(1'b0),
    .stall  (stall),
    .out_eac(out_eac),
    .fp_lon (fp_lon),
    .fp_lat (fp_lat),
    .cos_lat(cos_lat),
    .level  (level_single)
  );

  // VECTORS
  logic [31:0] vectors[$];
  logic [31:0] extra[$];
  int          count;

  task automatic read_words(input string path, ref logic [31:0] words[$]);
    int          fd;
    int          status;
    string       title;
    logic [31:0] value;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL footprint: cannot open %s", path);
    end
    status = $fgets(title, fd);
    if (status == 0 || title.substr(0, 1) != "//") begin
      $fatal(1, "FAIL footprint: %s does not begin with a title line", path);
    end
    while ($fscanf(fd, "%h", value) == 1) begin
      words.push_back(value);
    end
    if (!$feof(fd)) begin
      $fatal(1, "FAIL footprint: unparsed text in %s after %0d words", path, words.size());
    end
    $fclose(fd);
  endtask

  function automatic logic [31:0] field(int index, int position);
    return vectors[index * WORDS + position];
  endfunction

  function automatic logic same_configuration(int a, int b);
    return field(a, 0) == field(b, 0) && field(a, 18) == field(b, 18) && field(a, 19) == field(b, 19);
  endfunction

  task automatic load_configuration(int index);
    out_eac = 1'(field(index, 0));
    fp_lon = 24'(field(index, 18));
    fp_lat = 24'(field(index, 19));
  endtask

  // PIPELINE TRACKING
  int slot[DEPTH + 1];
  int issued;
  int checked;
  int half;
  logic expected_level;
  int errors;
  int quiet;
  logic stalled;

  function automatic logic pipeline_empty();
    for (int stage = 0; stage <= DEPTH; stage++) begin
      if (slot[stage] >= 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report(string what, int index, logic [31:0] got, logic [31:0] want);
    errors++;
    if (errors <= 10) begin
      $display("mismatch %s vector %0d: got %08x expected %08x", what, index, got, want);
    end
  endtask

  initial begin
    string path;
    string extra_path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/model_vectors.hex";
    end
    if (!$value$plusargs("extra=%s", extra_path)) begin
      extra_path = "tests/cases/model_vectors_ext.hex";
    end
    read_words(path, vectors);
    read_words(extra_path, extra);
    count = vectors.size() / WORDS;
    if (count == 0 || vectors.size() != count * WORDS || extra.size() != count * EXTRA_WORDS) begin
      $fatal(1, "FAIL footprint: %0d words and %0d extra words do not make whole vectors", vectors.size(), extra.size());
    end

    for (int stage = 0; stage <= DEPTH; stage++) begin
      slot[stage] = -1;
    end
    issued = 0;
    checked = 0;
    half = 0;
    errors = 0;
    quiet = 0;
    stalled = 1'b1;
    load_configuration(0);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (checked < count) begin
      @(negedge clk);

      // advance the tracking copy of the pipeline
      if (!stalled) begin
        for (int stage = DEPTH; stage > 0; stage--) begin
          slot[stage] = slot[stage - 1];
        end
        slot[0] = -1;
        if (issued < count) begin
          if (issued > 0 && !same_configuration(issued, issued - 1)) begin
            if (pipeline_empty()) begin
              quiet++;
            end
            if (quiet == 3) begin
              load_configuration(issued);
            end
            if (quiet >= 5) begin
              quiet = 0;
              slot[0] = issued;
            end
          end else begin
            slot[0] = issued;
          end
        end
        if (slot[0] >= 0) begin
          cos_lat = UNIT_W'(field(issued, 20));
          issued++;
        end
      end

      // stage 23 results
      if (slot[DEPTH] >= 0 && !stalled) begin
        expected_level = 1'(extra[slot[DEPTH] * EXTRA_WORDS]);
        if (level_pair != {2{expected_level}}) begin
          report("level of the lane pair", slot[DEPTH], 32'(level_pair), {31'd0, expected_level});
        end
        if (level_single != expected_level) begin
          report("level of the single lane", slot[DEPTH], 32'(level_single), {31'd0, expected_level});
        end
        half += int'(level_single);
        checked++;
      end

      stalled = ($urandom_range(3) == 0);
      stall = stalled;
    end

    if (errors != 0 || half == 0 || half == count) begin
      $display("FAIL footprint: %0d mismatches, %0d of %0d vectors checked, %0d at half resolution", errors, checked, count, half);
      $fatal(1, "FAIL footprint");
    end
    $display("PASS footprint: %0d vectors, %0d at half resolution", count, half);
    $finish;
  end

endmodule
