// Shifts a random pattern through every scan chain of the stitched netlist.
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam real PERIOD_NS = 10.0;

  // SHIFT MODE
  // Both clocks come from the tester in phase, and the resets stay low because the scan input wins.
  logic clk = 0;
  logic ring_clk = 0;

  always begin
    #(PERIOD_NS / 2);
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  ransac dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .corr_valid    (1'b0),
    .corr_ready    (),
    .corr_data     (64'd0),
    .corr_last     (1'b0),
    .dsp_valid     (1'b0),
    .dsp_ready     (),
    .dsp_data      (64'd0),
    .dsp_last      (1'b0),
    .dsp_stop      (),
    .pose_valid    (),
    .pose_ready    (1'b0),
    .pose_data     (),
    .pose_last     (),
    .ring_in_valid (1'b0),
    .ring_in_data  (64'd0),
    .ring_out_valid(),
    .ring_out_data ()
  );

  // CHAIN TABLE
  logic [35:0] table_entry [CHAINS];
  int          length [CHAINS];
  logic        invert [CHAINS];
  int          longest;

  // PATTERN AND CHECK
  logic        pattern [CHAINS][];
  int          errors [CHAINS];
  int          checked [CHAINS];

  initial begin
    string path;
    int    seed;
    int    cycles;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains= file given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    foreach (table_entry[c])
      table_entry[c] = 'x;
    $readmemh(path, table_entry);
    longest = 0;
    foreach (table_entry[c]) begin
      if ($isunknown(table_entry[c]))
        $fatal(1, "%s has no entry for chain %0d", path, c);
      length[c] = int'(table_entry[c][31:0]);
      invert[c] = table_entry[c][32];
      if (length[c] > longest)
        longest = length[c];
    end

    foreach (pattern[c]) begin
      pattern[c] = new[longest + PATTERN];
      foreach (pattern[c][k])
        pattern[c][k] = 1'($urandom);
    end

    // Inputs change and outputs are read at the falling edge, half a period from the shift.
    cycles = longest + PATTERN;
    for (int k = 0; k < cycles; k++) begin
      foreach (scan_in[c])
        scan_in[c] = pattern[c][k];
      @(posedge clk);
      @(negedge clk);
      foreach (scan_out[c]) begin
        int first;
        first = k - length[c] + 1;
        if (first >= 0 && first < PATTERN) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][first] ^ invert[c])) begin
            if (errors[c] < 4)
              $display("chain %0d: shift %0d gave %b, expected %b", c, k, scan_out[c], pattern[c][first] ^ invert[c]);
            errors[c]++;
          end
        end
      end
    end

    foreach (errors[c]) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", c, length[c], invert[c] ? "inverting" : "not inverting",
               errors[c], checked[c]);
      if (errors[c] != 0 || checked[c] != PATTERN)
        $error("chain %0d does not shift as recorded", c);
    end
    $finish;
  end

endmodule
