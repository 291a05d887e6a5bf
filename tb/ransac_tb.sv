module ransac_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam string CASES = "tests/cases/";
  localparam int FRAME_CYCLES = 300000;  // longest frame before the bench gives up on it
  localparam real RING_HALF_NS = 5.007;  // 10.014 ns, so the ring edges walk through every compute phase

  // CLOCKS AND RESETS
  real  period_ns = 1.25;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.141;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // PORTS
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        corr_valid;
  logic        corr_ready;
  logic [63:0] corr_data;
  logic        corr_last;
  logic        dsp_valid;
  logic        dsp_ready;
  logic [63:0] dsp_data;
  logic        dsp_last;
  logic        dsp_stop;
  logic        pose_valid;
  logic        pose_ready;
  logic [31:0] pose_data;
  logic        pose_last;
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

  ransac dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .corr_valid    (corr_valid),
    .corr_ready    (corr_ready),
    .corr_data     (corr_data),
    .corr_last     (corr_last),
    .dsp_valid     (dsp_valid),
    .dsp_ready     (dsp_ready),
    .dsp_data      (dsp_data),
    .dsp_last      (dsp_last),
    .dsp_stop      (dsp_stop),
    .pose_valid    (pose_valid),
    .pose_ready    (pose_ready),
    .pose_data     (pose_data),
    .pose_last     (pose_last),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // NEIGHBOURS
  feature_matcher u_matcher (
    .clk       (clk),
    .rst_n     (rst_n),
    .corr_valid(corr_valid),
    .corr_data (corr_data),
    .corr_last (corr_last),
    .corr_ready(corr_ready),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_last (pose_last)
  );

  dsp_source u_dsp (
    .clk      (clk),
    .rst_n    (rst_n),
    .dsp_valid(dsp_valid),
    .dsp_data (dsp_data),
    .dsp_last (dsp_last),
    .dsp_ready(dsp_ready),
    .dsp_stop (dsp_stop)
  );

  pose_sink u_pose (
    .clk       (clk),
    .rst_n     (rst_n),
    .pose_valid(pose_valid),
    .pose_data (pose_data),
    .pose_last (pose_last),
    .pose_ready(pose_ready)
  );

  ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rst_n         (rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // BENCH STATE
  string       test_name = "workload";
  int          errors = 0;
  logic [31:0] meta [META_LINES];
  logic [31:0] settings [CONFIG_LINES];
  logic [31:0] shadow [CONFIG_LINES];  // THRESHOLD, MAX_SAMPLES, TABLE[0..31] as written
  int          frames_since_reset = 0;
  int          compute_resets = 0;
  int          frame_errors_total = 0;
  int          dropped_total = 0;
  bit          exact_counts = 0;
  bit          watch_status = 0;
  int          retry_tag = -1;
  bit          retry_seen = 0;
  int          longest_solve = 0;
  real         candidate_cycles = 0.0;
  int          candidate_correspondences = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns bench: %s", $realtime, text);
  endfunction

  function automatic real ring_period_ns();
    return 2.0 * RING_HALF_NS;
  endfunction

  // CASE FILES
  // Lines are counted here because a short $readmemh file leaves zeros behind in a two-state simulator.
  function automatic int count_lines(input string path);
    int file;
    int lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(line, file) != 0)
      if (line.len() > 1 && line.substr(0, 1) != "//")
        lines++;
    $fclose(file);
    return lines;
  endfunction

  task automatic read_case(input string folder, output bit ok);
    int lines;
    ok = 1;
    lines = count_lines({folder, "meta.hex"});
    if (lines != META_LINES) begin
      fail($sformatf("%smeta.hex has %0d lines", folder, lines));
      ok = 0;
      return;
    end
    $readmemh({folder, "meta.hex"}, meta);
    lines = count_lines({folder, "config.hex"});
    if (lines != CONFIG_LINES) begin
      fail($sformatf("%sconfig.hex has %0d lines", folder, lines));
      ok = 0;
      return;
    end
    $readmemh({folder, "config.hex"}, settings);
    if (count_lines({folder, "corr.hex"}) != meta[0] || count_lines({folder, "dsp.hex"}) != meta[1]
        || count_lines({folder, "expect.hex"}) != meta[2]) begin
      fail({folder, " does not match its meta.hex"});
      ok = 0;
    end
  endtask

  // RESETS
  // Both edges of a reset pulse fall at random points of both clocks, because the pins are asynchronous. The
  // pulses are the minimum length plus up to a tenth of a compute cycle.
  function automatic real jitter_ns();
    return $urandom_range(1, 9999) * ring_period_ns() / 10000.0;
  endfunction

  function automatic real reset_ns();
    return RST_MIN_CLK * period_ns + $urandom_range(1, 999) * period_ns / 10000.0;
  endfunction

  function automatic real ring_reset_ns();
    return RING_RST_MIN_RING * ring_period_ns() + $urandom_range(1, 999) * period_ns / 10000.0;
  endfunction

  function automatic void forget_frame();
    u_pose.disarm();
    u_matcher.stop();
    frames_since_reset = 0;
    frame_errors_total = 0;
    dropped_total = 0;
    foreach (shadow[i])
      shadow[i] = i == 0 ? THRESHOLD_RESET : i == 1 ? MAX_SAMPLES_RESET : table_reset(i - 2);
  endfunction

  task automatic pulse_compute_reset(input real length_ns);
    rst_n = 0;
    compute_resets++;
    forget_frame();
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  // Both resets overlap, the ring one starting a little later. The pulses are laid out in time order here rather
  // than forked, because the simulator's split C++ output loses the fork's join state in this task.
  task automatic pulse_both_resets();
    real first;
    real second;
    real delay;
    first = reset_ns();
    second = ring_reset_ns();
    delay = jitter_ns();
    rst_n = 0;
    compute_resets++;
    forget_frame();
    #(delay);
    ring_rst_n = 0;
    if (delay + second <= first) begin
      #(second);
      ring_rst_n = 1;
      #(first - delay - second);
      rst_n = 1;
    end else begin
      #(first > delay ? first - delay : 0.0);
      rst_n = 1;
      #(first > delay ? delay + second - first : second);
      ring_rst_n = 1;
    end
  endtask

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    forget_frame();
    #(jitter_ns());
    pulse_both_resets();
    wait_dsp_marker();
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // A reset raises dsp_stop, which the DSP answers with a marker.
  task automatic wait_dsp_marker();
    int waited;
    waited = 0;
    wait_clk(RESET_END_EDGES + 3);
    while (!u_dsp.idle() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_dsp.idle())
      fail("the DSP marker after a stop was never taken");
  endtask

  // CONFIGURATION
  task automatic write_settings();
    for (int i = 0; i < CONFIG_LINES; i++) begin
      if (settings[i] !== shadow[i]) begin
        u_ring.write(config_address(i), settings[i]);
        shadow[i] = settings[i];
      end
    end
    u_ring.wait_idle();
  endtask

  function automatic logic [15:0] config_address(input int line);
    if (line == 0)
      return REG_THRESHOLD;
    if (line == 1)
      return REG_MAX_SAMPLES;
    return REG_TABLE + 16'(line - 2);
  endfunction

  task automatic check_settings();
    for (int i = 0; i < CONFIG_LINES; i++)
      u_ring.read_check(config_address(i), shadow[i]);
    u_ring.wait_idle();
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    u_ring.read(address, value);
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] value);
    logic [31:0] actual;
    read_register(address, actual);
    if (actual !== value)
      fail($sformatf("%s is %0d (%h), expected %0d (%h)", name, actual, actual, value, value));
  endtask

  // FRAMES
  // Plays one case folder as a frame and checks the result stream and the status registers. A frame cut off by
  // a compute reset ends quietly, because its result is gone.
  task automatic start_frame(input string name, input int pace, input bit configure, output bit ok);
    string folder;
    folder = {CASES, name, "/"};
    read_case(folder, ok);
    if (!ok)
      return;
    if (configure)
      write_settings();
    if (meta[1] != 0) begin
      while (!u_dsp.idle())
        @(posedge clk);
      u_dsp.pace = pace;
      u_dsp.load({folder, "dsp.hex"}, meta[1]);
    end
    u_pose.arm(name, {folder, "expect.hex"}, meta[2]);
    u_matcher.play({folder, "corr.hex"}, meta[0]);
  endtask

  task automatic end_frame(input string name);
    int waited;
    int done_before;
    int resets_before;
    int falls_before;
    falls_before = u_dsp.stop_falls;
    done_before = u_pose.frames_done;
    resets_before = compute_resets;
    waited = 0;
    while (u_pose.frames_done == done_before && waited < FRAME_CYCLES && compute_resets == resets_before) begin
      @(posedge clk);
      waited++;
    end
    if (compute_resets != resets_before) begin
      $display("frame %s: cut off by a compute reset after %0d words", name, u_pose.position);
      return;
    end
    if (u_pose.frames_done == done_before) begin
      fail($sformatf("%s: no pose_last after %0d cycles (%0d of %0d words)", name, waited, u_pose.position,
                     meta[2]));
      u_pose.disarm();
      return;
    end
    frames_since_reset++;
    if (meta[0] < 5 && u_dsp.stop_falls != falls_before)
      fail($sformatf("%s: dsp_stop fell in a frame with N = %0d", name, meta[0]));
    check_status(name);
    $display("frame %s: N %0d, samples %0d, best %0d, %0d words, %0d cycles", name, meta[0], meta[3], meta[4],
             meta[2], waited);
  endtask

  task automatic run_frame(input string name, input int pace);
    bit ok;
    start_frame(name, pace, 1, ok);
    if (ok)
      end_frame(name);
  endtask

  // The block may also count dropped candidates and framing errors of samples that it took after the stop
  // decision, so these two are exact only in the runs whose cases keep such samples before the stop.
  task automatic check_counter(input string name, input logic [15:0] address, input int added, inout int total);
    logic [31:0] value;
    int least;
    string bound;
    least = total + added > 65535 ? 65535 : total + added;
    bound = exact_counts ? "" : "at least ";
    read_register(address, value);
    if (exact_counts ? value != least : value < least || value > 65535)
      fail($sformatf("%s is %0d, expected %s%0d", name, value, bound, least));
    total = value;
  endtask

  task automatic check_status(input string name);
    logic [31:0] status;
    expect_register({name, " SAMPLES_DONE"}, REG_SAMPLES_DONE, meta[3]);
    expect_register({name, " BEST_INLIERS"}, REG_BEST_INLIERS, meta[4]);
    expect_register({name, " FRAMES"}, REG_FRAMES, frames_since_reset % 65536);
    check_counter({name, " FRAME_ERRORS"}, REG_FRAME_ERRORS, meta[7], frame_errors_total);
    check_counter({name, " DROPPED"}, REG_DROPPED, meta[6], dropped_total);
    read_register(REG_STATUS, status);
    if (status[2:0] != 0)
      fail($sformatf("%s: STATUS phase %0d after the frame", name, status[2:0]));
    if (status[8] != meta[5][1])
      fail($sformatf("%s: STATUS overflow %b, expected %b", name, status[8], meta[5][1]));
  endtask

  // THROUGHPUT
  // In the final pass the inlier indices leave in index order at the lanes' pace. The slope between the first
  // and the last index word gives the cycles per correspondence without the pipeline's fill time.
  task automatic measure_candidate();
    int words;
    int first_index;
    int last_index;
    longint first_cycle;
    longint last_cycle;
    logic [31:0] word;
    words = u_pose.word_count;
    if (words < 8) begin
      fail("the workload frame has too few index words to measure a candidate");
      return;
    end
    first_index = u_pose.expected[6][31:16];
    first_cycle = u_pose.word_cycle[6];
    word = u_pose.expected[words - 1][31:0];
    last_index = word[31:16] == 16'hFFFF ? word[15:0] : word[31:16];
    last_cycle = u_pose.word_cycle[words - 1];
    candidate_correspondences = meta[0] > 1024 ? 1024 : meta[0];
    candidate_cycles = real'(last_cycle - first_cycle) / real'(last_index - first_index) * candidate_correspondences;
    $display("final pass: index %0d to %0d in %0d cycles", first_index, last_index, last_cycle - first_cycle);
  endtask

  // The solver's time is not seen at any port, so it is read from SOLVE_CYCLES after a frame that ran.
  task automatic read_solve_time(input string name, output int cycles);
    logic [31:0] value;
    read_register(REG_SOLVE_CYCLES, value);
    cycles = value;
    if (value == 0)
      fail($sformatf("%s: SOLVE_CYCLES reads 0 after a frame that solved samples", name));
    $display("frame %s: longest solve %0d cycles", name, cycles);
  endtask

  // RUNS
  task automatic run_workload();
    int cycles;
    u_ring.traffic_percent = 5;
    run_frame("workload", 0);
    measure_candidate();
    read_solve_time("workload", longest_solve);
    run_frame("workload2", 0);
    read_solve_time("workload2", cycles);
    if (cycles > longest_solve)
      longest_solve = cycles;
    $display("FIGURE solver_cycles %0d", longest_solve);
    $display("FIGURE candidate_cycles %0d", $rtoi(candidate_cycles + 0.5));
    $display("FIGURE candidate_correspondences %0d", candidate_correspondences);
    $display("FIGURE lanes %0d", ransac_pkg::LANES);
  endtask

  task automatic run_worst();
    int cycles;
    run_frame("worst", 0);
    read_solve_time("worst", cycles);
    $display("FIGURE worst_solver_cycles %0d", cycles);
  endtask

  task automatic run_idle();
    $display("idle from %0.1f ns", $realtime);
    repeat (4000) begin
      @(posedge clk);
      if (corr_ready !== 1'b1 || dsp_ready !== 1'b0 || dsp_stop !== 1'b1 || pose_valid !== 1'b0
          || ring_out_valid !== 1'b0)
        fail($sformatf("idle ports corr_ready %b dsp_ready %b dsp_stop %b pose_valid %b ring_out_valid %b",
                       corr_ready, dsp_ready, dsp_stop, pose_valid, ring_out_valid));
    end
    $display("idle to %0.1f ns", $realtime);
    if (u_dsp.beats_sent != u_dsp.markers_sent)
      fail("the DSP sent samples in an idle block");
    expect_register("ID", REG_ID, ID_VALUE);
  endtask

  task automatic run_small();
    run_frame("n1", 0);
    run_frame("n4", 0);
    run_frame("n5", 0);

    // frame after a compute reset
    // The scored frames before the reset use 33 candidate tags (12 + 1, 12 + 1 and 6 + 1), so the last candidate
    // before the reset has tag 0, which is also the tag of the first candidate after it.
    run_frame("n5", 0);
    run_frame("exact", 0);
    pulse_compute_reset(reset_ns());
    wait_dsp_marker();
    run_frame("n5", 0);
  endtask

  // FRAME_ERRORS stops at 65535. The second framing frame begins with more one-beat broken samples than that.
  task automatic run_saturation();
    int broken;
    broken = 65536;
    frame_errors_total += broken;
    u_dsp.broken_left = broken;
    run_frame("framing", 0);
    if (u_dsp.broken_sent != broken)
      fail($sformatf("the DSP sent %0d of %0d broken samples", u_dsp.broken_sent, broken));
  endtask

  task automatic run_backpressure();
    u_matcher.gap_percent = 60;
    u_matcher.junk_when_idle = 1;
    u_dsp.junk_when_idle = 1;
    u_dsp.gap_percent = 40;
    u_pose.mode = 1;
    u_pose.ready_percent = 30;
    u_ring.traffic_percent = 40;
    u_ring.back_to_back = 1;
    watch_status = 1;
    run_frame("over", 1);
    u_pose.mode = 2;
    u_pose.ready_percent = 70;
    run_frame("n1024", 1);
  endtask

  task automatic run_order();
    bit ok;
    watch_status = 1;
    run_frame("order", 0);
    run_frame("order", 2);

    // MAX_SAMPLES of 0 acts as 1, and this case's table stops at the same retirement
    read_case({CASES, "order/"}, ok);
    settings[1] = 0;
    write_settings();
    start_frame("order", 0, 0, ok);
    if (ok)
      end_frame("order");
  endtask

  task automatic run_stall();
    u_pose.mode = 3;
    fork
      run_frame("n1024", 0);
      begin
        wait (pose_valid === 1'b1);
        wait_clk(6000);
        u_pose.release_hold = 1;
      end
    join
  endtask

  task automatic run_ring();
    logic [31:0] table_values [32];
    int samples_a;

    // reset values
    u_ring.back_to_back = 1;
    u_ring.traffic_percent = 30;
    u_ring.read_check(REG_ID, ID_VALUE);
    u_ring.read_check(REG_STATUS, 0);
    u_ring.read_check(REG_SAMPLES_DONE, 0);
    u_ring.read_check(REG_BEST_INLIERS, 0);
    u_ring.read_check(REG_FRAME_ERRORS, 0);
    u_ring.read_check(REG_DROPPED, 0);
    u_ring.read_check(REG_FRAMES, 0);
    check_settings();

    // table writes back to back
    foreach (table_values[i]) begin
      table_values[i] = $urandom_range(1, 65535);
      u_ring.write(REG_TABLE + 16'(i), table_values[i]);
      shadow[i + 2] = table_values[i];
    end
    u_ring.wait_idle();
    check_settings();
    if (u_ring.total_retries == 0)
      fail("back-to-back requests drew no retry");

    // unmapped and read-only addresses
    u_ring.write(16'h0010, 32'h12345678);
    u_ring.write(REG_ID, 32'h0);
    u_ring.write(REG_FRAMES, 32'h1234);
    u_ring.read_check(16'h0010, 0);
    u_ring.read_check(16'h0040, 0);
    u_ring.read_check(REG_ID, ID_VALUE);
    u_ring.read_check(REG_FRAMES, 0);
    u_ring.wait_idle();

    // write during a compute reset
    u_ring.back_to_back = 0;
    rst_n = 0;
    forget_frame();
    wait_ring(RESET_ACT_EDGES + 2);
    void'(u_ring.issue(1, REG_THRESHOLD, 32'h0000_7777, 0, 0, 1));
    u_ring.wait_idle();
    #(reset_ns());
    rst_n = 1;
    wait_dsp_marker();
    check_settings();

    // table change between frames
    run_frame("table_a", 0);
    samples_a = meta[3];
    fork
      run_frame("table_b", 0);
      begin
        wait (dsp_stop === 1'b0);
        void'(u_ring.issue(1, REG_TABLE + 16'd5, 32'h0000_0001, 0, 0, 1));
        u_ring.read_check(REG_STATUS, 3);
        u_ring.read_check(REG_TABLE + 16'd5, shadow[7]);
        u_ring.write(REG_THRESHOLD, 32'h0000_0100);
        u_ring.write(REG_MAX_SAMPLES, 32'd1);
        u_ring.read_check(REG_THRESHOLD, 32'h0000_0100);
        u_ring.read_check(REG_MAX_SAMPLES, 32'd1);
        shadow[0] = 32'h0000_0100;
        shadow[1] = 32'd1;
      end
    join
    if (samples_a == meta[3])
      fail("the two table cases stop at the same count");
    check_settings();

    // threshold ends
    run_frame("wide", 0);
    run_frame("exact", 0);
    check_settings();
  endtask

  // A frame of four correspondences offered in the first cycle after rst_n rises. Its result is the flagged
  // header alone whatever the configuration, so it needs no register writes first.
  task automatic first_cycle_frame();
    bit ok;
    start_frame("n4", 0, 0, ok);
    if (ok)
      end_frame("n4");
    wait_dsp_marker();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] threshold;
    int tag;
    int read_retries;
    bit ok;
    read_retries = 0;

    // compute reset while loading
    u_ring.traffic_percent = 20;
    read_case({CASES, "n1024/"}, ok);
    write_settings();
    u_matcher.play({CASES, "n1024/corr.hex"}, 1024);
    wait (u_matcher.position > 500);
    #(jitter_ns());
    pulse_compute_reset(reset_ns());
    first_cycle_frame();

    // compute reset with corr_last
    // The pin falls just before the edge that takes the last word, so the frame is lost and sends nothing.
    read_case({CASES, "n5/"}, ok);
    write_settings();
    u_matcher.play({CASES, "n5/corr.hex"}, 5);
    wait (corr_valid === 1'b1 && corr_last === 1'b1);
    #(0.8 * period_ns);
    pulse_compute_reset(reset_ns());
    first_cycle_frame();

    // compute reset with the queue full
    // The solver then waits for a candidate buffer and the DSP is in the middle of a sample.
    fork
      run_frame("workload", 0);
      begin
        int full_cycles;
        int waited;
        wait (dsp_stop === 1'b0);
        full_cycles = 0;
        waited = 0;
        while (full_cycles < 200 && waited < FRAME_CYCLES) begin
          @(posedge clk);
          full_cycles = dsp_valid && dsp_ready === 1'b0 ? full_cycles + 1 : 0;
          waited++;
        end
        if (full_cycles < 200)
          fail("the sample queue never filled in the workload frame");
        #(jitter_ns());
        pulse_compute_reset(reset_ns());
        first_cycle_frame();
      end
    join
    check_settings();

    // ring reset in RUN
    fork
      run_frame("n5", 0);
      begin
        wait (dsp_stop === 1'b0);
        u_ring.read_check(REG_ID, ID_VALUE);
        wait_ring(2);
        #(jitter_ns());
        u_ring.first_slot = 1;
        pulse_ring_reset(ring_reset_ns());
        u_ring.read_check(REG_ID, ID_VALUE);
      end
    join
    u_ring.wait_idle();
    check_settings();

    // both resets in RUN
    fork
      run_frame("n5", 0);
      begin
        wait (dsp_stop === 1'b0);
        wait_clk(100);
        if (!u_pose.armed || u_pose.position != 0)
          fail("the n5 frame left RUN before the resets");
        fork
          begin
            pulse_compute_reset(reset_ns());
            first_cycle_frame();
          end
          begin
            #(jitter_ns());
            u_ring.first_slot = 1;
            pulse_ring_reset(ring_reset_ns());
            u_ring.read_check(REG_ID, ID_VALUE);
          end
        join
      end
    join
    u_ring.wait_idle();
    check_settings();

    // compute reset across a register write
    u_ring.traffic_percent = 0;
    for (int delay = 0; delay < 48; delay++) begin
      threshold = 32'h100 + delay;
      tag = u_ring.issue(1, REG_THRESHOLD, threshold, 0, 0, 0);
      retry_tag = tag;
      retry_seen = 0;
      while (u_ring.queued(tag))
        @(posedge ring_clk);
      wait_clk(delay);
      #(jitter_ns() / 10.0);
      pulse_compute_reset(reset_ns());
      u_ring.wait_idle();
      retry_tag = -1;
      read_register(REG_THRESHOLD, value);
      if (value !== THRESHOLD_RESET && value !== threshold)
        fail($sformatf("THRESHOLD %h after a reset in cycle %0d of its write", value, delay));

      // A write answered without a retry was taken before the reset, which then cleared it.
      if (!retry_seen && value !== THRESHOLD_RESET)
        fail($sformatf("THRESHOLD %h after a reset in cycle %0d of a write that drew no retry", value, delay));
      shadow[0] = value;
      wait_dsp_marker();
    end

    // compute reset across a register read
    // The read is answered with a retry or with the value from before the reset, never with a cleared one.
    for (int delay = 0; delay < 48; delay++) begin
      threshold = 32'h300 + delay;
      u_ring.write(REG_THRESHOLD, threshold);
      u_ring.wait_idle();
      shadow[0] = threshold;
      tag = u_ring.issue_once(0, REG_THRESHOLD, 0, threshold);
      while (u_ring.queued(tag))
        @(posedge ring_clk);
      wait_clk(delay);
      #(jitter_ns() / 10.0);
      pulse_compute_reset(reset_ns());
      u_ring.wait_idle();
      if (u_ring.retried[tag])
        read_retries++;
      wait_dsp_marker();
    end
    $display("reads across a compute reset: %0d of 48 retried", read_retries);

    // ring reset across a register write
    for (int delay = 0; delay < 12; delay++) begin
      threshold = 32'h200 + delay;
      value = shadow[0];
      tag = u_ring.issue(1, REG_THRESHOLD, threshold, 0, 0, 0);
      while (u_ring.queued(tag))
        @(posedge ring_clk);
      wait_ring(delay);
      #(jitter_ns());
      u_ring.first_slot = 1;
      pulse_ring_reset(ring_reset_ns());
      u_ring.wait_idle();
      read_register(REG_THRESHOLD, shadow[0]);
      if (shadow[0] !== value && shadow[0] !== threshold)
        fail($sformatf("THRESHOLD %h after a ring reset in cycle %0d of its write", shadow[0], delay));
    end

    // clean frame afterwards
    run_frame("n5", 0);
  endtask

  // RESULT LATENCY
  // The header of a frame that ran is offered within DRAIN_LIMIT cycles of the rise of dsp_stop that ends RUN,
  // because DRAIN lasts 16 cycles. A rise after a compute reset ends no RUN and is not timed.
  localparam int DRAIN_LIMIT = 24;

  initial begin
    bit ran;
    bit timing;
    int waited;
    logic last_stop;
    ran = 0;
    timing = 0;
    waited = 0;
    last_stop = 1'b1;
    forever begin
      @(posedge clk);
      if (rst_n !== 1'b1) begin
        ran = 0;
        timing = 0;
      end else begin
        if (last_stop === 1'b1 && dsp_stop === 1'b0)
          ran = 1;
        if (ran && last_stop === 1'b0 && dsp_stop === 1'b1) begin
          ran = 0;
          timing = 1;
          waited = 0;
        end else if (timing) begin
          waited++;
          if (pose_valid === 1'b1) begin
            timing = 0;
            if (waited > DRAIN_LIMIT)
              fail($sformatf("header offered %0d cycles after dsp_stop rose", waited));
          end
        end
      end
      last_stop = dsp_stop;
    end
  end

  // RETRY WATCH
  // Notes any retry of the request with tag retry_tag, in its own slot or as the response.
  always @(posedge ring_clk) begin
    if (retry_tag >= 0 && ring_out_valid === 1'b1 && ring_out_data[63:62] == OP_RETRY
        && ring_out_data[61:56] == ransac_pkg::NODE_ID && ring_out_data[55:48] == 8'(retry_tag))
      retry_seen = 1;
  end

  // STATUS WATCH
  // STATUS is read over and over while watch_status is set. Within a frame the phase only moves forward, and once
  // it is back at IDLE it stays there until the next frame's first word. A read during which a frame began is
  // not used, because the bench cannot tell on which side of that word the phase was taken.

  initial begin
    logic [31:0] status;
    int started;
    int frame;
    int last_phase;
    bit ended;
    frame = -1;
    last_phase = 0;
    ended = 0;
    forever begin
      wait (watch_status);
      started = u_matcher.frames_started;
      read_register(REG_STATUS, status);
      if (status[2:0] > 6)
        fail($sformatf("STATUS phase %0d", status[2:0]));
      if (u_matcher.frames_started != started) begin
        last_phase = 0;
        ended = 0;
      end else begin
        if (started != frame) begin
          last_phase = 0;
          ended = 0;
        end
        if (ended && status[2:0] != 0)
          fail($sformatf("STATUS phase %0d after the frame returned to IDLE", status[2:0]));
        if (status[2:0] != 0 && status[2:0] < last_phase)
          fail($sformatf("STATUS phase went back from %0d to %0d", last_phase, status[2:0]));
        ended = ended || (status[2:0] == 0 && last_phase != 0);
        last_phase = status[2:0];
      end
      frame = u_matcher.frames_started;
      wait_ring(8);
    end
  end

  // RUN SELECTION
  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns());
    power_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "small": run_small();
      "backpressure": run_backpressure();
      "degenerate": begin
        exact_counts = 1;
        run_frame("degenerate", 0);
      end
      "abort": begin
        watch_status = 1;
        run_frame("abort_n5", 0);
        run_frame("abort_n1024", 0);
      end
      "order": run_order();
      "ring": run_ring();
      "resets": run_resets();
      "stall": run_stall();
      "worst": run_worst();
      "framing": begin
        exact_counts = 1;
        run_frame("framing", 0);
        run_saturation();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run(1);
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 1.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f ns", limit_ns));
    $display("state: ring open %0d busy %b, pose %0d of %0d words armed %b, matcher %0d of %0d, DSP phase %0d owed %0d",
             u_ring.open_count, u_ring.node_busy, u_pose.position, u_pose.word_count, u_pose.armed, u_matcher.position,
             u_matcher.word_count, u_dsp.phase, u_dsp.marker_owed);
    $display("ports: corr_ready %b dsp_ready %b dsp_stop %b pose_valid %b", corr_ready, dsp_ready, dsp_stop, pose_valid);
    finish_run(0);
  end

  task automatic finish_run(input bit drain);
    int total;
    if (drain)
      u_ring.wait_idle();
    total = errors + u_matcher.errors + u_dsp.errors + u_pose.errors + u_ring.errors;
    $display("words %0d, correspondences %0d, DSP beats %0d (%0d markers, %0d cut)", u_pose.words_taken,
             u_matcher.words_taken, u_dsp.beats_sent, u_dsp.markers_sent, u_dsp.samples_cut);
    $display("dsp_ready: at most %0d low cycles in a row in the first %0d samples of a RUN", u_dsp.longest_ready_low,
             u_dsp.READY_LOW_SAMPLES);
    $display("ring: %0d responses, %0d retries, %0d forwarded, %0d lost to a ring reset", u_ring.total_responses,
             u_ring.total_retries, u_ring.total_forwarded, u_ring.total_lost);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

endmodule
