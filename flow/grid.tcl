source flow/load.tcl
load_stage 2_5_scan_swap

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
set margin 2.16
set row_height 0.27

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M7 straps down to the rails, and the M8/M9 mesh that the bumps feed. Signals
# keep M1 to M7. The cut pitch on the upper vias keeps their arrays to the spacing of V8.
# The mesh carries most of the drop from a bump to the far corner of a quadrant, so its straps are
# close to the widest that the rules allow (2 um) at the least pitch that keeps 1 um between them.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.9 -pitch 6.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.9 -pitch 6.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The buffer macros have their supply on M4 stripes under an M1-M4 obstruction, every 0.384 um. Stacks
# from each stripe straight to the M7 straps put an M6 pad on every second M6 track under each strap,
# and M6 is the only horizontal layer over the macros, so the horizontal wires to the SE arm piled up
# at the strap columns. M5 straps take the stripes, and a few M6 straps join them to M7.
# The V6 arrays keep the 45 nm cut spacing of the rules.
define_pdn_grid -name buffers -macro -cells fakeram_256x128 -halo 0.54
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 10.512 -pitch 21.6 -offset 5.4
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# NOTCH
# No strap or via of the grid may stand in the notch: straps that run into it are cut at its edge.
proc inside_notch {box} {
    global notch_x notch_y dbu
    expr {[$box xMax] > round($notch_x * $dbu) && [$box yMax] > round($notch_y * $dbu)}
}
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![inside_notch $box]} continue
            incr trimmed
            if {[$box isVia]} {
                odb::dbSBox_destroy $box
                continue
            }
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            set edge_x [expr {round($notch_x * $dbu)}]
            set edge_y [expr {round($notch_y * $dbu)}]
            if {$x1 < $edge_x} {
                odb::dbSBox_create $swire $layer $x1 $y1 [expr {min($x2, $edge_x)}] $y2 $shape
            }
            if {$y1 < $edge_y} {
                odb::dbSBox_create $swire $layer [expr {max($x1, $edge_x)}] $y1 $x2 [expr {min($y2, $edge_y)}] $shape
            }
        }
    }
}
puts "grid shapes cut at the notch: $trimmed"

# STACKS AT THE ELBOW
# Each rail drops a via stack from M2 to M7 at every strap of its net, and the stacks' M4 and M6
# pads block a horizontal track in every 0.54 um at each strap column. Over the strip above the SE
# macros and at the elbow, where every wire to the rest of the L runs horizontally, a rail takes only
# every other stack of its net, staggered between neighbouring rails, which halves the pads in a column.
# A rail there is then fed every 21.6 um instead of 10.8 um, which on the third layout doubled the
# static drop in that area (10 to 17 mV against 5 to 7 mV elsewhere) and broke the limit where the area
# reached above the notch row, at the notch corner. The area therefore ends at the elbow: it stays
# below the notch row, and east of it only as far as the global route's overflow was heaviest
# (x 225 to 300 um on the third layout).
# The first rails above the macros keep every stack. The bottom row there holds the large buffers
# that drive into the macro channels, and with the strip no longer emptied by the legalizer (release
# 1.1) its VDD rail read 2.42% of static drop at x = 285 um, half-way between two stacks, against
# 0.5% on the next rail up.
set stagger_box [list 150.0 [expr {$margin + 84.0 + 1.35}] 300.0 [expr {$notch_y - $margin}]]
set removed 0
set taken_out {}
foreach net_name {VDD VSS} {
    set stacks {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} continue
            lassign [$box getViaXY] x y
            set x_um [expr {$x / double($dbu)}]
            set y_um [expr {$y / double($dbu)}]
            lassign $stagger_box x1 y1 x2 y2
            if {$x_um < $x1 || $x_um > $x2 || $y_um < $y1 || $y_um > $y2} continue
            dict lappend stacks $x $box
        }
    }
    set first_x [tcl::mathfunc::min {*}[dict keys $stacks]]
    foreach x [dict keys $stacks] {
        set column [expr {round(($x - $first_x) / double($dbu) / 10.8)}]
        foreach box [dict get $stacks $x] {
            set rail [expr {round([lindex [$box getViaXY] 1] / double($dbu) / (2 * $row_height))}]
            if {($rail + $column) % 2} {
                dict set taken_out [join [$box getViaXY] ,] 1
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}

# The grid's fill patches on M3, M5 and M6 of a stack that was taken out would float.
set patches 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} continue
            set centre "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]"
            if {[dict exists $taken_out $centre]} {
                odb::dbSBox_destroy $box
                incr patches
            }
        }
    }
}
puts "stack vias taken out at the elbow: $removed, with $patches fill patches"

# BUMPS
# Bumps stand on a 50 um grid with 20 um pads, VDD and VSS alternating as a checkerboard that starts
# with VDD at the southwest pad. The grid is
# registered to the outline so that the last column west of the notch and the last row south of it
# clear the notch by 3 um. Each bump is a pin on the M9 straps of its net under its pad, and the IR
# analysis feeds each of those straps at points 4 um apart along the pad.
set pitch 50.0
set pad 20.0
set clearance 3.0
set column_x [expr {$notch_x - $clearance - $pad / 2}]
set row_y [expr {$notch_y - $clearance - $pad / 2}]
set first_column [expr {-int(floor(($column_x - $pad / 2) / $pitch))}]
set last_column [expr {int(floor(($width - $pad / 2 - $column_x) / $pitch))}]
set first_row [expr {-int(floor(($row_y - $pad / 2) / $pitch))}]
set last_row [expr {int(floor(($height - $pad / 2 - $row_y) / $pitch))}]

set m9 [$tech findLayer M9]
set terms {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    dict set terms $net_name $bterm
}

set record [open $build/bumps.txt w]
set sources [open $build/power_sources.txt w]
for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
        set x [expr {$column_x + $column * $pitch}]
        set y [expr {$row_y + $row * $pitch}]
        set box [list [expr {round(($x - $pad / 2) * $dbu)}] [expr {round(($y - $pad / 2) * $dbu)}] \
                      [expr {round(($x + $pad / 2) * $dbu)}] [expr {round(($y + $pad / 2) * $dbu)}]]
        if {[lindex $box 2] >= round($notch_x * $dbu) && [lindex $box 3] >= round($notch_y * $dbu)} continue
        set net_name [expr {($column - $first_column + $row - $first_row) % 2 == 0 ? "VDD" : "VSS"}]
        set bpin [odb::dbBPin_create [dict get $terms $net_name]]
        set feeds 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach strap [$swire getWires] {
                if {[$strap isVia] || [$strap getTechLayer] ne $m9} continue
                set x1 [expr {max([$strap xMin], [lindex $box 0])}]
                set y1 [expr {max([$strap yMin], [lindex $box 1])}]
                set x2 [expr {min([$strap xMax], [lindex $box 2])}]
                set y2 [expr {min([$strap yMax], [lindex $box 3])}]
                if {$x2 <= $x1 || $y2 <= $y1} continue
                odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
                set points [expr {max(1, int(($y2 - $y1) / (4.0 * $dbu)))}]
                for {set point 0} {$point < $points} {incr point} {
                    set point_y [expr {($y1 + ($point + 0.5) * ($y2 - $y1) / $points) / $dbu}]
                    puts $sources "$net_name M9 [format %.3f [expr {($x1 + $x2) / 2.0 / $dbu}]] [format %.3f $point_y]"
                }
                incr feeds
            }
        }
        if {$feeds == 0} {
            error "bump at $x $y has no M9 strap of $net_name under it"
        }
        $bpin setPlacementStatus FIRM
        puts $record "$net_name [format %.2f $x] [format %.2f $y] $feeds"
    }
}
close $record
close $sources

save_stage 2_6_grid
