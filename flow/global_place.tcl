source flow/load.tcl
load_stage 2_6_grid

# BANK REGIONS
# Left free, the placer scattered each bank over all three quadrants, and every scattered cell pulled
# its bus across the elbow. Each bank is kept above its own five macros, and the write port's register
# and the read combine of each arm beside the bank at the arm's elbow end. The netlist is flat, so only registers, gates and
# macros carry their bank in the name. A logic cell goes with a bank or an arm when every register
# that feeds it lies there, or when every register it feeds lies there and one that feeds it does. The
# write and read muxes then stay beside their banks, while the write port's stream select stays before
# the elbow. The head descriptors stay free, since they serve the arbiter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set margin [expr {round(2.16 * $dbu)}]

# Codes: banks 0 to 3 are 1, 2, 4 and 8, the SW and SE arms 16 and 32, and all else 64.
proc group_of_name {name} {
    if {[regexp {^u_queue([0-3])\.(g_buffer|g_pending|pending_|waiting_|write_pointer|written_pointer|port_|read_data|read_selected|macro_|desc_port|desc_land|compare_fail|u_data|u_desc|u_port_gate|u_read_gate)} $name -> bank]} {
        return [expr {1 << $bank}]
    }
    # The write port's register of each arm, bits 0 to 511 for the SW arm and 512 to 1023 for the SE arm.
    if {[regexp {^u_write_port\.arm_(data|row)\\?\[([0-9]+)\\?\]} $name -> field bit]} {
        set width [expr {$field eq "data" ? 512 : 8}]
        return [expr {$bit < $width ? 16 : 32}]
    }
    if {[regexp {^u_write_port\.g_arm\\?\[([01])\\?\]} $name -> arm]} {
        return [expr {16 << $arm}]
    }
    if {[string match {u_*} $name]} {
        return 64
    }
    return 0
}

# Sequential cells, gates and macros end a cone, and so do the ports (64).
proc is_cone_end {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [group_of_name [$inst getName]] != 0}
}

proc cone {inst direction} {
    global cone_memo cone_seen
    set key "$direction,[$inst getId]"
    if {[info exists cone_memo($key)]} { return $cone_memo($key) }
    if {[info exists cone_seen($key)]} { return 64 }
    set cone_seen($key) 1
    set groups 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { set groups [expr {$groups | 64}] }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$direction eq "out" && ![$other isInputSignal]} continue
            if {$direction eq "in" && ![$other isOutputSignal]} continue
            set next [$other getInst]
            if {[is_cone_end $next]} {
                set group [group_of_name [$next getName]]
                set groups [expr {$groups | ($group == 0 ? 64 : $group)}]
            } else {
                set groups [expr {$groups | [cone $next $direction]}]
            }
        }
    }
    set cone_memo($key) $groups
    return $groups
}

# The narrowest group that holds every code of the mask: a bank, then its arm.
proc narrowest {mask} {
    foreach code {1 2 4 8} {
        if {$mask == $code} { return $code }
    }
    if {$mask != 0 && ($mask & ~(1 | 2 | 16)) == 0} { return 16 }
    if {$mask != 0 && ($mask & ~(4 | 8 | 32)) == 0} { return 32 }
    return 0
}

# BOXES
# A bank's box runs from the middle of the channel before its first macro to the middle of the one
# after its last, bounded by its arm, and from the south margin to the notch line.
set top [expr {$notch_y - $margin}]
set edges [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {^u_queue([0-3])\.} [$inst getName] -> bank
    set box [$inst getBBox]
    if {![dict exists $edges $bank]} { dict set edges $bank [list [$box xMin] [$box xMax]] }
    lassign [dict get $edges $bank] low high
    dict set edges $bank [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
}
set split_sw [expr {([lindex [dict get $edges 0] 1] + [lindex [dict get $edges 1] 0]) / 2}]
set split_se [expr {([lindex [dict get $edges 2] 1] + [lindex [dict get $edges 3] 0]) / 2}]
set east [expr {[$die xMax] - $margin}]
set boxes [dict create \
    1 [list $margin $split_sw] 2 [list $split_sw $notch_x] 4 [list $notch_x $split_se] 8 [list $split_se $east]]
set groups [dict create]
dict for {code span} $boxes {
    lassign $span x1 x2
    set region [odb::dbRegion_create $block "region$code"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $margin $x2 $top
    dict set groups $code [odb::dbGroup_create $region "group$code"]
    dict set counts $code 0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set group [group_of_name [$inst getName]]
    if {$group == 0} {
        set fanin [cone $inst in]
        set fanout [narrowest [cone $inst out]]
        set group [narrowest $fanin]
        set arm_of_fanout [expr {$fanout & 3 ? 16 : ($fanout & 12 ? 32 : $fanout)}]
        if {$fanout != 0 && ($group == 0 || $group == $arm_of_fanout) \
                && ($fanin & ($fanout | ($fanout == 16 ? 3 : 0) | ($fanout == 32 ? 12 : 0)))} {
            set group $fanout
        }
    }
    # Regions must not overlap, so an arm's own cells join the bank at its elbow end.
    if {$group == 16} { set group 2 }
    if {$group == 32} { set group 4 }
    if {[dict exists $groups $group]} {
        [dict get $groups $group] addInst $inst
        dict incr counts $group
    }
}
puts "cells kept by bank 0 to 3: [dict values $counts]"

# The cells fill under a third of the room that the macros leave, so the target density keeps them
# nearer their pins than an even spread would. Synthesis buffers are taken out and the placer's own
# buffering is off, because buffers placed before the arms are known split each write bus in two
# across the elbow. The detailed placement stage buffers along the placed nets.
remove_buffers
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

save_stage 3_1_global_place
