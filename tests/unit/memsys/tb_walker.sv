// Testbench of the tile walker against the model's slot stream.
module tb_walker #(
  parameter int LANES = 2
);
  import reproject_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.3333 clk = ~clk;

  string      scene;
  string      directory;
  frame_cfg_t cfg;
  logic [31:0]                     want_tag [$];
  logic [LANES-1:0][2:0]           want_face [$];
  logic [LANES-1:0][COORD_W-1:0]   want_cx [$];
  logic [LANES-1:0][COORD_W-1:0]   want_cy [$];
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("mismatch: %s", message);
    end
  endtask

  task automatic load_scene();
    int          file;
    int          settings [9];
    logic [31:0] tag;
    int          face [2];
    int          cx [2];
    int          cy [2];
    int          fields;

    file = $fopen({directory, "/config.txt"}, "r");
    if (file == 0) begin
      $display("FAIL walker %s: no config in %s", scene, directory);
      $finish;
    end
    for (int k = 0; k < 9; k++) begin
      if ($fscanf(file, "%d", settings[k]) != 1) begin
        $display("FAIL walker %s: config line %0d unreadable", scene, k + 1);
        $finish;
      end
    end
    $fclose(file);
    if (settings[8] != LANES) begin
      $display("FAIL walker %s: vectors for %0d lanes, build for %0d", scene, settings[8], LANES);
      $finish;
    end
    cfg = '0;
    cfg.out_eac        = settings[0][0];
    cfg.out_tiles_x    = 8'(settings[1]);
    cfg.out_tiles_y    = 8'(settings[2]);
    cfg.out_face_tiles = 7'(settings[3]);
    cfg.win_x0         = 8'(settings[4]);
    cfg.win_y0         = 8'(settings[5]);
    cfg.win_cols       = 8'(settings[6]);
    cfg.win_rows       = 8'(settings[7]);

    file = $fopen({directory, "/walk.txt"}, "r");
    forever begin
      logic [LANES-1:0][2:0]         f;
      logic [LANES-1:0][COORD_W-1:0] x;
      logic [LANES-1:0][COORD_W-1:0] y;
      if (LANES == 2) begin
        fields = $fscanf(file, "%h %d %d %d %d %d %d", tag, face[0], cx[0], cy[0], face[1], cx[1], cy[1]);
      end else begin
        fields = $fscanf(file, "%h %d %d %d", tag, face[0], cx[0], cy[0]) + 3;
      end
      if (fields != 7) begin
        break;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        f[lane] = 3'(face[lane]);
        x[lane] = COORD_W'(cx[lane]);
        y[lane] = COORD_W'(cy[lane]);
      end
      want_tag.push_back(tag);
      want_face.push_back(f);
      want_cx.push_back(x);
      want_cy.push_back(y);
    end
    $fclose(file);
    if (want_tag.size() == 0) begin
      $display("FAIL walker %s: no slots in %s", scene, directory);
      $finish;
    end
  endtask

  // DEVICE
  logic                          frame_start = 1'b0;
  logic                          stall = 1'b0;
  logic                          crd_valid;
  slot_tag_t                     crd_tag;
  logic [LANES-1:0][2:0]         crd_face;
  logic [LANES-1:0][COORD_W-1:0] crd_cx;
  logic [LANES-1:0][COORD_W-1:0] crd_cy;
  logic                          walk_done;

  tile_walker #(.LANES(LANES)) u_tile_walker (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .cfg          (cfg),
    .frame_start  (frame_start),
    .stall        (stall),
    .mark_request (1'b0),
    .crd_valid    (crd_valid),
    .crd_tag      (crd_tag),
    .crd_face     (crd_face),
    .crd_cx       (crd_cx),
    .crd_cy       (crd_cy),
    .walk_done    (walk_done)
  );

  // STALL PATTERN
  // A register, as the arbiter's stall is, set in about one cycle of eight.
  logic [15:0] lfsr = 16'hace1;

  always_ff @(posedge clk) begin
    lfsr  <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    stall <= !rst && lfsr[2:0] == 3'd0;
  end

  // CHECK OF EVERY SLOT THAT LEAVES THE COORDINATE REGISTER
  int taken = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && crd_valid && !stall) begin
      if (taken >= want_tag.size()) begin
        fail($sformatf("slot %0d beyond the model's %0d", taken, want_tag.size()));
      end else begin
        if (crd_tag != want_tag[taken]) begin
          fail($sformatf("slot %0d: tag %h, model %h", taken, crd_tag, want_tag[taken]));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (crd_face[lane] != want_face[taken][lane] || crd_cx[lane] != want_cx[taken][lane] || crd_cy[lane] != want_cy[taken][lane]) begin
            fail($sformatf("slot %0d lane %0d: face %0d (%0d, %0d), model face %0d (%0d, %0d)", taken, lane, crd_face[lane], crd_cx[lane], crd_cy[lane],
                           want_face[taken][lane], want_cx[taken][lane], want_cy[taken][lane]));
          end
        end
      end
      taken <= taken + 1;
    end
  end

  initial begin
    if (!$value$plusargs("scene=%s", scene)) begin
      $display("FAIL walker: no +scene");
      $finish;
    end
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/memsys/vectors";
    end
    directory = {directory, "/", scene};
    load_scene();
    // Stimulus changes on the falling edge, clear of the gated clocks' rising edges.
    repeat (10) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!walk_done) begin
      fail("walk_done is low before the frame starts");
    end
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    @(negedge clk);
    if (walk_done) begin
      fail("walk_done is high after the frame start");
    end
    while (!walk_done && cycle < 10 * want_tag.size() + 1000) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    if (!walk_done) begin
      fail("walk_done never rose");
    end
    if (taken != want_tag.size()) begin
      fail($sformatf("%0d slots left the coordinate register, model %0d", taken, want_tag.size()));
    end
    $display("walker %s: %0d slots in %0d cycles", scene, taken, cycle);
    if (errors == 0) begin
      $display("PASS walker %s", scene);
    end else begin
      $display("FAIL walker %s: %0d errors", scene, errors);
    end
    $finish;
  end

endmodule
