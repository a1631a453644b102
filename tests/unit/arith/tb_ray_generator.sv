// Ray generator against the reference model's vectors with random stalls, and its phases against exact angles.
module tb_ray_generator;
  import reproject_pkg::*;

  localparam int WORDS = 24;
  localparam int EXTRA_WORDS = 4;
  localparam int DEPTH = 11;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b1;

  always #5 clk = ~clk;

  // FRAME CONFIGURATION AND COORDINATE
  logic                     out_eac = 1'b0;
  logic [STEP_W-1:0]        step_x = '0;
  logic [PHASE_W-1:0]       start_x = '0;
  logic [STEP_W-1:0]        step_y = '0;
  logic [PHASE_W-1:0]       start_y = '0;
  logic [8:0][ROT_W-1:0]    rot = '0;
  logic [2:0]               in_face = '0;
  logic [COORD_W-1:0]       in_cx = '0;
  logic [COORD_W-1:0]       in_cy = '0;
  logic signed [UNIT_W-1:0] cos_lat;
  logic signed [DIR_W-1:0]  dir_x;
  logic signed [DIR_W-1:0]  dir_y;
  logic signed [DIR_W-1:0]  dir_z;

  ray_generator u_dut (
    .clk    (clk),
    .rst    (rst),
    .scan_en(1'b0),
    .stall  (stall),
    .out_eac(out_eac),
    .step_x (step_x),
    .start_x(start_x),
    .step_y (step_y),
    .start_y(start_y),
    .rot    (rot),
    .in_face(in_face),
    .in_cx  (in_cx),
    .in_cy  (in_cy),
    .cos_lat(cos_lat),
    .dir_x  (dir_x),
    .dir_y  (dir_y),
    .dir_z  (dir_z)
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
      $fatal(1, "FAIL ray_generator: cannot open %s", path);
    end
    status = $fgets(title, fd);
    if (status == 0 || title.substr(0, 1) != "//") begin
      $fatal(1, "FAIL ray_generator: %s does not begin with a title line", path);
    end
    while ($fscanf(fd, "%h", value) == 1) begin
      words.push_back(value);
    end
    if (!$feof(fd)) begin
      $fatal(1, "FAIL ray_generator: unparsed text in %s after %0d words", path, words.size());
    end
    $fclose(fd);
  endtask

  function automatic logic [31:0] field(int index, int position);
    return vectors[index * WORDS + position];
  endfunction

  function automatic logic same_configuration(int a, int b);
    if (field(a, 0) != field(b, 0)) begin
      return 1'b0;
    end
    for (int position = 4; position < 17; position++) begin
      if (field(a, position) != field(b, position)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic load_configuration(int index);
    out_eac = 1'(field(index, 0));
    step_x = STEP_W'(field(index, 4));
    start_x = PHASE_W'(field(index, 5));
    step_y = STEP_W'(field(index, 6));
    start_y = PHASE_W'(field(index, 7));
    for (int k = 0; k < 9; k++) begin
      rot[k] = ROT_W'(field(index, 8 + k));
    end
  endtask

  // PIPELINE TRACKING
  int slot[DEPTH + 1];
  int issued;
  int checked_cos;
  int checked_dir;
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

  // PHASE AGAINST THE EXACT ANGLE
  // Every column and row of a frame, with the registers that software computes, must give a
  // phase within 1/128 of an output pixel of the angle of its pixel centre.
  localparam real TURN = 16777216.0;

  int phase_errors;

  function automatic longint round_ratio(longint numerator, longint denominator);
    return (2 * numerator + denominator) / (2 * denominator);
  endfunction

  function automatic real phase_miss(logic [PHASE_W-1:0] phase, real angle);
    real miss;
    miss = real'(phase) - angle * TURN;
    miss = miss - TURN * $floor(miss / TURN + 0.5);
    return (miss < 0.0) ? -miss : miss;
  endfunction

  // first angle and angle per pixel in turns, for each axis
  task automatic phase_sweep(string name, int columns, int rows, real first_x, real pixel_x,
                             real first_y, real pixel_y);
    int  count;
    int  sent[$];
    real worst_x;
    real worst_y;
    int  errors_before;

    count = (columns > rows) ? columns : rows;
    worst_x = 0.0;
    worst_y = 0.0;
    errors_before = phase_errors;
    stall = 1'b0;
    for (int c = 0; c < count + 2; c++) begin
      @(negedge clk);
      if (sent.size() > 0 && sent[0] == c - 2) begin
        int  done;
        real miss;

        done = sent.pop_front();
        if (done < columns) begin
          miss = phase_miss(u_dut.phase_x_2, first_x + done * pixel_x) / (pixel_x * TURN);
          worst_x = (miss > worst_x) ? miss : worst_x;
          if (miss > 1.0 / 128.0) begin
            phase_errors++;
            if (phase_errors - errors_before <= 3) begin
              $display("mismatch phase %s column %0d: %0d is %.4f pixel off", name, done, u_dut.phase_x_2, miss);
            end
          end
        end
        if (done < rows) begin
          miss = phase_miss(u_dut.phase_y_2, first_y + done * pixel_y) / ((pixel_y < 0.0 ? -pixel_y : pixel_y) * TURN);
          worst_y = (miss > worst_y) ? miss : worst_y;
          if (miss > 1.0 / 128.0) begin
            phase_errors++;
            if (phase_errors - errors_before <= 3) begin
              $display("mismatch phase %s row %0d: %0d is %.4f pixel off", name, done, u_dut.phase_y_2, miss);
            end
          end
        end
      end
      if (c < count) begin
        in_cx = COORD_W'(c);
        in_cy = COORD_W'(c);
        sent.push_back(c);
      end
    end
    if (sent.size() != 0) begin
      phase_errors++;
      $display("mismatch phase %s: %0d coordinates not checked", name, sent.size());
    end
    $display("phase %s: worst %.5f pixel in columns, %.5f in rows", name, worst_x, worst_y);
  endtask

  task automatic erp_phases(longint width, longint height);
    out_eac = 1'b0;
    step_x = STEP_W'(round_ratio(64'd1 << 32, width));
    start_x = PHASE_W'(round_ratio(64'd1 << 24, 2 * width) - (64'd1 << 23));
    step_y = STEP_W'((64'd1 << 32) - round_ratio(64'd1 << 32, 2 * height));
    start_y = PHASE_W'((64'd1 << 22) - round_ratio(64'd1 << 24, 4 * height));
    phase_sweep($sformatf("ERP %0d x %0d", width, height), int'(width), int'(height),
                0.5 / width - 0.5, 1.0 / width, 0.25 - 0.25 / height, -0.5 / height);
  endtask

  task automatic eac_phases(longint face_size);
    out_eac = 1'b1;
    step_x = STEP_W'(round_ratio(64'd1 << 32, 4 * face_size));
    start_x = PHASE_W'(round_ratio(64'd1 << 24, 8 * face_size) - (64'd1 << 21));
    step_y = step_x;
    start_y = start_x;
    phase_sweep($sformatf("EAC F_out %0d", face_size), int'(face_size), int'(face_size),
                0.125 / face_size - 0.125, 0.25 / face_size, 0.125 / face_size - 0.125, 0.25 / face_size);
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
      $fatal(1, "FAIL ray_generator: %0d words and %0d extra words do not make whole vectors", vectors.size(), extra.size());
    end

    for (int stage = 0; stage <= DEPTH; stage++) begin
      slot[stage] = -1;
    end
    issued = 0;
    checked_cos = 0;
    checked_dir = 0;
    errors = 0;
    quiet = 0;
    stalled = 1'b1;
    load_configuration(0);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (checked_dir < count) begin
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
          in_face = 3'(field(issued, 1));
          in_cx = COORD_W'(field(issued, 2));
          in_cy = COORD_W'(field(issued, 3));
          issued++;
        end
      end

      // stage 6 and stage 11 results
      if (slot[6] >= 0) begin
        if (32'(cos_lat) != field(slot[6], 20)) begin
          report("cos_lat", slot[6], 32'(cos_lat), field(slot[6], 20));
        end
        if (!stalled) begin
          checked_cos++;
        end
      end
      if (slot[DEPTH] >= 0 && !stalled) begin
        if (32'(dir_x) != extra[slot[DEPTH] * EXTRA_WORDS + 1]) begin
          report("dir_x", slot[DEPTH], 32'(dir_x), extra[slot[DEPTH] * EXTRA_WORDS + 1]);
        end
        if (32'(dir_y) != extra[slot[DEPTH] * EXTRA_WORDS + 2]) begin
          report("dir_y", slot[DEPTH], 32'(dir_y), extra[slot[DEPTH] * EXTRA_WORDS + 2]);
        end
        if (32'(dir_z) != extra[slot[DEPTH] * EXTRA_WORDS + 3]) begin
          report("dir_z", slot[DEPTH], 32'(dir_z), extra[slot[DEPTH] * EXTRA_WORDS + 3]);
        end
        checked_dir++;
      end

      stalled = ($urandom_range(3) == 0);
      stall = stalled;
    end

    phase_errors = 0;
    erp_phases(7680, 3840);
    erp_phases(5760, 2880);
    erp_phases(8192, 4096);
    eac_phases(2560);

    if (errors != 0 || checked_cos != count || phase_errors != 0) begin
      $display("FAIL ray_generator: %0d mismatches, %0d of %0d vectors checked, %0d phases off", errors, checked_dir, count,
               phase_errors);
      $fatal(1, "FAIL ray_generator");
    end
    $display("PASS ray_generator: %0d vectors, phases of four frames", count);
    $finish;
  end

endmodule
