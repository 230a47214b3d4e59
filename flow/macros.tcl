source flow/load.tcl
load_stage 2_2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {double([$die yMax]) / $dbu / 2.0}]
set margin 2.16
set site 0.054

# QUEUE GROUPS
# Each queue's five macros stay together, data0 to data3 and then the descriptor macro.
set groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_queue([0-3])\.u_(data[0-3]|desc)\.u_macro$} [$inst getName] -> queue slot]} {
        error "macro [$inst getName] belongs to no queue"
    }
    dict lappend groups $queue [list $slot $inst]
}
foreach queue {0 1 2 3} {
    if {![dict exists $groups $queue] || [llength [dict get $groups $queue]] != 5} {
        error "queue $queue has no group of five macros"
    }
    dict set groups $queue [lmap entry [lsort -index 0 [dict get $groups $queue]] { lindex $entry 1 }]
}

# ARMS
# Banks 0 and 1 fill the SW arm and banks 2 and 3 the SE arm, flush with the south edge of the core
# so that no short row lies below them, with banks 1 and 2 at the elbow. In a bank the data macros
# pair up across a shared pin channel, MY on its west side and R0 on its east side, and the
# descriptor macro faces a channel of its own on the elbow side. The six channels of an arm share
# out what its ten macros leave of its width.
set macro [[lindex [dict get $groups 0] 0] getMaster]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]

proc place_macro {inst orient x} {
    global dbu margin
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($margin * $dbu)}]
    $inst setPlacementStatus FIRM
}

# A bank as a row of slots from west to east: a macro with its orientation, or a channel.
proc bank_row {insts elbow_side} {
    lassign $insts data0 data1 data2 data3 desc
    set row [list [list $data0 MY] channel [list $data1 R0] [list $data2 MY] channel [list $data3 R0]]
    if {$elbow_side eq "east"} {
        concat $row [list [list $desc MY] channel]
    } else {
        concat [list channel [list $desc R0]] $row
    }
}

set arms [list \
    [list $margin $notch_x [concat [bank_row [dict get $groups 0] east] [bank_row [dict get $groups 1] east]]] \
    [list $notch_x [expr {$width - $margin}] [concat [bank_row [dict get $groups 2] west] [bank_row [dict get $groups 3] west]]]]

set record [open $build/macros.txt w]
foreach arm $arms {
    lassign $arm left right slots
    set channels [llength [lsearch -all $slots channel]]
    set macros [expr {[llength $slots] - $channels}]
    set channel [expr {floor(($right - $left - $macros * $macro_width) / $channels / $site) * $site}]
    if {$channel < 1.0} {
        error "arm from $left to $right um leaves [format %.2f $channel] um a channel"
    }
    puts $record "arm [format %.2f $left] [format %.2f $right] channel_um [format %.3f $channel]"
    set x [expr {$left + ($right - $left - $macros * $macro_width - $channels * $channel) / 2.0}]
    set x [expr {$margin + round(($x - $margin) / $site) * $site}]
    foreach slot $slots {
        if {$slot eq "channel"} {
            set x [expr {$x + $channel}]
            continue
        }
        place_macro {*}$slot $x
        set x [expr {$x + $macro_width}]
    }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]] {
    set box [$inst getBBox]
    puts $record "[$inst getName] [$inst getOrient] [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
}
close $record

# CHANNELS
# The channels carry the macro pins' escape to M5 and M6, so no cell is placed in them. Logic left
# there crowded the pin access at the channel mouths.
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
set channels 0
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    set gap_x1 [[$left getBBox] xMax]
    set gap_x2 [[$right getBBox] xMin]
    if {$gap_x2 <= $gap_x1} continue
    set y1 [expr {min([[$left getBBox] yMin], [[$right getBBox] yMin])}]
    set y2 [expr {max([[$left getBBox] yMax], [[$right getBBox] yMax])}]
    odb::dbBlockage_create $block $gap_x1 $y1 $gap_x2 $y2
    incr channels
}
puts "placement blockages over $channels channels"

# ELBOW
# Every wire between the SE arm and the rest of the block runs through the strip above the macros at
# the elbow, and the router left most of its violations there. Cells in that part of the strip are held
# to a quarter of its area, so that their own wiring leaves tracks to the wires passing through. The
# blockage is soft, since taps and end caps stand under it.
set elbow [odb::dbBlockage_create $block [expr {round(185.0 * $dbu)}] [expr {round(($margin + 84.0) * $dbu)}] \
    [expr {round(235.0 * $dbu)}] [expr {round(($notch_y - $margin) * $dbu)}]]
$elbow setMaxDensity 25.0
$elbow setSoft

# STRIP ABOVE THE SECOND BANK
# East of the elbow, above bank 2's data macros, the bank's data registers stand as closely as
# anywhere in the block, among the wires that pass to bank 3 and to the elbow. With the global route's
# reserves halved, the router left its detours there: nets of 10 to 30 um between those registers took
# 120 to 200 um of wire, and they held most of the slew misses. Cells there are held to 35%.
set bank2 [odb::dbBlockage_create $block [expr {round(235.0 * $dbu)}] [expr {round(($margin + 84.0) * $dbu)}] \
    [expr {round(310.0 * $dbu)}] [expr {round(($notch_y - $margin) * $dbu)}]]
$bank2 setMaxDensity 35.0
$bank2 setSoft

save_stage 2_3_macros
