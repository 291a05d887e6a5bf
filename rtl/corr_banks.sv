// Eight correspondence banks in two columns, each column with its own read mux.
module corr_banks (
  input  logic [7:0]  bank_clk,
  input  logic        clk,
  input  logic        rst,
  input  logic        wr_en,
  input  logic [9:0]  wr_index,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [9:0]  rd_index,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic [7:0]  bank_active
);

  localparam int WEST = 0;
  localparam int EAST = 1;

  logic        access;
  logic [9:0]  index;
  logic [7:0]  bank_select;
  logic [7:0]  bank_ce;
  logic [1:0]  column_we;
  logic [6:0]  column_address [2];
  logic [63:0] column_wdata [2];
  logic [7:0]  read_select;      // bank being read, aligned with the macro inputs
  logic [7:0]  read_select_out;  // the same, aligned with the macro outputs
  logic [511:0] bank_rdata;
  logic [63:0] column_data [2];
  logic [1:0]  column_valid;

  // MACRO INPUTS
  // Correspondence k sits in bank k mod 8 at address k div 8. Loading and scoring never
  // overlap, so one address register a column serves both.
  assign access = wr_en || rd_en;
  assign index = wr_en ? wr_index : rd_index;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_select[bank] = index[2:0] == 3'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      read_select <= '0;
    end else begin
      bank_ce <= access ? bank_select : 8'd0;
      read_select <= rd_en && !wr_en ? bank_select : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      if (access && index[2] == 1'(column)) begin
        column_we[column] <= wr_en;
        column_address[column] <= index[9:3];
      end
      if (wr_en && wr_index[2] == 1'(column)) begin
        column_wdata[column] <= wr_data;
      end
    end
  end

  assign bank_active = bank_ce;

  // BANKS
  sram_128x64 u_bank [7:0] (
    .clk  (bank_clk),
    .ce   (bank_ce),
    .we   ({{4{column_we[EAST]}}, {4{column_we[WEST]}}}),
    .addr ({{4{column_address[EAST]}}, {4{column_address[WEST]}}}),
    .wdata({{4{column_wdata[EAST]}}, {4{column_wdata[WEST]}}}),
    .rdata(bank_rdata)
  );

  // COLUMN MUXES
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select_out <= '0;
    end else begin
      read_select_out <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      if (|read_select_out[4*column +: 4]) begin
        column_data[column] <= (bank_rdata[(4*column + 0)*64 +: 64] & {64{read_select_out[4*column + 0]}})
                             | (bank_rdata[(4*column + 1)*64 +: 64] & {64{read_select_out[4*column + 1]}})
                             | (bank_rdata[(4*column + 2)*64 +: 64] & {64{read_select_out[4*column + 2]}})
                             | (bank_rdata[(4*column + 3)*64 +: 64] & {64{read_select_out[4*column + 3]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= '0;
    end else begin
      column_valid <= {|read_select_out[7:4], |read_select_out[3:0]};
    end
  end

  // CENTER REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= |column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|column_valid) begin
      rd_data <= column_valid[EAST] ? column_data[EAST] : column_data[WEST];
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

  // ACCESS CHECK
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(wr_en && rd_en));
    end
  end

endmodule
