# Hand-off constraints of ransac in func at the SS corner, written by
# scripts/handoff_sdc.tcl from constraints/ransac_func.sdc and the final layout. Port budgets count from the register clock
# pin nearest the mean clock arrival at this corner, the pin that sign-off picks.
# clk: mean arrival 247.8 ps at ss, reference pin u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK
# ring_clk: mean arrival 83.5 ps at ss, reference pin u_ring_node.ring_out_data[56]$_DFFE_PP_/CLK

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# MODE
# Scan shift is a mode of its own, so the functional mode holds the enable low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with one view for every corner, so they get the wider derate of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# WEST, FEATURE MATCHER
set corr_inputs [get_ports {corr_valid corr_data[*] corr_last}]
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -max 560 $corr_inputs
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -min 0 $corr_inputs
set_output_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -max 560 [get_ports corr_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -min 0 [get_ports corr_ready]

# NORTH, DSP
set dsp_inputs [get_ports {dsp_valid dsp_data[*] dsp_last}]
set dsp_outputs [get_ports {dsp_ready dsp_stop}]
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -max 680 $dsp_inputs
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -min 0 $dsp_inputs
set_output_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -max 680 $dsp_outputs
set_output_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -min 0 $dsp_outputs

# EAST, POSE SOLVER
set pose_outputs [get_ports {pose_valid pose_data[*] pose_last}]
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -max 500 [get_ports pose_ready]
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -min 0 [get_ports pose_ready]
set_output_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -max 500 $pose_outputs
set_output_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -min 0 $pose_outputs

# SOUTH, REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[56]$_DFFE_PP_/CLK}] -max 4000 $ring_inputs
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[56]$_DFFE_PP_/CLK}] -min 0 $ring_inputs
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[56]$_DFFE_PP_/CLK}] -max 4000 $ring_outputs
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[56]$_DFFE_PP_/CLK}] -min 0 $ring_outputs

# SOUTH, SCAN
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -max 556 [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -max 556 [get_ports {scan_out[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_out[*]}]

# RESETS
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -max 556 [get_ports rst_n]
set_input_delay -clock clk -reference_pin [get_pins {u_scorer.u_lane[4].u_mac_1.accumulator[11]$_DFFE_PP_/CLK}] -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[56]$_DFFE_PP_/CLK}] -max 556 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[56]$_DFFE_PP_/CLK}] -min 0 [get_ports ring_rst_n]

# Both resets are asynchronous at the port and enter only their reset synchronizers, so the port gets a bound of
# one compute period and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# The ring node and the register block meet through a four-phase handshake with two-flop synchronizers on both
# sides, so each crossing is bounded by one compute period and needs no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
