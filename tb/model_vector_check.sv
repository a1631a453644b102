module model_vector_check;
  import bench_pkg::*;
  import reproject_ref_pkg::*;

  localparam int MODEL_WORDS = 24;
  localparam int FILTER_WORDS = 7;
  localparam int MODEL_CAPACITY = 40000;
  localparam int FILTER_CAPACITY = 40000;
  localparam logic [31:0] UNFILLED = 32'hDEAD_BEEF;

  // One vector more than the capacity, so that a file that fills it can be told from one that
  // fits. A file longer still stops the simulator in $readmemh.
  logic [31:0] model_words[MODEL_WORDS * (MODEL_CAPACITY + 1)];
  logic [31:0] filter_words[FILTER_WORDS * (FILTER_CAPACITY + 1)];

  // Counts whole vectors. The last word of a vector (y_q, or a pixel with bits 31:30 clear)
  // can never hold UNFILLED, so it marks where the file ended.
  function automatic int count_vectors(string name, ref logic [31:0] words[], input int size,
                                       input int capacity);
    int count;
    count = 0;
    while (count <= capacity && words[size * count + size - 1] != UNFILLED)
      count++;
    if (count > capacity)
      bench_error($sformatf("%s holds more than the %0d vectors that the bench can read", name, capacity));
    else if (words[size * count] != UNFILLED)
      bench_error($sformatf("%s ends in a partial vector after %0d vectors", name, count));
    if (count == 0)
      bench_error($sformatf("%s holds no vector", name));
    return count;
  endfunction

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // MODEL VECTORS
  task automatic check_model(string name);
    logic [31:0] words[];
    frame_config_t cfg;
    lane_result_t got;
    longint expected[4];
    int count, base, mismatches;
    if (!file_exists(name)) begin
      bench_error($sformatf("%s is missing", name));
      return;
    end
    foreach (model_words[k])
      model_words[k] = UNFILLED;
    $readmemh(name, model_words);
    words = new[$size(model_words)];
    foreach (model_words[k])
      words[k] = model_words[k];
    count = count_vectors(name, words, MODEL_WORDS, MODEL_CAPACITY);
    mismatches = 0;
    for (int v = 0; v < count; v++) begin
      base = MODEL_WORDS * v;
      cfg.eac = words[base][0];
      cfg.step_x = words[base + 4];
      cfg.start_x = words[base + 5];
      cfg.step_y = words[base + 6];
      cfg.start_y = words[base + 7];
      for (int k = 0; k < 9; k++)
        cfg.rot[k] = longint'(signed'(words[base + 8 + k]));
      cfg.in_face_size = words[base + 17];
      cfg.fp_lon = words[base + 18];
      cfg.fp_lat = words[base + 19];
      for (int k = 0; k < 4; k++)
        expected[k] = longint'(signed'(words[base + 20 + k]));
      got = project(cfg, longint'(words[base + 1]), longint'(words[base + 2]), longint'(words[base + 3]));
      if (got.cos_lat != expected[0] || got.face != expected[1] || got.x_q != expected[2] || got.y_q != expected[3]) begin
        mismatches++;
        bench_error($sformatf("%s vector %0d (eac %0d face %0d c %0d,%0d): expected cos %0d face %0d x_q %0d y_q %0d, bench gives %0d %0d %0d %0d",
                              name, v, cfg.eac, words[base + 1], words[base + 2], words[base + 3],
                              expected[0], expected[1], expected[2], expected[3],
                              got.cos_lat, got.face, got.x_q, got.y_q));
      end
    end
    bench_note($sformatf("%s: %0d vectors, %0d differ from the bench's reference", name, count, mismatches));
  endtask

  // FILTER VECTORS
  task automatic check_filter(string name);
    logic [31:0] words[];
    logic [31:0] got;
    int count, base, mismatches;
    if (!file_exists(name)) begin
      bench_error($sformatf("%s is missing", name));
      return;
    end
    foreach (filter_words[k])
      filter_words[k] = UNFILLED;
    $readmemh(name, filter_words);
    words = new[$size(filter_words)];
    foreach (filter_words[k])
      words[k] = filter_words[k];
    count = count_vectors(name, words, FILTER_WORDS, FILTER_CAPACITY);
    mismatches = 0;
    for (int v = 0; v < count; v++) begin
      base = FILTER_WORDS * v;
      got = bilinear(words[base], words[base + 1], words[base + 2], words[base + 3],
                     longint'(words[base + 4]), longint'(words[base + 5]));
      if (got != words[base + 6]) begin
        mismatches++;
        bench_error($sformatf("%s vector %0d (f_x %0d f_y %0d): expected 0x%08h, bench gives 0x%08h",
                              name, v, words[base + 4], words[base + 5], words[base + 6], got));
      end
    end
    bench_note($sformatf("%s: %0d vectors, %0d differ from the bench's reference", name, count, mismatches));
  endtask

endmodule
