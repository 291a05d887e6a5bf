# Hand-off constraints of ransac in shift at the FF corner, written by
# scripts/handoff_sdc.tcl from constraints/ransac_shift.sdc and the final layout. Port budgets count from the register clock
# pin nearest the mean clock arrival at this corner, the pin that sign-off picks.
# clk: mean arrival 153.8 ps at ff, reference pin u_solver.memory_a[14]$_DFFE_PP_/CLK
# ring_clk: mean arrival 50.0 ps at ff, reference pin u_ring_node.ring_out_data[63]$_DFFE_PP_/CLK

# CLOCKS
# The tester drives both clocks in phase during shift, so paths between them are timed as one synchronous system.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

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

# TESTER PORTS ON CLK
# The scan enable stays free, so that the net to every scan flop's SE pin and every clock gate's test enable is
# timed from the port, with the capture cycle's functional paths beside the shift paths.
set clk_inputs [get_ports {corr_valid corr_data[*] corr_last dsp_valid dsp_data[*] dsp_last pose_ready scan_en scan_in[*]}]
set clk_outputs [get_ports {corr_ready dsp_ready dsp_stop pose_valid pose_data[*] pose_last scan_out[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_solver.memory_a[14]$_DFFE_PP_/CLK}] -max 4000 $clk_inputs
set_input_delay -clock clk -reference_pin [get_pins {u_solver.memory_a[14]$_DFFE_PP_/CLK}] -min 0 $clk_inputs
set_output_delay -clock clk -reference_pin [get_pins {u_solver.memory_a[14]$_DFFE_PP_/CLK}] -max 4000 $clk_outputs
set_output_delay -clock clk -reference_pin [get_pins {u_solver.memory_a[14]$_DFFE_PP_/CLK}] -min 0 $clk_outputs

# TESTER PORTS ON RING_CLK
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[63]$_DFFE_PP_/CLK}] -max 4000 $ring_inputs
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[63]$_DFFE_PP_/CLK}] -min 0 $ring_inputs
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[63]$_DFFE_PP_/CLK}] -max 4000 $ring_outputs
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[63]$_DFFE_PP_/CLK}] -min 0 $ring_outputs

# RESETS
# The tester holds both resets still during shift, so they are timed as plain inputs of their own domains.
set_input_delay -clock clk -reference_pin [get_pins {u_solver.memory_a[14]$_DFFE_PP_/CLK}] -max 4000 [get_ports rst_n]
set_input_delay -clock clk -reference_pin [get_pins {u_solver.memory_a[14]$_DFFE_PP_/CLK}] -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[63]$_DFFE_PP_/CLK}] -max 4000 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.ring_out_data[63]$_DFFE_PP_/CLK}] -min 0 [get_ports ring_rst_n]
