name,figure,value
ransac,bench_candidate_correspondences,1024
ransac,bench_candidate_cycles,2734
ransac,bench_lanes,6
ransac,bench_solver_cycles,5447
ransac,bench_worst_solver_cycles,6619
ransac,cell_area_um2,8466.97
ransac,core_area_um2,25999.3
ransac,die_area_um2,27449.8
ransac,excepted_endpoints,178
ransac,exceptions,7
ransac,hold_slack_ns,0.002205
ransac,lane_interval_cycles,16.0195
ransac,max_delays_ns,1.25
ransac,period_ns,1.25
ransac,power_mw,28.3645
ransac,setup_slack_ns,0.062716
ransac,synth_cells,44400
ransac,timed_endpoints,61717
ransac,wire_length_um,359645
ransac_900,bench_candidate_correspondences,1024
ransac_900,bench_candidate_cycles,2734
ransac_900,bench_lanes,6
ransac_900,bench_solver_cycles,5447
ransac_900,bench_worst_solver_cycles,6619
ransac_900,cell_area_um2,8455.16
ransac_900,core_area_um2,25999.3
ransac_900,die_area_um2,27449.8
ransac_900,excepted_endpoints,178
ransac_900,exceptions,7
ransac_900,hold_slack_ns,0.002038
ransac_900,lane_interval_cycles,16.0195
ransac_900,max_delays_ns,1.111
ransac_900,period_ns,1.111
ransac_900,power_mw,29.741
ransac_900,setup_slack_ns,0.051775
ransac_900,synth_cells,44513
ransac_900,timed_endpoints,61708
ransac_900,wire_length_um,359228
ransac_900_eco1,bench_candidate_correspondences,1024
ransac_900_eco1,bench_candidate_cycles,2734
ransac_900_eco1,bench_lanes,6
ransac_900_eco1,bench_solver_cycles,5447
ransac_900_eco1,bench_worst_solver_cycles,6619
ransac_900_eco1,cell_area_um2,8654.16
ransac_900_eco1,core_area_um2,25999.3
ransac_900_eco1,die_area_um2,27449.8
ransac_900_eco1,excepted_endpoints,178
ransac_900_eco1,exceptions,7
ransac_900_eco1,hold_slack_ns,0.001805
ransac_900_eco1,lane_interval_cycles,16.0195
ransac_900_eco1,max_delays_ns,1.111
ransac_900_eco1,period_ns,1.111
ransac_900_eco1,power_mw,29.9169
ransac_900_eco1,setup_slack_ns,0.050922
ransac_900_eco1,synth_cells,45642
ransac_900_eco1,timed_endpoints,63088
ransac_900_eco1,wire_length_um,375946
ransac_eco1,bench_candidate_correspondences,1024
ransac_eco1,bench_candidate_cycles,2734
ransac_eco1,bench_lanes,6
ransac_eco1,bench_solver_cycles,5447
ransac_eco1,bench_worst_solver_cycles,6619
ransac_eco1,cell_area_um2,8581.74
ransac_eco1,core_area_um2,25999.3
ransac_eco1,die_area_um2,27449.8
ransac_eco1,excepted_endpoints,178
ransac_eco1,exceptions,7
ransac_eco1,hold_slack_ns,0.002481
ransac_eco1,lane_interval_cycles,16.0195
ransac_eco1,max_delays_ns,1.25
ransac_eco1,period_ns,1.25
ransac_eco1,power_mw,28.2749
ransac_eco1,setup_slack_ns,0.064862
ransac_eco1,synth_cells,45335
ransac_eco1,timed_endpoints,63097
ransac_eco1,wire_length_um,374064
