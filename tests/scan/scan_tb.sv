// Shifts a random pattern through every scan chain of the stitched netlist, as the scan DEF defines it.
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

  // CHAIN DEFINITION
  // Tables and probes come from the scan DEF. The probes read every element's output pin in the netlist.
  scan_probes probes ();

  logic [51:0] chain_entry [CHAINS];
  int          start [CHAINS];
  int          stop [CHAINS];
  int          length [CHAINS];
  logic        invert [CHAINS];
  int          longest;

  logic [75:0] element_entry [];
  int          element_chain [];
  int          element_position [];
  int          element_stage [];
  logic        element_invert [];

  // PATTERN AND CHECK
  logic        pattern [CHAINS][];
  int          errors [CHAINS];
  int          checked [CHAINS];
  int          element_errors [CHAINS];
  int          element_checked [CHAINS];

  initial begin
    string chains_path;
    string elements_path;
    int    seed;
    int    cycles;
    bit    failed;

    if (!$value$plusargs("chains=%s", chains_path))
      $fatal(1, "no +chains= file given");
    if (!$value$plusargs("elements=%s", elements_path))
      $fatal(1, "no +elements= file given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    foreach (chain_entry[c])
      chain_entry[c] = 'x;
    $readmemh(chains_path, chain_entry);
    longest = 0;
    foreach (chain_entry[c]) begin
      if ($isunknown(chain_entry[c]))
        $fatal(1, "%s has no entry for chain %0d", chains_path, c);
      start[c] = int'(chain_entry[c][51:44]);
      stop[c] = int'(chain_entry[c][43:36]);
      invert[c] = chain_entry[c][32];
      length[c] = int'(chain_entry[c][31:0]);
      if (length[c] > longest)
        longest = length[c];
    end

    element_entry = new[$size(probes.value)];
    foreach (element_entry[e])
      element_entry[e] = 'x;
    $readmemh(elements_path, element_entry);
    element_chain = new[element_entry.size()];
    element_position = new[element_entry.size()];
    element_stage = new[element_entry.size()];
    element_invert = new[element_entry.size()];
    foreach (element_entry[e]) begin
      if ($isunknown(element_entry[e]))
        $fatal(1, "%s has no entry for element %0d", elements_path, e);
      element_chain[e] = int'(element_entry[e][75:68]);
      element_invert[e] = element_entry[e][64];
      element_position[e] = int'(element_entry[e][63:32]);
      element_stage[e] = int'(element_entry[e][31:0]);
    end

    foreach (pattern[c]) begin
      pattern[c] = new[longest + PATTERN];
      foreach (pattern[c][k])
        pattern[c][k] = 1'($urandom);
    end

    // Inputs change and outputs are read a quarter period after the falling edge, when the shift has settled and
    // every lockup latch is transparent.
    cycles = longest + PATTERN;
    for (int k = 0; k < cycles; k++) begin
      foreach (start[c])
        scan_in[start[c]] = pattern[c][k];
      @(posedge clk);
      @(negedge clk);
      #(PERIOD_NS / 4);

      foreach (stop[c]) begin
        int first;
        first = k - length[c] + 1;
        if (first >= 0 && first < PATTERN) begin
          checked[c]++;
          if (scan_out[stop[c]] !== (pattern[c][first] ^ invert[c])) begin
            if (errors[c] < 4)
              $display("chain %0d: shift %0d gave %b at scan_out[%0d], expected %b", c, k, scan_out[stop[c]],
                       stop[c], pattern[c][first] ^ invert[c]);
            errors[c]++;
          end
        end
      end

      foreach (element_stage[e]) begin
        int c;
        int first;
        c = element_chain[e];
        first = k - element_stage[e];
        if (first >= 0) begin
          element_checked[c]++;
          if (probes.value[e] !== (pattern[c][first] ^ element_invert[e])) begin
            if (element_errors[c] < 4)
              $display("chain %0d: shift %0d gave %b at element %0d, expected %b", c, k, probes.value[e],
                       element_position[e], pattern[c][first] ^ element_invert[e]);
            element_errors[c]++;
          end
        end
      end
    end

    failed = 0;
    foreach (errors[c]) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong, %0d of %0d element states wrong", c, length[c],
               invert[c] ? "inverting" : "not inverting", errors[c], checked[c], element_errors[c],
               element_checked[c]);
      if (errors[c] != 0 || checked[c] != PATTERN || element_errors[c] != 0 || element_checked[c] == 0) begin
        $error("chain %0d does not shift as defined", c);
        failed = 1;
      end
    end
    if (!failed)
      $display("SCAN PASS");
    $finish;
  end

endmodule
