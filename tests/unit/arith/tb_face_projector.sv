// Face projector against the reference model's vectors, with random stalls.
module tb_face_projector;
  import reproject_pkg::*;

  localparam int WORDS = 24;
  localparam int EXTRA_WORDS = 4;
  localparam int DEPTH = 12;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b1;

  always #5 clk = ~clk;

  // FRAME CONFIGURATION AND DIRECTION
  logic [12:0]             in_face_size = '0;
  logic signed [DIR_W-1:0] dir_x = '0;
  logic signed [DIR_W-1:0] dir_y = '0;
  logic signed [DIR_W-1:0] dir_z = '0;
  logic [2:0]              face;
  logic signed [POS_W-1:0] x_q;
  logic signed [POS_W-1:0] y_q;

  face_projector u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .stall       (stall),
    .in_face_size(in_face_size),
    .dir_x       (dir_x),
    .dir_y       (dir_y),
    .dir_z       (dir_z),
    .face        (face),
    .x_q         (x_q),
    .y_q         (y_q)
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
      $fatal(1, "FAIL face_projector: cannot open %s", path);
    end
    status = $fgets(title, fd);
    if (status == 0 || title.substr(0, 1) != "//") begin
      $fatal(1, "FAIL face_projector: %s does not begin with a title line", path);
    end
    while ($fscanf(fd, "%h", value) == 1) begin
      words.push_back(value);
    end
    if (!$feof(fd)) begin
      $fatal(1, "FAIL face_projector: unparsed text in %s after %0d words", path, words.size());
    end
    $fclose(fd);
  endtask

  function automatic logic [31:0] field(int index, int position);
    return vectors[index * WORDS + position];
  endfunction

  function automatic logic same_configuration(int a, int b);
    return field(a, 17) == field(b, 17);
  endfunction

  task automatic load_configuration(int index);
    in_face_size = 13'(field(index, 17));
  endtask

  // PIPELINE TRACKING
  int slot[DEPTH + 1];
  int issued;
  int checked;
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
      $fatal(1, "FAIL face_projector: %0d words and %0d extra words do not make whole vectors", vectors.size(), extra.size());
    end

    for (int stage = 0; stage <= DEPTH; stage++) begin
      slot[stage] = -1;
    end
    issued = 0;
    checked = 0;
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
          dir_x = DIR_W'(extra[issued * EXTRA_WORDS + 1]);
          dir_y = DIR_W'(extra[issued * EXTRA_WORDS + 2]);
          dir_z = DIR_W'(extra[issued * EXTRA_WORDS + 3]);
          issued++;
        end
      end

      // stage 23 results
      if (slot[DEPTH] >= 0 && !stalled) begin
        if (32'(face) != field(slot[DEPTH], 21)) begin
          report("face", slot[DEPTH], 32'(face), field(slot[DEPTH], 21));
        end
        if (32'(x_q) != field(slot[DEPTH], 22)) begin
          report("x_q", slot[DEPTH], 32'(x_q), field(slot[DEPTH], 22));
        end
        if (32'(y_q) != field(slot[DEPTH], 23)) begin
          report("y_q", slot[DEPTH], 32'(y_q), field(slot[DEPTH], 23));
        end
        checked++;
      end

      stalled = ($urandom_range(3) == 0);
      stall = stalled;
    end

    if (errors != 0) begin
      $display("FAIL face_projector: %0d mismatches, %0d of %0d vectors checked", errors, checked, count);
      $fatal(1, "FAIL face_projector");
    end
    $display("PASS face_projector: %0d vectors", count);
    $finish;
  end

endmodule
