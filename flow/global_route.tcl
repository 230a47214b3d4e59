set two_corners 1
set tree_built 1
source flow/load.tcl
load_stage 4_1_cts

set reports $build/reports
file mkdir $reports

# ROUTING LAYERS
# Signals stop at M7 because M8 and M9 carry the supply mesh. M1 holds the rails and the cell pins,
# and clocks keep off M2 and M3, where the pin access is densest.
set_routing_layers -signal M2-M7 -clock M4-M7
# The cell pins crowd M2 and M3, while M4 to M7 carry only wires and the vias that land on them.
# On the third layout these reserves (0.35, 0.3 and 0.2) left the global route over capacity in the
# strip above the SE macros, which it left by long detours (a 13 um hop took 35 fF), while the router
# then finished with no violation: the reserves are halved.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.1

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/routed_global_wns.txt

# The port budgets count from the register nearest the mean clock arrival, and the routes move the
# arrivals, so the constraints are read again on the routed estimate.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR ON THE ROUTES
# Design repair runs with scan_en's case lifted (see the placement stage).
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 120
set_case_analysis 0 [get_ports scan_en]
run_hook before_setup_repair
repair_timing -setup
repair_timing -hold -hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The technology LEF carries no antenna rules, so the check normally finds nothing and no diode is added.
if {[check_antennas -report_file $reports/antenna_global.txt] > 0} {
    repair_antennas
    detailed_placement
    check_placement
}

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/routed_global_wns.txt
report_tns -digits 1 >> $reports/routed_global_wns.txt
report_worst_slack -min -digits 1 >> $reports/routed_global_wns.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/routed_global_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_global_electrical.txt
report_design_area > $reports/routed_global_area.txt

save_stage 5_1_global_route
