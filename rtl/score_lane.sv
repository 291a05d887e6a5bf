// Scoring lane: the cross-multiplied Sampson test of one correspondence every 16 cycles.
module score_lane #(
  parameter int TAG_BITS = 3
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                take,              // word for this lane on the distribution bus
  input  logic [63:0]         word,
  input  logic [TAG_BITS-1:0] word_tag,
  input  logic                word_first,
  input  logic                word_last,

  input  logic [143:0]        candidate,         // from the group repeater
  input  logic [TAG_BITS-1:0] candidate_tag,

  input  logic                abort_valid,       // from the group repeater
  input  logic [TAG_BITS-1:0] abort_tag,
  input  logic                flush,

  input  logic [3:0]          shift,
  input  logic [17:0]         mantissa_negative,

  output logic                flag_valid,
  output logic                flag_outlier,
  output logic [TAG_BITS-1:0] flag_tag,
  output logic                flag_last,
  output logic                abort_taken,       // lane abort register, the sixth abort stage
  output logic [TAG_BITS-1:0] abort_taken_tag,
  output logic                busy
);

  localparam int WIDTH = 38;
  localparam logic [3:0] LAST_ISSUE = 4'd14;

  localparam logic [1:0] BASE_VALUE = 2'd0;
  localparam logic [1:0] BASE_ACCUMULATOR = 2'd1;
  localparam logic [1:0] BASE_SHIFTED = 2'd2;

  localparam logic [2:0] TERM_ZERO = 3'd0;
  localparam logic [2:0] TERM_E2 = 3'd1;
  localparam logic [2:0] TERM_E5 = 3'd2;
  localparam logic [2:0] TERM_E6 = 3'd3;
  localparam logic [2:0] TERM_E7 = 3'd4;
  localparam logic [2:0] TERM_E8 = 3'd5;
  localparam logic [2:0] TERM_RESIDUE = 3'd6;    // (C mod 4) << 13

  // ABORT STAGE
  logic                abort_valid_q;
  logic [TAG_BITS-1:0] abort_tag_q;
  logic                flush_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_valid_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      abort_valid_q <= abort_valid;
      flush_q <= flush;
    end
  end

  always_ff @(posedge clk) begin
    abort_tag_q <= abort_tag;
  end

  // CAPTURE
  logic [63:0]         word_q;
  logic [143:0]        matrix;
  logic [TAG_BITS-1:0] matrix_tag;
  logic                matrix_aborted;
  logic                drop;
  logic                ignore;
  logic                start;

  assign drop = abort_valid_q && abort_tag_q == matrix_tag;
  assign ignore = !word_first && word_tag == matrix_tag && (matrix_aborted || drop);
  assign start = take && !ignore && !flush_q;

  always_ff @(posedge clk) begin
    if (start)
      word_q <= word;
    if (take && word_first)
      matrix <= candidate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_tag <= '0;
      matrix_aborted <= 1'b0;
    end else if (take && word_first) begin
      matrix_tag <= word_tag;
      matrix_aborted <= 1'b0;
    end else if (drop) begin
      matrix_aborted <= 1'b1;
    end
  end

  // STEP COUNTER
  logic                running;
  logic [3:0]          step;
  logic [TAG_BITS-1:0] work_tag;
  logic                work_last;
  logic                cancel_work;

  assign cancel_work = flush_q || (drop && work_tag == matrix_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
    end else if (cancel_work) begin
      running <= 1'b0;
    end else if (running) begin
      running <= step != LAST_ISSUE;
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      work_tag <= word_tag;
      work_last <= word_last;
    end
  end

  // OPERANDS
  logic signed [17:0] element [9];
  logic signed [17:0] x1;
  logic signed [17:0] y1;
  logic signed [17:0] x2;
  logic signed [17:0] y2;

  for (genvar i = 0; i < 9; i++) begin : unpack
    assign element[i] = {{2{matrix[16*i+15]}}, matrix[16*i +: 16]};
  end

  assign x1 = {{2{word_q[15]}}, word_q[15:0]};
  assign y1 = {{2{word_q[31]}}, word_q[31:16]};
  assign x2 = {{2{word_q[47]}}, word_q[47:32]};
  assign y2 = {{2{word_q[63]}}, word_q[63:48]};

  logic [WIDTH-1:0] accumulator_0;
  logic [WIDTH-1:0] accumulator_1;
  logic [32:0]      line_a;                      // E x1 first row, units 2^-27
  logic [32:0]      line_b;
  logic [17:0]      gradient_d;                  // (E^T x2) first element >> 15
  logic [17:0]      gradient_f;

  logic signed [17:0] a_high;
  logic signed [17:0] b_high;
  logic signed [17:0] a_low;
  logic signed [17:0] b_low;
  logic signed [17:0] low_sum;
  logic signed [17:0] residual_window;
  logic signed [17:0] gradient_scaled;

  assign a_high = line_a[32:15];
  assign b_high = line_b[32:15];
  assign a_low = {3'b000, line_a[14:0]};
  assign b_low = {3'b000, line_b[14:0]};
  assign low_sum = accumulator_0[32:15];

  // Residual window
  logic signed [33:0] residual;
  logic signed [33:0] residual_shifted;
  logic               residual_fits;

  assign residual = accumulator_1[33:0];
  assign residual_shifted = residual >>> shift;
  assign residual_fits = &residual_shifted[33:17] || !(|residual_shifted[33:17]);

  always_comb begin
    if (residual_fits)
      residual_window = residual_shifted[17:0];
    else if (residual_shifted[33])
      residual_window = 18'sh20000;
    else
      residual_window = 18'sh1FFFF;
  end

  // Scaled gradient sum
  always_comb begin
    if (|accumulator_0[WIDTH-1:30])
      gradient_scaled = 18'sh1FFFF;
    else
      gradient_scaled = {1'b0, accumulator_0[29:13]};
  end

  // ISSUE TABLE
  // Bit k of an issue mask is set when the unit issues in step k.
  localparam logic [15:0] ISSUE_STEPS_0 = 16'b0000_1111_1100_1111;
  localparam logic [15:0] ISSUE_STEPS_1 = 16'b0110_0100_1111_1111;

  logic               issue_0;
  logic               issue_1;
  logic signed [17:0] operand_a_0;
  logic signed [17:0] operand_b_0;
  logic signed [17:0] operand_a_1;
  logic signed [17:0] operand_b_1;
  logic [1:0]         mode_0;
  logic [1:0]         mode_1;
  logic [2:0]         term_0;
  logic [2:0]         term_1;

  assign issue_0 = running && ISSUE_STEPS_0[step];
  assign issue_1 = running && ISSUE_STEPS_1[step];

  // Unit 0
  always_comb begin
    case (step)
      4'd0: operand_a_0 = element[0];
      4'd1: operand_a_0 = element[1];
      4'd2: operand_a_0 = element[3];
      4'd3: operand_a_0 = element[4];
      4'd6: operand_a_0 = x2;
      4'd7: operand_a_0 = y2;
      4'd8: operand_a_0 = a_high;
      4'd9: operand_a_0 = b_high;
      4'd10: operand_a_0 = gradient_d;
      4'd11: operand_a_0 = gradient_f;
      default: operand_a_0 = 'x;
    endcase
  end

  always_comb begin
    case (step)
      4'd0: operand_b_0 = x1;
      4'd1: operand_b_0 = y1;
      4'd2: operand_b_0 = x1;
      4'd3: operand_b_0 = y1;
      4'd6: operand_b_0 = a_low;
      4'd7: operand_b_0 = b_low;
      4'd8: operand_b_0 = a_high;
      4'd9: operand_b_0 = b_high;
      4'd10: operand_b_0 = gradient_d;
      4'd11: operand_b_0 = gradient_f;
      default: operand_b_0 = 'x;
    endcase
  end

  always_comb begin
    case (step)
      4'd0: term_0 = TERM_E2;
      4'd2: term_0 = TERM_E5;
      4'd6: term_0 = TERM_RESIDUE;
      default: term_0 = TERM_ZERO;
    endcase
  end

  assign mode_0 = (step == 4'd0 || step == 4'd2 || step == 4'd6 || step == 4'd8) ? BASE_VALUE : BASE_ACCUMULATOR;

  // Unit 1
  always_comb begin
    case (step)
      4'd0: operand_a_1 = element[0];
      4'd1: operand_a_1 = element[3];
      4'd2: operand_a_1 = element[1];
      4'd3: operand_a_1 = element[4];
      4'd4: operand_a_1 = element[6];
      4'd5: operand_a_1 = element[7];
      4'd6: operand_a_1 = x2;
      4'd7: operand_a_1 = y2;
      4'd10: operand_a_1 = low_sum;
      4'd13: operand_a_1 = residual_window;
      4'd14: operand_a_1 = gradient_scaled;
      default: operand_a_1 = 'x;
    endcase
  end

  always_comb begin
    case (step)
      4'd0: operand_b_1 = x2;
      4'd1: operand_b_1 = y2;
      4'd2: operand_b_1 = x2;
      4'd3: operand_b_1 = y2;
      4'd4: operand_b_1 = x1;
      4'd5: operand_b_1 = y1;
      4'd6: operand_b_1 = a_high;
      4'd7: operand_b_1 = b_high;
      4'd10: operand_b_1 = 18'sd1;
      4'd13: operand_b_1 = residual_window;
      4'd14: operand_b_1 = mantissa_negative;
      default: operand_b_1 = 'x;
    endcase
  end

  always_comb begin
    case (step)
      4'd0: term_1 = TERM_E6;
      4'd2: term_1 = TERM_E7;
      4'd4: term_1 = TERM_E8;
      default: term_1 = TERM_ZERO;
    endcase
  end

  always_comb begin
    case (step)
      4'd0: mode_1 = BASE_VALUE;
      4'd2: mode_1 = BASE_VALUE;
      4'd4: mode_1 = BASE_VALUE;
      4'd6: mode_1 = BASE_SHIFTED;
      4'd13: mode_1 = BASE_VALUE;
      default: mode_1 = BASE_ACCUMULATOR;
    endcase
  end

  // HELD LINE VALUES
  always_ff @(posedge clk) begin
    if (running && step == 4'd4) begin
      line_a <= accumulator_0[32:0];
      gradient_d <= accumulator_1[32:15];
    end
    if (running && step == 4'd6) begin
      line_b <= accumulator_0[32:0];
      gradient_f <= accumulator_1[32:15];
    end
  end

  // BASE TERMS
  // The term code travels two cycles behind the issue, and the matrix is still stable then.
  logic [2:0] term_0_d1;
  logic [2:0] term_0_d2;
  logic [2:0] term_1_d1;
  logic [2:0] term_1_d2;

  always_ff @(posedge clk) begin
    term_0_d1 <= term_0;
    term_0_d2 <= term_0_d1;
    term_1_d1 <= term_1;
    term_1_d2 <= term_1_d1;
  end

  function automatic logic [WIDTH-1:0] scaled_element(input logic [15:0] value);
    return {{(WIDTH - 29){value[15]}}, value[15:0], 13'b0};
  endfunction

  logic [WIDTH-1:0] base_0;
  logic [WIDTH-1:0] base_1;

  always_comb begin
    case (term_0_d2)
      TERM_E2: base_0 = scaled_element(matrix[47:32]);
      TERM_E5: base_0 = scaled_element(matrix[95:80]);
      TERM_RESIDUE: base_0 = {{(WIDTH - 15){1'b0}}, accumulator_1[1:0], 13'b0};
      default: base_0 = '0;
    endcase
  end

  always_comb begin
    case (term_1_d2)
      TERM_E6: base_1 = scaled_element(matrix[111:96]);
      TERM_E7: base_1 = scaled_element(matrix[127:112]);
      TERM_E8: base_1 = scaled_element(matrix[143:128]);
      default: base_1 = '0;
    endcase
  end

  // MULTIPLY-ACCUMULATE UNITS
  score_mac #(
    .WIDTH(WIDTH)
  ) u_mac_0 (
    .clk(clk),
    .rst(rst),
    .issue(issue_0),
    .operand_a(operand_a_0),
    .operand_b(operand_b_0),
    .base_mode(mode_0),
    .base_value(base_0),
    .accumulator(accumulator_0)
  );

  score_mac #(
    .WIDTH(WIDTH)
  ) u_mac_1 (
    .clk(clk),
    .rst(rst),
    .issue(issue_1),
    .operand_a(operand_a_1),
    .operand_b(operand_b_1),
    .base_mode(mode_1),
    .base_value(base_1),
    .accumulator(accumulator_1)
  );

  // RESULT PIPELINE
  // Q stands in unit 1 three cycles after the last issue.
  logic [2:0]          pending_valid;
  logic [TAG_BITS-1:0] pending_tag [3];
  logic [2:0]          pending_last;
  logic [2:0]          pending_cancel;

  for (genvar k = 0; k < 3; k++) begin : cancel_check
    assign pending_cancel[k] = flush_q || (drop && pending_tag[k] == matrix_tag);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      flag_valid <= 1'b0;
    end else begin
      pending_valid[0] <= running && step == LAST_ISSUE && !cancel_work;
      pending_valid[1] <= pending_valid[0] && !pending_cancel[0];
      pending_valid[2] <= pending_valid[1] && !pending_cancel[1];
      flag_valid <= pending_valid[2] && !pending_cancel[2];
    end
  end

  always_ff @(posedge clk) begin
    pending_tag[0] <= work_tag;
    pending_last[0] <= work_last;
    pending_tag[1] <= pending_tag[0];
    pending_last[1] <= pending_last[0];
    pending_tag[2] <= pending_tag[1];
    pending_last[2] <= pending_last[1];
    if (pending_valid[2]) begin
      flag_outlier <= !accumulator_1[WIDTH-1] && |accumulator_1[WIDTH-2:0];
      flag_tag <= pending_tag[2];
      flag_last <= pending_last[2];
    end
  end

  assign abort_taken = abort_valid_q;
  assign abort_taken_tag = abort_tag_q;

  assign busy = running || |pending_valid || flag_valid || abort_valid_q || flush_q;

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
  // A new word comes 16 cycles after the last one, after the issue window has closed.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) start |-> !running);

  // Work is dropped only for an abort of this lane's own candidate.
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (running && cancel_work && !flush_q) |-> (abort_valid_q && abort_tag_q == matrix_tag && work_tag == matrix_tag));
  for (genvar k = 0; k < 3; k++) begin : cancel_tag_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      (pending_valid[k] && pending_cancel[k] && !flush_q) |-> (abort_tag_q == matrix_tag && pending_tag[k] == abort_tag_q));
  end

  // The repeater must hold the candidate of the first word.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) (take && word_first) |-> candidate_tag == word_tag);

endmodule
