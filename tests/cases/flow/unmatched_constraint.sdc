source constraints/ransac_func.sdc

# A false path to a port that the design does not have.
set_false_path -to [get_ports pose_done]
