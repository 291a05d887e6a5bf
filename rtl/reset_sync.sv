// Turns an active-low pin reset into a synchronous active-high reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,  // raw pin, asynchronous
  output logic rst
);

  sync_2ff u_sync (
    .clk(clk),
    .d  (!rst_n),
    .q  (rst)
  );

endmodule
