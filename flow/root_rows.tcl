# ROOT ROWS
# The clock pins enter at the bottom of the elbow channel, the gap between the arms at the middle of
# the width (flow/pins.tcl). A few rows at the bottom of that channel, inside the macros' halo, hold
# the root buffers of the two clock trees right above the pins. Each row has a tap at each end and is
# packed with fillers wherever no root stands, so that no other cell is placed there; the channel's
# placement blockage is cut back to start above them.

set root_row_count 4
set root_filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

proc root_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        if {[string match ROOT_ROW_* [$row getName]]} { lappend rows $row }
    }
    lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows
}

# Creates the rows and their taps, and cuts the channel's blockage back above them.
proc make_root_rows {} {
    global root_row_count
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set notch_x [expr {[[$block getDieArea] xMax] / 2}]
    set core [$block getCoreArea]
    set halo [expr {round(0.54 * $dbu)}]
    set left_edge ""
    set right_edge ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $notch_x && ($left_edge eq "" || [$box xMax] > $left_edge)} { set left_edge [$box xMax] }
        if {[$box xMin] >= $notch_x && ($right_edge eq "" || [$box xMin] < $right_edge)} { set right_edge [$box xMin] }
    }
    if {$left_edge eq "" || $right_edge eq ""} { error "no macro on one side of the elbow" }
    set first_row ""
    foreach row [$block getRows] {
        if {$first_row eq "" || [[$row getBBox] yMin] < [[$first_row getBBox] yMin]} { set first_row $row }
    }
    set site [$first_row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set x1 [expr {[$core xMin] + int(ceil(double($left_edge + $halo - [$core xMin]) / $site_width)) * $site_width}]
    set x2 [expr {[$core xMin] + int(floor(double($right_edge - $halo - [$core xMin]) / $site_width)) * $site_width}]
    set sites [expr {($x2 - $x1) / $site_width}]
    if {$sites < 40} { error "the elbow channel leaves $sites sites a root row" }

    # The rows keep the orientation pattern of the core rows, counted from the core's south edge.
    set first_index [expr {([[$first_row getBBox] yMin] - [$core yMin]) / $row_height}]
    set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
    for {set index 0} {$index < $root_row_count} {incr index} {
        set orient [$first_row getOrient]
        if {($first_index - $index) % 2} {
            set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
        }
        set y [expr {[$core yMin] + $index * $row_height}]
        odb::dbRow_create $block "ROOT_ROW_$index" $site $x1 $y $orient HORIZONTAL $sites $site_width
        foreach {side x} [list west $x1 east [expr {$x2 - [$tap getWidth]}]] {
            set cell [odb::dbInst_create $block $tap "ROOT_TAP_${index}_$side"]
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
        }
    }
    set top [expr {[$core yMin] + $root_row_count * $row_height}]

    # The channel's blockage starts above the rows.
    set cut 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] > $x1 || [$box xMax] < $x2 || [$box yMin] >= $top || [$blockage isSoft]} continue
        set corners [list [$box xMin] $top [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
        odb::dbBlockage_create $block {*}$corners
        incr cut
    }
    if {$cut != 1} { error "the elbow channel has $cut placement blockages, not one" }
    puts [format "root rows: %d rows of %d sites from x %.3f to %.3f um at the bottom of the elbow channel" \
        $root_row_count $sites [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
}

# Packs every free site of the root rows with fixed fillers.
proc fill_root_rows {} {
    global root_filler_masters
    set block [ord::get_db_block]
    lassign [lmap name $root_filler_masters { [ord::get_db] findMaster $name }] wide narrow
    set count 0
    foreach row [root_rows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set taken {}
        foreach inst [$block getInsts] {
            set inst_box [$inst getBBox]
            if {[$inst_box yMin] != [$box yMin] || [$inst_box xMax] <= [$box xMin] || [$inst_box xMin] >= [$box xMax]} continue
            lappend taken [list [$inst_box xMin] [$inst_box xMax]]
        }
        set x [$box xMin]
        foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span from to
            while {$x < $from} {
                set master [expr {$from - $x >= [$wide getWidth] ? $wide : $narrow}]
                set cell [odb::dbInst_create $block $master "ROOT_FILL_[incr count]"]
                $cell setOrient [$row getOrient]
                $cell setLocation $x [$box yMin]
                $cell setPlacementStatus FIRM
                set x [expr {$x + [$master getWidth]}]
            }
            set x [expr {max($x, $to)}]
        }
    }
    global_connect
    return $count
}

# Takes the fillers out of the root rows.
proc clear_root_rows {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match ROOT_FILL_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr count
        }
    }
    return $count
}
