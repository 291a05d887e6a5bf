source constraints/ransac_func.sdc

unset_output_delay -clock clk [get_ports pose_last]
