// Multiply-accumulate unit of a scoring lane, three register stages.
module score_mac #(
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             issue,
  input  logic [17:0]      operand_a,
  input  logic [17:0]      operand_b,
  input  logic [1:0]       base_mode,      // 0 base_value, 1 accumulator, 2 accumulator >> 2
  input  logic [WIDTH-1:0] base_value,     // sampled in the accumulate stage
  output logic [WIDTH-1:0] accumulator
);

  localparam logic [1:0] BASE_ACCUMULATOR = 2'd1;
  localparam logic [1:0] BASE_SHIFTED = 2'd2;

  // OPERAND STAGE
  logic        operand_valid;
  logic [1:0]  operand_mode;
  logic signed [17:0] operand_a_q;
  logic signed [17:0] operand_b_q;

  always_ff @(posedge clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_a_q <= operand_a;
      operand_b_q <= operand_b;
      operand_mode <= base_mode;
    end
  end

  // PRODUCT STAGE
  logic        product_valid;
  logic [1:0]  product_mode;
  logic signed [35:0] product_q;

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_q <= operand_a_q * operand_b_q;
      product_mode <= operand_mode;
    end
  end

  // ACCUMULATE STAGE
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] addend;
  logic [WIDTH-1:0] sum;

  always_comb begin
    case (product_mode)
      BASE_ACCUMULATOR: base = accumulator;
      BASE_SHIFTED: base = {{2{accumulator[WIDTH-1]}}, accumulator[WIDTH-1:2]};
      default: base = base_value;
    endcase
  end

  assign addend = {{(WIDTH - 36){product_q[35]}}, product_q};

  // verilator lint_off PINCONNECTEMPTY
  prefix_adder #(
    .WIDTH(WIDTH),
    .KIND("BRENT_KUNG")
  ) u_adder (
    .a(base),
    .b(addend),
    .cin(1'b0),
    .sum(sum),
    .cout()
  );
  // verilator lint_on PINCONNECTEMPTY

  always_ff @(posedge clk) begin
    if (product_valid)
      accumulator <= sum;
  end

endmodule
