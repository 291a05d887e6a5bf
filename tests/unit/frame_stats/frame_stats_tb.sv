module frame_stats_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        run_start = 1'b0;
  logic        candidate_done = 1'b0;
  logic        candidate_aborted = 1'b0;
  logic        candidate_last = 1'b0;
  logic [2:0]  candidate_slot = 3'd0;
  logic        sample_retired = 1'b0;
  logic [2:0]  retired_slot = 3'd0;
  logic [3:0]  samples_waiting = 4'd0;
  logic        sample_counted = 1'b0;
  logic        frame_done = 1'b0;
  logic        read_enable = 1'b0;
  logic [15:0] read_address = 16'd0;
  logic [15:0] read_data;

  frame_stats dut (.*);

  always #0.625 clk = ~clk;

  // REFERENCE MODEL
  // Written from the register description: every sample keeps its own candidates, a retired sample joins the
  // frame counts when its retirement is counted, oldest first, and frame_done copies the frame counts.
  localparam int SATURATED = 65535;
  localparam int SAMPLE_CANDIDATES = 10;
  localparam int SLOTS = 8;

  int sample_candidates [SLOTS];                // by retire slot, until the sample retires
  int sample_aborted [SLOTS];
  int retired_candidates [$];                   // retired and not counted, oldest first
  int retired_aborted [$];
  int frame_candidates;
  int frame_aborted;
  int register_candidates;
  int register_aborted;
  bit allow_illegal = 0;                        // set by the illegal sequences only
  bit reset_seen = 0;

  function automatic int saturate(input int value);
    return (value > SATURATED) ? SATURATED : value;
  endfunction

  function automatic void model_clear_frame();
    foreach (sample_candidates[slot]) begin
      sample_candidates[slot] = 0;
      sample_aborted[slot] = 0;
    end
    retired_candidates.delete();
    retired_aborted.delete();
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

    if (sample_counted) begin
      if (retired_candidates.size() == 0) begin
        if (!allow_illegal)
          fail("bench: a count without a retired sample");
      end else begin
        frame_candidates = saturate(frame_candidates + retired_candidates.pop_front());
        frame_aborted = saturate(frame_aborted + retired_aborted.pop_front());
      end
    end

    if (sample_retired) begin
      retired_candidates.push_back(sample_candidates[retired_slot]);
      retired_aborted.push_back(sample_aborted[retired_slot]);
      sample_candidates[retired_slot] = 0;
      sample_aborted[retired_slot] = 0;
    end

    if (candidate_done) begin
      sample_candidates[candidate_slot]++;
      sample_aborted[candidate_slot] += int'(candidate_aborted);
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

  // SCORER AND TERMINATOR
  // Posted samples are held oldest first until they retire. Their candidates are done in post order, never in
  // two cycles in a row, and a retirement comes at least two cycles after its sample's last candidate, never in
  // the cycle after a candidate and never in two cycles in a row. Retirements are counted in order while the
  // frame counts, and a stop ends the counting until run_start.
  int post_id [$];
  int post_slot [$];
  int post_size [$];
  int post_done [$];
  int post_finished [$];                        // cycle of the last candidate, or of the post without any
  int retired_id [$];                           // retired and not counted, while counting
  int next_id = 0;
  int next_slot = 0;
  int owed_id = -1;                             // the last sample whose candidates are all done, until counted
  bit counting = 0;
  bit stop = 0;
  int flush_in = 0;
  int last_done = -100;
  int last_retire = -100;
  int done_index = -1;                          // post of the candidate driven in this cycle

  function automatic void scorer_clear();
    post_id.delete();
    post_slot.delete();
    post_size.delete();
    post_done.delete();
    post_finished.delete();
    retired_id.delete();
    owed_id = -1;
    flush_in = 0;
  endfunction

  function automatic int scoring_index();
    foreach (post_size[index])
      if (post_done[index] < post_size[index])
        return index;
    return -1;
  endfunction

  function automatic void post(input int size);
    post_id.push_back(next_id);
    post_slot.push_back(next_slot);
    post_size.push_back(size);
    post_done.push_back(0);
    post_finished.push_back(size == 0 ? cycles : -1);
    next_id++;
    next_slot = (next_slot + 1) % SLOTS;
  endfunction

  function automatic bit can_count();
    return counting && retired_id.size() > 0;
  endfunction

  function automatic bit can_candidate();
    return scoring_index() >= 0 && last_done != cycles - 1;
  endfunction

  function automatic bit can_retire();
    if (post_size.size() == 0 || post_done[0] < post_size[0])
      return 0;
    if (post_finished[0] > cycles - 2 || last_done == cycles - 1 || last_retire == cycles - 1)
      return 0;
    return !counting || retired_id.size() < 15;
  endfunction

  function automatic void scorer_edge();
    int index;
    if (rst) begin
      scorer_clear();
      counting = 0;
      next_slot = 0;
      return;
    end

    if (run_start) begin
      scorer_clear();
      counting = 1;
      return;
    end

    if (sample_counted && retired_id.size() > 0) begin
      if (retired_id[0] == owed_id)
        owed_id = -1;
      void'(retired_id.pop_front());
    end

    if (sample_retired) begin
      if (counting)
        retired_id.push_back(post_id[0]);
      void'(post_id.pop_front());
      void'(post_slot.pop_front());
      void'(post_size.pop_front());
      void'(post_done.pop_front());
      void'(post_finished.pop_front());
      last_retire = cycles;
    end

    // The retirement above took post 0, so the candidate's post has moved down by one.
    if (candidate_done) begin
      index = done_index - int'(sample_retired);
      post_done[index]++;
      if (post_done[index] == post_size[index]) begin
        post_finished[index] = cycles;
        owed_id = post_id[index];
      end
      last_done = cycles;
    end

    // The frame control flushes the scorer two cycles after the stop, and a candidate or a retirement can still
  // come in those cycles.
    if (stop) begin
      counting = 0;
      retired_id.delete();
      flush_in = 2;
    end else if (flush_in > 0) begin
      flush_in--;
      if (flush_in == 0) begin
        scorer_clear();
        next_slot = 0;
      end
    end
  endfunction

  // COVERAGE
  // Each directed case counts the events it was written for, and the run fails if one stays at zero.
  int reads_low [logic [15:0]];
  int reads_high [logic [15:0]];
  int done_with_retire = 0;
  int retire_with_count = 0;
  int close_with_count = 0;
  int waiting_with_candidates = 0;
  int empty_retired_after_candidates = 0;
  int retired_behind_counts = 0;
  int frame_done_with_count = 0;
  int frame_done_crossing = 0;
  int frame_done_exact = 0;
  int frame_done_saturated = 0;
  int saturated_candidates = 0;
  int saturated_aborted = 0;
  int stopped_uncounted = 0;
  int run_start_in_frame = 0;
  int reset_in_frame = 0;
  int close_behind_two = 0;
  int full_with_slots = 0;
  int close_before_flush = 0;
  int close_before_run_start = 0;
  int out_of_order_close = 0;

  function automatic int finished_posts();
    int finished = 0;
    foreach (post_size[index])
      if (post_size[index] > 0 && post_done[index] == post_size[index])
        finished++;
    return finished;
  endfunction

  function automatic bit earlier_open(input int last);
    for (int index = 0; index < last; index++)
      if (post_done[index] < post_size[index])
        return 1;
    return 0;
  endfunction

  function automatic void cover_edge();
    int counted = frame_candidates;
    int waiting = retired_candidates.size() > 0 ? retired_candidates[0] : 0;
    int index = scoring_index();
    if (rst || run_start)
      return;
    if (candidate_done && sample_retired)
      done_with_retire++;
    if (sample_retired && sample_counted)
      retire_with_count++;
    if (candidate_done && candidate_last && sample_counted && owed_id >= 0)
      close_with_count++;
    if (candidate_done && owed_id >= 0 && retired_id.size() > 0 && retired_id[$] == owed_id)
      waiting_with_candidates++;
    if (sample_retired && post_size[0] == 0 && index >= 0 && post_done[index] > 0)
      empty_retired_after_candidates++;
    if (sample_retired && post_size[0] > 0 && retired_id.size() > int'(sample_counted))
      retired_behind_counts++;
    if (candidate_done && candidate_last && retired_id.size() - int'(sample_counted) >= 2)
      close_behind_two++;
    if (retired_id.size() == 15 && finished_posts() == SLOTS)
      full_with_slots++;
    if (candidate_done && candidate_last && (stop || flush_in > 0)
        && retired_candidates.size() > int'(sample_counted))
      close_before_flush++;
    if (candidate_done && candidate_last && earlier_open(done_index))
      out_of_order_close++;
    if (frame_done && sample_counted && retired_candidates.size() > 0) begin
      if (waiting > 0)
        frame_done_with_count++;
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
    samples_waiting = 4'(retired_id.size());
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
    scorer_edge();
    cycles++;
    @(negedge clk);
    run_start = 1'b0;
    candidate_done = 1'b0;
    candidate_aborted = 1'b0;
    candidate_last = 1'b0;
    sample_retired = 1'b0;
    sample_counted = 1'b0;
    frame_done = 1'b0;
    stop = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) tick();
  endtask

  // Directed cases set the count of a cycle before its candidate, which may depend on it.
  task automatic candidate(input bit abort);
    if (!allow_illegal && !can_candidate())
      fail($sformatf("bench: %s, cycle %0d: a candidate that the scorer cannot finish here", phase, cycles));
    candidate_of(scoring_index(), abort);
  endtask

  // A candidate of any posted sample, also out of post order, which the scorer never does.
  task automatic candidate_of(input int index, input bit abort);
    done_index = index;
    candidate_done = 1'b1;
    candidate_aborted = abort;
    candidate_last = post_done[index] + 1 == post_size[index];
    candidate_slot = 3'(post_slot[index]);
  endtask

  task automatic retire();
    if (!allow_illegal && !can_retire())
      fail($sformatf("bench: %s, cycle %0d: a retirement that the scorer cannot make here", phase, cycles));
    sample_retired = 1'b1;
    retired_slot = 3'(post_slot[0]);
  endtask

  task automatic count();
    if (!allow_illegal && !can_count())
      fail($sformatf("bench: %s, cycle %0d: a count with no retirement waiting", phase, cycles));
    sample_counted = 1'b1;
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

  // Candidates of the scoring sample every other cycle, aborted where abort_mask has a 1.
  task automatic candidates(input int number, input int abort_mask);
    for (int index = 0; index < number; index++) begin
      candidate(abort_mask[index]);
      tick();
      tick();
    end
  endtask

  task automatic retire_and_count();
    retire();
    tick();
    count();
    tick();
  endtask

  task automatic scored_sample(input int size, input int abort_mask);
    post(size);
    candidates(size, abort_mask);
    idle(size == 0 ? 2 : 0);
    retire_and_count();
  endtask

  // DIRECTED CASES
  task automatic case_reset_values();
    phase = "reset values";
    read_all();
  endtask

  task automatic case_one_frame();
    phase = "one frame";
    start_frame();
    scored_sample(3, 'b010);
    scored_sample(0, 0);
    scored_sample(10, 'b11_1111_1111);
    idle(3);
    end_frame();
  endtask

  // The candidate done with a retirement belongs to the next sample, and the retirement is counted in the cycle
  // of that sample's last candidate.
  task automatic case_done_with_retire();
    phase = "done with retire";
    start_frame();
    post(2);
    post(2);
    candidates(2, 'b00);
    retire();
    candidate(1'b1);
    tick();
    idle(1);
    count();
    candidate(1'b0);
    tick();
    idle(1);
    end_frame();
    retire_and_count();
    end_frame();
  endtask

  // Samples without candidates ahead of a sample in the retire queue retire after its first candidate is done,
  // and the sample retires with two counts ahead of it, one of them in its own cycle.
  task automatic case_empty_samples();
    phase = "empty samples";
    start_frame();
    post(4);
    post(0);
    post(0);
    post(3);
    post(0);
    candidates(4, 'b0101);
    retire();
    candidate(1'b1);
    tick();
    idle(1);
    retire();
    candidate(1'b0);
    tick();
    idle(1);
    retire();
    count();
    tick();
    idle(1);
    candidate(1'b1);
    tick();
    idle(1);
    retire();
    count();
    frame_done = 1'b1;
    tick();
    read_all();
    retire();
    count();
    tick();
    count();
    tick();
    count();
    tick();
    end_frame();
  endtask

  // A sample waits for its count while the next sample's candidates are done, and frame_done comes with counts.
  task automatic case_waiting_sample();
    phase = "waiting sample";
    start_frame();
    post(4);
    post(3);
    post(1);
    candidates(4, 'b0101);
    retire();
    candidate(1'b1);
    tick();
    idle(1);
    candidate(1'b0);
    tick();
    idle(1);
    count();
    frame_done = 1'b1;
    candidate(1'b1);
    tick();
    read_all();
    retire();
    tick();
    count();
    frame_done = 1'b1;
    candidate(1'b0);
    tick();
    read_all();
    retire_and_count();
    end_frame();
  endtask

  // The frame stops with one sample retired and not counted and the next one open. Neither is counted, in this
  // frame or in the next.
  task automatic case_stopped_frame();
    phase = "stopped frame";
    start_frame();
    post(0);
    post(6);
    post(2);
    post(1);
    idle(2);
    retire();
    tick();
    candidates(6, 'b111111);
    retire();
    tick();
    candidate(1'b1);
    count();
    stop = 1'b1;
    tick();
    if (retired_candidates.size() == 1 && retired_candidates[0] == 6 && sample_candidates.sum() == 1)
      stopped_uncounted++;
    idle(4);
    end_frame();
    idle(6);
    end_frame();
    start_frame();
    scored_sample(1, 'b1);
    end_frame();
  endtask

  // run_start and rst in the middle of a frame, with a sample waiting and candidates open. Events in the reset
  // cycles must leave no trace.
  task automatic case_restarts();
    phase = "restarts";
    start_frame();
    scored_sample(7, 'b0000111);
    end_frame();
    post(3);
    post(2);
    candidates(3, 'b011);
    retire();
    tick();
    candidates(1, 'b1);
    run_start_in_frame++;
    start_frame();
    read_all();
    scored_sample(2, 'b10);
    end_frame();
    scored_sample(4, 'b1111);
    post(1);
    post(2);
    candidates(1, 'b1);
    retire();
    tick();
    candidates(1, 'b1);
    reset_in_frame++;
    rst = 1'b1;
    candidate_done = 1'b1;
    candidate_last = 1'b1;
    sample_retired = 1'b1;
    sample_counted = 1'b1;
    frame_done = 1'b1;
    tick();
    candidate_done = 1'b1;
    sample_counted = 1'b1;
    frame_done = 1'b1;
    tick();
    rst = 1'b0;
    read_all();
    start_frame();
    scored_sample(3, 'b001);
    end_frame();
    start_frame();
    scored_sample(2, 'b11);
    end_frame();
  endtask

  // Samples finish while two and three earlier retirements wait for their counts, one of them without candidates,
  // and two samples of ten retire before the first of them is counted.
  task automatic case_waiting_retirements();
    phase = "waiting retirements";
    start_frame();
    post(3);
    post(2);
    post(0);
    post(4);
    post(10);
    candidates(3, 'b001);
    retire();
    tick();
    candidates(2, 'b10);
    retire();
    tick();
    idle(1);
    retire();
    tick();
    candidates(4, 'b1010);
    frame_done = 1'b1;
    tick();
    read_all();
    count();
    tick();
    retire();
    count();
    candidate(1'b1);
    tick();
    idle(1);
    candidates(9, 'b1_0101_0101);
    count();
    frame_done = 1'b1;
    tick();
    read_all();
    retire();
    count();
    tick();
    idle(1);
    count();
    tick();
    end_frame();

    start_frame();
    post(10);
    post(10);
    candidates(10, 'b01);
    retire();
    tick();
    candidates(10, 'b11);
    retire();
    tick();
    idle(1);
    count();
    tick();
    count();
    tick();
    end_frame();
  endtask

  // Fifteen retirements wait, the most that the terminator holds, while all eight slots hold finished samples.
  // Retirements then follow counts at that depth, alone and in the cycle of a count.
  task automatic case_full_depth();
    int sizes [23] = '{10, 0, 7, 1, 10, 3, 0, 9, 2, 10, 5, 0, 8, 4, 6, 10, 1, 5, 3, 10, 7, 2, 9};
    phase = "full depth";
    start_frame();
    for (int index = 0; index < 15; index++) begin
      post(sizes[index]);
      candidates(sizes[index], index * 37);
      idle(sizes[index] == 0 ? 2 : 0);
      retire();
      tick();
      idle(1);
    end
    for (int index = 15; index < 23; index++) begin
      post(sizes[index]);
      candidates(sizes[index], index * 53);
    end
    frame_done = 1'b1;
    tick();
    read_all();
    for (int index = 0; index < SLOTS; index++) begin
      count();
      frame_done = index == 3;
      tick();
      retire();
      if (index % 2 == 1)
        count();
      tick();
      idle(1);
    end
    while (retired_id.size() > 0) begin
      count();
      tick();
    end
    end_frame();
  endtask

  // The stop comes with the first waiting retirement's count and cancels the second. One sample finishes in the
  // stop's cycle and another two cycles later, before the flush. Neither is counted, in this frame or in the next,
  // whose samples without candidates retire from the same slots.
  task automatic case_close_before_flush();
    phase = "close before flush";
    start_frame();
    post(2);
    post(3);
    post(1);
    post(1);
    candidates(2, 'b01);
    retire();
    tick();
    candidates(3, 'b110);
    retire();
    tick();
    idle(1);
    count();
    stop = 1'b1;
    candidate(1'b1);
    tick();
    idle(1);
    candidate(1'b0);
    tick();
    idle(4);
    end_frame();
    start_frame();
    repeat (SLOTS)
      scored_sample(0, 0);
    scored_sample(2, 'b01);
    end_frame();
  endtask

  // With a retirement waiting, a sample finishes in the cycle before run_start, and in a second frame two cycles
  // before it and in its own cycle. run_start drops them all, and the next frame's samples without candidates
  // retire from every slot.
  task automatic case_close_before_run_start();
    phase = "close before run_start";
    start_frame();
    post(2);
    post(1);
    candidates(2, 'b10);
    retire();
    tick();
    idle(1);
    candidate(1'b1);
    tick();
    if (retired_candidates.size() == 1 && sample_candidates.sum() == 1)
      close_before_run_start++;
    start_frame();
    post(3);
    post(1);
    post(1);
    candidates(3, 'b011);
    retire();
    tick();
    candidate(1'b0);
    tick();
    idle(1);
    if (retired_candidates.size() == 1 && sample_candidates.sum() == 1)
      close_before_run_start++;
    run_start = 1'b1;
    candidate(1'b1);
    tick();
    repeat (SLOTS)
      scored_sample(0, 0);
    scored_sample(3, 'b110);
    end_frame();
  endtask

  // Candidates of three samples interleave, and the samples finish out of slot order. The scorer finishes samples
  // in post order, but every candidate carries its sample's slot.
  task automatic case_out_of_order();
    phase = "out of order";
    start_frame();
    post(3);
    post(2);
    post(0);
    post(1);
    candidate_of(1, 1'b1);
    idle(2);
    candidate_of(0, 1'b0);
    idle(2);
    candidate_of(3, 1'b1);
    idle(2);
    candidate_of(1, 1'b0);
    idle(2);
    candidate_of(0, 1'b1);
    idle(2);
    candidate_of(0, 1'b1);
    idle(2);
    retire();
    tick();
    idle(1);
    retire();
    count();
    tick();
    idle(1);
    retire();
    count();
    frame_done = 1'b1;
    tick();
    read_all();
    retire();
    count();
    tick();
    count();
    tick();
    end_frame();
  endtask

  // SATURATION
  // Samples back to back: the retirement of each sample comes with the next one's first candidate, and its count
  // with the next cycle. frame_done goes with the count that reaches 65535 or crosses it, and with the first count
  // after that.
  task automatic saturation_frame(input int full_samples, input int last_sizes [$], input int aborts_per_sample);
    int sizes [$];
    bit reached = 0;
    bit after_reached = 0;
    phase = $sformatf("saturation, %0d of 10 aborted", aborts_per_sample);
    for (int index = 0; index < full_samples; index++)
      sizes.push_back(SAMPLE_CANDIDATES);
    foreach (last_sizes[index])
      sizes.push_back(last_sizes[index]);

    start_frame();
    foreach (sizes[index]) begin
      post(sizes[index]);
      for (int position = 0; position < sizes[index]; position++) begin
        if (position == 0 && index > 0)
          retire();
        candidate(position < aborts_per_sample);
        tick();
        if (retired_candidates.size() > 0) begin
          int after = frame_candidates + retired_candidates[0];
          count();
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
    retire();
    tick();
    read_all();
    count();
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
  // Legal sequences only: samples of up to ten candidates, at most eight samples posted and not retired, and a
  // sample's last candidate only once the sample finished before it is counted. candidate_aborted,
  // candidate_last, candidate_slot and retired_slot toggle freely while their strobes are low.
  task automatic random_sequence(input int length, input int density);
    phase = $sformatf("random, density %0d", density);
    for (int step = 0; step < length; step++) begin
      if ($urandom_range(999) < 2 || (!counting && flush_in == 0 && $urandom_range(99) < 5)) begin
        start_frame();
        continue;
      end
      if ($urandom_range(1999) == 0) begin
        int hold = 1 + $urandom_range(2);
        rst = 1'b1;
        repeat (hold) begin
          candidate_done = 1'($urandom_range(1));
          candidate_last = 1'($urandom_range(1));
          candidate_slot = 3'($urandom);
          sample_retired = 1'($urandom_range(1));
          retired_slot = 3'($urandom);
          sample_counted = 1'($urandom_range(1));
          frame_done = 1'($urandom_range(1));
          tick();
        end
        rst = 1'b0;
        start_frame();
        continue;
      end

      if (counting && post_size.size() < SLOTS && $urandom_range(99) < density / 2)
        post(($urandom_range(3) == 0) ? 0 : 1 + $urandom_range(SAMPLE_CANDIDATES - 1));
      if (can_count() && $urandom_range(99) < density) begin
        sample_counted = 1'b1;
        stop = $urandom_range(299) == 0;
      end
      if (can_retire() && $urandom_range(99) < density) begin
        sample_retired = 1'b1;
        retired_slot = 3'(post_slot[0]);
      end else begin
        retired_slot = 3'($urandom);
      end
      if (can_candidate() && $urandom_range(99) < density) begin
        candidate(1'($urandom_range(2) == 0));
      end else begin
        candidate_aborted = 1'($urandom_range(1));
        candidate_last = 1'($urandom_range(1));
        candidate_slot = 3'($urandom);
      end
      frame_done = $urandom_range(99) < 3;
      tick();
    end
  endtask

  // ILLEGAL SEQUENCES
  // Each goes past what a frozen unit holds: a retire slot taken again before it retires, an eleventh candidate in
  // a sample, a sixteenth waiting retirement, or a count with none waiting. +illegal runs one alone, and the RTL's
  // own assertion for it must fire.
  task automatic illegal_sequence(input string name);
    phase = $sformatf("illegal %s", name);
    allow_illegal = 1;
    start_frame();
    case (name)
      "slot_reuse": begin
        repeat (SLOTS + 1)
          post(1);
        candidates(SLOTS + 1, 'b1);
      end
      "eleven_candidates": begin
        post(SAMPLE_CANDIDATES + 1);
        candidates(SAMPLE_CANDIDATES + 1, 0);
      end
      "queue_overflow": begin
        repeat (16) begin
          post(1);
          candidates(1, 'b0);
          retire();
          tick();
          idle(1);
        end
      end
      default: begin
        count();
        tick();
      end
    endcase
    idle(2);
    end_frame();
  endtask

  // MAIN
  int seed = 1;
  int random_cycles = 200000;
  string illegal = "";
  string only_case = "";
  int coverage_misses = 0;

  // The directed cases of the new orders, one at a time, to see which of them a broken copy fails.
  task automatic new_order_case(input string name);
    case (name)
      "waiting_retirements": case_waiting_retirements();
      "full_depth": case_full_depth();
      "close_before_flush": case_close_before_flush();
      "close_before_run_start": case_close_before_run_start();
      "out_of_order": case_out_of_order();
      default: $fatal(1, "check frame-stats: FAIL (no case %s)", name);
    endcase
  endtask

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
    void'($value$plusargs("illegal=%s", illegal));
    void'($value$plusargs("case=%s", only_case));
    void'($urandom(seed));
    model_clear_frame();
    register_candidates = 0;
    register_aborted = 0;

    @(negedge clk);
    idle(3);
    rst = 1'b0;
    tick();

    if (illegal != "") begin
      if (illegal != "slot_reuse" && illegal != "eleven_candidates" && illegal != "queue_overflow"
          && illegal != "count_empty")
        $fatal(1, "check frame-stats: FAIL (no illegal sequence %s)", illegal);
      illegal_sequence(illegal);
      if (errors == 0)
        $display("check frame-stats: pass (illegal %s, %0d cycles, the reads matched the model)", illegal, cycles);
      else
        $fatal(1, "check frame-stats: FAIL (illegal %s, %0d errors in %0d cycles, first: %s)", illegal, errors,
               cycles, first_error);
      $finish;
    end

    if (only_case != "") begin
      new_order_case(only_case);
      if (errors == 0)
        $display("check frame-stats: pass (case %s alone, %0d cycles)", only_case, cycles);
      else
        $fatal(1, "check frame-stats: FAIL (case %s alone, %0d errors in %0d cycles, first: %s)", only_case, errors,
               cycles, first_error);
      $finish;
    end

    case_reset_values();
    case_one_frame();
    case_done_with_retire();
    case_empty_samples();
    case_waiting_sample();
    case_stopped_frame();
    case_restarts();
    case_waiting_retirements();
    case_full_depth();
    case_close_before_flush();
    case_close_before_run_start();
    case_out_of_order();

    // 6,553 samples of ten reach 65,530, and the next sample crosses. Every candidate is aborted, so both counts
    // saturate.
    last_sizes = '{10, 10, 3};
    saturation_frame(6553, last_sizes, SAMPLE_CANDIDATES);

    // A sample of five lands exactly on 65,535 and the next one saturates. Half the candidates are aborted, so
    // ABORTED stays below its limit.
    last_sizes = '{5, 2, 10};
    saturation_frame(6553, last_sizes, 5);

    random_sequence(random_cycles / 2, 80);
    random_sequence(random_cycles / 2, 25);
    end_frame();

    require("candidate done with a retirement", done_with_retire);
    require("retirement with a count", retire_with_count);
    require("last candidate with the count of the sample before", close_with_count);
    require("candidates done while the sample before waits", waiting_with_candidates);
    require("sample without candidates retired after the next one's first candidate", empty_retired_after_candidates);
    require("sample retired with counts ahead of it", retired_behind_counts);
    require("frame_done with a count", frame_done_with_count);
    require("frame_done with the count that crosses 65535", frame_done_crossing);
    require("frame_done with the count that reaches 65535 exactly", frame_done_exact);
    require("frame_done with a count after saturation", frame_done_saturated);
    require("CANDIDATES saturated", saturated_candidates);
    require("ABORTED saturated", saturated_aborted);
    require("frame stopped with uncounted candidates", stopped_uncounted);
    require("run_start in a frame", run_start_in_frame);
    require("rst in a frame", reset_in_frame);
    require("sample finished behind two waiting retirements", close_behind_two);
    require("15 retirements waiting with eight finished samples", full_with_slots);
    require("sample finished between a stop and the flush while another waits", close_before_flush);
    require("sample finished before run_start while another waits", close_before_run_start);
    require("sample finished out of slot order", out_of_order_close);
    foreach (neighbours[index]) begin
      require($sformatf("read of 0x%04h with read_enable low", neighbours[index]),
              int'(reads_low.exists(neighbours[index])));
      require($sformatf("read of 0x%04h with read_enable high", neighbours[index]),
              int'(reads_high.exists(neighbours[index])));
    end

    if (errors == 0) begin
      $display("check frame-stats: pass (%0d cycles, seed %0d, %0d crossings and %0d saturated counts with frame_done, %0d retirements with a count, %0d candidates with a retirement, %0d last candidates with a count)",
               cycles, seed, frame_done_crossing + frame_done_exact, frame_done_saturated, retire_with_count,
               done_with_retire, close_with_count);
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
