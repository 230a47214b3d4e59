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


# ROUTED REPAIR
# Repair on extracted wires, which reroutes only the nets that it changes and undoes a round that
# loses; late long nets are first rerouted on faster layers. Its rounds were all undone while the
# strip above the SE macros was crowded; with that mended (halved global route reserves, bank 2's
# strip held to 35%), four rounds took a routed layout from -35.3 to -15.5 ps and its slew misses
# from 17 to none, with no router violation. The setup margin allows for sign-off's extraction.
proc hook_eco_repair {} {
    repair_routed_timing -rounds 6 -setup_margin 5 -hold_margin 2 \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 2400]
}
