module frame_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import "DPI-C" function int frame_ratio_index(input int unsigned best, input int unsigned n);
  import "DPI-C" function int unsigned frame_header(input int unsigned inliers, input int unsigned flags);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SYNC = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] FINAL = 3'd5;
  localparam logic [2:0] RESULT = 3'd6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.625 clk = ~clk;

  // LOADER AND CONFIGURATION STAND-INS
  logic        load_allow;
  logic        load_write = 1'b0;
  logic        load_done = 1'b0;
  logic [10:0] n_corr = 11'd0;
  logic        overflow = 1'b0;
  logic [31:0] threshold_config = 32'h4000;
  logic [15:0] max_samples_config = 16'd500;
  logic [15:0] table_entry [32];

  // FRAME CONTROL
  logic [31:0] threshold;
  logic [15:0] max_samples;
  logic        stop_req;
  logic        marker_seen = 1'b0;
  logic        run;
  logic        run_start;
  logic        flush;
  logic        stop;
  logic        final_start;
  logic        final_done = 1'b0;
  logic        result_start;
  logic        no_candidate;
  logic        result_sent;
  logic [2:0]  phase;
  logic        frame_busy;
  logic        frame_done;

  // TERMINATOR
  logic         done_valid = 1'b0;
  logic [10:0]  done_inliers = 11'd0;
  logic         done_aborted = 1'b0;
  logic [143:0] done_matrix = '0;
  logic         retire = 1'b0;
  logic [4:0]   table_index;
  logic         stop_by_maximum;
  logic [10:0]  best_inliers;
  logic         best_valid;
  logic [143:0] best_matrix;
  logic [15:0]  samples_done;

  // RESULT STREAM
  logic        idx_valid = 1'b0;
  logic [9:0]  idx_data = 10'd0;
  logic        idx_ready;
  logic        pose_valid;
  logic [31:0] pose_data;
  logic        pose_last;
  logic        pose_ready = 1'b1;
  logic        result_active;

  // ROOT GATES
  // The same enables as the top: the scorer's gate carries the terminator, the result stream has its own.
  logic score_open;
  logic result_open;
  logic score_clk;
  logic result_clk;

  always_latch begin
    if (!clk) begin
      score_open = run | flush | run_start | final_start | rst;
      result_open = result_active | result_start | rst;
    end
  end
  assign score_clk = clk & score_open;
  assign result_clk = clk & result_open;

  frame_ctrl u_frame_ctrl (
    .clk,
    .rst,
    .load_allow,
    .load_write,
    .load_done,
    .n_corr,
    .threshold_config,
    .max_samples_config,
    .threshold,
    .max_samples,
    .stop_req,
    .marker_seen,
    .run,
    .run_start,
    .flush,
    .stop,
    .best_valid,
    .final_start,
    .final_done,
    .result_start,
    .no_candidate,
    .result_sent,
    .phase,
    .frame_busy,
    .frame_done
  );

  terminator u_terminator (
    .clk(score_clk),
    .rst,
    .run_start,
    .n_corr,
    .max_samples,
    .done_valid,
    .done_inliers,
    .done_aborted,
    .done_matrix,
    .retire,
    .table_index,
    .table_value(table_entry[table_index]),
    .stop,
    .stop_by_maximum,
    .best_inliers,
    .best_valid,
    .best_matrix,
    .samples_done
  );

  result_stream u_result_stream (
    .clk(result_clk),
    .rst,
    .start(result_start),
    .inlier_count(best_inliers),
    .stop_by_maximum,
    .overflow,
    .no_candidate,
    .matrix(best_matrix),
    .idx_valid,
    .idx_data,
    .idx_ready,
    .pose_valid,
    .pose_data,
    .pose_last,
    .pose_ready,
    .sent(result_sent),
    .active(result_active)
  );

  // BOOKKEEPING
  int errors = 0;
  int frames_done = 0;
  logic [32:0] received [$];

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t %s", $time, text);
  endfunction

  // The pose port stalls in some frames, so the final pass can end before or after pose_last is taken.
  bit stall_pose = 0;
  always @(posedge clk)
    pose_ready <= !stall_pose || ($urandom_range(7) == 0);

  always @(posedge clk) begin
    if (!rst) begin
      if (pose_valid && pose_ready)
        received.push_back({pose_last, pose_data});
      if (frame_done)
        frames_done++;
      if (run && stop_req)
        fail("stop_req low is required in RUN");
    end
  end

  // SCENARIO
  localparam int MAX_SAMPLES_IN_FRAME = 64;
  int sample_count;
  int candidate_count [MAX_SAMPLES_IN_FRAME];
  int inliers [MAX_SAMPLES_IN_FRAME][10];

  int expected_samples;
  int expected_best;
  int expected_serial;
  bit expected_by_maximum;

  function automatic void reference(input int n, input int maximum_register);
    int best = 0;
    int serial = 0;
    int maximum = (maximum_register == 0) ? 1 : maximum_register;
    bit stopped = 0;
    expected_serial = -1;
    expected_samples = 0;
    expected_by_maximum = 0;
    for (int s = 0; s < sample_count && !stopped; s++) begin
      for (int c = 0; c < candidate_count[s]; c++) begin
        if (inliers[s][c] > best) begin
          best = inliers[s][c];
          expected_serial = serial;
        end
        serial++;
      end
      expected_samples++;
      begin
        int required = table_entry[frame_ratio_index(best, n)];
        if (expected_samples >= required || expected_samples >= maximum) begin
          stopped = 1;
          expected_by_maximum = !(expected_samples >= required);
        end
      end
    end
    expected_best = best;
  endfunction

  // SCORER STAND-IN
  // Plays the samples while run is high and abandons them at flush. The final pass sends best_inliers
  // ascending indices, then final_done.
  task automatic play_samples();
    int serial = 0;
    for (int s = 0; s < sample_count && !flush; s++) begin
      for (int c = 0; c < candidate_count[s] && !flush; c++) begin
        repeat (12) @(posedge clk);
        done_valid <= run;
        done_inliers <= 11'(inliers[s][c]);
        done_aborted <= 1'b0;
        done_matrix <= 144'(serial);
        serial++;
        @(posedge clk);
        done_valid <= 1'b0;
      end
      @(posedge clk);
      retire <= run;
      @(posedge clk);
      retire <= 1'b0;
    end
  endtask

  task automatic final_pass();
    int count = best_inliers;
    for (int m = 0; m < count; m++) begin
      idx_valid <= 1'b1;
      idx_data <= 10'(2 * m + 1);
      @(posedge clk);
      while (!idx_ready)
        @(posedge clk);
    end
    idx_valid <= 1'b0;
    repeat (5) @(posedge clk);
    final_done <= 1'b1;
    @(posedge clk);
    final_done <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (final_start)
      fork
        final_pass();
      join_none
  end

  // LOADER STAND-IN
  task automatic load(input int count, input bit over);
    while (!load_allow)
      @(posedge clk);
    load_write <= 1'b1;
    repeat (count) @(posedge clk);
    load_write <= 1'b0;
    n_corr <= 11'(count);
    overflow <= over;
    load_done <= 1'b1;
    @(posedge clk);
    load_done <= 1'b0;
  endtask

  task automatic send_marker();
    marker_seen <= 1'b1;
    @(posedge clk);
    marker_seen <= 1'b0;
  endtask

  task automatic wait_phase(input logic [2:0] target, input int limit);
    int cycles = 0;
    while (phase != target && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (phase != target)
      fail($sformatf("phase %0d, waited for %0d", phase, target));
  endtask

  task automatic check_result(input string name, input int n, input int maximum, input bit over);
    int flags;
    int words;
    logic [32:0] want [$];
    reference(n, maximum);
    flags = {29'd0, expected_by_maximum, over, expected_best == 0};
    want.push_back({expected_best == 0, frame_header(expected_best, flags)});
    if (expected_best != 0) begin
      logic [143:0] matrix = 144'(expected_serial);
      for (int k = 1; k <= 4; k++)
        want.push_back({1'b0, matrix[32 * k - 1 -: 32]});
      want.push_back({1'b0, 16'h0000, matrix[143:128]});
      for (int m = 0; m < expected_best; m += 2) begin
        logic [15:0] high = (m + 1 < expected_best) ? 16'(2 * m + 3) : 16'hFFFF;
        want.push_back({m + 2 >= expected_best, high, 16'(2 * m + 1)});
      end
    end
    words = want.size();
    if (received.size() != words)
      fail($sformatf("%s: %0d words, expected %0d", name, received.size(), words));
    for (int k = 0; k < words && k < received.size(); k++)
      if (received[k] !== want[k])
        fail($sformatf("%s: word %0d is %h, expected %h", name, k, received[k], want[k]));
    if (samples_done != expected_samples)
      fail($sformatf("%s: samples_done %0d, expected %0d", name, samples_done, expected_samples));
    received.delete();
  endtask

  // FRAME WITH RUN
  task automatic run_frame(input string name, input int n, input int maximum, input bit change_config,
                           input int marker_delay, input bit stale_marker);
    int frames_before = frames_done;
    max_samples_config <= 16'(maximum);
    threshold_config <= 32'h0000_4000 + 32'(n);
    load(n, 1'b0);
    wait_phase(SYNC, 10);
    repeat (marker_delay) @(posedge clk);
    if (phase != SYNC)
      fail({name, ": RUN started before the marker"});
    send_marker();
    wait_phase(RUN, 10);
    if (threshold != 32'h0000_4000 + 32'(n) || max_samples != 16'(maximum))
      fail({name, ": configuration not copied at RUN entry"});
    if (change_config) begin
      max_samples_config <= 16'd1;
      threshold_config <= 32'hFFFF_FFFF;
    end
    if (stale_marker)
      send_marker();
    play_samples();
    while (phase != FINAL && phase != RESULT)
      @(posedge clk);
    if (change_config) begin
      max_samples_config <= 16'd7;
      threshold_config <= 32'h1234_5678;
    end
    while (frames_done == frames_before)
      @(posedge clk);
    if (change_config && (threshold != 32'h0000_4000 + 32'(n) || max_samples != 16'(maximum)))
      fail({name, ": a configuration write changed the running frame"});
    check_result(name, n, maximum, 1'b0);
  endtask

  initial begin
    for (int k = 0; k < 32; k++)
      table_entry[k] = 16'hFFFF;
    repeat (6) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Marker rule after reset: a frame waits in SYNC until the first marker.
    if (!stop_req)
      fail("stop_req low after reset");
    sample_count = 4;
    candidate_count = '{default: 0};
    candidate_count[0] = 3;
    inliers[0][0] = 7;
    inliers[0][1] = 12;
    inliers[0][2] = 12;
    candidate_count[1] = 0;
    candidate_count[2] = 2;
    inliers[2][0] = 3;
    inliers[2][1] = 15;
    run_frame("after reset", 20, 3, 1'b0, 400, 1'b0);

    // Marker rule after a stop, and configuration writes during RUN and FINAL with a stalling pose port
    stall_pose = 1;
    run_frame("copies", 20, 2, 1'b1, 50, 1'b0);
    stall_pose = 0;

    // A marker consumed while the DSP was running does not count for the next frame
    run_frame("stale marker", 30, 2, 1'b0, 5, 1'b1);
    run_frame("after stale marker", 30, 2, 1'b0, 300, 1'b0);

    // No candidate at all: stop by the maximum, header alone
    candidate_count = '{default: 0};
    run_frame("no candidate", 40, 3, 1'b0, 5, 1'b0);

    // Fewer than five correspondences: header alone, stop_req kept high, no RUN
    for (int n = 1; n < 5; n++) begin
      automatic int frames_before = frames_done;
      fork
        load(n, 1'b0);
        begin
          while (frames_done == frames_before) begin
            @(posedge clk);
            if (!stop_req || run || frame_busy)
              fail($sformatf("N = %0d started a run", n));
          end
        end
      join
      if (received.size() != 1 || received[0] !== {1'b1, frame_header(0, 1)})
        fail($sformatf("N = %0d: result %p", n, received));
      received.delete();
    end

    // A table stop right after the first sample, with the ratio clamped at 31
    table_entry[31] = 16'd1;
    sample_count = 3;
    candidate_count = '{default: 0};
    candidate_count[0] = 1;
    inliers[0][0] = 64;
    run_frame("ratio 31", 64, 10, 1'b0, 5, 1'b0);

    if (errors == 0)
      $display("PASS frame_tb: %0d frames", frames_done);
    else
      $fatal(1, "FAIL frame_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL frame_tb: watchdog");
  end

endmodule
