// Unit bench of the sample queue on its gated clock, with a DSP and a solver model.
module queue_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #0.625 clk = !clk;

  reset_sync u_rst_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  // DESIGN
  logic        dsp_valid = 1'b0;
  logic [63:0] dsp_data = '0;
  logic        dsp_last = 1'b0;
  logic        dsp_ready;
  logic        dsp_stop;
  logic        stop_req = 1'b1;
  logic        marker_seen;
  logic        flush = 1'b0;
  logic        frame_error;
  logic        sq_avail;
  logic        sq_rd_en = 1'b0;
  logic [5:0]  sq_rd_beat = '0;
  logic [63:0] sq_rd_data;
  logic        sq_pop = 1'b0;
  logic        queue_active;
  logic        queue_clk;

  clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (queue_active | rst),
    .test_enable(1'b0),
    .gated_clk  (queue_clk)
  );

  sample_queue u_queue (
    .clk        (queue_clk),
    .rst        (rst),
    .test_enable(1'b0),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .dsp_last   (dsp_last),
    .dsp_ready  (dsp_ready),
    .dsp_stop   (dsp_stop),
    .stop_req   (stop_req),
    .marker_seen(marker_seen),
    .flush      (flush),
    .frame_error(frame_error),
    .sq_avail   (sq_avail),
    .sq_rd_en   (sq_rd_en),
    .sq_rd_beat (sq_rd_beat),
    .sq_rd_data (sq_rd_data),
    .sq_pop     (sq_pop),
    .active     (queue_active)
  );

  // CHECKS
  localparam logic [63:0] MARKER = 64'h0000_1234_0000_0001;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #0.2;
  endtask

  // Outputs are sampled in the middle of the cycle, once the reset has acted.
  logic rst_before = 1'b0;
  logic reset_acted = 1'b0;
  logic stop_req_before = 1'b1;
  int   frame_errors = 0;
  int   markers = 0;
  int   beats_taken = 0;
  bit   stop_seen = 1'b0;
  int   marker_age = -1;      // cycles since the marker of the current stop was taken

  always @(negedge clk) begin
    rst_before <= rst;
    reset_acted <= reset_acted || rst_before;
    stop_req_before <= stop_req;
    if (rst && rst_before) begin
      if (dsp_ready !== 1'b0 || dsp_stop !== 1'b0) begin
        fail($sformatf("dsp_ready %b dsp_stop %b in reset", dsp_ready, dsp_stop));
      end
    end else if (!rst && reset_acted) begin
      if (frame_error) begin
        frame_errors++;
      end
      if (marker_seen) begin
        markers++;
      end
      if (dsp_valid && dsp_ready) begin
        beats_taken++;
      end
      if (!rst_before && dsp_stop != stop_req_before) begin
        fail("dsp_stop does not follow the stop request");
      end
      if (!dsp_stop) begin
        marker_age = -1;
      end else if (marker_age < 0 && !dsp_ready) begin
        fail("dsp_ready low while a stop waits for its marker");
      end else if (marker_age >= 1 && dsp_ready) begin
        fail("dsp_ready high after the marker");
      end
      if (marker_age >= 0) begin
        marker_age++;
      end
      if (dsp_stop && dsp_valid && dsp_ready && dsp_last && dsp_data == MARKER && marker_age < 0) begin
        marker_age = 0;
      end
    end else begin
      marker_age = -1;
    end
  end

  // DSP MODEL
  typedef struct {
    logic [63:0] data;
    logic        last;
    int          gap;      // cycles with valid low before this beat
  } beat_t;

  typedef logic [63:0] sample_t [36];

  beat_t   plan [$];
  sample_t expected [$];
  int      bad_samples = 0;
  bit      dsp_mid_sample = 1'b0;
  bit      stop_pending = 1'b0;
  bit      cut_like_marker = 1'b0;   // cut a sample short with a beat in the marker layout

  function automatic sample_t new_sample(int tag);
    sample_t sample;
    sample[0] = {16'd0, 16'(tag), 32'd0};
    for (int beat = 1; beat < 36; beat++) begin
      sample[beat] = {$urandom, $urandom};
    end
    return sample;
  endfunction

  typedef enum {GOOD, SHORT, LONG, HEADER_MARKER, STRAY_MARKER} kind_t;

  function automatic void add_sample(kind_t kind, bit keep = 1, int pause_beat = -1, int pause = 0);
    sample_t sample;
    int      length;
    sample = new_sample(plan.size());
    length = kind == SHORT ? $urandom_range(1, 35) : kind == LONG ? 37 : kind == STRAY_MARKER ? 1 : 36;
    if (kind == HEADER_MARKER) begin
      sample[0][0] = 1'b1;
    end
    for (int beat = 0; beat < length; beat++) begin
      beat_t entry;
      entry.data = kind == STRAY_MARKER ? MARKER : beat < 36 ? sample[beat] : {$urandom, $urandom};
      entry.last = beat == length - 1;
      entry.gap = beat == pause_beat ? pause : ($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
      plan.push_back(entry);
    end
    if (kind == GOOD && keep) begin
      expected.push_back(sample);
    end
    if (kind != GOOD) begin
      bad_samples++;
    end
  endfunction

  initial begin
    beat_t current;
    bit    holding;
    bit    stop_before;
    bit    offering_marker;
    int    gap;
    holding = 1'b0;
    stop_before = 1'b0;
    offering_marker = 1'b0;
    gap = 0;
    forever begin
      @(negedge clk);
      if (dsp_valid && dsp_ready && !rst) begin
        holding = 1'b0;
        dsp_mid_sample = !current.last;
        if (offering_marker) begin
          stop_pending = 1'b0;
          offering_marker = 1'b0;
        end
      end
      if (reset_acted && !rst && dsp_stop && !stop_before) begin
        stop_pending = 1'b1;
      end
      stop_before = reset_acted && !rst && dsp_stop;
      next_cycle();

      if (holding) begin
        continue;
      end
      dsp_valid = 1'b0;
      if (stop_pending) begin
        // End the current sample, then send the marker.
        if (dsp_mid_sample) begin
          current.data = cut_like_marker ? 64'h0000_5678_0000_0001 : {16'hBEEF, $urandom, 16'($urandom)};
          current.last = 1'b1;
        end else begin
          // A pause before the marker shows whether a beat before it was taken for one.
          if (gap < 3) begin
            gap++;
            continue;
          end
          gap = 0;
          current.data = MARKER;
          current.last = 1'b1;
          offering_marker = 1'b1;
        end
        holding = 1'b1;
      end else if (!dsp_stop && plan.size() != 0) begin
        if (gap < plan[0].gap) begin
          gap++;
          continue;
        end
        gap = 0;
        current = plan.pop_front();
        holding = 1'b1;
      end
      if (holding) begin
        dsp_valid = 1'b1;
        dsp_data = current.data;
        dsp_last = current.last;
      end
    end
  end

  // SOLVER MODEL
  bit          solver_enable = 1'b0;
  int          samples_read = 0;
  logic        read_pipe_valid [3] = '{default: 1'b0};
  logic [63:0] read_pipe_word [3];
  logic [5:0]  read_pipe_beat [3];

  always @(negedge clk) begin
    for (int stage = 2; stage > 0; stage--) begin
      read_pipe_valid[stage] = read_pipe_valid[stage - 1];
      read_pipe_word[stage] = read_pipe_word[stage - 1];
      read_pipe_beat[stage] = read_pipe_beat[stage - 1];
    end
    read_pipe_valid[0] = sq_rd_en;
    read_pipe_beat[0] = sq_rd_beat;
    read_pipe_word[0] = expected.size() != 0 ? expected[0][sq_rd_beat] : 64'hX;
    if (read_pipe_valid[2] && sq_rd_data !== read_pipe_word[2]) begin
      fail($sformatf("beat %0d read %h, expected %h", read_pipe_beat[2], sq_rd_data, read_pipe_word[2]));
    end
  end

  initial begin
    int order [36];
    forever begin
      @(negedge clk);
      if (!(solver_enable && sq_avail && !rst)) begin
        continue;
      end
      if (expected.size() == 0) begin
        fail("a sample is queued that was not expected");
        next_cycle();
        sq_pop = 1'b1;
        next_cycle();
        sq_pop = 1'b0;
        continue;
      end
      for (int beat = 0; beat < 36; beat++) begin
        order[beat] = beat;
      end
      order.shuffle();
      next_cycle();
      for (int read = 0; read < 36 && solver_enable; read++) begin
        sq_rd_en = 1'b1;
        sq_rd_beat = 6'(order[read]);
        next_cycle();
        if ($urandom_range(0, 3) == 0) begin
          sq_rd_en = 1'b0;
          next_cycle();
        end
      end
      sq_rd_en = 1'b0;
      if (!solver_enable) begin
        continue;
      end
      repeat (2) next_cycle();
      sq_pop = 1'b1;
      void'(expected.pop_front());
      samples_read++;
      next_cycle();
      sq_pop = 1'b0;
    end
  end

  // FRAME CONTROL
  int stops = 0;

  task automatic wait_marker(int start, int limit = 2000);
    stops++;
    for (int cycle = 0; cycle < limit && markers == start; cycle++) begin
      next_cycle();
    end
    if (markers != start + 1) begin
      fail("no marker consumed");
    end
  endtask

  task automatic start_run();
    repeat (4) next_cycle();
    if (dsp_ready) begin
      fail("dsp_ready high between the marker and the run");
    end
    stop_req = 1'b0;
    next_cycle();
    @(negedge clk);
    if (dsp_stop || !dsp_ready) begin
      fail("dsp_stop and dsp_ready did not change together at the run");
    end
    next_cycle();
  endtask

  task automatic stop_run();
    stop_req = 1'b1;
    flush = 1'b1;
    solver_enable = 1'b0;
    repeat (16) next_cycle();
    flush = 1'b0;
    plan.delete();
    expected.delete();
  endtask

  task automatic wait_drained(int limit = 20000);
    for (int cycle = 0; cycle < limit && (plan.size() != 0 || expected.size() != 0); cycle++) begin
      next_cycle();
    end
    repeat (20) next_cycle();
    if (plan.size() != 0 || expected.size() != 0 || sq_avail) begin
      fail($sformatf("%0d beats unsent, %0d samples not read, sq_avail %b", plan.size(), expected.size(), sq_avail));
    end
  endtask

  task automatic check_errors(int expected_errors, string what);
    if (frame_errors != expected_errors) begin
      fail($sformatf("%s: %0d framing errors, expected %0d", what, frame_errors, expected_errors));
    end
  endtask

  // WATCHDOG
  initial begin
    #3ms;
    $fatal(1, "queue_tb: FAIL (watchdog)");
  end

  initial begin
    int errors_before;
    int beats_before;
    int markers_before;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    wait (rst == 1'b0);

    // Marker after reset, then a run with every kind of broken framing
    wait_marker(0);
    start_run();
    solver_enable = 1'b1;
    for (int sample = 0; sample < 40; sample++) begin
      add_sample(sample % 5 == 3 ? kind_t'($urandom_range(1, 4)) : GOOD);
    end
    add_sample(SHORT);
    add_sample(LONG);
    add_sample(HEADER_MARKER);
    add_sample(STRAY_MARKER);
    add_sample(GOOD);
    wait_drained();
    check_errors(bad_samples, "broken framing");
    $display("framing: %0d samples read, %0d framing errors", samples_read, frame_errors);

    // A full queue takes at most two beats of the eighth sample
    solver_enable = 1'b0;
    beats_before = beats_taken;
    for (int sample = 0; sample < 9; sample++) begin
      add_sample(GOOD);
    end
    repeat (800) next_cycle();
    if (beats_taken - beats_before > 7 * 36 + 2 || !sq_avail) begin
      fail($sformatf("%0d beats taken with the queue full", beats_taken - beats_before));
    end
    solver_enable = 1'b1;
    wait_drained();

    // Flush with samples queued and one half received
    solver_enable = 1'b0;
    errors_before = frame_errors;
    for (int sample = 0; sample < 3; sample++) begin
      add_sample(GOOD, 0);
    end
    add_sample(GOOD, 0, 10, 60);
    add_sample(GOOD);
    add_sample(GOOD);
    wait (plan.size() < 36 * 3 - 10 + 1);
    repeat (30) next_cycle();
    flush = 1'b1;
    next_cycle();
    flush = 1'b0;
    @(negedge clk);
    if (sq_avail) begin
      fail("samples still queued after a flush");
    end
    solver_enable = 1'b1;
    wait_drained();
    check_errors(errors_before, "flush");

    // Stop in the middle of a sample, drain to the marker, run again
    for (int round = 0; round < 6; round++) begin
      for (int sample = 0; sample < 12; sample++) begin
        add_sample(GOOD);
      end
      repeat ($urandom_range(50, 600)) next_cycle();
      cut_like_marker = round % 2 == 1;
      errors_before = frame_errors;
      markers_before = markers;
      stop_run();
      wait_marker(markers_before);
      cut_like_marker = 1'b0;
      check_errors(errors_before, "drain");
      start_run();
      solver_enable = 1'b1;
      add_sample(GOOD);
      add_sample(GOOD);
      wait_drained();
      check_errors(errors_before, "run after a drain");
    end

    // Marker taken during the run, held in the buffer behind seven full slots with the next header when the stop
    // comes. Both are discarded unchecked, and the port stays ready until the DSP's own marker.
    solver_enable = 1'b0;
    errors_before = frame_errors;
    markers_before = markers;
    beats_before = beats_taken;
    for (int sample = 0; sample < 7; sample++) begin
      add_sample(GOOD, 0);
    end
    add_sample(STRAY_MARKER);
    add_sample(GOOD, 0);
    for (int cycle = 0; cycle < 2000 && plan.size() > 34; cycle++) begin
      next_cycle();
    end
    repeat (10) next_cycle();
    if (beats_taken - beats_before != 7 * 36 + 2 || dsp_ready) begin
      fail($sformatf("%0d beats taken before the stop, dsp_ready %b", beats_taken - beats_before, dsp_ready));
    end
    stop_run();
    wait_marker(markers_before);
    check_errors(errors_before, "marker in the buffer at the stop");
    start_run();
    solver_enable = 1'b1;
    add_sample(GOOD);
    add_sample(GOOD);
    wait_drained();
    check_errors(errors_before, "run after a buffered marker");

    // Compute reset in the middle of a sample. The DSP answers the new rise of dsp_stop.
    for (int sample = 0; sample < 5; sample++) begin
      add_sample(GOOD);
    end
    repeat (100) next_cycle();
    markers_before = markers;
    rst_n = 1'b0;
    stop_req = 1'b1;
    solver_enable = 1'b0;
    repeat (48) next_cycle();
    plan.delete();
    expected.delete();
    rst_n = 1'b1;
    wait (rst == 1'b0);
    beats_before = beats_taken;
    next_cycle();
    @(negedge clk);
    if (!dsp_ready || !dsp_stop) begin
      fail("dsp_ready or dsp_stop low in the first cycle after reset");
    end
    wait_marker(markers_before);
    start_run();
    solver_enable = 1'b1;
    add_sample(GOOD);
    add_sample(GOOD);
    wait_drained();

    if (markers != stops) begin
      fail($sformatf("%0d marker pulses for %0d stops", markers, stops));
    end
    $display("queue_tb: %0d samples read, %0d framing errors, %0d markers", samples_read, frame_errors, markers);
    if (errors == 0 && samples_read > 70) begin
      $display("queue_tb: PASS");
    end else begin
      $fatal(1, "queue_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
