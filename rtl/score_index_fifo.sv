// Index FIFO of the final pass.
module score_index_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign valid = count != 0;
  assign data = storage[read_pointer];

  // CHECKS
  // RESET SEEN
  // From a random start state the checks would fail before any register has been reset, so they start one edge
  // after the first edge that samples rst. Synthesis leaves this block out, since only assertions read the flag.
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) push |-> (count != (POINTER_BITS + 1)'(DEPTH) || pop));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) pop |-> valid);

  // A flush only comes at the stop in RUN, and the final pass of the frame before has drained the FIFO by then.
  empty_at_clear: assert property (@(posedge clk) disable iff (rst || !reset_seen) clear |-> (count == '0 && !push))
    else $error("index FIFO not empty at a flush");

endmodule
