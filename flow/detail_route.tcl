set two_corners 1
set tree_built 1
source flow/load.tcl
load_stage 5_1_global_route

set reports $build/reports
file mkdir $reports

# DETAILED ROUTE
# Signals are routed from M2 up, as the platform's own flow does (its lowest signal layer). Routed
# from M1, the fourth layout held 29,421 M1 wire segments and sign-off's DRC found four
# V0.M1.AUX.3 markers where those wires met cell pins; routed from M2 the same global route left
# 726 M1 segments (the pins' own access) and no marker in the same windows.
set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1 {*}[run_hook detail_route_options]

if {[check_antennas -report_file $reports/antenna_route.txt] > 0} {
    repair_antennas
    detailed_placement
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

save_stage 5_2_detail_route
