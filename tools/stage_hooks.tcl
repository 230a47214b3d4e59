# SETUP REPAIR
# Repair goes on to the ends that can still be met once the worst end stops improving, and prices
# area low against period, since the core has room to spare. On the first placed RTL this took the
# worst slack from -136 to -61 ps for no more area.
proc hook_before_setup_repair {} {
    set_opt_config -close_reachable 1 -area_per_period 30
}

# CLOCK TREE
# The tree builder spends skew on timing unless it is bounded. The bound keeps the port registers
# within the 30 ps of the mean clock arrival, and the slew aim keeps the clock pins under 60 ps at TT
# with the tree built at SS. Copies of the clock gates go down the tree beside their registers,
# since a gate at the root leaves its enable path a third of the period short.
proc hook_cts_options {} {
    list -max_skew 25 -max_slew 50 -clone_clock_gates
}
