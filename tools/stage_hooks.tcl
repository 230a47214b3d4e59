# PORT BUFFERS
# Each switching port keeps a buffer of its own through every repair.
proc hook_before_design_repair {} {
    set_opt_config -keep_port_buffers 1
}

# SETUP REPAIR
# Repair goes on to the ends that can still be met once the worst end stops improving, and prices
# area low against period, since the core has room to spare. On the first placed RTL this took the
# worst slack from -136 to -61 ps for no more area.
# At high effort. Room for long late wires (-wide_late_nets) is left off: its wider wires took so many
# tracks at the elbow that the global route after repair stopped on congestion.
proc hook_before_setup_repair {} {
    set_effort high
    set_opt_config -close_reachable 1 -area_per_period 30 -keep_port_buffers 1
}

# CLOCK TREE
# The tree builder spends skew on timing unless it is bounded. The bound keeps the port registers
# within the 30 ps of the mean clock arrival, and the slew aim keeps the register clock pins under the
# 60 ps limit at SS. The builder's own copies of the clock gates stood up to 220 um from the centre of
# their registers, so the stage script copies the gates itself and the builder copies none.
proc hook_cts_options {} {
    list -max_skew 25 -max_slew 50
}

