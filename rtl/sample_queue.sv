// Receives DSP samples, checks their framing and queues them for the solver.
module sample_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        dsp_valid,
  input  logic [63:0] dsp_data,
  input  logic        dsp_last,
  output logic        dsp_ready,
  output logic        dsp_stop,
  input  logic        stop_req,
  output logic        marker_seen,
  input  logic        flush,
  output logic        frame_error,
  output logic        sq_avail,
  input  logic        sq_rd_en,
  input  logic [5:0]  sq_rd_beat,
  output logic [63:0] sq_rd_data,
  input  logic        sq_pop,
  output logic        active
);

  localparam int SLOTS = 7;
  localparam logic [5:0] LAST_BEAT = 6'd35;

  // INPUT BUFFER
  logic [63:0] entry_data [2];
  logic [1:0]  entry_last;
  logic [1:0]  entry_stopped;   // taken while dsp_stop was 1
  logic        write_entry;
  logic        read_entry;
  logic [1:0]  count;
  logic        push;
  logic        pop;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_stopped;
  logic        head_valid;

  assign push = dsp_valid && dsp_ready;
  assign head_data = entry_data[read_entry];
  assign head_last = entry_last[read_entry];
  assign head_stopped = entry_stopped[read_entry];
  assign head_valid = count != 2'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_entry] <= dsp_data;
      entry_last[write_entry] <= dsp_last;
      entry_stopped[write_entry] <= dsp_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      count <= '0;
    end else begin
      if (push) begin
        write_entry <= !write_entry;
      end
      if (pop) begin
        read_entry <= !read_entry;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // FRAMING
  logic       discarding;   // stop requested, beats dropped
  logic       marker_done;
  logic       at_start;     // the previous beat ended a sample
  logic       dropping;     // rest of a bad or flushed sample
  logic [5:0] beat;
  logic       is_marker;
  logic       store_mode;
  logic       blocked;
  logic       bad_header;
  logic       short_sample;
  logic       long_sample;
  logic       beat_error;
  logic       write_beat;
  logic       commit;
  logic [2:0] used;
  logic [2:0] head_slot;
  logic [2:0] tail_slot;

  // Only a beat taken after dsp_stop rose can answer the stop. A marker that was taken during the run and still
  // waits in the buffer at the stop is discarded with the rest.
  assign discarding = stop_req;
  assign is_marker = head_stopped && at_start && head_last && head_data[0] && head_data[63:48] == 16'd0 && head_data[31:1] == 31'd0;
  assign store_mode = !discarding && !dropping;

  // The solver's reads take the macro first. A new sample waits for a free slot.
  assign blocked = store_mode && (sq_rd_en || (beat == 6'd0 && used == 3'(SLOTS)));
  assign pop = head_valid && !blocked;

  assign bad_header = beat == 6'd0 && head_data[0];
  assign short_sample = !bad_header && head_last && beat != LAST_BEAT;
  assign long_sample = !bad_header && !head_last && beat == LAST_BEAT;
  assign beat_error = store_mode && pop && (bad_header || short_sample || long_sample);
  assign write_beat = store_mode && pop && !beat_error;
  assign commit = write_beat && beat == LAST_BEAT && !flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      at_start <= 1'b1;
      dropping <= 1'b0;
      beat <= '0;
      marker_done <= 1'b0;
      marker_seen <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      marker_seen <= 1'b0;
      frame_error <= beat_error;

      if (pop) begin
        at_start <= head_last;
      end

      if (discarding) begin
        beat <= '0;
        dropping <= 1'b0;
        if (pop && is_marker && !marker_done) begin
          marker_done <= 1'b1;
          marker_seen <= 1'b1;
        end
      end else begin
        marker_done <= 1'b0;
        if (flush) begin
          beat <= '0;
          dropping <= pop ? !head_last : (dropping || beat != 6'd0);
        end else if (pop) begin
          if (dropping || head_last) begin
            beat <= '0;
            dropping <= !head_last;
          end else if (beat_error) begin
            beat <= '0;
            dropping <= 1'b1;
          end else begin
            beat <= beat + 6'd1;
          end
        end
      end
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      used <= '0;
      head_slot <= '0;
      tail_slot <= '0;
    end else begin
      if (commit) begin
        tail_slot <= tail_slot == 3'(SLOTS - 1) ? 3'd0 : tail_slot + 3'd1;
      end
      if (sq_pop && used != 3'd0) begin
        head_slot <= head_slot == 3'(SLOTS - 1) ? 3'd0 : head_slot + 3'd1;
      end
      used <= used + 3'(commit) - 3'(sq_pop && used != 3'd0);
    end
  end

  assign sq_avail = used != 3'd0;

  // QUEUE MEMORY
  // Beats 0 to 31 of slot s sit at 32 s + beat and beats 32 to 35 at 224 + 4 s + beat - 32,
  // which keeps the address a plain select instead of an adder.
  function automatic logic [7:0] slot_address(logic [2:0] slot, logic [5:0] beat_number);
    return beat_number[5] ? {3'b111, slot, beat_number[1:0]} : {slot, beat_number[4:0]};
  endfunction

  logic        ram_ce;
  logic [7:0]  ram_address;
  logic [63:0] ram_rdata;
  logic        read_pending;

  assign ram_ce = sq_rd_en || write_beat;
  assign ram_address = sq_rd_en ? slot_address(head_slot, sq_rd_beat) : slot_address(tail_slot, beat);

  // The memory's clock opens only for an access, because the queue's clock runs whenever the DSP port is ready and
  // the macro draws clock power on every edge.
  logic ram_clk;

  clock_gate u_ram_gate (
    .clk        (clk),
    .enable     (ram_ce),
    .test_enable(test_enable),
    .gated_clk  (ram_clk)
  );

  sram_256x64 u_queue_ram (
    .clk  (ram_clk),
    .ce   (ram_ce),
    .we   (write_beat),
    .addr (ram_address),
    .wdata(head_data),
    .rdata(ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sq_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      sq_rd_data <= ram_rdata;
    end
  end

  // DSP HANDSHAKE
  // With a stop requested the port stays ready until the marker, whatever the buffer
  // holds, because the beats are dropped as fast as they come. Otherwise ready is only
  // raised when the buffer will be empty after this cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_stop <= 1'b0;
      dsp_ready <= 1'b0;
    end else begin
      dsp_stop <= stop_req;
      if (stop_req) begin
        dsp_ready <= !(marker_done || (pop && is_marker));
      end else begin
        dsp_ready <= count == 2'(pop);
      end
    end
  end

  // CLOCK REQUEST
  assign active = dsp_ready || head_valid || read_pending || sq_rd_en || sq_pop || flush
                  || stop_req != dsp_stop || marker_seen;

endmodule
