source flow/load.tcl
load_stage 3_3_detail_place

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set margin [expr {round(2.16 * $dbu)}]

# BLOCKED SPANS
# Shapes on a layer from the supply grid, the macros' obstructions and pins and the die's own
# obstructions, each grown by the layer's spacing.
proc layer_shapes {layer} {
    set block [ord::get_db_block]
    set spacing [$layer getSpacing]
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    foreach via_box [$box getViaBoxes] {
                        if {[$via_box getTechLayer] ne $layer} continue
                        lappend shapes [list [expr {[$via_box xMin] - $spacing}] [expr {[$via_box yMin] - $spacing}] \
                            [expr {[$via_box xMax] + $spacing}] [expr {[$via_box yMax] + $spacing}]]
                    }
                    continue
                }
                if {[$box getTechLayer] ne $layer} continue
                lappend shapes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set transform [odb::dbTransform]
        $transform setOrient [$inst getOrient]
        $transform setOffset [$inst getOrigin]
        foreach obs [$master getObstructions] {
            if {[$obs getTechLayer] ne $layer} continue
            set rect [odb::Rect [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
            $transform apply $rect
            lappend shapes [list [expr {[$rect xMin] - $spacing}] [expr {[$rect yMin] - $spacing}] \
                [expr {[$rect xMax] + $spacing}] [expr {[$rect yMax] + $spacing}]]
        }
    }
    foreach obs [$block getObstructions] {
        set box [$obs getBBox]
        if {[$box getTechLayer] ne $layer} continue
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

# TRACKS ACROSS A CUT
# A track counts as free if no shape blocks it within 10.8 um on either side of the cut, which takes
# in a strap column of each net and, below the notch, the macros on both sides of the elbow gap.
proc cut_tracks {layer cut from to} {
    global dbu
    set block [ord::get_db_block]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set band [expr {round(10.8 * $dbu)}]
    set half_width [expr {[$layer getWidth] / 2}]
    set near {}
    foreach shape [layer_shapes $layer] {
        lassign $shape x1 y1 x2 y2
        if {$horizontal} {
            if {$x2 < $cut - $band || $x1 > $cut + $band} continue
            lappend near [list $y1 $y2]
        } else {
            if {$y2 < $cut - $band || $y1 > $cut + $band} continue
            lappend near [list $x1 $x2]
        }
    }
    set total 0
    set free 0
    foreach position $positions {
        if {$position < $from || $position > $to} continue
        incr total
        set blocked 0
        foreach span $near {
            if {$position + $half_width > [lindex $span 0] && $position - $half_width < [lindex $span 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} { incr free }
    }
    list $total $free
}

# NETS ACROSS A CUT
# Below the notch: a pin in the SE arm and one west of it. Above the SW arm: a pin south of the notch
# corner's row and one in the NW quadrant.
set below 0
set above 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set se 0
    set west 0
    set south 0
    set nw 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {$x >= $notch_x && $y < $notch_y} { set se 1 }
        if {$x < $notch_x} { set west 1 }
        if {$y < $notch_y} { set south 1 }
        if {$x < $notch_x && $y >= $notch_y} { set nw 1 }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {!$ok} continue
        if {$x >= $notch_x && $y < $notch_y} { set se 1 }
        if {$x < $notch_x} { set west 1 }
        if {$y < $notch_y} { set south 1 }
        if {$x < $notch_x && $y >= $notch_y} { set nw 1 }
    }
    if {$se && $west} { incr below }
    if {$south && $nw} { incr above }
}

set record [open $build/cut_tracks.txt w]
puts $record "cut nets layer tracks free"
foreach {name nets cut from to layers} [list \
        below_notch $below $notch_x $margin $notch_y {M2 M4 M6} \
        above_sw_macros $above $notch_y $margin $notch_x {M3 M5 M7}] {
    foreach layer_name $layers {
        lassign [cut_tracks [$tech findLayer $layer_name] $cut $from $to] total free
        puts $record "$name $nets $layer_name $total $free"
    }
}
close $record
