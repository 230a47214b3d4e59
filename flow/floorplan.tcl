source flow/load.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# AREA FROM THE NETLIST
# Every DFFHQN becomes an SDFH of the same drive at the scan swap, so it is counted at that size here.
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    incr cells
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
# The outline is frozen with the RTL: the 1.6:1 box of the L at 63% starting utilization, with the
# notch corner on a site (0.054 um) and a row boundary (0.27 um). The die is 2 x 3788 sites by 2 x 474
# rows.
set margin 2.16
set notch_x [expr {3788 * $site_width}]
set notch_y [expr {474 * $row_height}]
set width [expr {2.0 * $notch_x}]
set height [expr {2.0 * $notch_y}]
set core_l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $height / 4.0}]
set tap_area [expr {[master_area [$db findMaster TAPCELL_ASAP7_75t_L]] * ($core_l_area - $macro_area) / $row_height / 50.0}]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# NOTCH
# Rows that reach into the notch are cut back to the margin in front of it.
set cut_x [expr {round(($notch_x - $margin) * $dbu)}]
set cut_y [expr {round(($notch_y - $margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($cut_x - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

odb::dbBlockage_create $block $cut_x $cut_y [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$notch_box
}

# RECORD
set record [open $build/floorplan.txt w]
puts $record "cells $cells"
puts $record "flops_counted_as_scan $flops"
puts $record "cell_area_um2 [format %.1f $cell_area]"
puts $record "macro_area_um2 [format %.1f $macro_area]"
puts $record "tap_estimate_um2 [format %.1f $tap_area]"
puts $record "die_um [format %.2f $width] [format %.2f $height]"
puts $record "aspect [format %.4f [expr {$width / $height}]]"
puts $record "notch_um [format %.2f $notch_x] [format %.2f $notch_y]"
puts $record "margin_um $margin"
puts $record "die_area_um2 [format %.1f [expr {$width * $height}]]"
puts $record "core_l_area_um2 [format %.1f $core_l_area]"
puts $record "utilization_at_floorplan [format %.4f [expr {($cell_area + $macro_area + $tap_area) / $core_l_area}]]"
close $record

save_stage 2_1_floorplan
