set two_corners 1
source flow/load.tcl
load_stage 3_3_detail_place

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# MACRO CLOCK PINS
# The tree builder would put the 20 macros on a tree of their own, clocked well apart from their
# registers. Their clock pins are taken off while the tree is built and hung on the register tree
# after it.
set macros {}
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    dict set macro_nets $inst [[[$inst findITerm clk] getNet] getName]
    [$inst findITerm clk] disconnect
}

# CLOCK GATES BESIDE THEIR REGISTERS
# A gate's registers can spread over the whole width of the block. Each gate is copied once for every
# cluster of its registers, and each copy stands at its cluster's centre. A copy's clock pin is a
# 2.2 fF load on the ungated tree, four and a half times a register's, so copies cost power at the
# full clock rate while the wire below them switches only when the enable is high. A copy leads its
# registers by the branch below it, which its enable loses. The cluster size is therefore set by the
# enable's slack at placement: gates whose enables have the time get larger clusters with buffers
# below the copy. Between placement and the tree an enable lost 120 to 160 ps with clusters of 64 and
# 250 to 300 ps with clusters of 256 (lead and fan-out to the copies), hence the steps at 100 and
# 300 ps. Clusters are halved along their longer side until they are small enough.
# minimum enable slack (ps), registers, span (um)
set gate_cluster_classes {
    -1e9  16  25.0
    100   64  60.0
    300  256 100.0
}

proc cluster_sinks {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[llength $sinks] <= $::gate_cluster_size && $span <= $::gate_cluster_span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low {}
    set high {}
    foreach pair [lrange $keyed 0 [expr {$half - 1}]] { lappend low [lindex $pair 1] }
    foreach pair [lrange $keyed $half end] { lappend high [lindex $pair 1] }
    concat [cluster_sinks $low] [cluster_sinks $high]
}

proc centre_of {sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# The scan flops of a cluster carry scan_en on their SE pins, so a copy takes its test enable from
# there and the scan_en tree stays local.
proc local_scan_enable {cluster fallback} {
    foreach iterm $cluster {
        set pin [[$iterm getInst] findITerm SE]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    return $fallback
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
# The slacks are read before any copy is made: the copies load the enables, and gates share enable
# logic, so a slack read later would see the copies of the gates before it.
estimate_parasitics -placement
set enable_slack {}
foreach gate $gates {
    dict set enable_slack $gate [get_property [get_pins "[$gate getName]/ENA"] slack_max]
}
set gate_copies 0
set record [open $reports/gate_clusters.txt w]
foreach gate $gates {
    set slack [dict get $enable_slack $gate]
    foreach {limit size span} $gate_cluster_classes {
        if {$slack >= $limit} {
            set gate_cluster_size $size
            set gate_cluster_span $span
        }
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
    }
    if {![llength $sinks]} continue
    set test_enable [[$gate findITerm SE] getNet]
    set index 0
    foreach cluster [cluster_sinks $sinks] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach pin {CLK ENA} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm SE] connect [local_scan_enable $cluster $test_enable]
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr gate_copies
        }
        $copy setLocation {*}[centre_of $cluster]
        $copy setPlacementStatus PLACED
        incr index
    }
    puts $record [format "%-50s enable slack %7.1f ps, %5d registers, clusters of %3d within %5.1f um: %d copies" \
        [$gate getName] $slack [llength $sinks] $gate_cluster_size $gate_cluster_span $index]
}
close $record
puts "clock gates: [llength $gates], copies made: $gate_copies"

# The enables now fan out to every copy.
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK WIRES
# The platform's clock wire is a mean over the lower layers; the tree is estimated on M5.
set_wire_rc -clock -layer M5

# TREES
# Leaves of up to 32 pins within 40 um, and no BUFx12f in the shared tree below its root: that size
# had driven fanouts of one to ten at eight levels of the old tree.
# The builder places each root buffer at the centre of its tree, so while it builds, a clock pin's
# own net runs from the die edge to that centre. Held to 60 ps there with the specification's BUFx2,
# the builder left 75 to 84 ps of skew (runs A and G of the seventh layout). It is shown a BUFx12f at
# the clock pins instead, which moves every sink alike; the roots then move to the pins (below), and
# the constraints, read again after the tree, give the BUFx2 back to all later timing.
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports {core_clk hclk}]

# The tree is built to 55 ps on its clock paths, inside the constraints' 60 ps, because the routed
# trunk read up to 61.6 ps at SS where the placement estimate gave less (run I of the seventh layout).
set_max_transition -clock_path 55 [all_clocks]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_size 32 -sink_clustering_max_diameter 40 {*}[run_hook cts_options]

# ROOT BUFFERS AT THE PORTS
# Each root buffer moves from the centre of its tree to a root row at the bottom of the elbow channel,
# right above its clock pin (flow/taps.tcl), so that the specification's BUFx2 at the pin drives a few
# um of wire and the root's input, and the BUFx12f root drives the wire up the channel to the tree.
# This delays every sink alike. The roots stay FIRM there, with fillers in the rest of the rows.
source flow/root_rows.tcl
clear_root_rows
set root_index 0
foreach clock_port {core_clk hclk} {
    set port [$block findBTerm $clock_port]
    set port_box [$port getBBox]
    set row [lindex [root_rows] $root_index]
    if {$row eq ""} { error "no root row $root_index for $clock_port" }
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set roots [lmap iterm [[$port getNet] getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {[llength $roots] != 1} { error "$clock_port drives [llength $roots] cells, not one root buffer" }
    set root [lindex $roots 0]
    if {![string match BUF* [[$root getMaster] getName]]} { error "$clock_port drives [$root getName], not a buffer" }
    set width [[$root getMaster] getWidth]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - $width / 2}]
    set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site_width) * $site_width}]
    set x [expr {min(max($x, [$row_box xMin] + 2 * $site_width), [$row_box xMax] - 2 * $site_width - $width)}]
    $root setOrient [$row getOrient]
    $root setLocation $x [$row_box yMin]
    $root setPlacementStatus FIRM
    puts [format "root %s of %s at %.3f %.3f um" [$root getName] $clock_port [expr {$x / double([$block getDbUnitsPerMicron])}] \
        [expr {[$row_box yMin] / double([$block getDbUnitsPerMicron])}]]
    incr root_index
}
puts "root rows: [fill_root_rows] fillers"

# REPEATERS AT THE CHANNEL MOUTH
# A root's first tree buffer lies 110 to 150 um away, up the channel and on across the strip, farther
# than a clock wire runs within 60 ps of slew at any corner, since the wire's own delay sets the edge.
# A BUFx12f in the first row above the macros, at the mouth of the channel, splits each root's net.
set mouth_y ""
foreach row [$block getRows] {
    if {[string match ROOT_ROW_* [$row getName]]} continue
    set y [[$row getBBox] yMin]
    if {$mouth_y eq "" || $y < $mouth_y} { set mouth_y $y }
}
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach clock_port {core_clk hclk} {
    set root [[lindex [lmap iterm [[[$block findBTerm $clock_port] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getInst]
    set net [[$root findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set mouth_net [odb::dbNet_create $block "clknet_mouth_$clock_port"]
    $mouth_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $mouth_net setNonDefaultRule [$net getNonDefaultRule] }
    set repeater [odb::dbInst_create $block $repeater_master "clkbuf_mouth_$clock_port"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $mouth_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $mouth_net
    lassign [$root getLocation] x y
    $repeater setLocation $x $mouth_y
    $repeater setPlacementStatus PLACED
    puts [format "repeater %s at the mouth above %s, %d loads" [$repeater getName] [$root getName] [llength $loads]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# MACROS AHEAD OF THEIR REGISTERS
# The macros need 50 ps of hold at every corner. Each one is clocked from the lowest net on the way up
# the tree from its earliest input register at which its own clock pin leads that register by
# macro_lead at SS (about half of that at FF), so that hold is met by the tree and not by chains of
# delay cells. Only nets that the tree's buffers make of the macro's own clock net qualify, since the
# port registers sit behind clock gates and the macros must not. The clock port's own net is left out,
# because a wire on it slows the root of the whole tree.
#
# Repeaters from beside the driver of the chosen net carry the long wire, which would otherwise slow
# the whole branch below the net, and a buffer at the clock pin, which sits on the macro's top edge,
# drives the 25 fF pin with a sharp edge.
set macro_lead 70.0
set macro_reach 150.0
set macro_step 45.0
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# A flop behind one inverter or buffer counts as driving the macro pin.
proc port_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        for {set step 0} {$step < 2 && $net ne "NULL"} {incr step} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set flops $inst 1
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    dict keys $flops
}

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

proc buffer_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return NULL }
    [$driver getInst] findITerm A
}

# The nets on the way from a register's clock net to the root, leaf first, that the tree's buffers
# made of the named net.
proc same_clock_nets {net original} {
    set found {}
    while {$net ne "NULL"} {
        set up $net
        while {$up ne "NULL" && [$up getName] ne $original} {
            set input [buffer_input $up]
            set up [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
        if {$up ne "NULL" && [$net getName] ne $original} { lappend found $net }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [clock_input [$driver getInst]]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return $found
}

# The feed from the chosen net to the buffer at the pin is repeated every macro_step, because the
# clock wires are resistive enough that a long one alone would blunt the edge.
proc feed_length {net driver} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lassign [$driver getLocation] pin_x pin_y
    expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc build_feed {macro net driver} {
    set block [ord::get_db_block]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lassign [$driver getLocation] pin_x pin_y
    set count [expr {max(1, int(ceil([feed_length $net $driver] / $::macro_step)))}]
    set parts {}
    set input $net
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $::macro_buffer "[$macro getName]_clock_feed$step"]
        $buffer setLocation [expr {$x + ($pin_x - $x) * $step / $count}] \
            [expr {$y + ($pin_y - $y) * $step / $count}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set output [odb::dbNet_create $block "[$macro getName]_clock_feed$step"]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        lappend parts $buffer $output
        set input $output
    }
    [$driver findITerm A] connect $input
    return $parts
}

proc remove_feed {parts} {
    foreach {buffer net} $parts {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

set macro_earliest {}
proc macro_lead {macro} {
    expr {[dict get $::macro_earliest $macro] - [arrival [$macro findITerm clk]]}
}

set macro_taps {}
foreach macro $macros {
    set earliest ""
    set earliest_time 1e9
    foreach flop [port_flops $macro] {
        set time [arrival [$flop findITerm CLK]]
        if {$time < $earliest_time} {
            set earliest $flop
            set earliest_time $time
        }
    }
    if {$earliest eq ""} { error "[$macro getName] has no register at its inputs" }
    dict set macro_earliest $macro $earliest_time

    set clock_pin [$macro findITerm clk]
    set pin_box [$clock_pin getBBox]
    set driver [odb::dbInst_create $block $macro_buffer "[$macro getName]_clock_driver"]
    set driver_net [odb::dbNet_create $block "[$macro getName]_clock"]
    $driver_net setSigType CLOCK
    [$driver findITerm Y] connect $driver_net
    $clock_pin connect $driver_net
    $driver setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$macro_buffer getWidth]) / 2}] \
        [$pin_box yMax]
    $driver setPlacementStatus PLACED

    # The buffers take time of their own, so a net is tried only if it arrives early enough for the
    # delay that the last try showed, and a net farther than macro_reach only if no nearer one leads.
    set best_net ""
    set best_lead -1e9
    foreach reach [list $macro_reach 1e9] {
        set latest [expr {$earliest_time - $macro_lead}]
        foreach net [same_clock_nets [[$earliest findITerm CLK] getNet] [dict get $macro_nets $macro]] {
            set time [arrival [$net getFirstOutput]]
            if {$time > $latest || [feed_length $net $driver] > $reach} continue
            set feed [build_feed $macro $net $driver]
            estimate_parasitics -placement
            set lead [macro_lead $macro]
            remove_feed $feed
            if {$lead > $best_lead} {
                set best_net $net
                set best_lead $lead
            }
            if {$lead >= $macro_lead} break
            set latest [expr {$time - ($macro_lead - $lead)}]
        }
        if {$best_lead >= $macro_lead} break
    }
    if {$best_net eq ""} { error "[$macro getName] found no clock net above [$earliest getName]" }
    build_feed $macro $best_net $driver
    dict set macro_taps $macro [$best_net getName]
}
detailed_placement
estimate_parasitics -placement

# The gate copies and the macros' clock buffers are new cells, so their supply pins are joined here.
global_connect

# The leads are read once every macro hangs on the tree, since each buffer loads its net.
set record [open $reports/macro_clocks.txt w]
foreach macro $macros {
    puts $record [format "%s %s lead %.1f" [$macro getName] [dict get $macro_taps $macro] \
        [macro_lead $macro]]
}
close $record
report_clock_skew > $reports/cts_skew.txt

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

run_hook before_setup_repair
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_tns -digits 1 >> $reports/cts_wns.txt
report_worst_slack -min -digits 1 >> $reports/cts_wns.txt
report_clock_skew >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt
report_checks -path_delay max -format end -group_path_count 10 -endpoint_path_count 1 \
    > $reports/cts_endpoints.txt

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock gate enables, worst first
set rows {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend rows [list [get_property [pin_of [$inst findITerm ENA]] slack_max] \
        [get_property [pin_of [$inst findITerm CLK]] arrival_max_rise] [$inst getName]]
}
set record [open $reports/cts_gates.txt w]
foreach row [lsort -real -index 0 $rows] {
    puts $record [format "%8.1f %8.1f %s" {*}$row]
}
close $record

# Clock arrival at the port registers, late at SS and early at FF
set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set late {}
set early {}
foreach cell $port_cells {
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} continue
    set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
    dict lappend late $clock [get_property $pin arrival_max_rise]
    dict lappend early $clock [get_property $pin arrival_min_rise]
}
set record [open $reports/cts_port_clocks.txt w]
foreach clock [dict keys $late] {
    foreach {corner times} [list SS [dict get $late $clock] FF [dict get $early $clock]] {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $record [format "%s %s: %d registers, mean %.1f ps, %.1f to %+.1f ps about it" \
            $clock $corner [llength $times] $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
            [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    }
}
close $record

# Slew at every pin of the clock nets at SS, over 60 ps
set record [open $reports/cts_clock_slew.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set slew [get_property [pin_of $iterm] slew_max]
        if {$slew ne "" && $slew > 60.0} {
            puts $record [format "%.1f %s" $slew [get_full_name [pin_of $iterm]]]
        }
    }
}
close $record

save_stage 4_1_cts
