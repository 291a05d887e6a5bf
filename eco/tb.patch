--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,7 +24,9 @@
 
 A frame writes the registers of ``config.hex`` that differ from what the bench last wrote, loads the DSP, arms the
 pose sink and plays the correspondences. After ``pose_last`` the bench reads SAMPLES_DONE, BEST_INLIERS, FRAMES,
-FRAME_ERRORS, DROPPED and STATUS and compares them with ``meta.hex``.
+FRAME_ERRORS, DROPPED and STATUS and compares them with ``meta.hex``. It then reads CANDIDATES and ABORTED, which
+must equal the two lines of ``stats.hex``, REVISION, which must read 1, and the unmapped address after REVISION,
+which must read 0.
 
 Checks
 ------
@@ -45,6 +47,9 @@
   response is accepted for a TABLE write and for a request caught by a compute reset. Read data is compared where
   the value is known. A write that meets a compute reset and draws no retry took effect before the reset, so
   THRESHOLD then reads its reset value.
+- Revision 1: CANDIDATES and ABORTED equal ``stats.hex`` after every frame that ends, and read 0 after a compute
+  reset until the next frame ends. REVISION reads 1. Writes to the three registers are ignored, and every unmapped
+  address one bit away from one of them reads 0.
 
 The outputs are judged only once a reset has acted, five edges after the pin falls, and the new values are expected
 from the fifth edge after it rises. Flits that reach the node within three ring cycles of the end of a ring reset may
@@ -77,14 +82,17 @@
 ``backpressure`` over, n1024                               overflow, random gaps on every port, long pose stalls,
                                                            ring traffic and back-to-back requests
 ``degenerate``   degenerate                                degenerate samples and DROPPED (R10)
-``abort``        abort_n5, abort_n1024                     abort in the last round followed by a better candidate (R1)
+``abort``        abort_n5, abort_n1024                     abort in the last round followed by a better candidate
+                                                           (R1), then a compute reset, which clears CANDIDATES and
+                                                           ABORTED
 ``order``        order three times                         back to back and one sample per 30,000 cycles (R3), then
                                                            MAX_SAMPLES = 0, which acts as 1
 ``ring``         table_a, table_b, wide, exact             reset values, 32 table writes back to back with retries
                                                            and read-back, unmapped and read-only addresses, a write
                                                            during a compute reset, a table write during RUN, a
                                                            new table between frames (R4, R8), and THRESHOLD at
-                                                           0x00300000 and 0 (wide, exact)
+                                                           0x00300000 and 0 (wide, exact), and the revision 1
+                                                           registers' reset values, writes and neighbours
 ``resets``       n1024, workload, n5, n4                   each reset alone and both together in mid-traffic at the
                                                            minimum length, accesses in the first cycle after each,
                                                            ``corr_last`` in the cycle of a compute reset, and a reset
@@ -146,6 +154,14 @@
 queue's clock in every cycle and changes no port value, so no run of a functional bench can see it; only the clock
 power moves.
 
+On revision 1 (``ransac_eco1``, commit 0eeac52) the check caught 29 of 30 mutants over all modules and 16 of 20 in
+control logic. The survivors are 90, 92 and 109 as above, the queue's clock gate enable as mutant 26, and 99, which
+is ``preparing`` stuck at 1 where it enables the ``negative`` register of ``solver_bound``. ``ratio_held`` is
+loaded only at the edge that sets ``preparing``, and the next cycle writes ``negative`` from the new value in the
+unmutated RTL too, so the mutant only writes the value that ``negative`` already holds. Sign-off's proof of it did
+not finish in that run. No mutant was drawn in the read path of the new registers, and those drawn in
+``frame_stats`` and the terminator were caught.
+
 Mutant 94, ``slot_valid`` set in reset or flush in ``solver``, survived up to run 18 and is caught since run 19. The
 solver's clock stops after the flush, so the stale slot fetches at the first edge of the next solve, which starts
 LOAD. A stale store read lands in ``memory_a`` or ``memory_c``, and every instruction that reads those registers
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -17,10 +17,14 @@
   localparam logic [15:0] REG_DROPPED = 16'h0007;
   localparam logic [15:0] REG_FRAMES = 16'h0008;
   localparam logic [15:0] REG_SOLVE_CYCLES = 16'h0009;
+  localparam logic [15:0] REG_CANDIDATES = 16'h000A;
+  localparam logic [15:0] REG_ABORTED = 16'h000B;
+  localparam logic [15:0] REG_REVISION = 16'h000C;
   localparam logic [15:0] REG_TABLE = 16'h0020;
   localparam logic [31:0] ID_VALUE = 32'h52414E53;
   localparam logic [31:0] THRESHOLD_RESET = 32'h00004000;
   localparam logic [31:0] MAX_SAMPLES_RESET = 32'd500;
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
 
   // RESET TIMING AT THE PORTS
   localparam int RESET_ACT_EDGES = 5;     // edges after a reset pin falls until the outputs show reset values
@@ -34,6 +38,7 @@
   localparam int EXPECT_WORDS = 520;
   localparam int CONFIG_LINES = 34;
   localparam int META_LINES = 10;
+  localparam int STATS_LINES = 2;
 
   // SLOW DSP PACE
   localparam int SLOW_SAMPLE_CYCLES = 30000;
--- a/tb/ransac_tb.sv
+++ b/tb/ransac_tb.sv
@@ -120,6 +120,7 @@
   string       test_name = "workload";
   int          errors = 0;
   logic [31:0] meta [META_LINES];
+  logic [31:0] stats [STATS_LINES];      // CANDIDATES, ABORTED
   logic [31:0] settings [CONFIG_LINES];
   logic [31:0] shadow [CONFIG_LINES];  // THRESHOLD, MAX_SAMPLES, TABLE[0..31] as written
   int          frames_since_reset = 0;
@@ -178,6 +179,13 @@
       return;
     end
     $readmemh({folder, "config.hex"}, settings);
+    lines = count_lines({folder, "stats.hex"});
+    if (lines != STATS_LINES) begin
+      fail($sformatf("%sstats.hex has %0d lines", folder, lines));
+      ok = 0;
+      return;
+    end
+    $readmemh({folder, "stats.hex"}, stats);
     if (count_lines({folder, "corr.hex"}) != meta[0] || count_lines({folder, "dsp.hex"}) != meta[1]
         || count_lines({folder, "expect.hex"}) != meta[2]) begin
       fail({folder, " does not match its meta.hex"});
@@ -402,6 +410,23 @@
       fail($sformatf("%s: STATUS phase %0d after the frame", name, status[2:0]));
     if (status[8] != meta[5][1])
       fail($sformatf("%s: STATUS overflow %b, expected %b", name, status[8], meta[5][1]));
+    check_stats(name);
+  endtask
+
+  // FRAME STATISTICS
+  task automatic check_stats(input string name);
+    expect_register({name, " CANDIDATES"}, REG_CANDIDATES, stats[0]);
+    expect_register({name, " ABORTED"}, REG_ABORTED, stats[1]);
+    expect_register({name, " REVISION"}, REG_REVISION, REVISION_VALUE);
+    expect_register({name, " address after REVISION"}, REG_REVISION + 16'd1, 0);
+    $display("frame %s: candidates %0d, aborted %0d", name, stats[0], stats[1]);
+  endtask
+
+  // After a compute reset the statistics read 0 until a frame ends.
+  task automatic check_stats_cleared(input string name);
+    expect_register({name, " CANDIDATES"}, REG_CANDIDATES, 0);
+    expect_register({name, " ABORTED"}, REG_ABORTED, 0);
+    expect_register({name, " REVISION"}, REG_REVISION, REVISION_VALUE);
   endtask
 
   // THROUGHPUT
@@ -561,6 +586,9 @@
     u_ring.read_check(REG_FRAME_ERRORS, 0);
     u_ring.read_check(REG_DROPPED, 0);
     u_ring.read_check(REG_FRAMES, 0);
+    u_ring.read_check(REG_CANDIDATES, 0);
+    u_ring.read_check(REG_ABORTED, 0);
+    u_ring.read_check(REG_REVISION, REVISION_VALUE);
     check_settings();
 
     // table writes back to back
@@ -578,10 +606,28 @@
     u_ring.write(16'h0010, 32'h12345678);
     u_ring.write(REG_ID, 32'h0);
     u_ring.write(REG_FRAMES, 32'h1234);
+    u_ring.write(REG_CANDIDATES, 32'h1234);
+    u_ring.write(REG_ABORTED, 32'h1234);
+    u_ring.write(REG_REVISION, 32'h1234);
     u_ring.read_check(16'h0010, 0);
     u_ring.read_check(16'h0040, 0);
     u_ring.read_check(REG_ID, ID_VALUE);
     u_ring.read_check(REG_FRAMES, 0);
+    u_ring.read_check(REG_CANDIDATES, 0);
+    u_ring.read_check(REG_ABORTED, 0);
+    u_ring.read_check(REG_REVISION, REVISION_VALUE);
+    u_ring.wait_idle();
+
+    // one address bit away from a statistics register
+    // Such an address is unmapped unless it is another register of the map or a table entry.
+    for (logic [15:0] address = REG_CANDIDATES; address <= REG_REVISION; address++) begin
+      for (int bit_index = 0; bit_index < 16; bit_index++) begin
+        logic [15:0] near;
+        near = address ^ (16'd1 << bit_index);
+        if (near > REG_REVISION && (near < REG_TABLE || near > REG_TABLE + 16'd31))
+          u_ring.read_check(near, 0);
+      end
+    end
     u_ring.wait_idle();
 
     // write during a compute reset
@@ -902,6 +948,9 @@
         watch_status = 1;
         run_frame("abort_n5", 0);
         run_frame("abort_n1024", 0);
+        pulse_compute_reset(reset_ns());
+        wait_dsp_marker();
+        check_stats_cleared("abort_n1024 and a compute reset");
       end
       "order": run_order();
       "ring": run_ring();
