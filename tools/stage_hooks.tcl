# SETUP REPAIR
# Repair goes on to the ends that can still be met once the worst end stops improving, and prices
# area low against period, since the core has room to spare. On the first placed RTL this took the
# worst slack from -136 to -61 ps for no more area.
proc hook_before_setup_repair {} {
    set_opt_config -close_reachable 1 -area_per_period 30
}
