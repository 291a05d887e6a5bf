// Random and directed comparison of fp_fma with the C model fp32_fma.
module tb_fp_fma;
  timeunit 1ns;
  timeprecision 1ps;

  import "DPI-C" function int unsigned fp32_fma(input int unsigned a, input int unsigned b, input int unsigned c);

  localparam int LATENCY = 4;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;

  // DIRECTED CASES
  // {a, b, c, expected}
  localparam int DIRECTED = 48;
  localparam logic [127:0] DIRECTED_CASES [DIRECTED] = '{
    {32'h3F800000, 32'h3F800000, 32'h00000000, 32'h3F800000},
    {32'h7FC00000, 32'h3F800000, 32'h3F800000, 32'h7FC00000},
    {32'h3F800000, 32'h7F800001, 32'h3F800000, 32'h7FC00000},
    {32'h3F800000, 32'h3F800000, 32'hFFC12345, 32'h7FC00000},
    {32'h7F800000, 32'h00000000, 32'h3F800000, 32'h7FC00000},
    {32'h00000001, 32'hFF800000, 32'h3F800000, 32'h7FC00000},
    {32'h00000000, 32'h7F800000, 32'h7FC00000, 32'h7FC00000},
    {32'h7F800000, 32'h3F800000, 32'hFF800000, 32'h7FC00000},
    {32'h7F800000, 32'hBF800000, 32'h7F800000, 32'h7FC00000},
    {32'h7F800000, 32'h3F800000, 32'h7F800000, 32'h7F800000},
    {32'h7F800000, 32'hBF800000, 32'h3F800000, 32'hFF800000},
    {32'h3F800000, 32'h3F800000, 32'h7F800000, 32'h7F800000},
    {32'h3F800000, 32'h3F800000, 32'hFF800000, 32'hFF800000},
    {32'h00000001, 32'h3F800000, 32'h00000000, 32'h00000000},
    {32'h00000001, 32'h3F800000, 32'h80000000, 32'h00000000},
    {32'h80000001, 32'h3F800000, 32'h80000000, 32'h80000000},
    {32'h3F800000, 32'h3F800000, 32'h007FFFFF, 32'h3F800000},
    {32'h80000000, 32'h3F800000, 32'h80000000, 32'h80000000},
    {32'h00000000, 32'hBF800000, 32'h80000000, 32'h80000000},
    {32'h00000000, 32'h3F800000, 32'h80000000, 32'h00000000},
    {32'h80000000, 32'hBF800000, 32'h80000000, 32'h00000000},
    {32'h00000000, 32'h3F800000, 32'hC0400000, 32'hC0400000},
    {32'h3F800000, 32'h3F800000, 32'hBF800000, 32'h00000000},
    {32'hBF800000, 32'h3F800000, 32'h3F800000, 32'h00000000},
    {32'h7F7FFFFF, 32'h40000000, 32'h00000000, 32'h7F800000},
    {32'hFF7FFFFF, 32'h40000000, 32'h00000000, 32'hFF800000},
    {32'h7F7FFFFF, 32'h3F800000, 32'h7F7FFFFF, 32'h7F800000},
    {32'h7F7FFFFF, 32'h3F800000, 32'h73000000, 32'h7F800000},
    {32'h7F7FFFFF, 32'h3F800000, 32'h72FFFFFF, 32'h7F7FFFFF},
    {32'h00800000, 32'h3F000000, 32'h00000000, 32'h00000000},
    {32'h80800000, 32'h3F000000, 32'h00000000, 32'h80000000},
    {32'h00800000, 32'h3F800000, 32'h00000000, 32'h00800000},
    {32'h00FFFFFF, 32'h3F000000, 32'h00000000, 32'h00000000},
    {32'h00FFFFFF, 32'h3F000001, 32'h00000000, 32'h00800000},
    {32'h00800001, 32'h3F800000, 32'h80800000, 32'h00000000},
    {32'h3F800000, 32'h3F800000, 32'h33800000, 32'h3F800000},
    {32'h3F800001, 32'h3F800000, 32'h33800000, 32'h3F800002},
    {32'h3F800001, 32'h3F800001, 32'hBF800000, 32'h34800000},
    {32'h33800000, 32'h3F800001, 32'h3F800000, 32'h3F800001},
    {32'h337FFFFF, 32'h3F800000, 32'h3F800000, 32'h3F800000},
    {32'h0D800000, 32'h0D800000, 32'h3F800000, 32'h3F800000},
    {32'h8D800000, 32'h0D800000, 32'h3F800000, 32'h3F800000},
    {32'h8D800000, 32'h0D800000, 32'h3F800001, 32'h3F800001},
    {32'h7F000000, 32'h7F000000, 32'hFF7FFFFF, 32'h7F800000},
    {32'h5AD2E80C, 32'hC1100000, 32'h2B8F1D72, 32'hDC6D450D},
    {32'h3F800003, 32'h3FC00000, 32'h0D800000, 32'h3FC00005},
    {32'h3F800003, 32'h3FC00000, 32'h8D800000, 32'h3FC00004},
    {32'h3F800003, 32'h3FC00000, 32'h21800000, 32'h3FC00005}
  };

  // OPERAND BUILDERS
  function automatic logic [31:0] pack(logic sign, int exponent, logic [22:0] fraction);
    return {sign, 8'(exponent), fraction};
  endfunction

  function automatic logic [31:0] random_normal(int low, int high);
    return pack(1'($urandom), int'($urandom_range(high, low)), 23'($urandom));
  endfunction

  function automatic logic [31:0] random_special();
    case ($urandom_range(9, 0))
      0: return 32'h00000000;
      1: return 32'h80000000;
      2: return {1'($urandom), 8'h00, 23'($urandom) | 23'd1};
      3: return {1'($urandom), 8'hFF, 23'd0};
      4: return {1'($urandom), 8'hFF, 23'($urandom) | 23'h400000};
      5: return {1'($urandom), 8'hFF, 23'($urandom) & 23'h3FFFFF | 23'd1};
      6: return {1'($urandom), 31'h7F7FFFFF};
      7: return {1'($urandom), 31'h00800000};
      8: return {1'($urandom), 31'h3F800000};
      default: return {1'($urandom), 31'h007FFFFF};
    endcase
  endfunction

  function automatic int clamp_exponent(int exponent);
    if (exponent < 1)
      return 1;
    if (exponent > 254)
      return 254;
    return exponent;
  endfunction

  function automatic int exponent_of(logic [31:0] x);
    return int'(x[30:23]);
  endfunction

  // PRODUCT TIES
  // The round bit of a product of two significands is bit 22, or bit 23 when the
  // product reaches 2^47. The product is an exact tie when the trailing zeros of
  // the two significands add up to that position. A near tie takes an odd
  // significand for a and solves for b with its inverse modulo 2^(round bit + 1).
  longint product_ties [2][2];   // [round bit - 22][c subtracts]
  longint product_near_ties = 0;

  function automatic logic [23:0] significand_with_zeros(int zeros);
    logic [23:0] value;
    value = {1'b1, 23'($urandom)};
    value = (value >> zeros) << zeros;
    value[zeros] = 1'b1;
    return value;
  endfunction

  function automatic longint unsigned odd_inverse(longint unsigned value);
    longint unsigned inverse;
    inverse = value;
    repeat (5)
      inverse = inverse * (64'd2 - value * inverse);
    return inverse;
  endfunction

  task automatic make_product_tie(output logic [31:0] a, output logic [31:0] b, output logic [31:0] c);
    int                round_bit;
    int                zeros_a;
    longint            offset;
    longint unsigned   significand_a;
    longint unsigned   significand_b;
    longint unsigned   product;
    longint unsigned   modulus;
    logic              near;
    int                distance;
    int                product_exponent;
    int                exponent_a;

    near = $urandom_range(2, 0) == 0;
    offset = 0;
    forever begin
      round_bit = int'($urandom_range(23, 22));
      modulus = 64'd1 << (round_bit + 1);
      if (near) begin
        offset = longint'($urandom_range(3, 1)) << $urandom_range(8, 0);
        if ($urandom_range(1, 0) == 1)
          offset = -offset;
        significand_a = {40'd0, 1'b1, 22'($urandom), 1'b1};
        significand_b = ((64'd1 << round_bit) + 64'(offset)) * odd_inverse(significand_a) & (modulus - 1);
        if (round_bit == 22)
          significand_b |= 64'h800000;
      end else begin
        zeros_a = int'($urandom_range(round_bit, 0));
        significand_a = 64'(significand_with_zeros(zeros_a));
        significand_b = 64'(significand_with_zeros(round_bit - zeros_a));
      end
      product = significand_a * significand_b;
      if (significand_b[63:23] == 41'd1 && product[47] == (round_bit == 23))
        break;
    end
    if ((product & (modulus - 1)) != ((64'd1 << round_bit) + 64'(offset) & (modulus - 1)))
      $fatal(1, "product %h is not the tie that was asked for", product);

    // exponent distance of c under the product
    case ($urandom_range(2, 0))
      0: distance = int'($urandom_range(60, 26));
      1: distance = int'($urandom_range(110, 61));
      default: distance = int'($urandom_range(200, 111));
    endcase
    product_exponent = int'($urandom_range(253, distance + 1 > 253 ? 253 : distance + 1));
    exponent_a = int'($urandom_range(product_exponent + 126 > 254 ? 254 : product_exponent + 126,
                                     product_exponent - 127 < 1 ? 1 : product_exponent - 127));
    a = pack(1'($urandom), exponent_a, significand_a[22:0]);
    b = pack(1'($urandom), product_exponent + 127 - exponent_a, significand_b[22:0]);
    c = random_normal(product_exponent - distance, product_exponent - distance);

    if (near)
      product_near_ties++;
    else if (distance > 74)
      product_ties[round_bit - 22][a[31] ^ b[31] ^ c[31]]++;
  endtask

  // STIMULUS
  // Each vector comes from one family so that cancellation, far alignment,
  // ties, overflow and flush all occur in large numbers.
  int tie_vectors = 0;

  task automatic make_vector(output logic [31:0] a, output logic [31:0] b, output logic [31:0] c);
    int family;
    int product_exponent;
    logic [31:0] product;

    family = int'($urandom_range(107, 0));
    a = random_normal(1, 254);
    b = random_normal(1, 254);
    c = random_normal(1, 254);

    if (family < 10) begin
      a = $urandom;
      b = $urandom;
      c = $urandom;
    end else if (family < 30) begin
      // full exponent range as drawn above
    end else if (family < 45) begin
      a = random_normal(100, 154);
      b = random_normal(100, 154);
      product_exponent = exponent_of(a) + exponent_of(b) - 127;
      c = random_normal(clamp_exponent(product_exponent - 30), clamp_exponent(product_exponent + 30));
    end else if (family < 60) begin
      a = random_normal(90, 164);
      b = random_normal(90, 164);
      // short significands make the product exact, so that the sum can be zero
      if ($urandom_range(3, 0) == 0) begin
        a[11:0] = '0;
        b[11:0] = '0;
      end
      product = fp32_fma(a, b, NEGATIVE_ZERO);
      case ($urandom_range(3, 0))
        0: c = product ^ NEGATIVE_ZERO;
        1: c = (product ^ NEGATIVE_ZERO) ^ 32'($urandom_range(15, 1));
        2: c = (product ^ NEGATIVE_ZERO) + 32'd1;
        default: c = (product ^ NEGATIVE_ZERO) - 32'd1;
      endcase
    end else if (family < 68) begin
      a = random_normal(60, 194);
      b = random_normal(60, 194);
      product_exponent = exponent_of(a) + exponent_of(b) - 127;
      if ($urandom_range(1, 0) == 1)
        c = random_normal(clamp_exponent(product_exponent + 60), clamp_exponent(product_exponent + 130));
      else
        c = random_normal(clamp_exponent(product_exponent - 130), clamp_exponent(product_exponent - 60));
    end else if (family < 76) begin
      // a power of two makes the product exact, and c is half its last place
      a = pack(1'($urandom), int'($urandom_range(140, 110)), 23'd0);
      b = random_normal(60, 190);
      product = fp32_fma(a, b, NEGATIVE_ZERO);
      c = pack(1'($urandom), exponent_of(product) - 24, 23'd0);
      if ($urandom_range(3, 0) == 0)
        c = pack(c[31], exponent_of(product) - 23, 23'h400000);
      if (exponent_of(product) > 24 && exponent_of(product) < 255)
        tie_vectors++;
    end else if (family < 84) begin
      a = random_normal(180, 254);
      product_exponent = int'($urandom_range(262, 248));
      b = random_normal(clamp_exponent(product_exponent - exponent_of(a) + 127), clamp_exponent(product_exponent - exponent_of(a) + 127));
      if ($urandom_range(1, 0) == 1)
        c = random_normal(220, 254);
    end else if (family < 92) begin
      a = random_normal(1, 80);
      product_exponent = int'($urandom_range(6, -30));
      b = random_normal(clamp_exponent(product_exponent - exponent_of(a) + 127), clamp_exponent(product_exponent - exponent_of(a) + 127));
      case ($urandom_range(2, 0))
        0: c = 32'($urandom_range(1, 0)) << 31;
        1: c = random_normal(1, 4);
        default: c = fp32_fma(a, b, NEGATIVE_ZERO) ^ NEGATIVE_ZERO ^ 32'($urandom_range(3, 0));
      endcase
    end else if (family < 100) begin
      a = ($urandom_range(1, 0) == 1) ? random_special() : a;
      b = ($urandom_range(1, 0) == 1) ? random_special() : b;
      c = ($urandom_range(1, 0) == 1) ? random_special() : c;
    end else begin
      make_product_tie(a, b, c);
    end

    if (family >= 10 && family < 92) begin
      if ($urandom_range(99, 0) < 2)
        a = random_special();
      if ($urandom_range(99, 0) < 2)
        b = random_special();
      if ($urandom_range(99, 0) < 2)
        c = random_special();
    end
  endtask

  // COVERAGE COUNTERS
  longint cover_nan_input;
  longint cover_nan_result;
  longint cover_infinite_input;
  longint cover_overflow;
  longint cover_subnormal_input;
  longint cover_zero_input;
  longint cover_flush;
  longint cover_cancellation;
  longint cover_exact_zero;
  longint cover_far_alignment;

  function automatic logic is_normal(logic [31:0] x);
    return x[30:23] != 8'h00 && x[30:23] != 8'hFF;
  endfunction

  task automatic count_coverage(logic [31:0] a, logic [31:0] b, logic [31:0] c, logic [31:0] expected);
    int product_exponent;
    int larger_exponent;
    logic all_normal;

    all_normal = is_normal(a) && is_normal(b) && is_normal(c);
    product_exponent = exponent_of(a) + exponent_of(b) - 127;
    larger_exponent = (product_exponent > exponent_of(c)) ? product_exponent : exponent_of(c);

    if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0) || (c[30:23] == 8'hFF && c[22:0] != 0))
      cover_nan_input++;
    if (expected == 32'h7FC00000)
      cover_nan_result++;
    if ({a[30:0], b[30:0], c[30:0]} != 0 && (a[30:0] == 31'h7F800000 || b[30:0] == 31'h7F800000 || c[30:0] == 31'h7F800000))
      cover_infinite_input++;
    if ((a[30:23] == 0 && a[22:0] != 0) || (b[30:23] == 0 && b[22:0] != 0) || (c[30:23] == 0 && c[22:0] != 0))
      cover_subnormal_input++;
    if (a[30:0] == 0 || b[30:0] == 0 || c[30:0] == 0)
      cover_zero_input++;
    if (is_normal(a) && is_normal(b) && (c[30:23] != 8'hFF) && expected[30:0] == 31'h7F800000)
      cover_overflow++;
    if (is_normal(a) && is_normal(b) && (c[30:0] == 0 || (all_normal && expected == NEGATIVE_ZERO)) && expected[30:0] == 0)
      cover_flush++;
    if (all_normal && expected == 32'h00000000)
      cover_exact_zero++;
    if (all_normal && expected[30:23] != 0 && exponent_of(expected) < larger_exponent - 24)
      cover_cancellation++;
    if (all_normal && (product_exponent - exponent_of(c) > 74 || exponent_of(c) - product_exponent > 74))
      cover_far_alignment++;
  endtask

  // DEVICE UNDER TEST
  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        out_valid;
  logic [31:0] y;

  fp_fma dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .y         (y)
  );

  always #5 clk = ~clk;

  // SCOREBOARD
  logic [127:0] pending [$];
  logic [LATENCY-1:0] valid_history;
  longint compared = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst)
      valid_history <= '0;
    else
      valid_history <= {valid_history[LATENCY-2:0], in_valid};
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (out_valid !== valid_history[LATENCY-1]) begin
        errors++;
        $display("FAIL out_valid is %b, expected %b at %0t", out_valid, valid_history[LATENCY-1], $time);
      end
      if (out_valid === 1'b1) begin
        logic [127:0] entry;
        entry = pending.pop_front();
        compared++;
        if (y !== entry[31:0]) begin
          errors++;
          if (errors <= 20)
            $display("FAIL fma(%h, %h, %h) = %h, expected %h", entry[127:96], entry[95:64], entry[63:32], y, entry[31:0]);
        end
      end
    end
  end

  task automatic issue(logic [31:0] next_a, logic [31:0] next_b, logic [31:0] next_c, logic [31:0] expected);
    @(negedge clk);
    in_valid = 1'b1;
    a = next_a;
    b = next_b;
    c = next_c;
    pending.push_back({next_a, next_b, next_c, expected});
  endtask

  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    a = $urandom;
    b = $urandom;
    c = $urandom;
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    pending.delete();
    rst = 1'b0;
  endtask

  // TEST SEQUENCE
  initial begin
    int vectors;
    int directed_errors;

    if (!$value$plusargs("vectors=%d", vectors))
      vectors = 1200000;
    directed_errors = 0;
    rst = 1'b1;
    in_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    @(negedge clk);
    if (out_valid !== 1'b0) begin
      errors++;
      $display("FAIL out_valid is %b after reset", out_valid);
    end

    // Directed cases go through both the model and the pipeline.
    for (int i = 0; i < DIRECTED; i++) begin
      logic [31:0] model;
      model = fp32_fma(DIRECTED_CASES[i][127:96], DIRECTED_CASES[i][95:64], DIRECTED_CASES[i][63:32]);
      if (model !== DIRECTED_CASES[i][31:0]) begin
        directed_errors++;
        $display("FAIL model fma(%h, %h, %h) = %h, expected %h", DIRECTED_CASES[i][127:96],
                 DIRECTED_CASES[i][95:64], DIRECTED_CASES[i][63:32], model, DIRECTED_CASES[i][31:0]);
      end
      issue(DIRECTED_CASES[i][127:96], DIRECTED_CASES[i][95:64], DIRECTED_CASES[i][63:32], DIRECTED_CASES[i][31:0]);
    end
    errors += directed_errors;

    // Random vectors with idle gaps and one reset in mid-stream.
    for (int i = 0; i < vectors; i++) begin
      logic [31:0] next_a;
      logic [31:0] next_b;
      logic [31:0] next_c;
      logic [31:0] expected;
      if (i == vectors / 2)
        apply_reset(2);
      make_vector(next_a, next_b, next_c);
      expected = fp32_fma(next_a, next_b, next_c);
      count_coverage(next_a, next_b, next_c, expected);
      if ($urandom_range(7, 0) == 0)
        idle();
      issue(next_a, next_b, next_c, expected);
    end

    repeat (LATENCY + 2) idle();

    $display("fp_fma: %0d results compared, %0d errors, %0d left", compared, errors, pending.size());
    $display("cover nan_input %0d nan_result %0d infinite_input %0d overflow %0d", cover_nan_input,
             cover_nan_result, cover_infinite_input, cover_overflow);
    $display("cover subnormal_input %0d zero_input %0d flush %0d exact_zero %0d", cover_subnormal_input,
             cover_zero_input, cover_flush, cover_exact_zero);
    $display("cover cancellation %0d far_alignment %0d ties %0d", cover_cancellation, cover_far_alignment,
             tie_vectors);
    $display("cover product ties far below, c adds %0d %0d, c subtracts %0d %0d, near ties %0d",
             product_ties[0][0], product_ties[1][0], product_ties[0][1], product_ties[1][1], product_near_ties);

    if (errors != 0 || pending.size() != 0)
      $fatal(1, "fp_fma check failed");
    if (vectors >= 100000 && (cover_nan_input == 0 || cover_nan_result == 0 || cover_infinite_input == 0 || cover_overflow == 0
        || cover_subnormal_input == 0 || cover_zero_input == 0 || cover_flush == 0 || cover_exact_zero == 0
        || cover_cancellation == 0 || cover_far_alignment == 0 || tie_vectors == 0 || product_near_ties == 0
        || product_ties[0][0] == 0 || product_ties[0][1] == 0 || product_ties[1][0] == 0 || product_ties[1][1] == 0))
      $fatal(1, "fp_fma stimulus missed a case family");
    $display("PASS fp_fma");
    $finish;
  end

endmodule
