module feature_matcher (
  input  logic        clk,
  input  logic        rst_n,
  output logic        corr_valid,
  output logic [63:0] corr_data,
  output logic        corr_last,
  input  logic        corr_ready,
  input  logic        pose_valid,
  input  logic        pose_ready,
  input  logic        pose_last
);
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int READY_LIMIT = 4096;

  // SETTINGS
  int gap_percent = 20;
  bit junk_when_idle = 0;

  // CORRESPONDENCES OF THE FRAME
  logic [63:0] words [CORR_LINES];
  int          word_count = 0;
  int          position = 0;
  bit          playing = 0;
  bit          restart = 0;     // replace a word still offered from before a reset

  // STATE
  longint      cycle = 0;
  int          low_edges = 0;
  int          high_edges = 0;
  bit          busy = 0;        // from corr_last taken until the frame's pose_last
  bit          was_reset = 0;
  longint      last_word_cycle = 0;
  int          not_ready = 0;   // cycles with corr_ready low outside a frame

  // COUNTS
  int          errors = 0;
  int          words_taken = 0;
  int          frames_started = 0;

  initial begin
    corr_valid = 0;
    corr_data = '0;
    corr_last = 0;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns matcher: %s", $realtime, text);
  endfunction

  task automatic play(input string path, input int count);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    $fclose(file);
    if (count > CORR_LINES || count < 1)
      fail($sformatf("%s has %0d correspondences", path, count));
    $readmemh(path, words);
    word_count = count;
    position = 0;
    playing = 1;
    restart = 1;
  endtask

  function automatic void stop();
    playing = 0;
    restart = 1;
  endfunction

  task automatic drive_idle();
    corr_valid <= 0;
    corr_last <= 0;
    if (junk_when_idle)
      corr_data <= {$urandom, $urandom};
  endtask

  // MATCHER CYCLE
  always @(posedge clk) begin
    bit taken;
    cycle++;
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      busy = 0;
      if (low_edges > RESET_ACT_EDGES) begin
        was_reset = 1;
        if (corr_ready !== 1'b0)
          fail("corr_ready not low in reset");
      end
    end else begin
      low_edges = 0;
      high_edges++;
      if (was_reset && high_edges == RESET_END_EDGES + 2 && corr_ready !== 1'b1)
        fail("corr_ready not high in the first cycle after reset");
      if (was_reset && high_edges > RESET_END_EDGES + 1 && corr_ready !== 1'b0 && corr_ready !== 1'b1)
        fail("corr_ready unknown");
    end
    if (busy && rst_n === 1'b1 && cycle - last_word_cycle >= 2 && corr_ready !== 1'b0)
      fail("corr_ready high between corr_last and pose_last");
    if (pose_valid === 1'b1 && pose_ready === 1'b1 && pose_last === 1'b1)
      busy = 0;
    not_ready = busy || rst_n !== 1'b1 || corr_ready === 1'b1 ? 0 : not_ready + 1;
    if (not_ready == READY_LIMIT)
      fail($sformatf("corr_ready low for %0d cycles with no frame in progress", READY_LIMIT));

    // transfer
    taken = corr_valid && corr_ready === 1'b1;
    if (taken) begin
      words_taken++;
      if (position == 0)
        frames_started++;
      position++;
      if (corr_last) begin
        playing = 0;
        busy = 1;
        last_word_cycle = cycle;
      end
    end

    // next word
    if (corr_valid && !taken && !restart) begin
      // hold the offered word until it is taken
    end else if (playing && position < word_count && $urandom_range(0, 99) >= gap_percent) begin
      corr_valid <= 1;
      corr_data <= words[position];
      corr_last <= position == word_count - 1;
      restart = 0;
    end else begin
      drive_idle();
      restart = 0;
    end
  end

endmodule
