# TIMING MODEL SESSION
# laypnr times the inputs of a gate that carry one signal as switching together (set_joint_inputs 1, its default),
# which made AO32 cells behind ring_in_data and ring_in_valid up to 5 ps slower (setup) and faster (hold) than
# sign-off's timer, which takes the inputs one by one; the models then missed the layout's port timing by up to
# 5.9 ps for setup and 8.1 ps for hold. The writer's session times them one by one, as sign-off does.
set_joint_inputs 0
