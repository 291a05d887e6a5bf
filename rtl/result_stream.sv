// Sends the result words of a frame on the east port.
module result_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [10:0]  inlier_count,
  input  logic         stop_by_maximum,
  input  logic         overflow,
  input  logic         no_candidate,
  input  logic [143:0] matrix,
  input  logic         idx_valid,
  input  logic [9:0]   idx_data,
  output logic         idx_ready,
  output logic         pose_valid,
  output logic [31:0]  pose_data,
  output logic         pose_last,
  input  logic         pose_ready,
  output logic         sent,
  output logic         active
);

  localparam logic [2:0] HEADER = 3'd0;
  localparam logic [2:0] MATRIX_LAST = 3'd5;
  localparam logic [2:0] INDICES = 3'd6;

  // SEQUENCER STATE
  logic        busy;
  logic [2:0]  word_index;        // 0 header, 1 to 5 matrix, 6 indices
  logic [10:0] remaining;         // indices still to come
  logic        low_held;
  logic [9:0]  low_index;

  // WORD BUFFER
  logic [32:0] entry [2];         // {last, word}
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        room;
  logic        push;
  logic [31:0] push_word;
  logic        push_last;
  logic        pop;
  logic        out_load;

  // Room is judged on the registered count alone, so pose_ready never reaches the sequencer or idx_ready.
  assign room = (count != 2'd2);

  // WORD SELECTION
  logic        take_index;
  logic [31:0] header_word;
  logic [31:0] matrix_word;

  assign header_word = {5'd0, no_candidate ? 11'd0 : inlier_count, 13'd0, stop_by_maximum, overflow, no_candidate};

  always_comb begin
    case (word_index)
      3'd1: matrix_word = matrix[31:0];
      3'd2: matrix_word = matrix[63:32];
      3'd3: matrix_word = matrix[95:64];
      3'd4: matrix_word = matrix[127:96];
      default: matrix_word = {16'h0000, matrix[143:128]};
    endcase
  end

  assign idx_ready = busy && (word_index == INDICES) && room && (remaining != 11'd0);
  assign take_index = idx_valid && idx_ready;

  always_comb begin
    push = 1'b0;
    push_word = matrix_word;
    push_last = 1'b0;
    if (busy && word_index == HEADER) begin
      push = room;
      push_word = header_word;
      push_last = no_candidate;
    end else if (busy && word_index != INDICES) begin
      push = room;
    end else if (take_index && low_held) begin
      push = 1'b1;
      push_word = {6'd0, idx_data, 6'd0, low_index};
      push_last = (remaining == 11'd1);
    end else if (take_index && remaining == 11'd1) begin
      push = 1'b1;
      push_word = {16'hFFFF, 6'd0, idx_data};
      push_last = 1'b1;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      word_index <= HEADER;
      remaining <= 11'd0;
      low_held <= 1'b0;
      low_index <= 10'd0;
    end else if (start) begin
      busy <= 1'b1;
      word_index <= HEADER;
      low_held <= 1'b0;
    end else begin
      if (push && push_last) begin
        busy <= 1'b0;
      end else if (push && word_index != INDICES) begin
        word_index <= word_index + 3'd1;
      end
      if (push && word_index == MATRIX_LAST) begin
        remaining <= inlier_count;
      end
      if (take_index) begin
        remaining <= remaining - 11'd1;
        low_held <= ~low_held;
        low_index <= idx_data;
      end
    end
  end

  // BUFFER WRITE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_last, push_word};
    end
  end

  // OUTPUT REGISTERS
  // pose_ready drives the load enable of the output registers with no register in between. A word stays until
  // it is taken and is never sent twice.
  assign out_load = pose_ready || !pose_valid;
  assign pop = out_load && (count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pose_valid <= 1'b0;
      pose_data <= 32'd0;
      pose_last <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      sent <= 1'b0;
    end else begin
      if (out_load) begin
        pose_valid <= (count != 2'd0);
      end
      if (pop) begin
        {pose_last, pose_data} <= entry[read_pointer];
        read_pointer <= ~read_pointer;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
      sent <= pose_valid && pose_ready && pose_last;
    end
  end

  assign active = busy || (count != 2'd0) || pose_valid || sent;

endmodule
