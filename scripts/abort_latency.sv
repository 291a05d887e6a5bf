// Measures the abort latency inside the scorer, from the outlier that reaches the limit to the lane abort register.
module abort_latency #(
  parameter int LANES = 8,
  parameter int TAG_BITS = 3
) (
  input logic                clk,
  input logic                rst,
  input logic                flush,
  input logic                bus_valid,
  input logic                bus_first,
  input logic [TAG_BITS-1:0] bus_tag,
  input logic [LANES-1:0]    flag_valid,
  input logic [LANES-1:0]    flag_outlier,
  input logic [TAG_BITS-1:0] flag_tag [LANES],
  input logic [10:0]         n_corr,
  input logic [10:0]         best_inliers,
  input logic [LANES-1:0]    abort_taken,
  input logic [TAG_BITS-1:0] abort_taken_tag [LANES]
);

  localparam int TAGS = 1 << TAG_BITS;

  int outliers [TAGS];
  bit reached [TAGS];
  int reached_cycle [TAGS];
  int cycle = 0;
  int worst = 0;
  int measured = 0;
  int unexplained = 0;

  // The cycle in which an outlier stands in a lane result register counts as the first.
  always @(posedge clk) begin
    int limit;
    cycle++;
    limit = int'(n_corr) - int'(best_inliers);

    if (rst || flush) begin
      foreach (reached[t]) begin
        reached[t] = 0;
        outliers[t] = 0;
      end
    end else begin
      if (bus_valid && bus_first) begin
        outliers[bus_tag] = 0;
        reached[bus_tag] = 0;
      end

      for (int j = 0; j < LANES; j++) begin
        if (flag_valid[j] && flag_outlier[j])
          outliers[flag_tag[j]]++;
      end
      foreach (reached[t]) begin
        if (!reached[t] && limit > 0 && outliers[t] >= limit) begin
          reached[t] = 1;
          reached_cycle[t] = cycle;
        end
      end

      for (int j = 0; j < LANES; j++) begin
        if (abort_taken[j]) begin
          if (!reached[abort_taken_tag[j]]) begin
            unexplained++;
          end else begin
            measured++;
            if (cycle - reached_cycle[abort_taken_tag[j]] + 1 > worst)
              worst = cycle - reached_cycle[abort_taken_tag[j]] + 1;
          end
        end
      end
    end
  end

  final begin
    $display("FIGURE abort_latency_cycles %0d", worst);
    $display("abort latency: %0d lane aborts measured, %0d with no outlier limit reached", measured, unexplained);
  end

endmodule

bind scorer abort_latency #(.LANES(LANES), .TAG_BITS(TAG_BITS)) u_abort_latency (.*);
