// Radix-4 Booth partial products of a 24x24 significand product, reduced to carry-save form.
module fp_product_tree (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] product_sum,
  output logic [47:0] product_carry
);

  localparam int ROWS = 13;

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // BOOTH DIGITS
  logic [26:0] recoded;
  logic [ROWS-1:0] digit_one;
  logic [ROWS-1:0] digit_two;
  logic [ROWS-1:0] digit_negative;
  logic [47:0] rows [ROWS];

  assign recoded = {2'b00, multiplier, 1'b0};

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      logic [2:0] group;
      group = recoded[2*i +: 3];
      digit_one[i] = group[1] ^ group[0];
      digit_two[i] = (group == 3'b100) || (group == 3'b011);
      digit_negative[i] = group[2];
    end
  end

  // PARTIAL PRODUCT ROWS
  // Each row is kept as its magnitude XOR the sign, with the sign bit inverted.
  // The +1 of a negative row goes into a free low bit of the next row, and the
  // sum of the inverted sign weights is a constant folded into row 0. The top
  // digit is never negative, so row 12 needs neither.
  always_comb begin
    logic [25:0] partial [ROWS];
    for (int i = 0; i < ROWS; i++) begin
      logic [24:0] magnitude;
      magnitude = digit_one[i] ? {1'b0, multiplicand} : digit_two[i] ? {multiplicand, 1'b0} : 25'd0;
      partial[i] = {1'b0, magnitude} ^ {26{digit_negative[i]}};
    end

    rows[0] = {20'h55555, ~partial[0][25], partial[0][25], partial[0][25], partial[0][24:0]};
    for (int i = 1; i < ROWS - 1; i++) begin
      rows[i] = '0;
      rows[i][2*i +: 26] = {~partial[i][25], partial[i][24:0]};
      rows[i][2*i-2] = digit_negative[i-1];
    end
    rows[ROWS-1] = {partial[ROWS-1][23:0], 24'd0};
    rows[ROWS-1][2*ROWS-4] = digit_negative[ROWS-2];
  end

  // CARRY-SAVE TREE
  // Full-width rows keep the code short. Bits that are constant zero are
  // removed by synthesis, and the arithmetic is modulo 2^48 by design.
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(level);
    logic [47:0] row [COUNT];

    if (level == 0) begin : leaves
      assign row = rows;
    end else begin : reduce
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;
      always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
          logic [47:0] x;
          logic [47:0] y;
          logic [47:0] z;
          x = tree[level-1].row[3*g];
          y = tree[level-1].row[3*g+1];
          z = tree[level-1].row[3*g+2];
          row[2*g] = x ^ y ^ z;
          row[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
        for (int r = 3 * GROUPS; r < INPUTS; r++)
          row[r - GROUPS] = tree[level-1].row[r];
      end
    end
  end

  assign product_sum = tree[LEVELS].row[0];
  assign product_carry = tree[LEVELS].row[1];

endmodule
