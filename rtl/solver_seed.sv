// Reciprocal seed of an FP32 value from a 128-entry table.
module solver_seed (
  input  logic [31:0] x,
  output logic [31:0] seed
);

  logic [7:0] exponent;
  logic [7:0] entry;

  assign exponent = x[30:23];

  // TABLE
  // Entry m is 512 / (257 + 2 m) - 1 in eight fraction bits, rounded half up.
  function automatic logic [7:0] table_entry(input logic [6:0] index);
    int divisor;
    divisor = 257 + 2 * int'(index);
    return 8'((262144 + divisor) / (2 * divisor) - 256);
  endfunction

  always_comb begin
    entry = '0;
    for (int index = 0; index < 128; index++) begin
      if (x[22:16] == 7'(index))
        entry = table_entry(7'(index));
    end
  end

  // SPECIAL VALUES
  always_comb begin
    if (exponent == 8'hFF && x[22:0] != '0)
      seed = 32'h7FC0_0000;
    else if (exponent == 8'hFF)
      seed = {x[31], 31'd0};
    else if (exponent == 8'h00)
      seed = {x[31], 8'hFF, 23'd0};
    else if (exponent >= 8'd253)
      seed = {x[31], 31'd0};
    else
      seed = {x[31], 8'd253 - exponent, entry, 15'd0};
  end

endmodule
