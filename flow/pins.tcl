source flow/load.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]
set margin 2.16
set depth 0.4

# Pins on the notch edge stop short of its obstruction by more than the spacing of M4 and M6.
set notch_gap 0.1

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# The pin centre sits on a track of its layer, the pins of one edge alternating between two layers.
proc on_track {layer position} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {[layer_direction $layer] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(($position * $dbu - $origin) / double($step))}]
    expr {($origin + $index * $step) / double($dbu)}
}
proc layer_direction {layer} {
    [[[ord::get_db] getTech] findLayer $layer] getDirection
}

proc spread {names edge from to layers} {
    global width height notch_x notch_gap depth dbu
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [on_track $layer [expr {$from + ($index + 0.5) * $step}]]
        switch $edge {
            west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth 0] }
            notch { set location [list [expr {$notch_x - $notch_gap - $depth / 2}] $along]; set size [list $depth 0] }
            south { set location [list $along [expr {$depth / 2}]]; set size [list 0 $depth] }
            north { set location [list $along [expr {$height - $depth / 2}]]; set size [list 0 $depth] }
        }
        set wire [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
        set size [lmap value $size { expr {$value == 0 ? $wire : $value} }]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# STREAMS
# A stream's single-bit controls (valid, ready, last) fan out to every bit of its registers, so they
# go in the middle of its bus.
proc controls_in_middle {names} {
    set bits [lsearch -all -inline $names {*\[*}]
    set controls [lsearch -all -inline -not $names {*\[*}]
    set half [expr {[llength $bits] / 2}]
    concat [lrange $bits 0 [expr {$half - 1}]] $controls [lrange $bits $half end]
}

spread [controls_in_middle [ports nt_*]] west [expr {$notch_y + $margin}] [expr {$height - $margin}] {M4 M6}
spread [controls_in_middle [ports mo_*]] north $margin [expr {$notch_x - $margin}] {M5 M7}
spread [controls_in_middle [ports hp_*]] notch [expr {$notch_y + $margin}] [expr {$height - $margin}] {M4 M6}

# SOUTH EDGE
# Both clock pins enter in the middle of the elbow channel, the gap between the two arms' macros at
# the middle of the width, where a few rows at the bottom of the channel hold the root buffers right
# above the pins (flow/taps.tcl, flow/cts.tcl). The specification's BUFx2 at each clock pin then
# drives a few um of wire and one buffer input, within the constraints' 60 ps clock-path limit, where
# the first row above the macros lies 85 um from the die edge. The core reset keeps
# its place near the centroid of the L (5/12 of the width). The fabric side sits at the elbow, beside
# the registers and the crossings, with the clock pins in the middle of its span. Chains 0 to 14 are
# stitched in strips from west to east, so their scan pins are spread the same way, and chain 15 runs
# on the fabric clock beside the AHB-Lite pins.
set core_clock_x [expr {5.0 * $width / 12.0}]
set clock_gap 1.5
spread {core_rst_n} south [expr {$core_clock_x - 1.5}] [expr {$core_clock_x + 1.5}] {M5}
spread {core_clk} south [expr {$notch_x - $clock_gap}] [expr {$notch_x - $clock_gap + 0.5}] {M5}
spread {hclk} south [expr {$notch_x + $clock_gap - 0.5}] [expr {$notch_x + $clock_gap}] {M5}
set fabric [concat hresetn [ports hsel] [ports haddr*] [ports htrans*] [ports hwrite] [ports hsize*] \
    [ports hwdata*] [ports hready] [ports hrdata*] [ports hreadyout] [ports hresp] [ports bist_*] \
    {scan_in[15] scan_out[15]}]
set half [expr {[llength $fabric] / 2}]
spread [lrange $fabric 0 [expr {$half - 1}]] south [expr {$notch_x - 20.0}] [expr {$notch_x - $clock_gap - 0.5}] {M5 M7}
spread [lrange $fabric $half end] south [expr {$notch_x + $clock_gap + 0.5}] [expr {$notch_x + 20.0}] {M5 M7}
spread {scan_en test_mode} south [expr {$core_clock_x - 6.0}] [expr {$core_clock_x - 3.0}] {M5}
set free [list [list $margin [expr {$core_clock_x - 8.0}]] \
              [list [expr {$core_clock_x + 8.0}] [expr {$notch_x - 22.0}]] \
              [list [expr {$notch_x + 22.0}] [expr {$width - $margin}]]]
set free_length [tcl::mathop::+ {*}[lmap span $free { expr {[lindex $span 1] - [lindex $span 0]} }]]
for {set chain 0} {$chain < 15} {incr chain} {
    set along [expr {($chain + 0.5) * $free_length / 15.0}]
    foreach span $free {
        lassign $span from to
        if {$along <= $to - $from} break
        set along [expr {$along - ($to - $from)}]
    }
    set centre [expr {$from + $along}]
    spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5}
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

save_stage 2_2_pins
