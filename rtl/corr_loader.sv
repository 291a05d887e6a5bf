// Takes a frame's correspondences from the feature matcher and writes them to the banks.
module corr_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        corr_valid,
  input  logic [63:0] corr_data,
  input  logic        corr_last,
  output logic        corr_ready,
  input  logic        load_allow,
  output logic        wr_en,
  output logic [9:0]  wr_index,
  output logic [63:0] wr_data,
  output logic        load_done,
  output logic [10:0] n_corr,
  output logic        overflow,
  output logic        active
);

  logic        take;
  logic        closed;
  logic        closed_next;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic [10:0] received;    // words written to the banks in this load
  logic        excess;      // a word beyond 1,024 was discarded
  logic        finishing;

  // PORT REGISTERS
  assign take = corr_valid && corr_ready;

  // The set is closed by the word with corr_last and opens again only after load_allow
  // has been low, so a word of the next frame is never taken in the same load.
  assign closed_next = (closed || (take && corr_last)) && (load_allow || !closed);

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= 1'b0;
      corr_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      closed <= closed_next;
      corr_ready <= load_allow && !closed_next;
      in_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_data <= corr_data;
      in_last <= corr_last;
    end
  end

  // BANK WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= in_valid && !received[10];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !received[10]) begin
      wr_index <= received[9:0];
      wr_data <= in_data;
    end
  end

  // COUNT AND OVERFLOW
  always_ff @(posedge clk) begin
    if (rst) begin
      received <= '0;
      excess <= 1'b0;
      finishing <= 1'b0;
      load_done <= 1'b0;
      n_corr <= '0;
      overflow <= 1'b0;
    end else begin
      finishing <= in_valid && in_last;
      load_done <= finishing;
      if (finishing) begin
        n_corr <= received;
        overflow <= excess;
        received <= '0;
        excess <= 1'b0;
      end else if (in_valid) begin
        if (received[10]) begin
          excess <= 1'b1;
        end else begin
          received <= received + 11'd1;
        end
      end
    end
  end

  // CLOCK REQUEST
  assign active = corr_ready || in_valid || wr_en || finishing || load_done
                  || (load_allow && !closed && !corr_ready) || (closed && !load_allow);

endmodule
