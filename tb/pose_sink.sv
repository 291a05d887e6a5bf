module pose_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pose_valid,
  input  logic [31:0] pose_data,
  input  logic        pose_last,
  output logic        pose_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // SETTINGS
  int mode = 0;              // 0 always ready, 1 random, 2 long stalls, 3 held low until released
  int ready_percent = 50;
  int stall_min = 2000;
  int stall_max = 6000;
  bit release_hold = 0;

  // EXPECTED FRAME
  logic [35:0] expected [EXPECT_WORDS];
  int          word_count = 0;
  int          position = 0;
  bit          armed = 0;
  string       frame_name;

  // STATE
  longint      cycle = 0;
  longint      word_cycle [EXPECT_WORDS];
  int          frames_done = 0;
  bit          offered = 0;
  logic [31:0] offered_data;
  logic        offered_last;
  int          stall_left = 0;
  int          low_edges = 0;
  int          high_edges = 0;
  bit          was_reset = 0;

  // COUNTS
  int          errors = 0;
  int          words_taken = 0;

  initial
    pose_ready = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns pose: %s", $realtime, text);
  endfunction

  task automatic arm(input string name, input string path, input int count);
    int file;
    if (armed)
      fail({"frame ", name, " armed before ", frame_name, " ended"});
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    $fclose(file);
    if (count > EXPECT_WORDS || count < 1)
      fail($sformatf("%s has %0d words", path, count));
    $readmemh(path, expected);
    frame_name = name;
    word_count = count;
    position = 0;
    armed = 1;
    if (expected[count - 1][32] !== 1'b1)
      fail($sformatf("%s: the last expected word has no last flag", path));
  endtask

  function automatic void disarm();
    armed = 0;
  endfunction

  // PORT CHECKS AND TRANSFERS
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      offered = 0;
      if (low_edges > RESET_ACT_EDGES) begin
        was_reset = 1;
        if (pose_valid !== 1'b0)
          fail("pose_valid not low in reset");
      end
    end else if (was_reset) begin
      low_edges = 0;
      high_edges++;
      if (pose_valid !== 1'b0 && pose_valid !== 1'b1)
        fail("pose_valid unknown");

      // offered word held unchanged
      if (offered && (pose_valid !== 1'b1 || pose_data !== offered_data || pose_last !== offered_last))
        fail($sformatf("offered word %h last %b withdrawn or changed to valid %b %h last %b", offered_data,
                       offered_last, pose_valid, pose_data, pose_last));

      if (pose_valid === 1'b1 && pose_ready) begin
        words_taken++;
        offered = 0;
        if (!armed)
          fail($sformatf("word %h last %b with no frame expected", pose_data, pose_last));
        else begin
          word_cycle[position] = cycle;
          if ({pose_last, pose_data} !== expected[position][32:0])
            fail($sformatf("%s word %0d is %h last %b, expected %h last %b", frame_name, position, pose_data,
                           pose_last, expected[position][31:0], expected[position][32]));
          position++;
          if (pose_last === 1'b1 || position == word_count) begin
            if (pose_last !== 1'b1 || position != word_count)
              fail($sformatf("%s ended after %0d words, expected %0d", frame_name, position, word_count));
            armed = 0;
            frames_done++;
          end
        end
      end else if (pose_valid === 1'b1) begin
        offered = 1;
        offered_data = pose_data;
        offered_last = pose_last;
      end else
        offered = 0;
    end

    // ready for the next cycle
    case (mode)
      0: pose_ready <= 1;
      1: pose_ready <= $urandom_range(0, 99) < ready_percent;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          pose_ready <= 0;
        end else if ($urandom_range(0, 999) < 2) begin
          stall_left = $urandom_range(stall_min, stall_max);
          pose_ready <= 0;
        end else
          pose_ready <= $urandom_range(0, 99) < ready_percent;
      end
      default: pose_ready <= release_hold;
    endcase
  end

endmodule
