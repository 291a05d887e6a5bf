# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty 40 [get_clocks clk]

# INPUTS AND OUTPUTS
# The operands come from solver registers through one select, and y feeds solver registers.
set_input_delay 150 -clock clk [get_ports {in_valid a[*] b[*] c[*] rst}]
set_output_delay 150 -clock clk [get_ports {out_valid y[*]}]
