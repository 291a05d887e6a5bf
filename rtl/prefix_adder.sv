// Parallel-prefix adder with a selectable carry network.
module prefix_adder #(
  parameter int WIDTH = 32,
  parameter string KIND = "SKLANSKY"
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic [WIDTH-1:0] sum,
  output logic             cout
);

  localparam int DEPTH = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int LEVELS = (KIND == "BRENT_KUNG") ? 2 * DEPTH - 1 : (KIND == "HAN_CARLSON") ? DEPTH + 1 : DEPTH;

  // BIT SIGNALS
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] carry;

  assign half_sum = a ^ b;

  // The carry input is folded into bit 0 so that every prefix starts at bit 0.
  always_comb begin
    generate_bit = a & b;
    generate_bit[0] = (a[0] & b[0]) | (half_sum[0] & cin);
  end

  // PREFIX NETWORK
  // Each level holds the group generate and propagate reaching back from bit i.
  for (genvar level = 0; level < LEVELS; level++) begin : stage
    logic [WIDTH-1:0] group_generate_in;
    logic [WIDTH-1:0] group_propagate_in;
    logic [WIDTH-1:0] group_generate;
    // verilator lint_off UNUSEDSIGNAL
    logic [WIDTH-1:0] group_propagate;  // unused after the last level
    // verilator lint_on UNUSEDSIGNAL

    if (level == 0) begin : first
      assign group_generate_in = generate_bit;
      assign group_propagate_in = half_sum;
    end else begin : chained
      assign group_generate_in = stage[level-1].group_generate;
      assign group_propagate_in = stage[level-1].group_propagate;
    end

    always_comb begin
      group_generate = group_generate_in;
      group_propagate = group_propagate_in;
      for (int i = 0; i < WIDTH; i++) begin
        int source;
        source = -1;
        if (KIND == "KOGGE_STONE") begin
          if (i >= (1 << level))
            source = i - (1 << level);
        end else if (KIND == "SKLANSKY") begin
          if (((i >> level) & 1) == 1)
            source = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
        end else if (KIND == "BRENT_KUNG") begin
          if (level < DEPTH) begin
            if ((i + 1) % (2 << level) == 0)
              source = i - (1 << level);
          end else begin
            int span;
            span = 1 << (2 * DEPTH - 2 - level);
            if ((i + 1) % (2 * span) == span && i >= 2 * span)
              source = i - span;
          end
        end else if (KIND == "HAN_CARLSON") begin
          if (level == 0) begin
            if (i % 2 == 1)
              source = i - 1;
          end else if (level < DEPTH) begin
            if (i % 2 == 1 && i >= (1 << level))
              source = i - (1 << level);
          end else begin
            if (i % 2 == 0 && i >= 2)
              source = i - 1;
          end
        end
        if (source >= 0) begin
          group_generate[i] = group_generate_in[i] | (group_propagate_in[i] & group_generate_in[source]);
          group_propagate[i] = group_propagate_in[i] & group_propagate_in[source];
        end
      end
    end
  end

  // SUM
  if (WIDTH == 1) begin : single
    assign carry = cin;
  end else begin : multiple
    assign carry = {stage[LEVELS-1].group_generate[WIDTH-2:0], cin};
  end

  assign sum = half_sum ^ carry;
  assign cout = stage[LEVELS-1].group_generate[WIDTH-1];

  // KIND CHECK
  if (KIND != "KOGGE_STONE" && KIND != "SKLANSKY" && KIND != "BRENT_KUNG" && KIND != "HAN_CARLSON") begin : bad_kind
    $error("prefix_adder: unknown KIND %s", KIND);
  end

endmodule
