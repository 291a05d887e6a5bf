// Four-stage FP32 fused multiply-add with flush to zero and round to nearest even.
module fp_fma (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] y
);

  // The sum is formed in a 76-bit window. The product occupies bits 49:2 and
  // the addend starts at bits 75:52 before its right shift.
  localparam int WINDOW = 76;
  localparam int SHIFT_LIMIT = WINDOW + 23;   // the hidden one of c stays in the aligner
  localparam int LOW_BITS = 7;

  // STAGE 1 OPERANDS
  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic [22:0] fraction_c;

  assign {sign_a, exponent_a, fraction_a} = a;
  assign {sign_b, exponent_b, fraction_b} = b;
  assign {sign_c, exponent_c, fraction_c} = c;

  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic infinite_a;
  logic infinite_b;
  logic infinite_c;
  logic nan_input;

  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign infinite_a = exponent_a == 8'hFF && fraction_a == 23'd0;
  assign infinite_b = exponent_b == 8'hFF && fraction_b == 23'd0;
  assign infinite_c = exponent_c == 8'hFF && fraction_c == 23'd0;
  assign nan_input = (exponent_a == 8'hFF && fraction_a != 23'd0)
                  || (exponent_b == 8'hFF && fraction_b != 23'd0)
                  || (exponent_c == 8'hFF && fraction_c != 23'd0);

  // STAGE 1 SPECIAL RESULTS
  logic product_sign;
  logic product_zero;
  logic product_infinite;
  logic special_nan;
  logic special_infinite;
  logic special_zero;
  logic special_sign;

  assign product_sign = sign_a ^ sign_b;
  assign product_zero = zero_a || zero_b;
  assign product_infinite = infinite_a || infinite_b;

  assign special_nan = nan_input
                    || (product_infinite && product_zero)
                    || (product_infinite && infinite_c && product_sign != sign_c);
  assign special_infinite = product_infinite || infinite_c;
  assign special_zero = product_zero && zero_c;

  always_comb begin
    if (product_infinite)
      special_sign = product_sign;
    else if (infinite_c)
      special_sign = sign_c;
    else
      special_sign = product_sign & sign_c;
  end

  // STAGE 1 PRODUCT TREE
  // Flushed operands still enter the tree with a hidden one. Their product is
  // discarded in stage 2, which keeps the zero test off the tree's input.
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  fp_product_tree u_product_tree (
    .multiplicand  ({1'b1, fraction_a}),
    .multiplier    ({1'b1, fraction_b}),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  // The carry row is constant zero in most of bits 6:0, so these columns are
  // added here and no constant register is left for synthesis to remove.
  logic [LOW_BITS:0] product_low;

  assign product_low = {1'b0, product_sum[LOW_BITS-1:0]} + {1'b0, product_carry[LOW_BITS-1:0]};

  // STAGE 1 ALIGNMENT
  // The window exponent is the biased exponent that a result with its leading
  // one in window bit 75 would have. A product that is zero, or an addend that
  // lies above the product, pins the addend to the top of the window.
  // A far addend is clamped at 99 places, where its hidden one still reaches the
  // jam bit. At the full aligner width of 100 it would vanish, and a product
  // that is an exact tie would then round as if c were zero.
  logic signed [9:0] product_exponent;
  logic signed [9:0] shift_difference;
  logic signed [9:0] window_exponent;
  logic [6:0]        addend_shift;
  logic [23:0]       addend_significand;

  assign product_exponent = $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd100;
  assign shift_difference = product_exponent - $signed({2'b00, exponent_c});
  assign addend_significand = zero_c ? 24'd0 : {1'b1, fraction_c};

  always_comb begin
    if (product_zero || (!zero_c && shift_difference < 0)) begin
      window_exponent = $signed({2'b00, exponent_c});
      addend_shift = 7'd0;
    end else begin
      window_exponent = product_exponent;
      if (zero_c || shift_difference > 10'(SHIFT_LIMIT))
        addend_shift = 7'(SHIFT_LIMIT);
      else
        addend_shift = shift_difference[6:0];
    end
  end

  // STAGE 1 REGISTERS
  logic                     stage1_valid;
  logic [47:LOW_BITS]       stage1_product_sum;
  logic [47:LOW_BITS]       stage1_product_carry;
  logic [LOW_BITS:0]        stage1_product_low;     // with the carry into bit 7
  logic [23:0]              stage1_addend;
  logic [6:0]               stage1_shift;
  logic signed [9:0]        stage1_exponent;
  logic                     stage1_product_zero;
  logic                     stage1_product_sign;
  logic                     stage1_addend_sign;
  logic                     stage1_special;
  logic                     stage1_special_nan;
  logic                     stage1_special_zero;
  logic                     stage1_special_sign;

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    stage1_product_sum <= product_sum[47:LOW_BITS];
    stage1_product_carry <= product_carry[47:LOW_BITS];
    stage1_product_low <= product_low;
    stage1_addend <= addend_significand;
    stage1_shift <= addend_shift;
    stage1_exponent <= window_exponent;
    stage1_product_zero <= product_zero;
    stage1_product_sign <= product_sign;
    stage1_addend_sign <= sign_c;
    stage1_special <= special_nan || special_infinite || special_zero;
    stage1_special_nan <= special_nan;
    stage1_special_zero <= special_zero;
    stage1_special_sign <= special_sign;
  end

  // STAGE 2 PRODUCT ADD
  logic [47:LOW_BITS] product_high;
  logic [47:0]        product;

  prefix_adder #(.WIDTH(48 - LOW_BITS), .KIND("SKLANSKY")) u_product_adder (
    .a    (stage1_product_sum),
    .b    (stage1_product_carry),
    .cin  (stage1_product_low[LOW_BITS]),
    .sum  (product_high),
    .cout ()
  );

  assign product = stage1_product_zero ? 48'd0 : {product_high, stage1_product_low[LOW_BITS-1:0]};

  // STAGE 2 ADDEND ALIGNMENT
  // Bits shifted below the window are ORed into window bit 0. The product never
  // reaches window bits 1:0, so a jammed sum or difference is odd and rounds like
  // the exact one, also when c only breaks a tie of the product.
  logic [WINDOW+23:0] addend_wide;
  logic [WINDOW-1:0]  window_addend;

  assign addend_wide = {stage1_addend, {WINDOW{1'b0}}} >> stage1_shift;
  assign window_addend = {addend_wide[WINDOW+23:25], addend_wide[24] | (|addend_wide[23:0])};

  // STAGE 2 REGISTERS
  logic                     stage2_valid;
  logic [47:0]              stage2_product;
  logic [WINDOW-1:0]        stage2_addend;
  logic signed [9:0]        stage2_exponent;
  logic                     stage2_product_sign;
  logic                     stage2_addend_sign;
  logic                     stage2_special;
  logic                     stage2_special_nan;
  logic                     stage2_special_zero;
  logic                     stage2_special_sign;

  always_ff @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_product <= product;
    stage2_addend <= window_addend;
    stage2_exponent <= stage1_exponent;
    stage2_product_sign <= stage1_product_sign;
    stage2_addend_sign <= stage1_addend_sign;
    stage2_special <= stage1_special;
    stage2_special_nan <= stage1_special_nan;
    stage2_special_zero <= stage1_special_zero;
    stage2_special_sign <= stage1_special_sign;
  end

  // STAGE 3 WIDE ADD
  // Both differences are formed so that the magnitude never needs a second
  // negation. The sum of an effective addition always fits in the window.
  logic              effective_subtract;
  logic [WINDOW-1:0] window_product;
  logic [WINDOW-1:0] forward_sum;
  logic              forward_carry;
  logic [WINDOW-1:0] reverse_sum;
  logic              addend_larger;
  logic [WINDOW-1:0] magnitude;
  logic              result_sign;

  assign effective_subtract = stage2_product_sign ^ stage2_addend_sign;
  assign window_product = {{(WINDOW-50){1'b0}}, stage2_product, 2'b00};

  prefix_adder #(.WIDTH(WINDOW), .KIND("KOGGE_STONE")) u_forward_adder (
    .a    (window_product),
    .b    (stage2_addend ^ {WINDOW{effective_subtract}}),
    .cin  (effective_subtract),
    .sum  (forward_sum),
    .cout (forward_carry)
  );

  prefix_adder #(.WIDTH(WINDOW), .KIND("KOGGE_STONE")) u_reverse_adder (
    .a    (stage2_addend),
    .b    (~window_product),
    .cin  (1'b1),
    .sum  (reverse_sum),
    .cout ()
  );

  assign addend_larger = effective_subtract && !forward_carry;
  assign magnitude = addend_larger ? reverse_sum : forward_sum;
  assign result_sign = addend_larger ? stage2_addend_sign : stage2_product_sign;

  // STAGE 3 LEADING ZEROS
  logic [6:0] leading_zeros;
  logic       sum_zero;

  fp_leading_zeros #(.WIDTH(WINDOW)) u_leading_zeros (
    .value    (magnitude),
    .count    (leading_zeros),
    .all_zero (sum_zero)
  );

  // STAGE 3 REGISTERS
  logic                     stage3_valid;
  logic [WINDOW-2:0]        stage3_magnitude;       // the leading one is implied
  logic [6:0]               stage3_leading_zeros;
  logic                     stage3_sum_zero;
  logic                     stage3_sign;
  logic signed [9:0]        stage3_exponent;
  logic                     stage3_special;
  logic                     stage3_special_nan;
  logic                     stage3_special_zero;
  logic                     stage3_special_sign;

  always_ff @(posedge clk) begin
    if (rst)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_magnitude <= magnitude[WINDOW-2:0];
    stage3_leading_zeros <= leading_zeros;
    stage3_sum_zero <= sum_zero;
    stage3_sign <= result_sign;
    stage3_exponent <= stage2_exponent;
    stage3_special <= stage2_special;
    stage3_special_nan <= stage2_special_nan;
    stage3_special_zero <= stage2_special_zero;
    stage3_special_sign <= stage2_special_sign;
  end

  // STAGE 4 NORMALIZE
  logic [WINDOW-2:0] normalized;
  logic [22:0]       fraction;
  logic              round_bit;
  logic              sticky;
  logic              round_up;

  assign normalized = stage3_magnitude << stage3_leading_zeros;
  assign fraction = normalized[WINDOW-2:WINDOW-24];
  assign round_bit = normalized[WINDOW-25];
  assign sticky = |normalized[WINDOW-26:0];
  assign round_up = round_bit && (sticky || fraction[0]);

  // STAGE 4 ROUND
  // The increment is computed unconditionally so that the late round decision
  // only drives a select. The hidden bit is one here, so a carry out of the
  // fraction means the significand wrapped to 2^24.
  logic [22:0] fraction_next;
  logic        fraction_wrap;
  logic [22:0] fraction_rounded;
  logic        rounding_carry;

  prefix_adder #(.WIDTH(23), .KIND("SKLANSKY")) u_round_incrementer (
    .a    (fraction),
    .b    (23'd0),
    .cin  (1'b1),
    .sum  (fraction_next),
    .cout (fraction_wrap)
  );

  assign fraction_rounded = round_up ? fraction_next : fraction;
  assign rounding_carry = round_up && fraction_wrap;

  // STAGE 4 EXPONENT
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_rounded;
  logic              overflow;
  logic              underflow;

  assign exponent = stage3_exponent - $signed({3'b000, stage3_leading_zeros});
  assign exponent_rounded = exponent + $signed({9'd0, rounding_carry});
  assign overflow = exponent_rounded >= 10'sd255;
  assign underflow = exponent_rounded <= 10'sd0;

  // STAGE 4 RESULT
  logic [31:0] result;

  always_comb begin
    if (stage3_special_nan)
      result = 32'h7FC00000;
    else if (stage3_special_zero)
      result = {stage3_special_sign, 31'd0};
    else if (stage3_special)
      result = {stage3_special_sign, 8'hFF, 23'd0};
    else if (stage3_sum_zero)
      result = 32'd0;
    else if (overflow)
      result = {stage3_sign, 8'hFF, 23'd0};
    else if (underflow)
      result = {stage3_sign, 31'd0};
    else
      result = {stage3_sign, exponent_rounded[7:0], fraction_rounded};
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
