// Signed Q1.14 rounding of an FP32 value, ties to even, saturating.
module solver_q14 (
  input  logic [31:0] x,
  output logic [15:0] q
);

  logic [7:0]  exponent;
  logic [25:0] mantissa;
  logic [4:0]  shift;
  logic [25:0] kept;
  logic [25:0] rest;
  logic [25:0] half;
  logic        round_up;
  logic [16:0] magnitude;

  assign exponent = x[30:23];
  assign mantissa = {3'b001, x[22:0]};

  // The value is mantissa * 2^(exponent - 136), so exponents 111..135 need a right shift of 1..25.
  always_comb begin
    shift = 5'(8'd136 - exponent);
    kept = mantissa >> shift;
    rest = mantissa & ((26'd1 << shift) - 26'd1);
    half = 26'd1 << (shift - 5'd1);
    round_up = rest > half || (rest == half && kept[0]);
    if (exponent == 8'd0 || exponent < 8'd111)
      magnitude = '0;
    else if (exponent >= 8'd136)
      magnitude = 17'h1FFFF;
    else if (kept[25:17] != '0)
      magnitude = 17'h1FFFF;
    else
      magnitude = kept[16:0] + 17'(round_up);
  end

  // SATURATION
  always_comb begin
    if (x[31]) begin
      if (magnitude > 17'd32768)
        q = 16'h8000;
      else
        q = 16'd0 - magnitude[15:0];
    end else begin
      if (magnitude > 17'd32767)
        q = 16'h7FFF;
      else
        q = magnitude[15:0];
    end
  end

endmodule
