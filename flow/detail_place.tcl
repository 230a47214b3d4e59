source flow/load.tcl
load_stage 3_2_scan_stitch

# STRIP BLOCKAGES
# The soft blockages over the elbow and above bank 2 have done their work once global placement has
# thinned those strips. The legalizer takes a partial blockage as a hard one: left in place, it
# emptied both strips to 6% of their area and packed the cells it moved into the 30 um east of
# them, at up to 84%, where the global route and the router left their worst spots. DEF readers also
# refuse a blockage that is both soft and partial.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# CLOCK GATE LEAD
# Under ideal clocks the repairs time each clock gate's enable against the lead of a whole subtree,
# which no gate has here: the clock tree stage copies the gates beside their registers, and the copies
# lead them by about 30 ps. The gates' clock pins carry that lead until the tree is built.
set gate_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == CLK"]
set_clock_latency -30 $gate_clocks

set reports $build/reports
file mkdir $reports

# PORT BUFFERS
run_hook before_design_repair
buffer_ports -inputs -outputs

# SCAN ENABLE
# The functional constraints hold scan_en at 0, and the timer then leaves the nets of its tree out of
# the slew and load checks, while sign-off checks them (143 pins over the slew limit at SS on the
# fourth layout's run B, nearly all scan enable pins). Design repair therefore runs with the case
# lifted, and the constraints' case is set again after it.
#
# REPAIR AND LEGALIZE
# A repeater at least every 120 um keeps a wire across the elbow under the slew limit at SS once it
# is routed on M4 to M7 with detours.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 120
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
run_hook before_setup_repair
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/placed_wns.txt
report_tns -digits 1 >> $reports/placed_wns.txt
report_checks -path_delay max -group_path_count 30 -format end > $reports/placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/placed_paths.txt
report_checks -path_delay max -group_path_count 500 -format summary \
    -to [concat [all_registers -clock core_clk -data_pins] [all_outputs]] > $reports/placed_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
report_design_area > $reports/placed_area.txt

# THRESHOLD SHARES
# SLVT may make up at most 32% of the cells.
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match TAPCELL* $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts $vt }
}
set vt_report [open $reports/placed_vt.txt w]
puts $vt_report "cells $cells"
dict for {vt count} $counts {
    puts $vt_report "$vt $count [format %.1f%% [expr {100.0 * $count / $cells}]]"
}
close $vt_report


save_stage 3_3_detail_place
