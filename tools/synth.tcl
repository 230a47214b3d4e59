set top $::env(SYNTH_TOP)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the time unit (ps), so the macro view, which is in ns, comes last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# REGISTERS AND CLOCK GATES
# Registers that are constant or equal from reset on stay, so that the register check and the scan chains see every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# LAYOUT ESTIMATE
# The port budgets count from the mean clock arrival and the clock gates are copied beside their
# registers, so the tree adds no latency that a path has to carry. With the default tree of 202 ps the
# ports seemed out of reach, every path was built for a period of over 800 ps, and placement missed
# by 135 ps.
set_layout_estimate -figures {latency 0}

# The stages give the equivalence check its hints; without them its proof does not finish. The period
# is left free, with 1% of it worth 3% of area, which aims every path below the clock.
synthesize -effort $::env(SYNTH_EFFORT) -tradeoff 3 -stages $::env(SYNTH_STAGES)

write_netlist $::env(SYNTH_NETLIST)
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cell_usage.txt
report_checks -path_count 20 -format end > $report_dir/worst_endpoints.txt
report_checks -path_count 5 > $report_dir/worst_paths.txt
report_estimate -path_count 4 > $report_dir/estimate.txt

# CELL COUNT
set total 0
set flops 0
set area 0.0
set flop_area 0.0
array set by_vt {L 0 R 0 SL 0 macro 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr by_vt($vt)
    } else {
        incr by_vt(macro)
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
        set flop_area [expr {$flop_area + [get_property $cell area]}]
    }
}
set counts [open $report_dir/cell_count.txt w]
puts $counts "cells $total"
puts $counts "flops $flops"
puts $counts "flop_area_um2 [format %.2f $flop_area]"
puts $counts "area_um2 [format %.2f $area]"
foreach vt {L R SL macro} {
    puts $counts "vt_$vt $by_vt($vt) [format %.1f%% [expr {100.0 * $by_vt($vt) / max($total, 1)}]]"
}
close $counts
