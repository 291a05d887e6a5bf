// Top level of the RANSAC essential-matrix verifier, with the root clock gates.
module ransac
  import ransac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,            // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        corr_valid,
  output logic        corr_ready,
  input  logic [63:0] corr_data,
  input  logic        corr_last,
  input  logic        dsp_valid,
  output logic        dsp_ready,
  input  logic [63:0] dsp_data,
  input  logic        dsp_last,
  output logic        dsp_stop,
  output logic        pose_valid,
  input  logic        pose_ready,
  output logic [31:0] pose_data,
  output logic        pose_last,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data
);

  // RESETS
  logic rst;
  logic ring_rst;

  reset_sync u_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  reset_sync u_ring_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .rst  (ring_rst)
  );

  // SCAN
  // The flops are swapped for scan cells and stitched after placement, so the chain ports only reach the
  // layout.
  assign scan_out = 8'd0;

  // NETS
  // loader and banks
  logic        load_allow;
  logic        bank_write;
  logic [9:0]  write_index;
  logic [63:0] write_data;
  logic        load_done;
  logic [10:0] n_corr;
  logic        overflow;
  logic        bank_read;
  logic [9:0]  read_index;
  logic        read_valid;
  logic [63:0] read_data;
  logic [7:0]  bank_active;

  // sample queue and solver
  logic        stop_req;
  logic        marker_seen;
  logic        frame_error;
  logic        queue_active;
  logic        sample_available;
  logic        sample_read;
  logic [5:0]  sample_beat;
  logic [63:0] sample_data;
  logic        sample_pop;
  logic        store_ce;
  logic        store_we;
  logic [6:0]  store_address;
  logic [63:0] store_wdata;
  logic [63:0] store_rdata;
  logic        post_valid;
  logic [15:0] solve_cycles;
  logic        post_ready;
  logic [3:0]  post_count;
  logic        post_buffer;
  logic        post_release;
  logic        candidate_request;
  logic        candidate_buffer;
  logic [3:0]  candidate_index;
  logic        candidate_valid;
  logic [143:0] candidate_data;
  logic        dropped;
  logic        solver_active;

  // scorer and terminator
  logic         done_valid;
  logic [10:0]  done_inliers;
  logic         done_aborted;
  logic [143:0] done_matrix;
  logic         retire;
  logic         idx_valid;
  logic [9:0]   idx_data;
  logic         idx_ready;
  logic         final_done;
  logic [LANES-1:0] lane_active;
  logic         score_active;
  logic [4:0]   table_index;
  logic [15:0]  table_value;
  logic         stop;
  logic         stop_by_maximum;
  logic [10:0]  best_inliers;
  logic         best_valid;
  logic [143:0] best_matrix;
  logic [15:0]  samples_done;

  // frame control and configuration
  logic [31:0] threshold_config;
  logic [15:0] max_samples_config;
  logic [31:0] threshold;
  logic [15:0] max_samples;
  logic        run;
  logic        run_start;
  logic        flush;
  logic        final_start;
  logic        result_start;
  logic        no_candidate;
  logic        result_sent;
  logic        result_active;
  logic [2:0]  phase;
  logic        frame_busy;
  logic        frame_done;

  // ring crossing
  logic        cfg_req;
  logic        cfg_write;
  logic [15:0] cfg_address;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_retry;
  logic [31:0] cfg_rdata;

  // ROOT CLOCK GATES
  // Every enable also carries the synchronised reset, so gated units see edges while in reset. A request
  // from another unit that the receiver's own active does not cover is ORed in here. The terminator has no
  // request of its own and shares the scorer's gate, which stays open through RUN.
  logic             queue_clk;
  logic             solver_clk;
  logic             store_clk;
  logic             score_clk;
  logic             result_clk;
  logic [LANES-1:0] lane_clk;
  logic [7:0]       bank_clk;

  logic             queue_enable;
  logic             solver_enable;
  logic             store_enable;
  logic             score_enable;
  logic             result_enable;

  assign queue_enable = queue_active | rst;
  assign solver_enable = solver_active | sample_available | post_release | flush | rst;
  assign store_enable = store_ce | rst;
  assign score_enable = score_active | run | run_start | rst;
  assign result_enable = result_active | result_start | rst;

  clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (queue_enable),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  clock_gate u_solver_gate (
    .clk        (clk),
    .enable     (solver_enable),
    .test_enable(scan_en),
    .gated_clk  (solver_clk)
  );

  clock_gate u_store_gate (
    .clk        (clk),
    .enable     (store_enable),
    .test_enable(scan_en),
    .gated_clk  (store_clk)
  );

  clock_gate u_score_gate (
    .clk        (clk),
    .enable     (score_enable),
    .test_enable(scan_en),
    .gated_clk  (score_clk)
  );

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_enable),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (lane_active[lane] | rst),
      .test_enable(scan_en),
      .gated_clk  (lane_clk[lane])
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_gate
    clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (bank_active[bank] | rst),
      .test_enable(scan_en),
      .gated_clk  (bank_clk[bank])
    );
  end

  // WEST PORT AND BANKS
  // The loader stays on the free clock because it must be ready in IDLE, so its clock request is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  corr_loader u_loader (
    .clk       (clk),
    .rst       (rst),
    .corr_valid(corr_valid),
    .corr_data (corr_data),
    .corr_last (corr_last),
    .corr_ready(corr_ready),
    .load_allow(load_allow),
    .wr_en     (bank_write),
    .wr_index  (write_index),
    .wr_data   (write_data),
    .load_done (load_done),
    .n_corr    (n_corr),
    .overflow  (overflow),
    .active    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  corr_banks u_banks (
    .bank_clk   (bank_clk),
    .clk        (clk),
    .rst        (rst),
    .wr_en      (bank_write),
    .wr_index   (write_index),
    .wr_data    (write_data),
    .rd_en      (bank_read),
    .rd_index   (read_index),
    .rd_valid   (read_valid),
    .rd_data    (read_data),
    .bank_active(bank_active)
  );

  // NORTH PORT AND SOLVER
  sample_queue u_queue (
    .clk         (queue_clk),
    .rst         (rst),
    .test_enable (scan_en),
    .dsp_valid   (dsp_valid),
    .dsp_data    (dsp_data),
    .dsp_last    (dsp_last),
    .dsp_ready   (dsp_ready),
    .dsp_stop    (dsp_stop),
    .stop_req    (stop_req),
    .marker_seen (marker_seen),
    .flush       (flush),
    .frame_error (frame_error),
    .sq_avail    (sample_available),
    .sq_rd_en    (sample_read),
    .sq_rd_beat  (sample_beat),
    .sq_rd_data  (sample_data),
    .sq_pop      (sample_pop),
    .active      (queue_active)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  solver u_solver (
    .clk              (solver_clk),
    .rst              (rst),
    .flush            (flush),
    .sq_avail         (sample_available),
    .sq_rd_en         (sample_read),
    .sq_rd_beat       (sample_beat),
    .sq_rd_data       (sample_data),
    .sq_pop           (sample_pop),
    .store_ce         (store_ce),
    .store_we         (store_we),
    .store_addr       (store_address),
    .store_wdata      (store_wdata),
    .store_rdata      (store_rdata),
    .post_valid       (post_valid),
    .post_ready       (post_ready),
    .post_count       (post_count),
    .post_buffer      (post_buffer),
    .post_release     (post_release),
    .cand_rd_req      (candidate_request),
    .cand_rd_buffer   (candidate_buffer),
    .cand_rd_index    (candidate_index),
    .cand_rd_valid    (candidate_valid),
    .cand_rd_data     (candidate_data),
    .dropped_pulse    (dropped),
    .active           (solver_active),
    .last_solve_cycles(solve_cycles)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sram_128x64 u_store (
    .clk  (store_clk),
    .ce   (store_ce),
    .we   (store_we),
    .addr (store_address),
    .wdata(store_wdata),
    .rdata(store_rdata)
  );

  // SCORING AND COUNTING
  scorer #(
    .LANES(LANES)
  ) u_scorer (
    .clk           (score_clk),
    .lane_clk      (lane_clk),
    .rst           (rst),
    .flush         (flush),
    .run           (run),
    .n_corr        (n_corr),
    .threshold     (threshold),
    .rd_en         (bank_read),
    .rd_index      (read_index),
    .rd_valid      (read_valid),
    .rd_data       (read_data),
    .post_valid    (post_valid),
    .post_ready    (post_ready),
    .post_count    (post_count),
    .post_buffer   (post_buffer),
    .post_release  (post_release),
    .cand_rd_req   (candidate_request),
    .cand_rd_buffer(candidate_buffer),
    .cand_rd_index (candidate_index),
    .cand_rd_valid (candidate_valid),
    .cand_rd_data  (candidate_data),
    .done_valid    (done_valid),
    .done_inliers  (done_inliers),
    .done_aborted  (done_aborted),
    .done_matrix   (done_matrix),
    .retire        (retire),
    .best_inliers  (best_inliers),
    .final_start   (final_start),
    .final_matrix  (best_matrix),
    .idx_valid     (idx_valid),
    .idx_data      (idx_data),
    .idx_ready     (idx_ready),
    .final_done    (final_done),
    .lane_active   (lane_active),
    .active        (score_active)
  );

  terminator u_terminator (
    .clk            (score_clk),
    .rst            (rst),
    .run_start      (run_start),
    .n_corr         (n_corr),
    .max_samples    (max_samples),
    .done_valid     (done_valid),
    .done_inliers   (done_inliers),
    .done_aborted   (done_aborted),
    .done_matrix    (done_matrix),
    .retire         (retire),
    .table_index    (table_index),
    .table_value    (table_value),
    .stop           (stop),
    .stop_by_maximum(stop_by_maximum),
    .best_inliers   (best_inliers),
    .best_valid     (best_valid),
    .best_matrix    (best_matrix),
    .samples_done   (samples_done)
  );

  // FRAME CONTROL
  frame_ctrl u_frame_ctrl (
    .clk               (clk),
    .rst               (rst),
    .load_allow        (load_allow),
    .load_write        (bank_write),
    .load_done         (load_done),
    .n_corr            (n_corr),
    .threshold_config  (threshold_config),
    .max_samples_config(max_samples_config),
    .threshold         (threshold),
    .max_samples       (max_samples),
    .stop_req          (stop_req),
    .marker_seen       (marker_seen),
    .run               (run),
    .run_start         (run_start),
    .flush             (flush),
    .stop              (stop),
    .best_valid        (best_valid),
    .final_start       (final_start),
    .final_done        (final_done),
    .result_start      (result_start),
    .no_candidate      (no_candidate),
    .result_sent       (result_sent),
    .phase             (phase),
    .frame_busy        (frame_busy),
    .frame_done        (frame_done)
  );

  // EAST PORT
  result_stream u_result (
    .clk            (result_clk),
    .rst            (rst),
    .start          (result_start),
    .inlier_count   (best_inliers),
    .stop_by_maximum(stop_by_maximum),
    .overflow       (overflow),
    .no_candidate   (no_candidate),
    .matrix         (best_matrix),
    .idx_valid      (idx_valid),
    .idx_data       (idx_data),
    .idx_ready      (idx_ready),
    .pose_valid     (pose_valid),
    .pose_data      (pose_data),
    .pose_last      (pose_last),
    .pose_ready     (pose_ready),
    .sent           (result_sent),
    .active         (result_active)
  );

  // CONFIGURATION AND RING
  config_regs u_config (
    .clk          (clk),
    .rst          (rst),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_retry    (cfg_retry),
    .cfg_rdata    (cfg_rdata),
    .threshold    (threshold_config),
    .max_samples  (max_samples_config),
    .table_index  (table_index),
    .table_value  (table_value),
    .frame_busy   (frame_busy),
    .phase        (phase),
    .overflow_last(overflow),
    .samples_done (samples_done),
    .best_inliers (best_inliers),
    .frame_error  (frame_error),
    .dropped      (dropped),
    .solve_cycles (solve_cycles),
    .solve_posted (post_valid && post_ready),
    .frame_done   (frame_done)
  );

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk_in_reset  (rst),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_retry     (cfg_retry),
    .cfg_rdata     (cfg_rdata)
  );

endmodule
