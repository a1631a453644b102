// Bilinear filter against the reference model's vectors, with random gaps between quads.
module tb_bilinear_filter;
  import reproject_pkg::*;

  localparam int WORDS = 7;
  localparam int DEPTH = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // QUAD AND PIXEL
  logic               in_valid = 1'b0;
  logic [PIXEL_W-1:0] p00 = '0;
  logic [PIXEL_W-1:0] p10 = '0;
  logic [PIXEL_W-1:0] p01 = '0;
  logic [PIXEL_W-1:0] p11 = '0;
  logic [5:0]         f_x = '0;
  logic [5:0]         f_y = '0;
  logic               out_valid;
  logic [PIXEL_W-1:0] pixel;

  bilinear_filter u_dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .p00      (p00),
    .p10      (p10),
    .p01      (p01),
    .p11      (p11),
    .f_x      (f_x),
    .f_y      (f_y),
    .out_valid(out_valid),
    .pixel    (pixel)
  );

  // VECTORS
  logic [31:0] vectors[$];
  int          count;

  task automatic read_words(input string path, ref logic [31:0] words[$]);
    int          fd;
    int          status;
    string       title;
    logic [31:0] value;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL bilinear_filter: cannot open %s", path);
    end
    status = $fgets(title, fd);
    if (status == 0 || title.substr(0, 1) != "//") begin
      $fatal(1, "FAIL bilinear_filter: %s does not begin with a title line", path);
    end
    while ($fscanf(fd, "%h", value) == 1) begin
      words.push_back(value);
    end
    if (!$feof(fd)) begin
      $fatal(1, "FAIL bilinear_filter: unparsed text in %s after %0d words", path, words.size());
    end
    $fclose(fd);
  endtask

  function automatic logic [31:0] field(int index, int position);
    return vectors[index * WORDS + position];
  endfunction

  // PIPELINE TRACKING
  int slot[DEPTH + 1];
  int issued;
  int checked;
  int errors;

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/filter_vectors.hex";
    end
    read_words(path, vectors);
    count = vectors.size() / WORDS;
    if (count == 0 || vectors.size() != count * WORDS) begin
      $fatal(1, "FAIL bilinear_filter: %0d words do not make whole vectors", vectors.size());
    end

    for (int stage = 0; stage <= DEPTH; stage++) begin
      slot[stage] = -1;
    end
    issued = 0;
    checked = 0;
    errors = 0;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (checked < count) begin
      @(negedge clk);

      for (int stage = DEPTH; stage > 0; stage--) begin
        slot[stage] = slot[stage - 1];
      end
      slot[0] = -1;

      // stage 33 result
      if (out_valid != (slot[DEPTH] >= 0)) begin
        errors++;
        $display("mismatch out_valid: got %0d with vector %0d at stage 33", out_valid, slot[DEPTH]);
      end
      if (slot[DEPTH] >= 0) begin
        if (pixel != field(slot[DEPTH], 6)) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch pixel vector %0d: got %08x expected %08x", slot[DEPTH], pixel, field(slot[DEPTH], 6));
          end
        end
        checked++;
      end

      // next quad, or a gap
      in_valid = 1'b0;
      if (issued < count && $urandom_range(3) != 0) begin
        in_valid = 1'b1;
        p00 = field(issued, 0);
        p10 = field(issued, 1);
        p01 = field(issued, 2);
        p11 = field(issued, 3);
        f_x = 6'(field(issued, 4));
        f_y = 6'(field(issued, 5));
        slot[0] = issued;
        issued++;
      end else begin
        p00 = $urandom();
        p10 = $urandom();
        p01 = $urandom();
        p11 = $urandom();
        f_x = 6'($urandom());
        f_y = 6'($urandom());
      end
    end

    if (errors != 0) begin
      $display("FAIL bilinear_filter: %0d mismatches, %0d of %0d vectors checked", errors, checked, count);
      $fatal(1, "FAIL bilinear_filter");
    end
    $display("PASS bilinear_filter: %0d vectors", count);
    $finish;
  end

endmodule
