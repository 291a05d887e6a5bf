// Frame phases, DSP synchronisation and the per-frame copies of the configuration.
module frame_ctrl (
  input  logic        clk,
  input  logic        rst,
  output logic        load_allow,
  input  logic        load_write,          // first bank write of a frame
  input  logic        load_done,
  input  logic [10:0] n_corr,
  input  logic [31:0] threshold_config,
  input  logic [15:0] max_samples_config,
  output logic [31:0] threshold,
  output logic [15:0] max_samples,
  output logic        stop_req,
  input  logic        marker_seen,
  output logic        run,
  output logic        run_start,
  output logic        flush,
  input  logic        stop,
  input  logic        best_valid,
  output logic        final_start,
  input  logic        final_done,
  output logic        result_start,
  output logic        no_candidate,
  input  logic        result_sent,
  output logic [2:0]  phase,
  output logic        frame_busy,
  output logic        frame_done
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] SYNC = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] FINAL = 3'd5;
  localparam logic [2:0] RESULT = 3'd6;

  // Flush is held for one scoring round so that reads and lane rounds already in flight are dropped too.
  localparam int FLUSH_CYCLES = 16;

  logic       marker_flag;                 // marker consumed since the last rise of stop_req
  logic       sent_flag;                   // pose_last taken before the final pass reported done
  logic [4:0] flush_count;

  // PORT SIDE
  // The status registers take the frame's counts in the cycle after pose_last is taken.
  assign frame_done = result_sent;
  assign load_allow = (phase == IDLE || phase == LOAD) && !load_done;
  assign run = (phase == RUN);

  // PHASES
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      stop_req <= 1'b1;
      marker_flag <= 1'b0;
      sent_flag <= 1'b0;
      flush <= 1'b0;
      flush_count <= 5'd0;
      run_start <= 1'b0;
      final_start <= 1'b0;
      result_start <= 1'b0;
      no_candidate <= 1'b0;
      frame_busy <= 1'b0;
      threshold <= 32'd0;
      max_samples <= 16'd0;
    end else begin
      run_start <= 1'b0;
      final_start <= 1'b0;
      result_start <= 1'b0;

      if (marker_seen && stop_req) begin
        marker_flag <= 1'b1;
      end

      if (result_sent) begin
        sent_flag <= 1'b1;
        frame_busy <= 1'b0;
      end

      case (phase)
        SYNC: begin
          if (marker_flag) begin
            phase <= RUN;
            stop_req <= 1'b0;
            marker_flag <= 1'b0;
            run_start <= 1'b1;
            frame_busy <= 1'b1;
            threshold <= threshold_config;
            max_samples <= max_samples_config;
          end
        end

        RUN: begin
          if (stop) begin
            phase <= DRAIN;
            stop_req <= 1'b1;
            flush <= 1'b1;
            flush_count <= 5'(FLUSH_CYCLES - 1);
          end
        end

        DRAIN: begin
          if (flush_count == 5'd0) begin
            flush <= 1'b0;
            result_start <= 1'b1;
            if (best_valid) begin
              phase <= FINAL;
              final_start <= 1'b1;
            end else begin
              phase <= RESULT;
              no_candidate <= 1'b1;
            end
          end else begin
            flush_count <= flush_count - 5'd1;
          end
        end

        // The last inlier can leave before the final pass has read every correspondence. The banks must not
        // take the next frame until that pass has ended, so IDLE waits for both.
        FINAL: begin
          if (final_done) begin
            phase <= (result_sent || sent_flag) ? IDLE : RESULT;
            sent_flag <= 1'b0;
          end
        end

        RESULT: begin
          if (result_sent || sent_flag) begin
            phase <= IDLE;
            sent_flag <= 1'b0;
          end
        end

        // IDLE and LOAD
        default: begin
          if (load_done) begin
            // With fewer than five correspondences RUN is skipped and the DSP stays stopped. run_start still
            // clears the terminator, so the status shows zero samples for this frame.
            if (n_corr < 11'd5) begin
              phase <= RESULT;
              no_candidate <= 1'b1;
              run_start <= 1'b1;
              result_start <= 1'b1;
            end else begin
              phase <= SYNC;
              no_candidate <= 1'b0;
            end
          end else if (load_write) begin
            phase <= LOAD;
          end
        end
      endcase
    end
  end

endmodule
