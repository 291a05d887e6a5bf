--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -22,7 +22,12 @@
   input  logic        dropped,
   input  logic [15:0] solve_cycles,
   input  logic        solve_posted,
-  input  logic        frame_done
+  input  logic        frame_done,
+  input  logic        run_start,
+  input  logic        candidate_done,
+  input  logic        candidate_aborted,
+  input  logic        sample_retired,
+  input  logic        sample_counted
 );
 
   // REGISTER MAP
@@ -69,6 +74,7 @@
   logic [15:0] frames;
   logic [15:0] solve_longest;                        // longest solve so far in this frame
   logic [15:0] solve_last;                           // longest solve of the last frame
+  logic [15:0] stats_read_data;
 
   // CROSSING
   sync_2ff u_req_sync (
@@ -124,12 +130,27 @@
     end
   end
 
+  // The frame statistics read 0 outside their own addresses, so their read data joins by OR.
+  frame_stats u_frame_stats (
+    .clk              (clk),
+    .rst              (rst),
+    .run_start        (run_start),
+    .candidate_done   (candidate_done),
+    .candidate_aborted(candidate_aborted),
+    .sample_retired   (sample_retired),
+    .sample_counted   (sample_counted),
+    .frame_done       (frame_done),
+    .read_enable      (captured && !access_write),
+    .read_address     (access_address),
+    .read_data        (stats_read_data)
+  );
+
   // The answer is not reset, so that a compute reset after the access cannot clear
   // data that the ring node is about to sample.
   always_ff @(posedge clk) begin
     if (captured) begin
       cfg_retry <= table_locked;
-      cfg_rdata <= access_write ? 32'd0 : read_value;
+      cfg_rdata <= (access_write ? 32'd0 : read_value) | {16'd0, stats_read_data};
     end
   end
 
--- a/rtl/frame_stats.sv
+++ b/rtl/frame_stats.sv
@@ -0,0 +1,96 @@
+// Candidates scored and aborted in a frame, read at the configuration registers.
+module frame_stats (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        run_start,
+  input  logic        candidate_done,
+  input  logic        candidate_aborted,      // with candidate_done
+  input  logic        sample_retired,
+  input  logic        sample_counted,         // the retirement counted in SAMPLES_DONE
+  input  logic        frame_done,
+  input  logic        read_enable,
+  input  logic [15:0] read_address,
+  output logic [15:0] read_data
+);
+
+  // REGISTER MAP
+  localparam logic [15:0] ADDRESS_CANDIDATES = 16'h000A;
+  localparam logic [15:0] ADDRESS_ABORTED = 16'h000B;
+  localparam logic [15:0] ADDRESS_REVISION = 16'h000C;
+  localparam logic [15:0] REVISION = 16'd1;
+
+  // A sample has at most ten candidates, so four bits hold the candidates of one sample.
+  logic [3:0]  open_candidates;                 // done since the last retirement
+  logic [3:0]  open_aborted;
+  logic [3:0]  waiting_candidates;              // of retired samples not yet counted
+  logic [3:0]  waiting_aborted;
+  logic [15:0] candidates;
+  logic [15:0] aborted;
+  logic [15:0] candidates_last;
+  logic [15:0] aborted_last;
+  logic [16:0] candidates_sum;
+  logic [16:0] aborted_sum;
+
+  // A candidate done in the cycle of a retirement belongs to a later sample.
+  always_ff @(posedge clk) begin
+    if (rst || run_start) begin
+      open_candidates <= '0;
+      open_aborted <= '0;
+      waiting_candidates <= '0;
+      waiting_aborted <= '0;
+    end else begin
+      if (sample_retired) begin
+        open_candidates <= {3'd0, candidate_done};
+        open_aborted <= {3'd0, candidate_done && candidate_aborted};
+      end else if (candidate_done) begin
+        open_candidates <= open_candidates + 4'd1;
+        open_aborted <= open_aborted + {3'd0, candidate_aborted};
+      end
+      if (sample_retired) begin
+        waiting_candidates <= (sample_counted ? 4'd0 : waiting_candidates) + open_candidates;
+        waiting_aborted <= (sample_counted ? 4'd0 : waiting_aborted) + open_aborted;
+      end else if (sample_counted) begin
+        waiting_candidates <= '0;
+        waiting_aborted <= '0;
+      end
+    end
+  end
+
+  // FRAME COUNTS
+  assign candidates_sum = {1'b0, candidates} + {13'd0, waiting_candidates};
+  assign aborted_sum = {1'b0, aborted} + {13'd0, waiting_aborted};
+
+  always_ff @(posedge clk) begin
+    if (rst || run_start) begin
+      candidates <= '0;
+      aborted <= '0;
+    end else if (sample_counted) begin
+      candidates <= candidates_sum[16] ? 16'hFFFF : candidates_sum[15:0];
+      aborted <= aborted_sum[16] ? 16'hFFFF : aborted_sum[15:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      candidates_last <= '0;
+      aborted_last <= '0;
+    end else if (frame_done) begin
+      candidates_last <= candidates;
+      aborted_last <= aborted;
+    end
+  end
+
+  // READ
+  always_comb begin
+    read_data = '0;
+    if (read_enable) begin
+      case (read_address)
+        ADDRESS_CANDIDATES: read_data = candidates_last;
+        ADDRESS_ABORTED: read_data = aborted_last;
+        ADDRESS_REVISION: read_data = REVISION;
+        default: read_data = '0;
+      endcase
+    end
+  end
+
+endmodule
--- a/rtl/ransac.sv
+++ b/rtl/ransac.sv
@@ -115,6 +115,7 @@
   logic         best_valid;
   logic [143:0] best_matrix;
   logic [15:0]  samples_done;
+  logic         sample_counted;
 
   // frame control and configuration
   logic [31:0] threshold_config;
@@ -375,7 +376,8 @@
     .best_inliers   (best_inliers),
     .best_valid     (best_valid),
     .best_matrix    (best_matrix),
-    .samples_done   (samples_done)
+    .samples_done   (samples_done),
+    .sample_counted (sample_counted)
   );
 
   // FRAME CONTROL
@@ -452,7 +454,12 @@
     .dropped      (dropped),
     .solve_cycles (solve_cycles),
     .solve_posted (post_valid && post_ready),
-    .frame_done   (frame_done)
+    .frame_done   (frame_done),
+    .run_start        (run_start),
+    .candidate_done   (done_valid),
+    .candidate_aborted(done_aborted),
+    .sample_retired   (retire),
+    .sample_counted   (sample_counted)
   );
 
   ring_node u_ring_node (
--- a/rtl/terminator.sv
+++ b/rtl/terminator.sv
@@ -17,7 +17,8 @@
   output logic [10:0]  best_inliers,
   output logic         best_valid,
   output logic [143:0] best_matrix,
-  output logic [15:0]  samples_done
+  output logic [15:0]  samples_done,
+  output logic         sample_counted
 );
 
   // STATE
@@ -45,6 +46,7 @@
   // decision sees exactly the candidates scored up to that retirement.
   assign decide = counting & (pending != 4'd0) & ~dividing & ~lookup;
   assign stop_now = decide & (table_met | maximum_met);
+  assign sample_counted = decide;
 
   // A candidate finishing in the cycle of a stopping decision belongs to a later sample and is ignored.
   assign improve = counting & ~stop_now & done_valid & ~done_aborted & (done_inliers > best_inliers);
