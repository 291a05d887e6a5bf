module result_stream_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import "DPI-C" function int unsigned frame_header(input int unsigned inliers, input int unsigned flags);

  // DUT
  logic         clk = 1'b0;
  logic         gated_clk;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [10:0]  inlier_count = 11'd0;
  logic         stop_by_maximum = 1'b0;
  logic         overflow = 1'b0;
  logic         no_candidate = 1'b0;
  logic [143:0] matrix = '0;
  logic         idx_valid = 1'b0;
  logic [9:0]   idx_data = 10'd0;
  logic         idx_ready;
  logic         pose_valid;
  logic [31:0]  pose_data;
  logic         pose_last;
  logic         pose_ready = 1'b0;
  logic         sent;
  logic         active;

  result_stream dut (
    .clk(gated_clk),
    .rst,
    .start,
    .inlier_count,
    .stop_by_maximum,
    .overflow,
    .no_candidate,
    .matrix,
    .idx_valid,
    .idx_data,
    .idx_ready,
    .pose_valid,
    .pose_data,
    .pose_last,
    .pose_ready,
    .sent,
    .active
  );

  always #0.625 clk = ~clk;

  // ROOT GATE
  // The unit runs behind its root gate with the enable that the top gives it.
  logic gate_open;
  always_latch begin
    if (!clk)
      gate_open = active | start | rst;
  end
  assign gated_clk = clk & gate_open;

  // EXPECTED WORDS
  logic [32:0] expected [$];
  int          errors = 0;
  int          taken = 0;
  int          sent_pulses = 0;
  int          ready_mode = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t %s", $time, text);
  endfunction

  // INDEX SOURCE
  // Indices come in ascending order with random gaps and are held until taken.
  int unsigned index_list [$];

  always @(posedge clk) begin
    if (idx_valid && idx_ready) begin
      void'(index_list.pop_front());
      idx_valid <= 1'b0;
    end
    if ((!idx_valid || idx_ready) && index_list.size() > 0 && $urandom_range(3) != 0) begin
      idx_valid <= 1'b1;
      idx_data <= 10'(index_list[0]);
    end
  end

  // POSE SINK
  int stall = 0;
  always @(posedge clk) begin
    case (ready_mode)
      0: pose_ready <= 1'b1;
      1: pose_ready <= 1'($urandom_range(1));
      default: begin
        if (stall > 0) begin
          stall--;
          pose_ready <= 1'b0;
        end else begin
          pose_ready <= 1'b1;
          if ($urandom_range(15) == 0)
            stall = 1 + $urandom_range(60);
        end
      end
    endcase
  end

  // PORT CHECKS
  logic        held_valid = 1'b0;
  logic [32:0] held_word;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && !(pose_valid && {pose_last, pose_data} == held_word))
        fail("a word was withdrawn or changed before it was taken");
      held_valid <= pose_valid && !pose_ready;
      held_word <= {pose_last, pose_data};
      if (pose_valid && !active)
        fail("pose_valid high with the unit's clock request low");
      if (sent)
        sent_pulses++;
      if (pose_valid && pose_ready) begin
        taken++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected word %h", pose_data));
        end else begin
          automatic logic [32:0] want = expected.pop_front();
          if ({pose_last, pose_data} !== want)
            fail($sformatf("word %0d is %b %h, expected %b %h", taken - 1, pose_last, pose_data, want[32],
                           want[31:0]));
        end
      end
    end
  end

  // FRAME
  task automatic frame(input int count, input bit by_maximum, input bit over);
    int unsigned flags;
    int idle_cycles = 0;
    for (int k = 0; k < 9; k++)
      matrix[16 * k +: 16] = 16'($urandom);
    no_candidate = (count == 0);
    inlier_count = 11'(count);
    stop_by_maximum = by_maximum;
    overflow = over;
    flags = {29'd0, by_maximum, over, no_candidate};
    expected.push_back({no_candidate, frame_header(count, flags)});
    if (count > 0) begin
      for (int k = 1; k <= 4; k++)
        expected.push_back({1'b0, matrix[32 * k - 1 -: 32]});
      expected.push_back({1'b0, 16'h0000, matrix[143:128]});
      for (int slot = 0; slot < 1024; slot++) begin
        if ($urandom_range(1023 - slot) < count - index_list.size())
          index_list.push_back(slot);
      end
      for (int m = 0; m < count; m += 2) begin
        logic [15:0] low = 16'(index_list[m]);
        logic [15:0] high = (m + 1 < count) ? 16'(index_list[m + 1]) : 16'hFFFF;
        expected.push_back({m + 2 >= count, high, low});
      end
    end
    sent_pulses = 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    while (expected.size() != 0 && idle_cycles < 100000) begin
      @(posedge clk);
      idle_cycles++;
    end
    repeat (4) @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d words of a %0d-index frame never came", expected.size(), count));
    if (sent_pulses != 1)
      fail($sformatf("%0d sent pulses for one frame", sent_pulses));
    if (pose_valid || active)
      fail("the unit is still busy after its frame");
    expected.delete();
    index_list.delete();
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    for (int mode = 0; mode < 3; mode++) begin
      ready_mode = mode;
      frame(0, 1'b0, 1'b0);
      frame(0, 1'b1, 1'b0);
      frame(1, 1'b0, 1'b1);
      frame(2, 1'b1, 1'b0);
      frame(3, 1'b0, 1'b0);
      frame(1024, 1'b0, 1'b1);
      for (int trial = 0; trial < 10; trial++)
        frame($urandom_range(1, 200), 1'($urandom_range(1)), 1'($urandom_range(1)));
    end
    if (errors == 0)
      $display("PASS result_stream_tb: %0d words", taken);
    else
      $fatal(1, "FAIL result_stream_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL result_stream_tb: watchdog");
  end

endmodule
