set two_corners 1
set tree_built 1
source flow/load.tcl
load_stage 5_1_global_route

set reports $build/reports
file mkdir $reports

# DETAILED ROUTE
set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    -verbose 1 {*}[run_hook detail_route_options]

if {[check_antennas -report_file $reports/antenna_route.txt] > 0} {
    repair_antennas
    detailed_placement
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
}

save_stage 5_2_detail_route
