set two_corners 1
set tree_built 1
source flow/load.tcl
load_stage 6_1_fill

set reports $build/reports
file mkdir $reports

# NAMES
# The clock tree stage gave each macro's clock feed buffer the name of the net it drives. A netlist
# reader takes both into one name space and stops, so the buffers are renamed.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        $inst rename "${name}_buffer"
        incr renamed
    }
}
puts "instances renamed apart from their nets: $renamed"

# FINAL VIEWS AS ROUTED
# Extraction drops the router's patches, so the views are written before it and again only after
# an edit.
proc write_final {} {
    write_db $::build/final.odb
    write_def $::build/final.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::build/final.v
    save_stage 6_2_eco
}
write_final

# TIMING ON EXTRACTED WIRES
# The timer takes extracted wires only through a SPEF, read once for each corner. A net that the router
# left touching another (a short in its last violations) is extracted as it stands, so that timing is
# still reported; the shorts stay in the router's report and in the sign-off DRC.
proc extract_and_report {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
    write_spef $::build/$name.spef
    read_spef -corner slow $::build/$name.spef
    read_spef -corner fast $::build/$name.spef
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set file $::reports/${name}_wns.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::reports/${name}_paths.txt
    report_checks -path_delay min -group_path_count 5 -corner fast > $::reports/${name}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${name}_electrical.txt
    report_design_area > $::reports/${name}_area.txt
}
extract_and_report routed

# ECO
# The layout tool's own routed repair, where it has one, mends setup, hold and limits on extracted
# wires and reroutes only the nets it changes. Otherwise only hold misses are repaired, and the router
# then goes on from its own wires: in the congested elbow the incremental global route of a full setup
# repair moved thousands of nets, which the router could not take in again.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "eco: setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps"
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[llength [info commands hook_eco_repair]]} {
    remove_fillers
    # The routed repair runs under the functional case of scan_en: with the case lifted it also timed
    # the scan chains' paths between the two clocks and chased a miss of 2.3 ns on them. The scan
    # enable's tree is repaired for slew at placement and global route.
    hook_eco_repair
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
        -droute_time_limit 900
} else {
    if {$hold_slack < 0} {
        remove_fillers
        global_route -start_incremental
        repair_timing -hold -hold_margin 2
        detailed_placement
        global_route -end_incremental
        filler_placement $fillers
        global_connect
        check_placement
    }
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
        -droute_time_limit 900
}
write_final
extract_and_report eco
