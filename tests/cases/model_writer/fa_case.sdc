# Ideal clock, inputs at 0 ps, and 2 fF of wire on the carry, so that CI -> CON -> SN is slower than CI -> SN.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 0 [get_ports {a b ci}]
set_output_delay -clock clk 0 [get_ports {q co}]
set_load 2 [get_nets con]
