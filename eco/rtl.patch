--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -22,7 +22,16 @@
   input  logic        dropped,
   input  logic [15:0] solve_cycles,
   input  logic        solve_posted,
-  input  logic        frame_done
+  input  logic        frame_done,
+  input  logic        run_start,
+  input  logic        candidate_done,
+  input  logic        candidate_aborted,
+  input  logic        candidate_last,
+  input  logic [2:0]  candidate_slot,
+  input  logic        sample_retired,
+  input  logic [2:0]  retired_slot,
+  input  logic [3:0]  samples_waiting,
+  input  logic        sample_counted
 );
 
   // REGISTER MAP
@@ -69,6 +78,7 @@
   logic [15:0] frames;
   logic [15:0] solve_longest;                        // longest solve so far in this frame
   logic [15:0] solve_last;                           // longest solve of the last frame
+  logic [15:0] stats_read_data;
 
   // CROSSING
   sync_2ff u_req_sync (
@@ -124,12 +134,31 @@
     end
   end
 
+  // The frame statistics read 0 outside their own addresses, so their read data joins by OR.
+  frame_stats u_frame_stats (
+    .clk              (clk),
+    .rst              (rst),
+    .run_start        (run_start),
+    .candidate_done   (candidate_done),
+    .candidate_aborted(candidate_aborted),
+    .candidate_last   (candidate_last),
+    .candidate_slot   (candidate_slot),
+    .sample_retired   (sample_retired),
+    .retired_slot     (retired_slot),
+    .samples_waiting  (samples_waiting),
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
@@ -0,0 +1,154 @@
+// Candidates scored and aborted in a frame, read at the configuration registers.
+module frame_stats (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        run_start,
+  input  logic        candidate_done,
+  input  logic        candidate_aborted,      // with candidate_done
+  input  logic        candidate_last,         // with candidate_done, the last candidate of its sample
+  input  logic [2:0]  candidate_slot,         // with candidate_done, the retire slot of its sample
+  input  logic        sample_retired,
+  input  logic [2:0]  retired_slot,           // with sample_retired
+  input  logic [3:0]  samples_waiting,        // retirements not yet counted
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
+  localparam logic [1:0] GROUP_EMPTY = 2'd0;
+  localparam logic [1:0] GROUP_CLOSED = 2'd1;
+  localparam logic [1:0] GROUP_RETIRED = 2'd2;
+
+  // A sample has at most ten candidates, so four bits hold the candidates of one sample.
+  logic [3:0]  open_candidates;                 // done in the sample being scored
+  logic [3:0]  open_aborted;
+  logic [1:0]  group_state;
+  logic [3:0]  group_candidates;                // of the last sample whose candidates are all done
+  logic [3:0]  group_aborted;
+  logic [3:0]  group_tag;                       // retire slot while closed, counts ahead of it once retired
+  logic [3:0]  done_candidates;
+  logic [3:0]  done_aborted;
+  logic        group_retires;
+  logic        group_counted;
+  logic        group_free;
+  logic [15:0] candidates;
+  logic [15:0] aborted;
+  logic [15:0] candidates_last;
+  logic [15:0] aborted_last;
+  logic [16:0] candidates_sum;
+  logic [16:0] aborted_sum;
+
+  // SAMPLE GROUPS
+  // Candidates are grouped by their sample, not by retirement: samples without candidates ahead of a sample in
+  // the retire queue can retire after its first candidates are done.
+  assign done_candidates = open_candidates + 4'd1;
+  assign done_aborted = open_aborted + {3'd0, candidate_aborted};
+  assign group_retires = group_state == GROUP_CLOSED && sample_retired && retired_slot == group_tag[2:0];
+  assign group_counted = group_state == GROUP_RETIRED && sample_counted && group_tag == 4'd0;
+  assign group_free = group_state == GROUP_EMPTY || group_counted;
+
+  always_ff @(posedge clk) begin
+    if (rst || run_start) begin
+      open_candidates <= '0;
+      open_aborted <= '0;
+    end else if (candidate_done && candidate_last) begin
+      open_candidates <= '0;
+      open_aborted <= '0;
+    end else if (candidate_done) begin
+      open_candidates <= done_candidates;
+      open_aborted <= done_aborted;
+    end
+  end
+
+  // A retirement is counted in retire order, so the group waits for the counts of the retirements still ahead.
+  always_ff @(posedge clk) begin
+    if (rst || run_start) begin
+      group_state <= GROUP_EMPTY;
+    end else if (candidate_done && candidate_last) begin
+      group_state <= GROUP_CLOSED;
+      group_candidates <= done_candidates;
+      group_aborted <= done_aborted;
+      group_tag <= {1'b0, candidate_slot};
+    end else if (group_retires) begin
+      group_state <= GROUP_RETIRED;
+      group_tag <= samples_waiting - {3'd0, sample_counted};
+    end else if (group_counted) begin
+      group_state <= GROUP_EMPTY;
+    end else if (group_state == GROUP_RETIRED && sample_counted) begin
+      group_tag <= group_tag - 4'd1;
+    end
+  end
+
+  // FRAME COUNTS
+  assign candidates_sum = {1'b0, candidates} + {13'd0, group_candidates};
+  assign aborted_sum = {1'b0, aborted} + {13'd0, group_aborted};
+
+  always_ff @(posedge clk) begin
+    if (rst || run_start) begin
+      candidates <= '0;
+      aborted <= '0;
+    end else if (group_counted) begin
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
+  // RESET SEEN
+  // From a random start state the checks would fail before any register has been reset, so they start one edge
+  // after the first edge that samples rst. Synthesis leaves this block out, since only assertions read the flag.
+  bit reset_seen = 1'b0;
+
+  initial begin
+    @(posedge clk iff rst);
+    @(posedge clk);
+    reset_seen = 1'b1;
+  end
+
+  // CHECKS
+  // The scorer finishes a sample's candidates at least a round after the previous sample's, and the previous
+  // sample retires and is counted sooner than that, so one group register holds every sample still owed a count.
+  group_free_at_close: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
+    (candidate_done && candidate_last) |-> group_free)
+    else $error("a sample's candidates were all done while the previous sample still waited for its count");
+  retire_not_with_close: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
+    (candidate_done && candidate_last) |-> !(sample_retired && retired_slot == candidate_slot))
+    else $error("a sample retired in the cycle of its last candidate");
+  open_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
+    candidate_done |-> open_candidates < 4'd10)
+    else $error("more than ten candidates in one sample");
+  counted_after_retired: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
+    (group_state == GROUP_RETIRED && sample_counted) |-> group_tag <= samples_waiting - 4'd1)
+    else $error("a sample waiting for its count has more counts ahead of it than retirements wait");
+
+endmodule
--- a/rtl/ransac.sv
+++ b/rtl/ransac.sv
@@ -101,6 +101,9 @@
   logic         done_aborted;
   logic [143:0] done_matrix;
   logic         retire;
+  logic         done_last;
+  logic [2:0]   done_slot;
+  logic [2:0]   retire_slot;
   logic         idx_valid;
   logic [9:0]   idx_data;
   logic         idx_ready;
@@ -115,6 +118,8 @@
   logic         best_valid;
   logic [143:0] best_matrix;
   logic [15:0]  samples_done;
+  logic         sample_counted;
+  logic [3:0]   samples_waiting;
 
   // frame control and configuration
   logic [31:0] threshold_config;
@@ -346,6 +351,9 @@
     .done_aborted  (done_aborted),
     .done_matrix   (done_matrix),
     .retire        (retire),
+    .done_last     (done_last),
+    .done_slot     (done_slot),
+    .retire_slot   (retire_slot),
     .best_inliers  (best_inliers),
     .final_start   (final_start),
     .final_matrix  (best_matrix),
@@ -375,7 +383,9 @@
     .best_inliers   (best_inliers),
     .best_valid     (best_valid),
     .best_matrix    (best_matrix),
-    .samples_done   (samples_done)
+    .samples_done   (samples_done),
+    .sample_counted (sample_counted),
+    .samples_waiting(samples_waiting)
   );
 
   // FRAME CONTROL
@@ -452,7 +462,16 @@
     .dropped      (dropped),
     .solve_cycles (solve_cycles),
     .solve_posted (post_valid && post_ready),
-    .frame_done   (frame_done)
+    .frame_done   (frame_done),
+    .run_start        (run_start),
+    .candidate_done   (done_valid),
+    .candidate_aborted(done_aborted),
+    .candidate_last   (done_last),
+    .candidate_slot   (done_slot),
+    .sample_retired   (retire),
+    .retired_slot     (retire_slot),
+    .samples_waiting  (samples_waiting),
+    .sample_counted   (sample_counted)
   );
 
   ring_node u_ring_node (
--- a/rtl/score_ctrl.sv
+++ b/rtl/score_ctrl.sv
@@ -34,6 +34,9 @@
   output logic                  done_aborted,
   output logic [143:0]          done_matrix,
   output logic                  retire,
+  output logic                  done_last,         // with done_valid, the last candidate of its post
+  output logic [2:0]            done_slot,         // with done_valid, the retire slot of its post
+  output logic [2:0]            retire_slot,       // with retire
   input  logic [10:0]           best_inliers,
 
   input  logic                  final_start,
@@ -603,6 +606,11 @@
       retire_complete[done_slot_0] <= 1'b1;
   end
 
+  // The head entry keeps the closed candidate until the cycle after its close, so it is still there with done_valid.
+  assign done_last = done_last_0;
+  assign done_slot = done_slot_0;
+  assign retire_slot = retire_head - 1'b1;
+
   // A retire never shares a cycle with a done.
   assign retire_pop = retire_count != 0 && retire_complete[retire_head] && !done_valid && !retire;
 
--- a/rtl/scorer.sv
+++ b/rtl/scorer.sv
@@ -32,6 +32,9 @@
   output logic              done_aborted,
   output logic [143:0]      done_matrix,
   output logic              retire,
+  output logic              done_last,
+  output logic [2:0]        done_slot,
+  output logic [2:0]        retire_slot,
   input  logic [10:0]       best_inliers,
 
   input  logic              final_start,
@@ -100,6 +103,9 @@
     .done_aborted(done_aborted),
     .done_matrix(done_matrix),
     .retire(retire),
+    .done_last(done_last),
+    .done_slot(done_slot),
+    .retire_slot(retire_slot),
     .best_inliers(best_inliers),
     .final_start(final_start),
     .final_matrix(final_matrix),
--- a/rtl/terminator.sv
+++ b/rtl/terminator.sv
@@ -17,7 +17,9 @@
   output logic [10:0]  best_inliers,
   output logic         best_valid,
   output logic [143:0] best_matrix,
-  output logic [15:0]  samples_done
+  output logic [15:0]  samples_done,
+  output logic         sample_counted,
+  output logic [3:0]   samples_waiting
 );
 
   // STATE
@@ -45,6 +47,8 @@
   // decision sees exactly the candidates scored up to that retirement.
   assign decide = counting & (pending != 4'd0) & ~dividing & ~lookup;
   assign stop_now = decide & (table_met | maximum_met);
+  assign sample_counted = decide;
+  assign samples_waiting = pending;
 
   // A candidate finishing in the cycle of a stopping decision belongs to a later sample and is ignored.
   assign improve = counting & ~stop_now & done_valid & ~done_aborted & (done_inliers > best_inliers);
