{
 "top": "ransac",
 "files": [
  "rtl/ransac_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/config_regs.sv",
  "rtl/corr_banks.sv",
  "rtl/corr_loader.sv",
  "rtl/fp_fma.sv",
  "rtl/fp_leading_zeros.sv",
  "rtl/fp_product_tree.sv",
  "rtl/frame_ctrl.sv",
  "rtl/outlier_tree.sv",
  "rtl/prefix_adder.sv",
  "rtl/ransac.sv",
  "rtl/reset_sync.sv",
  "rtl/result_stream.sv",
  "rtl/ring_node.sv",
  "rtl/sample_queue.sv",
  "rtl/score_ctrl.sv",
  "rtl/score_index_fifo.sv",
  "rtl/score_lane.sv",
  "rtl/score_mac.sv",
  "rtl/scorer.sv",
  "rtl/solver.sv",
  "rtl/solver_bound.sv",
  "rtl/solver_q14.sv",
  "rtl/solver_seed.sv",
  "rtl/solver_threads.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x64.sv",
  "rtl/sync_2ff.sv",
  "rtl/terminator.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ransac_tb",
  "files": [
   "tb/bench_pkg.sv",
   "tb/dsp_source.sv",
   "tb/feature_matcher.sv",
   "tb/pose_sink.sv",
   "tb/ring_master.sv",
   "tb/ransac_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=small",
   "+test=backpressure",
   "+test=degenerate",
   "+test=abort",
   "+test=order",
   "+test=ring",
   "+test=resets",
   "+test=stall",
   "+test=worst",
   "+test=framing"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/frame.c",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/ransac_func.sdc",
   "constraints/ransac_shift.sdc"
  ]
 },
 "goal": {
  "figure": "lane_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}