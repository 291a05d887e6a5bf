module terminator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import "DPI-C" function int frame_ratio_index(input int unsigned best, input int unsigned n);

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         run_start = 1'b0;
  logic [10:0]  n_corr = 11'd0;
  logic [15:0]  max_samples = 16'd0;
  logic         done_valid = 1'b0;
  logic [10:0]  done_inliers = 11'd0;
  logic         done_aborted = 1'b0;
  logic [143:0] done_matrix = '0;
  logic         retire = 1'b0;
  logic [4:0]   table_index;
  logic [15:0]  table_value;
  logic         stop;
  logic         stop_by_maximum;
  logic [10:0]  best_inliers;
  logic         best_valid;
  logic [143:0] best_matrix;
  logic [15:0]  samples_done;

  terminator dut (.*);

  always #0.625 clk = ~clk;

  logic [15:0] table_entry [32];
  assign table_value = table_entry[table_index];

  // SCENARIO
  // A frame is a list of samples, each with up to ten candidates. A candidate carries its serial number in the
  // matrix so that the winner can be identified.
  localparam int MAX_SAMPLES_IN_FRAME = 200;

  int sample_count;
  int candidate_count [MAX_SAMPLES_IN_FRAME];
  int inliers [MAX_SAMPLES_IN_FRAME][10];
  bit aborted [MAX_SAMPLES_IN_FRAME][10];

  int errors = 0;
  int stops_seen = 0;
  int stop_cycle_samples;
  bit stop_cycle_maximum;

  // EXPECTED RESULT
  int expected_samples;
  int expected_best;
  int expected_serial;
  bit expected_by_maximum;
  bit expected_stop;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t %s", $time, text);
  endfunction

  function automatic void reference(input int n, input int maximum_register);
    int best = 0;
    int serial = 0;
    int maximum = (maximum_register == 0) ? 1 : maximum_register;
    expected_stop = 0;
    expected_best = 0;
    expected_serial = -1;
    expected_samples = 0;
    expected_by_maximum = 0;
    for (int s = 0; s < sample_count && !expected_stop; s++) begin
      for (int c = 0; c < candidate_count[s]; c++) begin
        if (!aborted[s][c] && inliers[s][c] > best) begin
          best = inliers[s][c];
          expected_serial = serial;
        end
        serial++;
      end
      expected_samples++;
      begin
        int required = table_entry[frame_ratio_index(best, n)];
        bit table_met = expected_samples >= required;
        bit maximum_met = expected_samples >= maximum;
        if (table_met || maximum_met) begin
          expected_stop = 1;
          expected_by_maximum = maximum_met && !table_met;
        end
      end
    end
    expected_best = best;
  endfunction

  // DRIVER
  // pace 0 packs events as tightly as the scorer can: the first candidate of a sample follows the previous
  // retirement after eight cycles, a retirement may share the cycle of its last candidate, and empty samples
  // retire on consecutive cycles. pace 1 spreads every event over tens of cycles.
  task automatic pulse_idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic play(input int pace);
    int serial = 0;
    for (int s = 0; s < sample_count; s++) begin
      bit shared = 0;
      for (int c = 0; c < candidate_count[s]; c++) begin
        int gap = (pace == 0) ? ((c == 0) ? 8 : 1 + $urandom_range(2)) : 20 + $urandom_range(60);
        shared = (pace == 0) && (c == candidate_count[s] - 1) && ($urandom_range(1) == 1);
        pulse_idle(gap - 1);
        done_valid <= 1'b1;
        done_inliers <= 11'(inliers[s][c]);
        done_aborted <= aborted[s][c];
        done_matrix <= 144'(serial);
        retire <= shared;
        serial++;
        @(posedge clk);
        done_valid <= 1'b0;
        done_inliers <= 11'd0;
        done_aborted <= 1'b0;
        done_matrix <= '0;
        retire <= 1'b0;
      end
      if (!shared) begin
        pulse_idle((pace == 0) ? 0 : 20 + $urandom_range(60));
        retire <= 1'b1;
        @(posedge clk);
        retire <= 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    if (stop) begin
      stops_seen++;
      stop_cycle_samples = samples_done;
      stop_cycle_maximum = stop_by_maximum;
    end
  end

  task automatic start_frame(input int n, input int maximum);
    n_corr <= 11'(n);
    max_samples <= 16'(maximum);
    run_start <= 1'b1;
    @(posedge clk);
    run_start <= 1'b0;
    stops_seen = 0;
    @(posedge clk);
  endtask

  task automatic check_frame(input string name, input int n, input int maximum);
    reference(n, maximum);
    pulse_idle(20);
    if (!expected_stop)
      fail({name, ": scenario has no stop"});
    if (stops_seen != 1)
      fail($sformatf("%s: %0d stop pulses", name, stops_seen));
    if (samples_done != expected_samples)
      fail($sformatf("%s: samples_done %0d, expected %0d", name, samples_done, expected_samples));
    if (best_inliers != expected_best)
      fail($sformatf("%s: best %0d, expected %0d", name, best_inliers, expected_best));
    if (best_valid != (expected_best != 0))
      fail($sformatf("%s: best_valid %0d", name, best_valid));
    if (expected_best != 0 && best_matrix != 144'(expected_serial))
      fail($sformatf("%s: best candidate %0d, expected %0d", name, best_matrix, expected_serial));
    if (stop_by_maximum != expected_by_maximum)
      fail($sformatf("%s: stop_by_maximum %0d, expected %0d", name, stop_by_maximum, expected_by_maximum));
  endtask

  task automatic run_frame(input string name, input int n, input int maximum, input int pace);
    start_frame(n, maximum);
    play(pace);
    check_frame($sformatf("%s pace %0d", name, pace), n, maximum);
  endtask

  // TABLES
  task automatic default_table();
    for (int k = 0; k < 32; k++) begin
      real ratio = k / 32.0;
      real required = (k == 0) ? 65535.0 : $ceil($ln(0.01) / $ln(1.0 - ratio ** 5));
      table_entry[k] = (required > 65535.0) ? 16'hFFFF : 16'($rtoi(required));
    end
  endtask

  task automatic flat_table(input int value);
    for (int k = 0; k < 32; k++)
      table_entry[k] = 16'(value);
  endtask

  initial begin
    default_table();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Table stop: sample 2 finds 90 of 100 inliers, TABLE[28] = 2.
    flat_table(1000);
    table_entry[28] = 16'd2;
    sample_count = 3;
    candidate_count = '{default: 0};
    candidate_count[0] = 2;
    inliers[0][0] = 10;
    inliers[0][1] = 30;
    candidate_count[1] = 1;
    inliers[1][0] = 90;
    candidate_count[2] = 1;
    inliers[2][0] = 99;
    foreach (aborted[s, c])
      aborted[s][c] = 1'b0;
    run_frame("table stop", 100, 500, 0);
    run_frame("table stop", 100, 500, 1);

    // Maximum stop with no candidate at all, and the maximum of 0 taken as 1
    flat_table(65535);
    sample_count = 4;
    candidate_count = '{default: 0};
    run_frame("maximum stop", 50, 3, 0);
    run_frame("maximum of zero", 50, 0, 0);

    // Ties keep the earlier candidate
    sample_count = 3;
    candidate_count[0] = 3;
    inliers[0][0] = 40;
    inliers[0][1] = 40;
    inliers[0][2] = 12;
    candidate_count[1] = 2;
    inliers[1][0] = 40;
    inliers[1][1] = 41;
    candidate_count[2] = 1;
    inliers[2][0] = 41;
    run_frame("ties", 64, 3, 0);

    // An empty sample after six full candidates reaches the maximum: stop counts both samples in order
    sample_count = 4;
    candidate_count = '{default: 0};
    candidate_count[0] = 6;
    for (int c = 0; c < 6; c++)
      inliers[0][c] = 100 + c;
    candidate_count[2] = 1;
    inliers[2][0] = 900;
    run_frame("empty after six", 1024, 2, 0);
    run_frame("empty after six", 1024, 2, 1);

    // Saturated ratio: every correspondence an inlier gives index 31
    flat_table(65535);
    table_entry[31] = 16'd1;
    sample_count = 2;
    candidate_count = '{default: 0};
    candidate_count[0] = 1;
    inliers[0][0] = 5;
    run_frame("ratio 31", 5, 10, 0);

    // Random frames at both paces
    default_table();
    for (int trial = 0; trial < 40; trial++) begin
      automatic int n = 5 + $urandom_range(1019);
      automatic int maximum = 1 + $urandom_range(40);
      automatic int best = 0;
      sample_count = maximum + 2;
      for (int s = 0; s < sample_count; s++) begin
        candidate_count[s] = ($urandom_range(3) == 0) ? 0 : $urandom_range(10);
        for (int c = 0; c < candidate_count[s]; c++) begin
          automatic bit better = ($urandom_range(4) == 0);
          if (better) begin
            inliers[s][c] = best + 1 + $urandom_range(n - best > 0 ? (n - best) / 3 : 0);
            if (inliers[s][c] > n)
              inliers[s][c] = n;
            aborted[s][c] = 0;
          end else begin
            inliers[s][c] = $urandom_range(best);
            aborted[s][c] = 1'($urandom_range(1));
          end
          if (!aborted[s][c] && inliers[s][c] > best)
            best = inliers[s][c];
        end
      end
      // Some random tables give an early stop from the ratio
      if (trial % 4 == 3) begin
        for (int k = 0; k < 32; k++)
          table_entry[k] = 16'(1 + $urandom_range(60));
      end else begin
        default_table();
      end
      run_frame($sformatf("random %0d", trial), n, maximum, 0);
      run_frame($sformatf("random %0d", trial), n, maximum, 1);
    end

    if (errors == 0)
      $display("PASS terminator_tb");
    else
      $fatal(1, "FAIL terminator_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL terminator_tb: watchdog");
  end

endmodule
