// Reduction of the lane flags into outlier and inlier counts, with the flag reduction register.
module outlier_tree #(
  parameter int LANES = 8,
  parameter int TAG_BITS = 3,
  parameter int COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic [LANES-1:0]      flag_valid,
  input  logic [LANES-1:0]      flag_outlier,
  input  logic [LANES-1:0]      flag_last,
  input  logic [TAG_BITS-1:0]   flag_tag [LANES],
  output logic                  valid,
  output logic [COUNT_BITS-1:0] outliers,
  output logic [COUNT_BITS-1:0] inliers,
  output logic [TAG_BITS-1:0]   tag,
  output logic                  last
);

  localparam int LEVELS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int LEAVES = 1 << LEVELS;

  // LEAVES
  logic [LEAVES-1:0] outlier_leaf;
  logic [LEAVES-1:0] inlier_leaf;

  logic [LANES-1:0] inlier_flag;

  assign inlier_flag = flag_valid & ~flag_outlier;
  assign outlier_leaf = LEAVES'(flag_valid & flag_outlier);
  assign inlier_leaf = LEAVES'(inlier_flag);

  // ADDER LEVELS
  // Level l adds pairs of l-bit counts, and the carry out becomes the new top bit.
  for (genvar l = 1; l <= LEVELS; l++) begin : level
    logic [l:0] outlier_sum [LEAVES >> l];
    logic [l:0] inlier_sum [LEAVES >> l];

    for (genvar n = 0; n < (LEAVES >> l); n++) begin : node
      logic [l-1:0] outlier_left;
      logic [l-1:0] outlier_right;
      logic [l-1:0] inlier_left;
      logic [l-1:0] inlier_right;

      if (l == 1) begin : first
        assign outlier_left = outlier_leaf[2*n];
        assign outlier_right = outlier_leaf[2*n+1];
        assign inlier_left = inlier_leaf[2*n];
        assign inlier_right = inlier_leaf[2*n+1];
      end else begin : upper
        assign outlier_left = level[l-1].outlier_sum[2*n];
        assign outlier_right = level[l-1].outlier_sum[2*n+1];
        assign inlier_left = level[l-1].inlier_sum[2*n];
        assign inlier_right = level[l-1].inlier_sum[2*n+1];
      end

      prefix_adder #(
        .WIDTH(l),
        .KIND("SKLANSKY")
      ) u_outlier_adder (
        .a(outlier_left),
        .b(outlier_right),
        .cin(1'b0),
        .sum(outlier_sum[n][l-1:0]),
        .cout(outlier_sum[n][l])
      );

      prefix_adder #(
        .WIDTH(l),
        .KIND("SKLANSKY")
      ) u_inlier_adder (
        .a(inlier_left),
        .b(inlier_right),
        .cin(1'b0),
        .sum(inlier_sum[n][l-1:0]),
        .cout(inlier_sum[n][l])
      );
    end
  end

  // TAG AND LAST
  logic [TAG_BITS-1:0] tag_any;
  logic                last_any;

  always_comb begin
    tag_any = '0;
    last_any = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (flag_valid[j])
        tag_any = tag_any | flag_tag[j];
      last_any = last_any | (flag_valid[j] & flag_last[j]);
    end
  end

  // FLAG REDUCTION REGISTER
  always_ff @(posedge clk) begin
    if (rst || flush)
      valid <= 1'b0;
    else
      valid <= |flag_valid;
  end

  always_ff @(posedge clk) begin
    outliers <= COUNT_BITS'(level[LEVELS].outlier_sum[0]);
    inliers <= COUNT_BITS'(level[LEVELS].inlier_sum[0]);
    tag <= tag_any;
    last <= last_any;
  end

  // RESET SEEN
  // From a random start state the checks would fail before any register has been reset, so they start one edge
  // after the first edge that samples rst. Synthesis leaves this block out, since only assertions read the flag.
  bit reset_seen = 1'b0;

  initial begin
    @(posedge clk iff rst);
    @(posedge clk);
    reset_seen = 1'b1;
  end

  // CHECKS
  // The lanes are staggered by one cycle, so at most one flag arrives in a cycle.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) $onehot0(flag_valid));

endmodule
