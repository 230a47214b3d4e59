source flow/load.tcl
load_stage 2_6_grid

# BANK REGIONS
# Left free, the placer scattered each bank over all three quadrants, and every scattered cell pulled
# its bus across the elbow. Banks 0 and 1 are kept in the SW arm and banks 2 and 3 in the SE arm. The
# netlist is flat, so only registers, gates and macros carry their bank in the name. A logic cell goes
# with an arm when every register that feeds it lies in that arm, or when every register it feeds lies
# there and one that feeds it does. The write and read muxes then stay beside their banks, while the
# write port's stream select stays before the elbow. The head descriptors stay free, since they serve
# the arbiter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set margin [expr {round(2.16 * $dbu)}]

proc arm_of_name {name} {
    if {[regexp {^u_queue([0-3])\.(g_buffer|g_pending|pending_|waiting_|write_pointer|written_pointer|port_|read_data|read_selected|macro_|desc_port|desc_land|compare_fail|u_data|u_desc|u_port_gate|u_read_gate)} $name -> bank]} {
        return [expr {$bank < 2 ? 1 : 2}]
    }
    # The write port's register of each arm, bits 0 to 511 for the SW arm and 512 to 1023 for the SE arm.
    if {[regexp {^u_write_port\.arm_(data|row)\\?\[([0-9]+)\\?\]} $name -> field bit]} {
        set width [expr {$field eq "data" ? 512 : 8}]
        return [expr {$bit < $width ? 1 : 2}]
    }
    if {[regexp {^u_write_port\.g_arm\\?\[([01])\\?\]} $name -> arm]} {
        return [expr {$arm + 1}]
    }
    if {[string match {u_*} $name]} {
        return 4
    }
    return 0
}

# Sequential cells, gates and macros end a cone, and so do the ports (4, no arm).
proc is_cone_end {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [arm_of_name [$inst getName]] != 0}
}

proc cone {inst direction} {
    global cone_memo cone_seen
    set key "$direction,[$inst getId]"
    if {[info exists cone_memo($key)]} { return $cone_memo($key) }
    if {[info exists cone_seen($key)]} { return 4 }
    set cone_seen($key) 1
    set arms 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { set arms [expr {$arms | 4}] }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$direction eq "out" && ![$other isInputSignal]} continue
            if {$direction eq "in" && ![$other isOutputSignal]} continue
            set next [$other getInst]
            if {[is_cone_end $next]} {
                set arm [arm_of_name [$next getName]]
                set arms [expr {$arms | ($arm == 0 ? 4 : $arm)}]
            } else {
                set arms [expr {$arms | [cone $next $direction]}]
            }
        }
    }
    set cone_memo($key) $arms
    return $arms
}

set arms [dict create \
    1 [list SW $margin $margin $notch_x [expr {$notch_y - $margin}]] \
    2 [list SE $notch_x $margin [expr {[$die xMax] - $margin}] [expr {$notch_y - $margin}]]]
set groups [dict create]
dict for {arm spec} $arms {
    lassign $spec name x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    dict set groups $arm [odb::dbGroup_create $region $name]
}
set counts [dict create 1 0 2 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set arm [arm_of_name [$inst getName]]
    if {$arm == 0} {
        set fanout [cone $inst out]
        set fanin [cone $inst in]
        if {$fanin == 1 || $fanin == 2} {
            set arm $fanin
        } elseif {($fanout == 1 || $fanout == 2) && ($fanin & $fanout)} {
            set arm $fanout
        }
    }
    if {$arm == 1 || $arm == 2} {
        [dict get $groups $arm] addInst $inst
        dict incr counts $arm
    }
}
puts "SW arm: [dict get $counts 1] cells, SE arm: [dict get $counts 2] cells"

# The cells fill under a third of the room that the macros leave, so the target density keeps them
# nearer their pins than an even spread would. Synthesis buffers are taken out and the placer's own
# buffering is off, because buffers placed before the arms are known split each write bus in two
# across the elbow. The detailed placement stage buffers along the placed nets.
remove_buffers
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

save_stage 3_1_global_place
