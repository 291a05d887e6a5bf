// Register file of the solver threads, six words a thread.
module solver_threads (
  input  logic        clk,

  // read ports, all on one thread
  input  logic [9:0]  read_row,         // one-hot thread
  input  logic [2:0]  read_a,
  input  logic [2:0]  read_b,
  input  logic [2:0]  read_c,
  input  logic [2:0]  read_left,
  output logic [31:0] data_a,
  output logic [31:0] data_b,
  output logic [31:0] data_c,
  output logic [31:0] data_left,        // thread - 1, zero for thread 0

  // result write
  input  logic        write_en,
  input  logic [3:0]  write_thread,
  input  logic [2:0]  write_index,
  input  logic [31:0] write_data,

  // interval low end copy
  input  logic        low_en,
  input  logic [3:0]  low_thread,
  input  logic [31:0] low_data,

  // sample load, beat 1..6 carries f(2 beat - 2) and f(2 beat - 1)
  input  logic        load_en,
  input  logic [2:0]  load_beat,
  input  logic [63:0] load_data
);

  localparam int THREADS = 10;
  localparam int WORDS = 6;

  logic [31:0] word [THREADS][WORDS];
  logic [31:0] row [8];                 // words 6 and 7 read as zero
  logic [31:0] left_row [8];

  // READ
  // The thread is selected by a one-hot register, which keeps the decode off the operand path.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      row[index] = '0;
      left_row[index] = '0;
    end
    for (int index = 0; index < WORDS; index++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        row[index] = row[index] | (word[thread][index] & {32{read_row[thread]}});
        if (thread > 0)
          left_row[index] = left_row[index] | (word[thread - 1][index] & {32{read_row[thread]}});
      end
    end
  end

  assign data_a = row[read_a];
  assign data_b = row[read_b];
  assign data_c = row[read_c];
  assign data_left = left_row[read_left];

  // WRITE
  // Loading puts f(i) into word 0 and f(i + 1) into word 1 of thread i.
  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int index = 0; index < WORDS; index++) begin
        if (write_en && write_thread == 4'(thread) && write_index == 3'(index))
          word[thread][index] <= write_data;
      end
      if (low_en && low_thread == 4'(thread))
        word[thread][0] <= low_data;
    end
    if (load_en) begin
      for (int half = 0; half < 2; half++) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          if (4'(thread) == 4'({load_beat, 1'b0}) - 4'd2 + 4'(half))
            word[thread][0] <= load_data[32 * half +: 32];
          if (4'(thread) + 4'd1 == 4'({load_beat, 1'b0}) - 4'd2 + 4'(half))
            word[thread][1] <= load_data[32 * half +: 32];
        end
      end
    end
  end

endmodule
