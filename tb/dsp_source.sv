module dsp_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        dsp_valid,
  output logic [63:0] dsp_data,
  output logic        dsp_last,
  input  logic        dsp_ready,
  input  logic        dsp_stop
);
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  typedef enum logic [1:0] {IDLE, SAMPLE, MARKER, BROKEN} phase_t;

  // SETTINGS
  int pace = 0;             // 0 back to back, 1 random gaps, 2 one sample per SLOW_SAMPLE_CYCLES
  int gap_percent = 30;
  int cut_percent = 50;     // chance that a stop cuts the current sample short
  bit junk_when_idle = 0;   // drive random data while dsp_valid is low
  int broken_left = 0;      // one-beat broken samples to send in RUN before the file's beats

  // BEATS OF THE FRAME
  logic [67:0] beats [DSP_BEATS];
  int          beat_count = 0;
  int          position = 0;

  // STATE
  phase_t      phase = IDLE;
  bit          marker_owed = 0;
  bit          cutting = 0;
  logic        last_stop = 1'bx;
  longint      cycle = 0;
  longint      sample_start = -SLOW_SAMPLE_CYCLES;
  longint      rise_cycle = 0;
  longint      marker_cycle = 0;
  int          low_edges = 0;
  int          high_edges = 0;
  bit          was_reset = 0;  // set once a reset has acted, so the port means something

  // RUN
  // Until seven complete samples have been taken since dsp_stop fell, dsp_ready is low for at most seven cycles in
  // a row (doc/interface.rst, Stop and marker).
  localparam int READY_LOW_MAX = 7;
  localparam int READY_LOW_SAMPLES = 7;
  bit          in_run = 0;
  int          run_samples = 0;
  int          ready_low = 0;
  int          longest_ready_low = 0;

  // COUNTS
  int          errors = 0;
  int          beats_sent = 0;
  int          markers_sent = 0;
  int          samples_cut = 0;
  int          broken_sent = 0;
  int          stop_falls = 0;

  initial begin
    dsp_valid = 0;
    dsp_data = '0;
    dsp_last = 0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns dsp: %s", $realtime, text);
  endfunction

  function automatic bit idle();
    return phase == IDLE && !marker_owed && !dsp_valid;
  endfunction

  function automatic bit in_sample();
    return phase == SAMPLE;
  endfunction

  task automatic load(input string path, input int count);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      beat_count = 0;
      return;
    end
    $fclose(file);
    if (count > DSP_BEATS)
      fail($sformatf("%s has %0d beats, more than %0d", path, count, DSP_BEATS));
    $readmemh(path, beats);
    beat_count = count;
    position = 0;
  endtask

  // Skip the rest of a cut sample in the file, up to and including its beat with the last flag.
  function automatic void skip_sample();
    while (position < beat_count && !beats[position][64])
      position++;
    if (position < beat_count)
      position++;
  endfunction

  function automatic bit may_start();
    if (dsp_stop !== 1'b0 || position >= beat_count)
      return 0;
    if (pace == 2)
      return cycle - sample_start >= SLOW_SAMPLE_CYCLES;
    if (pace == 1)
      return $urandom_range(0, 99) >= gap_percent;
    return 1;
  endfunction

  task automatic drive_beat(input logic [63:0] data, input logic last);
    dsp_valid <= 1;
    dsp_data <= data;
    dsp_last <= last;
  endtask

  task automatic drive_idle();
    dsp_valid <= 0;
    dsp_last <= 0;
    if (junk_when_idle)
      dsp_data <= {$urandom, $urandom};
  endtask

  // PORT CHECKS
  task automatic check_port();
    if (rst_n !== 1'b1 || dsp_stop !== 1'b0)
      in_run = 0;
    if (rst_n !== 1'b1) begin
      if (low_edges > RESET_ACT_EDGES && dsp_ready !== 1'b0)
        fail("dsp_ready not low in reset");
      if (low_edges > RESET_ACT_EDGES && dsp_stop !== 1'b0)
        fail("dsp_stop not low in reset");
      return;
    end
    if (!was_reset || high_edges <= RESET_END_EDGES + 1)
      return;
    if (dsp_stop !== 1'b0 && dsp_stop !== 1'b1)
      fail("dsp_stop unknown");
    if (dsp_ready !== 1'b0 && dsp_ready !== 1'b1)
      fail("dsp_ready unknown");
    if (high_edges == RESET_END_EDGES + 2 && dsp_stop !== 1'b1)
      fail("dsp_stop not high in the first cycle after reset");
    if (marker_owed && dsp_stop === 1'b1 && dsp_ready !== 1'b1)
      fail("dsp_ready low while dsp_stop is high and the marker has not arrived");
    if (!marker_owed && dsp_stop === 1'b1 && marker_cycle > rise_cycle && cycle - marker_cycle >= 2
        && dsp_ready !== 1'b0)
      fail($sformatf("dsp_ready high %0d cycles after the marker with dsp_stop high", cycle - marker_cycle));
    if (last_stop === 1'b1 && dsp_stop === 1'b0) begin
      stop_falls++;
      if (marker_owed)
        fail("dsp_stop fell before the end-of-frame marker was taken");
      if (dsp_ready !== 1'b1)
        fail("dsp_ready did not rise with the fall of dsp_stop");
      in_run = 1;
      run_samples = 0;
      ready_low = 0;
    end
    if (in_run && run_samples < READY_LOW_SAMPLES) begin
      ready_low = dsp_ready === 1'b0 ? ready_low + 1 : 0;
      if (ready_low > longest_ready_low)
        longest_ready_low = ready_low;
      if (ready_low == READY_LOW_MAX + 1)
        fail($sformatf("dsp_ready low for more than %0d cycles in a row with %0d samples taken since dsp_stop fell",
                       READY_LOW_MAX, run_samples));
    end
  endtask

  // DSP CYCLE
  always @(posedge clk) begin
    bit taken;
    cycle++;
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      if (low_edges > RESET_ACT_EDGES)
        was_reset = 1;
    end else begin
      low_edges = 0;
      high_edges++;
    end

    // stop rises
    // A marker still waiting to be taken when dsp_stop rises again goes after that rise, so it answers it.
    if (was_reset && last_stop === 1'b0 && dsp_stop === 1'b1) begin
      marker_owed = 1;
      rise_cycle = cycle;
      if (phase == SAMPLE && $urandom_range(0, 99) < cut_percent)
        cutting = 1;
    end

    check_port();
    last_stop = dsp_stop;

    // transfer
    taken = dsp_valid && dsp_ready === 1'b1;
    if (taken && in_run && dsp_last)
      run_samples++;
    if (taken) begin
      beats_sent++;
      if (phase == MARKER) begin
        marker_owed = 0;
        markers_sent++;
        marker_cycle = cycle;
        phase = IDLE;
      end else if (phase == BROKEN) begin
        broken_sent++;
        phase = IDLE;
      end else if (dsp_last) begin
        phase = IDLE;
        if (cutting)
          skip_sample();
        else
          position++;
        cutting = 0;
      end else begin
        position++;
      end
    end

    // next beat
    if (dsp_valid && !taken) begin
      // hold the offered beat until it is taken
    end else if (phase == SAMPLE) begin
      if (cutting) begin
        samples_cut++;
        drive_beat(beats[position][63:0], 1'b1);
      end else if (pace == 1 && !marker_owed && $urandom_range(0, 99) < gap_percent)
        drive_idle();
      else
        drive_beat(beats[position][63:0], beats[position][64]);
    end else if (marker_owed) begin
      phase = MARKER;
      drive_beat(64'h1, 1'b1);
    end else if (broken_left > 0 && dsp_stop === 1'b0) begin
      // A header beat with dsp_last is a sample of one beat, which counts one framing error.
      phase = BROKEN;
      broken_left--;
      drive_beat(64'h0, 1'b1);
    end else if (may_start()) begin
      phase = SAMPLE;
      sample_start = cycle;
      drive_beat(beats[position][63:0], beats[position][64]);
    end else
      drive_idle();
  end

endmodule
