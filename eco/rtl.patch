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
@@ -0,0 +1,173 @@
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
+  // A sample holds its retire slot from its post to its retirement, and the scorer has eight, so one entry a slot
+  // holds every sample not yet retired. A sample has at most ten candidates, so four bits hold its counts.
+  localparam int SLOTS = 8;
+
+  // The terminator holds at most 15 retirements that it has not counted, because its 4-bit pending register must
+  // not overflow. Fifteen entries therefore hold every retirement waiting for its count.
+  localparam int WAITING_DEPTH = 15;
+
+  logic [SLOTS-1:0]                slot_used;          // candidates done since the slot last retired
+  logic [SLOTS-1:0][3:0]           slot_candidates;
+  logic [SLOTS-1:0][3:0]           slot_aborted;
+  logic [WAITING_DEPTH-1:0][3:0]   waiting_candidates; // oldest retirement first
+  logic [WAITING_DEPTH-1:0][3:0]   waiting_aborted;
+  logic                            slot_retiring;
+  logic                            slot_continues;
+  logic [3:0]                      done_candidates;
+  logic [3:0]                      done_aborted;
+  logic [3:0]                      retired_candidates;
+  logic [3:0]                      retired_aborted;
+  logic [3:0]                      waiting_position;
+  logic [15:0]                     candidates;
+  logic [15:0]                     aborted;
+  logic [15:0]                     candidates_last;
+  logic [15:0]                     aborted_last;
+  logic [16:0]                     candidates_sum;
+  logic [16:0]                     aborted_sum;
+
+  // SAMPLES BY SLOT
+  // A candidate done in the cycle that its slot retires starts the slot's next sample, so it is not added to the
+  // retiring one.
+  assign slot_retiring = sample_retired && retired_slot == candidate_slot;
+  assign slot_continues = slot_used[candidate_slot] && !slot_retiring;
+  assign done_candidates = (slot_continues ? slot_candidates[candidate_slot] : 4'd0) + 4'd1;
+  assign done_aborted = (slot_continues ? slot_aborted[candidate_slot] : 4'd0) + {3'd0, candidate_aborted};
+
+  always_ff @(posedge clk) begin
+    if (rst || run_start) begin
+      slot_used <= '0;
+    end else begin
+      if (sample_retired)
+        slot_used[retired_slot] <= 1'b0;
+      if (candidate_done)
+        slot_used[candidate_slot] <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (candidate_done) begin
+      slot_candidates[candidate_slot] <= done_candidates;
+      slot_aborted[candidate_slot] <= done_aborted;
+    end
+  end
+
+  // RETIREMENTS WAITING
+  // The terminator's own count of waiting retirements places each new one, so the queue empties with it at a stop
+  // and needs no valid flags. A sample without candidates enters as zero.
+  assign retired_candidates = slot_used[retired_slot] ? slot_candidates[retired_slot] : 4'd0;
+  assign retired_aborted = slot_used[retired_slot] ? slot_aborted[retired_slot] : 4'd0;
+  assign waiting_position = samples_waiting - {3'd0, sample_counted};
+
+  always_ff @(posedge clk) begin
+    if (sample_counted) begin
+      waiting_candidates <= {4'd0, waiting_candidates[WAITING_DEPTH-1:1]};
+      waiting_aborted <= {4'd0, waiting_aborted[WAITING_DEPTH-1:1]};
+    end
+    if (sample_retired && waiting_position < 4'(WAITING_DEPTH)) begin
+      waiting_candidates[waiting_position] <= retired_candidates;
+      waiting_aborted[waiting_position] <= retired_aborted;
+    end
+  end
+
+  // FRAME COUNTS
+  assign candidates_sum = {1'b0, candidates} + {13'd0, waiting_candidates[0]};
+  assign aborted_sum = {1'b0, aborted} + {13'd0, waiting_aborted[0]};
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
+  // Only the checks read slot_closed, so synthesis leaves it out.
+  logic [SLOTS-1:0] slot_closed;                       // last candidate done, slot not yet retired
+
+  always_ff @(posedge clk) begin
+    if (rst || run_start) begin
+      slot_closed <= '0;
+    end else begin
+      if (sample_retired)
+        slot_closed[retired_slot] <= 1'b0;
+      if (candidate_done)
+        slot_closed[candidate_slot] <= candidate_last;
+    end
+  end
+
+  slot_free_at_candidate: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
+    candidate_done |-> !slot_closed[candidate_slot] || slot_retiring)
+    else $error("a candidate was done for a retire slot whose sample had finished and not retired");
+  slot_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
+    (candidate_done && slot_continues) |-> slot_candidates[candidate_slot] < 4'd10)
+    else $error("more than ten candidates in one sample");
+  waiting_not_full: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
+    sample_retired |-> waiting_position < 4'(WAITING_DEPTH))
+    else $error("a sample retired while 15 retirements waited for their count");
+  waiting_at_count: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
+    sample_counted |-> samples_waiting != 4'd0)
+    else $error("a retirement was counted while none waited");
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
