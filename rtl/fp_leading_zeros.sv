// Leading-zero count by a binary tree of valid flags.
module fp_leading_zeros #(
  parameter int WIDTH = 77,
  localparam int LEVELS = $clog2(WIDTH),
  localparam int PADDED = 1 << LEVELS
) (
  input  logic [WIDTH-1:0]  value,
  output logic [LEVELS-1:0] count,   // meaningless when all_zero is set
  output logic              all_zero
);

  logic [PADDED-1:0] padded;

  assign padded = {value, {(PADDED - WIDTH){1'b0}}};

  // Block b of level k covers bits [b*2^k +: 2^k]. Its count is the number
  // of leading zeros inside the block and is used only when the block is valid.
  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    localparam int BLOCKS = PADDED >> level;
    logic [BLOCKS-1:0] valid;
    logic [level-1:0] block_count [BLOCKS];

    for (genvar block = 0; block < BLOCKS; block++) begin : node
      if (level == 1) begin : pair
        assign valid[block] = padded[2*block+1] | padded[2*block];
        assign block_count[block] = ~padded[2*block+1];
      end else begin : merge
        logic high_valid;
        assign high_valid = tree[level-1].valid[2*block+1];
        assign valid[block] = high_valid | tree[level-1].valid[2*block];
        assign block_count[block] = high_valid ? {1'b0, tree[level-1].block_count[2*block+1]}
                                               : {1'b1, tree[level-1].block_count[2*block]};
      end
    end
  end

  assign count = tree[LEVELS].block_count[0];
  assign all_zero = ~tree[LEVELS].valid[0];

endmodule
