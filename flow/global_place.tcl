source flow/load.tcl
load_stage 2_6_grid

# The cells fill under a third of the room that the macros leave, so the target density keeps them
# nearer their pins than an even spread would.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

save_stage 3_1_global_place
