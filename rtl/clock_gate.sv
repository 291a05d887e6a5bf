// Root clock gate on the kit's integrated clock gate cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The x4 LVT cell drives the first buffers of a branch in about 52 ps into 23 fF at SS,
  // against 73 ps for x1, with the same 2.1 fF on the trunk. The DC cells are faster but
  // load the trunk with 5.7 fF each.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
