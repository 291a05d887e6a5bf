// Best candidate, retired-sample count and stop decision of a frame.
module terminator (
  input  logic         clk,
  input  logic         rst,
  input  logic         run_start,
  input  logic [10:0]  n_corr,
  input  logic [15:0]  max_samples,
  input  logic         done_valid,
  input  logic [10:0]  done_inliers,
  input  logic         done_aborted,
  input  logic [143:0] done_matrix,
  input  logic         retire,
  output logic [4:0]   table_index,
  input  logic [15:0]  table_value,
  output logic         stop,
  output logic         stop_by_maximum,
  output logic [10:0]  best_inliers,
  output logic         best_valid,
  output logic [143:0] best_matrix,
  output logic [15:0]  samples_done
);

  // STATE
  logic        counting;          // from run_start until the stop
  logic [3:0]  pending;           // retirements waiting for a decision
  logic [15:0] next_count;        // samples_done + 1
  logic [15:0] required;          // TABLE[table_index], registered
  logic        lookup;            // table_value not yet in required
  logic        dividing;
  logic [2:0]  step;
  logic [15:0] remainder;
  logic [4:0]  quotient;

  // DECISION
  logic        decide;
  logic        table_met;
  logic        maximum_met;
  logic        stop_now;
  logic        improve;

  assign table_met = next_count >= required;
  assign maximum_met = next_count >= max_samples;

  // A retirement is decided only once the ratio index and the table entry match the current best, so the
  // decision sees exactly the candidates scored up to that retirement.
  assign decide = counting & (pending != 4'd0) & ~dividing & ~lookup;
  assign stop_now = decide & (table_met | maximum_met);

  // A candidate finishing in the cycle of a stopping decision belongs to a later sample and is ignored.
  assign improve = counting & ~stop_now & done_valid & ~done_aborted & (done_inliers > best_inliers);

  // COUNTING
  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      pending <= 4'd0;
      samples_done <= 16'd0;
      next_count <= 16'd1;
      stop <= 1'b0;
      stop_by_maximum <= 1'b0;
    end else if (run_start) begin
      counting <= 1'b1;
      pending <= 4'd0;
      samples_done <= 16'd0;
      next_count <= 16'd1;
      stop <= 1'b0;
      stop_by_maximum <= 1'b0;
    end else begin
      stop <= stop_now;
      if (stop_now) begin
        counting <= 1'b0;
        stop_by_maximum <= ~table_met;
      end
      if (stop_now) begin
        pending <= 4'd0;
      end else if (counting) begin
        pending <= pending + {3'd0, retire} - {3'd0, decide};
      end
      if (decide) begin
        samples_done <= next_count;
        next_count <= next_count + 16'd1;
      end
    end
  end

  // BEST CANDIDATE
  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      best_inliers <= 11'd0;
      best_valid <= 1'b0;
    end else if (improve) begin
      best_inliers <= done_inliers;
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (improve) begin
      best_matrix <= done_matrix;
    end
  end

  // RATIO INDEX
  // Restoring division of 32 * best by N, one quotient bit a cycle from bit 4 down. Five bits saturate at 31,
  // which is the clamp that best = N needs.
  logic [15:0] divisor;
  logic [16:0] trial;

  assign divisor = {5'd0, n_corr} << step;
  assign trial = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      dividing <= 1'b0;
      step <= 3'd4;
      remainder <= 16'd0;
      quotient <= 5'd0;
    end else if (improve) begin
      dividing <= 1'b1;
      step <= 3'd4;
      remainder <= {done_inliers, 5'd0};
      quotient <= 5'd0;
    end else if (dividing) begin
      if (!trial[16]) begin
        remainder <= trial[15:0];
        quotient[step] <= 1'b1;
      end
      if (step == 3'd0) begin
        dividing <= 1'b0;
      end else begin
        step <= step - 3'd1;
      end
    end
  end

  // TABLE LOOKUP
  logic finishing;

  assign finishing = dividing & ~improve & (step == 3'd0);

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      table_index <= 5'd0;
      lookup <= 1'b1;
    end else if (finishing) begin
      table_index <= trial[16] ? quotient : (quotient | 5'd1);
      lookup <= 1'b1;
    end else if (improve) begin
      lookup <= 1'b1;
    end else if (!dividing) begin
      lookup <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      required <= 16'hFFFF;
    end else if (lookup && !dividing) begin
      required <= table_value;
    end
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
  // Samples retire in order, so a better candidate cannot arrive while an earlier retirement waits.
  no_overtaking: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(improve && pending > {3'd0, decide}));
  no_pending_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(retire && pending == 4'hF));

endmodule
