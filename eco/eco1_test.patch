ECO 1, from release 1.3: the second testbench's run read_only. After a frame has filled
the counters, it writes every read-only register with its value inverted, and expects
pslverr with no wait state, the same value read back, and no change to IRQ_STATUS,
IRQ_ENABLE, irq or the frame registers. The last write is made while a command is open.
It fails on the RTL without eco1_rtl.patch.

--- a/tests/bench/eco_bench.mk
+++ b/tests/bench/eco_bench.mk
@@ -19,2 +19,3 @@
 ECO_BENCH_ARGS_tracker_full := +read_burst_limit=$(ECO_READ_BURSTS)
+ECO_BENCH_RUNS += read_only
 
--- a/tests/bench/reproject_eco_tb.sv
+++ b/tests/bench/reproject_eco_tb.sv
@@ -497,2 +497,56 @@
 
+  // READ-ONLY REGISTERS
+  // A frame first fills the counters, LAT_MIN, LAT_MAX and STATUS. The core is idle during
+  // the writes, so that each register holds still between the reads around its write.
+  task automatic run_read_only();
+    frame_config_t cfg;
+    logic [11:0] addresses[$];
+    logic [31:0] values[$];
+    logic [31:0] value, data;
+
+    cfg = eac_config(64, 1, 0, 0, 1, 1);
+    orient(cfg, SCENE_ROTATION);
+    prepare(cfg);
+    run_frame(cfg, "read_only frame", 1'b0);
+    addresses = '{ID, STATUS};
+    for (logic [11:0] address = CNT_CYCLES; address <= CNT_FRAMES; address += 4)
+      addresses.push_back(address);
+
+    // each register written with its own value inverted
+    foreach (addresses[k]) begin
+      apb.read(addresses[k], value);
+      values.push_back(value);
+      apb.access(1'b1, addresses[k], ~value, data);
+      if (!apb.last_slverr || apb.last_wait != 0)
+        bench_error($sformatf("read_only: write to 0x%03h answered pslverr %0d after %0d wait cycles, expected 1 after 0",
+                              addresses[k], apb.last_slverr, apb.last_wait));
+      apb.expect_read(addresses[k], value, '1, "read-only register after a write");
+    end
+
+    bench_note($sformatf("read_only: STATUS 0x%0h, CNT_CYCLES %0d, CNT_PIXELS %0d, LAT_MIN %0d, LAT_MAX %0d, CNT_FRAMES %0d",
+                         values[1], values[2], values[3], values[9], values[10], values[11]));
+
+    // nothing else moved
+    foreach (addresses[k])
+      apb.expect_read(addresses[k], values[k], '1, "read-only register after every write");
+    apb.expect_read(IRQ_STATUS, 32'h0, '1, "after the read-only writes");
+    apb.expect_read(IRQ_ENABLE, 32'h7, '1, "after the read-only writes");
+    for (int k = 0; k < FRAME_WORDS; k++)
+      apb.expect_read(MODE + 12'(4 * k), frame_word(shadow, k), '1, "frame register after the read-only writes");
+    if (irq)
+      bench_error("read_only: irq high after the read-only writes");
+
+    // A frame register write that waits shows the command still open after the write to CNT_CYCLES.
+    apb.write(CTRL, CTRL_COMMIT);
+    apb.access(1'b1, CNT_CYCLES, '1, data);
+    if (!apb.last_slverr || apb.last_wait != 0)
+      bench_error($sformatf("read_only: write to 0x%03h with a command open answered pslverr %0d after %0d wait cycles",
+                            CNT_CYCLES, apb.last_slverr, apb.last_wait));
+    apb.write(MODE, frame_word(shadow, 0));
+    if (apb.last_wait == 0)
+      bench_error("read_only: the command had closed before the write to CNT_CYCLES, which the run needs open");
+    apb.expect_read(CNT_CYCLES, values[2], '1, "CNT_CYCLES after a write with a command open");
+    $display("FIGURE read_only_registers %0d", addresses.size());
+  endtask
+
   // RAY RANGES
@@ -955,2 +1009,3 @@
     case (test_name)
+      "read_only":    run_read_only();
       "rot_erp":      run_orientations(1'b0);
