module frame_stats_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        run_start = 1'b0;
  logic        candidate_done = 1'b0;
  logic        candidate_aborted = 1'b0;
  logic        sample_retired = 1'b0;
  logic        sample_counted = 1'b0;
  logic        frame_done = 1'b0;
  logic        read_enable = 1'b0;
  logic [15:0] read_address = 16'd0;
  logic [15:0] read_data;

  frame_stats dut (.*);

  always #0.625 clk = ~clk;

  // REFERENCE MODEL
  // Written from the register description: candidates are grouped by sample, a group joins the frame counts when
  // its retirement is counted, oldest first, and the frame counts are copied to the registers at frame_done.
  localparam int SATURATED = 65535;
  localparam int SAMPLE_CANDIDATES = 10;

  int open_candidates;
  int open_aborted;
  int waiting_candidates [$];                   // one entry a retired sample, oldest first
  int waiting_aborted [$];
  int frame_candidates;
  int frame_aborted;
  int register_candidates;
  int register_aborted;
  bit reset_seen = 0;

  function automatic int saturate(input int value);
    return (value > SATURATED) ? SATURATED : value;
  endfunction

  function automatic void model_clear_frame();
    open_candidates = 0;
    open_aborted = 0;
    waiting_candidates.delete();
    waiting_aborted.delete();
    frame_candidates = 0;
    frame_aborted = 0;
  endfunction

  // Everything that arrives with run_start belongs to the frame that it ends, so it is dropped with that frame.
  function automatic void model_edge();
    if (rst) begin
      model_clear_frame();
      register_candidates = 0;
      register_aborted = 0;
      reset_seen = 1;
      return;
    end

    if (frame_done) begin
      register_candidates = frame_candidates;
      register_aborted = frame_aborted;
    end

    if (run_start) begin
      model_clear_frame();
      return;
    end

    if (sample_counted && waiting_candidates.size() > 0) begin
      frame_candidates = saturate(frame_candidates + waiting_candidates.pop_front());
      frame_aborted = saturate(frame_aborted + waiting_aborted.pop_front());
    end

    if (sample_retired) begin
      waiting_candidates.push_back(open_candidates);
      waiting_aborted.push_back(open_aborted);
      open_candidates = 0;
      open_aborted = 0;
    end

    if (candidate_done) begin
      open_candidates++;
      open_aborted += int'(candidate_aborted);
    end
  endfunction

  function automatic logic [15:0] model_read(input logic enable, input logic [15:0] address);
    if (!enable)
      return 16'd0;
    case (address)
      16'h000A: return 16'(register_candidates);
      16'h000B: return 16'(register_aborted);
      16'h000C: return 16'd1;
      default:  return 16'd0;
    endcase
  endfunction

  // CHECKS
  int errors = 0;
  int cycles = 0;
  string phase = "reset";
  string first_error = "";

  function automatic void fail(input string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 10)
      $error("frame_stats_tb: %s", text);
  endfunction

  // COVERAGE
  // Each directed case counts the events it was written for, and the run fails if one stays at zero.
  int reads_low [logic [15:0]];
  int reads_high [logic [15:0]];
  int done_with_retire = 0;
  int retire_with_count = 0;
  int waiting_with_candidates = 0;
  int frame_done_crossing = 0;
  int frame_done_exact = 0;
  int frame_done_saturated = 0;
  int saturated_candidates = 0;
  int saturated_aborted = 0;
  int stopped_uncounted = 0;
  int run_start_in_frame = 0;
  int reset_in_frame = 0;

  function automatic void cover_edge();
    int counted = frame_candidates;
    int waiting = waiting_candidates.size() > 0 ? waiting_candidates[0] : 0;
    if (rst || run_start)
      return;
    if (candidate_done && sample_retired)
      done_with_retire++;
    if (sample_retired && sample_counted)
      retire_with_count++;
    if (candidate_done && waiting_candidates.size() > 0)
      waiting_with_candidates++;
    if (frame_done && sample_counted && waiting_candidates.size() > 0) begin
      if (counted < SATURATED && counted + waiting > SATURATED)
        frame_done_crossing++;
      if (counted < SATURATED && counted + waiting == SATURATED)
        frame_done_exact++;
      if (counted == SATURATED && waiting > 0)
        frame_done_saturated++;
    end
  endfunction

  // DRIVER
  // Inputs change on the falling edge. read_data is checked before the rising edge, and the model takes the same
  // inputs as the DUT at that edge.
  logic [15:0] neighbours [6] = '{16'h0009, 16'h000A, 16'h000B, 16'h000C, 16'h000D, 16'h002A};
  bit directed_read = 0;

  task automatic random_read();
    read_enable = 1'($urandom_range(1));
    read_address = ($urandom_range(7) == 0) ? 16'($urandom) : neighbours[$urandom_range(5)];
  endtask

  task automatic tick();
    logic [15:0] expected;
    if (!directed_read)
      random_read();
    #0.2;
    expected = model_read(read_enable, read_address);
    if (!rst) begin
      if (read_enable)
        reads_high[read_address] = reads_high.exists(read_address) ? reads_high[read_address] + 1 : 1;
      else
        reads_low[read_address] = reads_low.exists(read_address) ? reads_low[read_address] + 1 : 1;
    end
    if (reset_seen && read_data !== expected)
      fail($sformatf("%s, cycle %0d: read_enable %0d address 0x%04h read 0x%04h (%0d), expected 0x%04h (%0d)",
                     phase, cycles, read_enable, read_address, read_data, read_data, expected, expected));
    @(posedge clk);
    cover_edge();
    model_edge();
    cycles++;
    @(negedge clk);
    run_start = 1'b0;
    candidate_done = 1'b0;
    candidate_aborted = 1'b0;
    sample_retired = 1'b0;
    sample_counted = 1'b0;
    frame_done = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) tick();
  endtask

  task automatic candidate(input bit abort);
    candidate_done = 1'b1;
    candidate_aborted = abort;
  endtask

  task automatic start_frame();
    run_start = 1'b1;
    tick();
  endtask

  // Every address of the map and its neighbours, with read_enable low and then high.
  task automatic read_all();
    directed_read = 1;
    foreach (neighbours[index]) begin
      read_address = neighbours[index];
      read_enable = 1'b0;
      tick();
      read_enable = 1'b1;
      tick();
    end
    directed_read = 0;
  endtask

  task automatic end_frame();
    frame_done = 1'b1;
    tick();
    read_all();
  endtask

  // A sample whose candidates are done one a cycle, aborted where abort_mask has a 1.
  task automatic sample(input int count, input int abort_mask);
    for (int index = 0; index < count; index++) begin
      candidate(abort_mask[index]);
      tick();
    end
  endtask

  task automatic retire_and_count();
    sample_retired = 1'b1;
    tick();
    idle(2);
    sample_counted = 1'b1;
    tick();
  endtask

  // DIRECTED CASES
  task automatic case_reset_values();
    phase = "reset values";
    read_all();
  endtask

  task automatic case_one_frame();
    phase = "one frame";
    start_frame();
    sample(3, 'b010);
    retire_and_count();
    sample(0, 0);
    retire_and_count();
    sample(10, 'b11_1111_1111);
    retire_and_count();
    idle(3);
    end_frame();
  endtask

  // The candidate done with the retirement is the first of the next sample.
  task automatic case_done_with_retire();
    phase = "done with retire";
    start_frame();
    sample(2, 'b00);
    candidate(1'b1);
    sample_retired = 1'b1;
    tick();
    sample_counted = 1'b1;
    tick();
    end_frame();
    sample(1, 'b0);
    retire_and_count();
    end_frame();
  endtask

  // The first sample waits for its count while the second one's candidates are done, and the second retires in
  // the cycle that counts the first.
  task automatic case_waiting_sample();
    phase = "waiting sample";
    start_frame();
    sample(4, 'b0101);
    sample_retired = 1'b1;
    tick();
    sample(3, 'b110);
    sample_retired = 1'b1;
    sample_counted = 1'b1;
    frame_done = 1'b1;
    tick();
    read_all();
    candidate(1'b0);
    sample_counted = 1'b1;
    tick();
    end_frame();
    sample_retired = 1'b1;
    tick();
    sample_counted = 1'b1;
    frame_done = 1'b1;
    tick();
    end_frame();
  endtask

  // The frame stops with one sample retired and not counted and another one open. Neither is counted, in this
  // frame or in the next.
  task automatic case_stopped_frame();
    phase = "stopped frame";
    start_frame();
    sample(5, 'b10001);
    retire_and_count();
    sample(6, 'b111111);
    sample_retired = 1'b1;
    tick();
    sample(2, 'b01);
    if (waiting_candidates.size() == 1 && open_candidates > 0)
      stopped_uncounted++;
    idle(4);
    end_frame();
    idle(6);
    end_frame();
    start_frame();
    sample(1, 'b1);
    retire_and_count();
    end_frame();
  endtask

  // run_start and rst in the middle of a frame, with a sample waiting and candidates open. Events in the reset
  // cycles must leave no trace.
  task automatic case_restarts();
    phase = "restarts";
    start_frame();
    sample(7, 'b0000111);
    retire_and_count();
    end_frame();
    sample(3, 'b011);
    sample_retired = 1'b1;
    tick();
    sample(2, 'b11);
    run_start_in_frame++;
    start_frame();
    read_all();
    sample(2, 'b10);
    retire_and_count();
    end_frame();
    sample(4, 'b1111);
    retire_and_count();
    sample(1, 'b1);
    sample_retired = 1'b1;
    tick();
    sample(2, 'b01);
    reset_in_frame++;
    rst = 1'b1;
    candidate(1'b1);
    sample_retired = 1'b1;
    sample_counted = 1'b1;
    frame_done = 1'b1;
    tick();
    candidate(1'b1);
    sample_counted = 1'b1;
    frame_done = 1'b1;
    tick();
    rst = 1'b0;
    read_all();
    sample(3, 'b001);
    retire_and_count();
    end_frame();
    start_frame();
    sample(2, 'b11);
    retire_and_count();
    end_frame();
  endtask

  // SATURATION
  // Samples back to back: each retirement carries the next sample's first candidate and the count of the sample
  // before. frame_done goes with the count that reaches 65535 or crosses it and with the first count after that.
  task automatic saturation_frame(input int full_samples, input int last_sizes [$], input int aborts_per_sample);
    int sizes [$];
    int remaining;
    bit reached = 0;
    bit after_reached = 0;
    phase = $sformatf("saturation, %0d of 10 aborted", aborts_per_sample);
    for (int index = 0; index < full_samples; index++)
      sizes.push_back(SAMPLE_CANDIDATES);
    foreach (last_sizes[index])
      sizes.push_back(last_sizes[index]);

    start_frame();
    foreach (sizes[index]) begin
      for (int position = 0; position < sizes[index]; position++) begin
        candidate(position < aborts_per_sample);
        if (position == 0 && index > 0)
          sample_retired = 1'b1;
        if (position == 0 && waiting_candidates.size() > 0) begin
          int after = frame_candidates + waiting_candidates[0];
          sample_counted = 1'b1;
          if (!reached && after >= SATURATED) begin
            frame_done = 1'b1;
            reached = 1;
          end else if (reached && !after_reached) begin
            frame_done = 1'b1;
            after_reached = 1;
          end
        end
        tick();
      end
    end
    sample_retired = 1'b1;
    sample_counted = 1'b1;
    tick();
    read_all();
    sample_counted = 1'b1;
    frame_done = 1'b1;
    tick();
    read_all();
    if (frame_candidates == SATURATED)
      saturated_candidates++;
    if (frame_aborted == SATURATED)
      saturated_aborted++;
    end_frame();
  endtask

  // RANDOM SEQUENCES
  // At most max_waiting retired samples wait for their count, and a sample never has more than ten candidates.
  // candidate_aborted toggles freely while candidate_done is low, where it must be ignored.
  int max_waiting = 1;

  task automatic random_sequence(input int length, input int density);
    phase = $sformatf("random, density %0d", density);
    for (int step = 0; step < length; step++) begin
      bit retire = 0;
      bit count = 0;
      if ($urandom_range(999) < 2) begin
        start_frame();
        continue;
      end
      if ($urandom_range(1999) == 0) begin
        int hold = 1 + $urandom_range(2);
        rst = 1'b1;
        repeat (hold) begin
          candidate(1'($urandom_range(1)));
          sample_retired = 1'($urandom_range(1));
          sample_counted = 1'($urandom_range(1));
          frame_done = 1'($urandom_range(1));
          tick();
        end
        rst = 1'b0;
        start_frame();
        continue;
      end

      count = waiting_candidates.size() > 0 && $urandom_range(99) < density;
      retire = $urandom_range(99) < density / 3
               && waiting_candidates.size() - int'(count) < max_waiting;
      sample_counted = count;
      sample_retired = retire;
      if ((retire || open_candidates < SAMPLE_CANDIDATES) && $urandom_range(99) < density)
        candidate(1'($urandom_range(2) == 0));
      else
        candidate_aborted = 1'($urandom_range(1));
      frame_done = $urandom_range(99) < 3;
      tick();
    end
  endtask

  // MAIN
  int seed = 1;
  int random_cycles = 200000;
  int coverage_misses = 0;

  function automatic void require(input string name, input int hits);
    if (hits == 0) begin
      coverage_misses++;
      fail($sformatf("case not reached: %s", name));
    end
  endfunction

  initial begin
    int last_sizes [$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random_cycles=%d", random_cycles));
    void'($value$plusargs("max_waiting=%d", max_waiting));
    void'($urandom(seed));
    model_clear_frame();
    register_candidates = 0;
    register_aborted = 0;

    @(negedge clk);
    idle(3);
    rst = 1'b0;
    tick();

    case_reset_values();
    case_one_frame();
    case_done_with_retire();
    case_waiting_sample();
    case_stopped_frame();
    case_restarts();

    // 6,553 samples of ten reach 65,530, and the next sample crosses. Every candidate is aborted, so both counts
    // saturate.
    last_sizes = '{10, 10, 3};
    saturation_frame(6553, last_sizes, SAMPLE_CANDIDATES);

    // A sample of five lands exactly on 65,535 and one candidate more saturates. Half the candidates are
    // aborted, so ABORTED stays below its limit.
    last_sizes = '{5, 1, 10};
    saturation_frame(6553, last_sizes, 5);

    random_sequence(random_cycles / 2, 80);
    random_sequence(random_cycles / 2, 25);
    end_frame();

    require("candidate done with a retirement", done_with_retire);
    require("retirement with a count", retire_with_count);
    require("candidates done while a sample waits", waiting_with_candidates);
    require("frame_done with the count that crosses 65535", frame_done_crossing);
    require("frame_done with the count that reaches 65535 exactly", frame_done_exact);
    require("frame_done with a count after saturation", frame_done_saturated);
    require("CANDIDATES saturated", saturated_candidates);
    require("ABORTED saturated", saturated_aborted);
    require("frame stopped with uncounted candidates", stopped_uncounted);
    require("run_start in a frame", run_start_in_frame);
    require("rst in a frame", reset_in_frame);
    foreach (neighbours[index]) begin
      require($sformatf("read of 0x%04h with read_enable low", neighbours[index]),
              int'(reads_low.exists(neighbours[index])));
      require($sformatf("read of 0x%04h with read_enable high", neighbours[index]),
              int'(reads_high.exists(neighbours[index])));
    end

    if (errors == 0) begin
      $display("check frame-stats: pass (%0d cycles, seed %0d, %0d crossings and %0d saturated counts with frame_done, %0d retirements with a count, %0d candidates with a retirement)",
               cycles, seed, frame_done_crossing + frame_done_exact, frame_done_saturated, retire_with_count,
               done_with_retire);
      $finish;
    end else begin
      $fatal(1, "check frame-stats: FAIL (%0d errors in %0d cycles, seed %0d, first: %s)", errors, cycles, seed,
             first_error);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "check frame-stats: FAIL (watchdog at %0d cycles)", cycles);
  end

endmodule
