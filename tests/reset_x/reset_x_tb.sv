// Four-state power-up: no control output may be unknown once both resets have acted.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 48;         // rst_n minimum, clk cycles
  localparam int RING_RESET_CYCLES = 8;     // ring_rst_n minimum, ring_clk cycles
  localparam int CHECK_CYCLES = 400;

  // CLOCKS
  // The ring clock starts at an odd offset, since the two clocks are asynchronous.
  logic clk = 0;
  logic ring_clk = 0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #3.141;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // PORTS
  // Inputs rest at their idle values, while every register of the block starts unknown.
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        corr_ready;
  logic        dsp_ready;
  logic        dsp_stop;
  logic        pose_valid;
  logic [31:0] pose_data;
  logic        pose_last;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic [7:0]  scan_out;

  ransac dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .corr_valid    (1'b0),
    .corr_ready    (corr_ready),
    .corr_data     (64'd0),
    .corr_last     (1'b0),
    .dsp_valid     (1'b0),
    .dsp_ready     (dsp_ready),
    .dsp_data      (64'd0),
    .dsp_last      (1'b0),
    .dsp_stop      (dsp_stop),
    .pose_valid    (pose_valid),
    .pose_ready    (1'b1),
    .pose_data     (pose_data),
    .pose_last     (pose_last),
    .ring_in_valid (1'b0),
    .ring_in_data  (64'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // RESETS
  // Each pin is held low for exactly its minimum and released between edges of both clocks.
  initial begin
    #(RESET_CYCLES * CLK_PERIOD_NS + 0.3);
    rst_n = 1;
  end

  initial begin
    #(RING_RESET_CYCLES * RING_PERIOD_NS + 3.141 + 1.0);
    ring_rst_n = 1;
  end

  // CHECK
  // Outputs are sampled between compute edges from the release of rst_n on, and ring_out_valid from the release
  // of ring_rst_n on.
  typedef struct {
    string name;
    int    first_unknown;
    int    unknown_cycles;
  } output_record;

  output_record records [6] = '{'{"corr_ready", 0, 0}, '{"dsp_ready", 0, 0}, '{"dsp_stop", 0, 0},
                                '{"pose_valid", 0, 0}, '{"pose_last", 0, 0}, '{"ring_out_valid", 0, 0}};
  int           cycle = 0;
  int           failures = 0;

  function automatic void sample(input int index, input logic value);
    if ($isunknown(value)) begin
      if (records[index].unknown_cycles == 0)
        records[index].first_unknown = cycle;
      records[index].unknown_cycles++;
    end
  endfunction

  initial begin
    wait (rst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      sample(0, corr_ready);
      sample(1, dsp_ready);
      sample(2, dsp_stop);
      sample(3, pose_valid);
      sample(4, pose_last);
      if (ring_rst_n)
        sample(5, ring_out_valid);
      cycle++;
    end

    foreach (records[k]) begin
      if (records[k].unknown_cycles == 0) begin
        $display("%s known in every cycle checked", records[k].name);
      end else begin
        $display("%s unknown in %0d cycles, first in cycle %0d after release", records[k].name,
                 records[k].unknown_cycles, records[k].first_unknown);
        failures++;
      end
    end
    if (failures != 0)
      $error("reset x: %0d control outputs unknown after reset", failures);
    else
      $display("reset x: every control output known for %0d cycles after reset", cycle);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20000.0);
    $fatal(1, "reset x: watchdog");
  end

endmodule
