// Root bound exponent of f from the exponent fields of its coefficients.
module solver_bound (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,          // exponents are complete
  input  logic [10:0][7:0]  exponent,       // fields of f0..f10
  output logic signed [7:0] bound           // roots lie in (-2^bound, 2^bound]
);

  logic [3:0]        index;
  logic [7:0]        coefficient;            // exponent field of f(index)
  logic              busy;
  logic              preparing;
  logic              dividing;
  logic signed [9:0] ratio_held;
  logic [3:0]        divisor_held;
  logic signed [9:0] ratio;
  logic [3:0]        divisor;
  logic [3:0]        bit_index;
  logic              negative;
  logic [8:0]        remainder;
  logic [8:0]        quotient;
  logic [11:0]       trial;
  logic signed [9:0] term;
  logic              term_ready;
  logic signed [9:0] largest;

  // CEILING DIVISION
  always_comb begin
    coefficient = '0;
    for (int position = 0; position <= 10; position++) begin
      if (index == 4'(position))
        coefficient = exponent[position];
    end
  end

  // One quotient bit a cycle, so a coefficient takes eleven cycles and the whole bound about 120.
  always_comb begin
    ratio = 10'(coefficient) - 10'(exponent[10]) + 10'sd1;
    divisor = 4'd10 - index;
    trial = 12'(divisor_held) << bit_index;
    term = negative ? -10'(quotient) : 10'(quotient);
  end

  // SCAN
  always_ff @(posedge clk) begin
    if (rst || start) begin
      index <= '0;
      busy <= !rst;
      preparing <= 1'b0;
      dividing <= 1'b0;
      term_ready <= 1'b0;
      largest <= -10'sd17;
    end else begin
      term_ready <= 1'b0;
      if (term_ready && term > largest)
        largest <= term;
      if (preparing) begin
        preparing <= 1'b0;
        dividing <= 1'b1;
        bit_index <= 4'd8;
        negative <= ratio_held < 0;
        remainder <= ratio_held < 0 ? 9'(-ratio_held) : 9'(ratio_held) + 9'(divisor_held) - 9'd1;
        quotient <= '0;
      end else if (dividing) begin
        if (12'(remainder) >= trial) begin
          remainder <= remainder - 9'(trial);
          quotient[bit_index] <= 1'b1;
        end
        bit_index <= bit_index - 4'd1;
        if (bit_index == 4'd0) begin
          dividing <= 1'b0;
          term_ready <= 1'b1;
          index <= index + 4'd1;
        end
      end else if (busy) begin
        if (index == 4'd10) begin
          busy <= 1'b0;
        end else if (coefficient == '0) begin
          index <= index + 4'd1;
        end else begin
          preparing <= 1'b1;
          ratio_held <= ratio;
          divisor_held <= divisor;
        end
      end
    end
  end

  always_comb begin
    if (largest + 10'sd1 < -10'sd16)
      bound = -8'sd16;
    else if (largest + 10'sd1 > 10'sd32)
      bound = 8'sd32;
    else
      bound = 8'(largest + 10'sd1);
  end

endmodule
