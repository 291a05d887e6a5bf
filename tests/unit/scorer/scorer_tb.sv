module scorer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 8;

  import "DPI-C" function void bench_random(input int seed, input int n, input int candidates);
  import "DPI-C" function void bench_abort_last_round(input int n);
  import "DPI-C" function void bench_all_inliers(input int n);
  import "DPI-C" function void bench_edges(input int n);
  import "DPI-C" function longint bench_corr(input int index);
  import "DPI-C" function longint bench_candidate_part(input int c, input int part);
  import "DPI-C" function int bench_candidate_count();
  import "DPI-C" function int bench_score(input int c, input int threshold, input int abort_limit, output int aborted);
  import "DPI-C" function int bench_outlier(input int c, input int index, input int threshold);

  // CLOCKS
  // Every unit clock passes a latch-based gate, as in the block, so a missing request loses edges.
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #0.625 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  logic             active;
  logic [LANES-1:0] lane_active;
  logic             scorer_enable;
  logic [LANES-1:0] lane_enable;
  logic             scorer_clk;
  logic [LANES-1:0] lane_clk;

  always_latch begin
    if (!clk) begin
      scorer_enable = active || rst;
      lane_enable = lane_active | {LANES{rst}};
    end
  end

  assign scorer_clk = clk && scorer_enable;
  assign lane_clk = {LANES{clk}} & lane_enable;

  // DESIGN
  logic         flush = 1'b0;
  logic         run = 1'b0;
  logic [10:0]  n_corr = 11'd0;
  logic [31:0]  threshold = 32'h4000;
  logic         rd_en;
  logic [9:0]   rd_index;
  logic         rd_valid;
  logic [63:0]  rd_data;
  logic         post_valid = 1'b0;
  logic         post_ready;
  logic [3:0]   post_count = 4'd0;
  logic         post_buffer = 1'b0;
  logic         post_release;
  logic         cand_rd_req;
  logic         cand_rd_buffer;
  logic [3:0]   cand_rd_index;
  logic         cand_rd_valid = 1'b0;
  logic [143:0] cand_rd_data = '0;
  logic         done_valid;
  logic [10:0]  done_inliers;
  logic         done_aborted;
  logic [143:0] done_matrix;
  logic         retire;
  logic [10:0]  best_inliers = 11'd0;
  logic         final_start = 1'b0;
  logic [143:0] final_matrix = '0;
  logic         idx_valid;
  logic [9:0]   idx_data;
  logic         idx_ready = 1'b0;
  logic         final_done;

  scorer #(
    .LANES(LANES)
  ) dut (
    .clk(scorer_clk),
    .lane_clk(lane_clk),
    .rst(rst),
    .flush(flush),
    .run(run),
    .n_corr(n_corr),
    .threshold(threshold),
    .rd_en(rd_en),
    .rd_index(rd_index),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_count(post_count),
    .post_buffer(post_buffer),
    .post_release(post_release),
    .cand_rd_req(cand_rd_req),
    .cand_rd_buffer(cand_rd_buffer),
    .cand_rd_index(cand_rd_index),
    .cand_rd_valid(cand_rd_valid),
    .cand_rd_data(cand_rd_data),
    .done_valid(done_valid),
    .done_inliers(done_inliers),
    .done_aborted(done_aborted),
    .done_matrix(done_matrix),
    .retire(retire),
    .best_inliers(best_inliers),
    .final_start(final_start),
    .final_matrix(final_matrix),
    .idx_valid(idx_valid),
    .idx_data(idx_data),
    .idx_ready(idx_ready),
    .final_done(final_done),
    .lane_active(lane_active),
    .active(active)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [143:0] matrix_of(input int c);
    longint low;
    longint middle;
    longint high;
    low = bench_candidate_part(c, 0);
    middle = bench_candidate_part(c, 1);
    high = bench_candidate_part(c, 2);
    return {high[15:0], middle, low};
  endfunction

  // BANKS
  // Correspondence k sits in bank k mod 8. A read returns four cycles after rd_en.
  logic [63:0] memory [1024];
  logic [3:0]  read_valid_pipe = '0;
  logic [9:0]  read_index_pipe [4];
  logic [7:0]  bank_access;

  always @(posedge clk) begin
    read_valid_pipe <= {read_valid_pipe[2:0], rd_en && !rst};
    read_index_pipe[0] <= rd_index;
    for (int k = 1; k < 4; k++)
      read_index_pipe[k] <= read_index_pipe[k-1];
  end

  assign rd_valid = read_valid_pipe[3];
  assign rd_data = memory[read_index_pipe[3]];

  always_comb begin
    bank_access = '0;
    if (rd_en)
      bank_access[rd_index[2:0]] = 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst) $countones(bank_access) <= 1);
  assert property (@(posedge clk) disable iff (rst) rd_en |-> 11'(rd_index) < n_corr);

  // SOLVER
  // Posts alternate between two buffers, and a buffer is filled again only after its release.
  typedef struct {
    int count;
    int buffer;
    int first;
  } post_t;

  post_t post_schedule [$];
  post_t release_wait [$];
  post_t retire_wait [$];
  int    retire_left [$];
  int    buffer_first [2];
  bit    buffer_busy [2];
  int    expect_done [$];
  int    fetch_latency_max = 16;
  bit    fetch_slow = 1'b0;
  int    fetch_wait = -1;
  int    fetched [$];

  int post_gap_max = 0;
  int post_gap = 0;

  always @(negedge clk) begin
    if (post_gap != 0)
      post_gap--;
    if (!rst && !flush && !post_valid && post_schedule.size() != 0 && post_gap == 0) begin
      if (post_schedule[0].count == 0 || !buffer_busy[post_schedule[0].buffer]) begin
        post_gap = post_gap_max == 0 ? 0 : $urandom_range(0, post_gap_max);
        post_valid <= 1'b1;
        post_count <= 4'(post_schedule[0].count);
        post_buffer <= post_schedule[0].buffer[0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && post_valid && post_ready) begin
      post_t post;
      post = post_schedule.pop_front();
      if (post.count != 0) begin
        buffer_busy[post.buffer] = 1'b1;
        buffer_first[post.buffer] = post.first;
      end
      release_wait.push_back(post);
      retire_wait.push_back(post);
      retire_left.push_back(post.count);
      for (int c = 0; c < post.count; c++)
        expect_done.push_back(post.first + c);
      post_valid <= 1'b0;
    end
  end

  // Release comes in order, once every candidate of the post has been fetched.
  always @(posedge clk) begin
    if (!rst && post_release) begin
      if (release_wait.size() == 0) begin
        fail("post_release with no post waiting");
      end else begin
        post_t post;
        post = release_wait.pop_front();
        for (int c = 0; c < post.count; c++) begin
          if (!(post.first + c inside {fetched}))
            fail($sformatf("post of candidate %0d released before candidate %0d was fetched", post.first, post.first + c));
        end
        if (post.count != 0) begin
          buffer_busy[post.buffer] = 1'b0;
          buffer_first[post.buffer] = -1000;
        end
      end
    end
  end

  always @(negedge clk) begin
    cand_rd_valid <= 1'b0;
    if (!rst && cand_rd_req && !cand_rd_valid) begin
      if (fetch_wait < 0)
        fetch_wait = fetch_slow ? fetch_latency_max - 1 : $urandom_range(0, fetch_latency_max - 1);
      if (fetch_wait == 0) begin
        int c;
        c = buffer_first[cand_rd_buffer] + int'(cand_rd_index);
        if (c < 0)
          fail("fetch from a released buffer");
        cand_rd_valid <= 1'b1;
        cand_rd_data <= c < 0 ? '0 : matrix_of(c);
        fetched.push_back(c);
        fetch_wait = -1;
      end else begin
        fetch_wait--;
      end
    end
  end

  // TERMINATOR
  bit        freeze_best = 1'b0;
  int        best_candidate = -1;
  int        best_history [$];
  int        done_count = 0;
  int        aborted_count = 0;
  longint    done_cycle [$];

  always @(posedge clk) begin
    if (!rst && done_valid) begin
      int c;
      int full;
      int aborted;
      done_count++;
      done_cycle.push_back(cycle);
      if (expect_done.size() == 0) begin
        fail("done_valid with no candidate expected");
      end else begin
        c = expect_done.pop_front();
        full = bench_score(c, int'(threshold), 0, aborted);
        if (done_matrix !== matrix_of(c))
          fail($sformatf("done_matrix of candidate %0d differs", c));
        if (!done_aborted) begin
          if (int'(done_inliers) != full)
            fail($sformatf("candidate %0d: %0d inliers, model %0d", c, done_inliers, full));
        end else begin
          bit matched;
          aborted_count++;
          if (full > int'(best_inliers))
            fail($sformatf("candidate %0d with %0d inliers aborted against a best of %0d", c, full, best_inliers));
          matched = 1'b0;
          foreach (best_history[h]) begin
            int partial;
            partial = bench_score(c, int'(threshold), int'(n_corr) - best_history[h], aborted);
            if (aborted != 0 && partial == int'(done_inliers))
              matched = 1'b1;
          end
          if (!matched)
            fail($sformatf("candidate %0d aborted with %0d inliers, which no limit gives", c, done_inliers));
        end
        if (!freeze_best && !done_aborted && int'(done_inliers) > int'(best_inliers)) begin
          best_inliers <= done_inliers;
          best_candidate = c;
          best_history.push_back(int'(done_inliers));
        end
        for (int p = 0; p < retire_left.size(); p++) begin
          if (retire_left[p] != 0) begin
            retire_left[p]--;
            break;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && retire) begin
      if (retire_wait.size() == 0) begin
        fail("retire with no post waiting");
      end else begin
        if (retire_left[0] != 0)
          fail($sformatf("retire of the post of candidate %0d before its last done", retire_wait[0].first));
        if (done_valid)
          fail("retire together with done_valid");
        void'(retire_wait.pop_front());
        void'(retire_left.pop_front());
      end
    end
  end

  // INDEX CONSUMER
  int   index_seen [$];
  int   ready_mode = 0;            // 0 always, 1 random, 2 low until stall_end then random
  longint stall_end = 0;
  int   final_done_count = 0;
  bit   after_final_done = 1'b0;

  always @(negedge clk) begin
    case (ready_mode)
      0: idx_ready <= 1'b1;
      1: idx_ready <= $urandom_range(0, 1) == 1;
      default: idx_ready <= cycle >= stall_end && $urandom_range(0, 1) == 1;
    endcase
  end

  always @(posedge clk) begin
    if (!rst && idx_valid && idx_ready)
      index_seen.push_back(int'(idx_data));
    if (!rst && final_done) begin
      final_done_count++;
      after_final_done = 1'b1;
    end
    if (!rst && after_final_done && dut.u_ctrl.fifo_push)
      fail("index written after final_done");
  end

  // TASKS
  task automatic reset_all();
    rst <= 1'b1;
    run <= 1'b0;
    post_schedule.delete();
    release_wait.delete();
    retire_wait.delete();
    retire_left.delete();
    expect_done.delete();
    fetched.delete();
    best_history.delete();
    best_history.push_back(0);
    buffer_busy[0] = 1'b0;
    buffer_busy[1] = 1'b0;
    buffer_first[0] = -1000;
    buffer_first[1] = -1000;
    fetch_wait = -1;
    post_gap = 0;
    best_inliers <= 11'd0;
    best_candidate = -1;
    done_count = 0;
    aborted_count = 0;
    done_cycle.delete();
    post_valid <= 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic load(input int n);
    n_corr <= 11'(n);
    for (int k = 0; k < 1024; k++)
      memory[k] = k < n ? bench_corr(k) : 64'hDEAD_BEEF_DEAD_BEEF;
    @(negedge clk);
  endtask

  // Posts of 0 to 10 candidates covering candidates first .. first + total - 1, with empty posts between.
  task automatic schedule_posts(input int total, input bit with_empty);
    int next;
    int buffer;
    next = 0;
    buffer = 0;
    while (next < total) begin
      post_t post;
      if (with_empty && $urandom_range(0, 3) == 0) begin
        post.count = 0;
        post.buffer = buffer;
        post.first = next;
        post_schedule.push_back(post);
      end
      post.count = $urandom_range(1, 10);
      if (post.count > total - next)
        post.count = total - next;
      post.buffer = buffer;
      post.first = next;
      post_schedule.push_back(post);
      next += post.count;
      buffer ^= 1;
    end
  endtask

  task automatic wait_scored(input longint limit);
    longint start;
    start = cycle;
    while ((post_schedule.size() != 0 || retire_wait.size() != 0 || post_valid) && cycle - start < limit)
      @(posedge clk);
    if (cycle - start >= limit)
      fail("watchdog: posts not retired");
    repeat (4) @(posedge clk);
  endtask

  // The frame result must equal the model's, where candidates are scored in order against the best so far.
  task automatic check_frame(input string name);
    int best;
    int best_index;
    best = 0;
    best_index = -1;
    for (int c = 0; c < bench_candidate_count(); c++) begin
      int inliers;
      int aborted;
      inliers = bench_score(c, int'(threshold), int'(n_corr) - best, aborted);
      if (aborted == 0 && inliers > best) begin
        best = inliers;
        best_index = c;
      end
    end
    if (best != int'(best_inliers) || best_index != best_candidate)
      fail($sformatf("%s: best %0d (candidate %0d), model %0d (candidate %0d)", name, best_inliers,
                     best_candidate, best, best_index));
    $display("%s: N %0d, %0d candidates, %0d aborted, best %0d", name, n_corr, done_count, aborted_count, best);
  endtask

  task automatic final_pass(input int c, input int mode, input int stall);
    int expected [$];
    longint start;
    for (int k = 0; k < int'(n_corr); k++)
      if (bench_outlier(c, k, int'(threshold)) == 0)
        expected.push_back(k);
    index_seen.delete();
    final_done_count = 0;
    after_final_done = 1'b0;
    ready_mode = mode;
    stall_end = cycle + stall;
    @(negedge clk);
    final_start <= 1'b1;
    final_matrix <= matrix_of(c);
    @(negedge clk);
    final_start <= 1'b0;
    start = cycle;
    while ((final_done_count == 0 || index_seen.size() < expected.size()) && cycle - start < 40000)
      @(posedge clk);
    repeat (40) @(posedge clk);
    if (final_done_count != 1)
      fail($sformatf("final_done pulsed %0d times", final_done_count));
    if (index_seen.size() != expected.size())
      fail($sformatf("final pass gave %0d indices, model %0d", index_seen.size(), expected.size()));
    foreach (expected[k])
      if (k < index_seen.size() && index_seen[k] != expected[k]) begin
        fail($sformatf("final index %0d is %0d, model %0d", k, index_seen[k], expected[k]));
        break;
      end
    $display("final pass: N %0d, %0d indices, stall %0d, %0d cycles", n_corr, index_seen.size(), stall, cycle - start);
    ready_mode = 0;
  endtask

  // TESTS
  task automatic test_random(input int n, input int candidates, input int seed);
    reset_all();
    bench_random(seed, n, candidates);
    threshold <= (seed % 3 == 0) ? 32'h4000 : (seed % 3 == 1) ? 32'h1000 : 32'h0003_0000;
    load(n);
    schedule_posts(candidates, 1'b1);
    fetch_latency_max = 16;
    post_gap_max = seed % 2 == 1 ? 40 : 0;
    fetch_slow = seed % 2 == 1;
    @(negedge clk);
    run <= 1'b1;
    wait_scored(longint'(candidates) * (16 * ((n + LANES - 1) / LANES) + 300) + 2000);
    post_gap_max = 0;
    fetch_slow = 1'b0;
    run <= 1'b0;
    check_frame($sformatf("random seed %0d", seed));
    if (best_candidate >= 0)
      final_pass(best_candidate, 1, 0);
  endtask

  task automatic test_abort_last_round(input int n);
    reset_all();
    bench_abort_last_round(n);
    threshold <= 32'h4000;
    load(n);
    post_schedule.push_back('{count: 3, buffer: 0, first: 0});
    fetch_latency_max = 16;
    @(negedge clk);
    run <= 1'b1;
    wait_scored(10000);
    run <= 1'b0;
    check_frame("abort in last round");
    if (aborted_count != 1 || best_candidate != 2)
      fail($sformatf("abort in last round: %0d aborted, best candidate %0d", aborted_count, best_candidate));
  endtask

  task automatic test_throughput(input int n, input int candidates);
    longint interval;
    longint longest;
    reset_all();
    bench_random(7, n, candidates);
    threshold <= 32'h4000;
    load(n);
    schedule_posts(candidates, 1'b0);
    freeze_best = 1'b1;
    fetch_latency_max = 16;
    @(negedge clk);
    run <= 1'b1;
    wait_scored(longint'(candidates) * (16 * ((n + LANES - 1) / LANES) + 300) + 2000);
    run <= 1'b0;
    freeze_best = 1'b0;
    longest = 0;
    for (int k = 2; k < done_cycle.size(); k++) begin
      interval = done_cycle[k] - done_cycle[k-1];
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE candidate_cycles %0d (N %0d, lanes %0d, %0d candidates)", longest, n, LANES, done_count);
    if (real'(longest) * LANES / n > 16.1 && n > LANES)
      fail($sformatf("candidate_cycles %0d over 16.1 N / LANES", longest));
    if (longest != 16 * ((n + LANES - 1) / LANES))
      fail($sformatf("candidate_cycles %0d, expected %0d", longest, 16 * ((n + LANES - 1) / LANES)));
  endtask

  task automatic test_final_stall(input int n);
    reset_all();
    bench_all_inliers(n);
    threshold <= 32'h4000;
    load(n);
    final_pass(0, 2, 1000);
  endtask

  // Every flag of the final pass is compared, so each case below is checked correspondence by correspondence.
  task automatic test_edges();
    logic [31:0] thresholds [6] = '{32'h0, 32'h1, 32'h1FF, 32'h200, 32'h8000, 32'hFFFF_FFFF};
    reset_all();
    bench_edges(256);
    load(256);
    foreach (thresholds[t]) begin
      threshold <= thresholds[t];
      repeat (2) @(negedge clk);
      for (int c = 0; c < 3; c++)
        final_pass(c, 1, 0);
    end
  endtask

  task automatic test_flush(input int n);
    reset_all();
    bench_random(11, n, 20);
    threshold <= 32'h4000;
    load(n);
    schedule_posts(20, 1'b1);
    @(negedge clk);
    run <= 1'b1;
    repeat (3000) @(posedge clk);
    @(negedge clk);
    run <= 1'b0;
    flush <= 1'b1;
    post_schedule.delete();
    post_valid <= 1'b0;
    @(negedge clk);
    flush <= 1'b0;
    fetch_wait = -1;
    buffer_busy[0] = 1'b0;
    buffer_busy[1] = 1'b0;
    release_wait.delete();
    retire_wait.delete();
    retire_left.delete();
    expect_done.delete();
    repeat (60) @(posedge clk);
    if (active)
      fail("scorer still active after flush");
    final_pass(3, 1, 0);
  endtask

  // WATCHDOG
  initial begin
    #40ms;
    $error("watchdog");
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    $display("scorer bench, %0d lanes, test %s", LANES, test);

    if (test == "all" || test == "throughput") begin
      test_throughput(1024, 6);
      test_throughput(LANES, 12);
      test_throughput(5, 12);
    end
    if (test == "all" || test == "abort") begin
      test_abort_last_round(5);
      test_abort_last_round(1024);
    end
    if (test == "all" || test == "random") begin
      test_random(1, 16, 1);
      test_random(5, 40, 2);
      test_random(5, 40, 3);
      test_random(1024, 24, 4);
      test_random(37, 30, 5);
      test_random(1024, 16, 6);
    end
    if (test == "all" || test == "final") begin
      test_final_stall(1024);
    end
    if (test == "all" || test == "edges") begin
      test_edges();
    end
    if (test == "all" || test == "flush") begin
      test_flush(300);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
