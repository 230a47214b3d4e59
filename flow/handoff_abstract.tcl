set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc rect_line {rect} {
    return "RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;"
}

# OUTLINE
# The die is the bounding box of the L. The notch is the part of it that the floorplan covers with
# obstructions on every layer, and the L is what is left.
set die [$block getDieArea]
set box [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set notch {}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] ne "M1"} continue
    lappend notch [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
if {[llength $notch] != 1} {
    error "expected one notch obstruction on M1, found [llength $notch]"
}
set notch [lindex $notch 0]
set shape [odb::subtractSet $box [odb::newSetFromRect {*}$notch]]

# SIGNAL PINS
# Each pin runs out to the nearest edge of the L, so the hole that it leaves in the obstruction
# reaches the outside. The pins on the notch edge stop 0.1 um short of it.
set pin_text {}
set holes {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
    set kind [$bterm getSigType]
    if {$kind in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    set use [expr {[$bterm getSigType] eq "CLOCK" || $name in {core_clk hclk} ? "CLOCK" : "SIGNAL"}]
    set lines [list "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;" "    PORT"]
    foreach bpin [$bterm getBPins] {
        foreach rect [$bpin getBoxes] {
            set layer [[$rect getTechLayer] getName]
            lappend lines "      LAYER $layer ;" "        [rect_line $rect]"
            set reach [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lassign $reach x0 y0 x1 y1
            set gaps [dict create \
                west [expr {$x0 - [$die xMin]}] south [expr {$y0 - [$die yMin]}] \
                east [expr {[$die xMax] - $x1}] north [expr {[$die yMax] - $y1}]]
            if {$y0 >= [lindex $notch 1]} {
                dict set gaps notch [expr {[lindex $notch 0] - $x1}]
            }
            if {$x0 >= [lindex $notch 0]} {
                dict set gaps notch_south [expr {[lindex $notch 1] - $y1}]
            }
            set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            switch $nearest {
                west { set x0 [$die xMin] }
                south { set y0 [$die yMin] }
                east { set x1 [$die xMax] }
                north { set y1 [$die yMax] }
                notch { set x1 [lindex $notch 0] }
                notch_south { set y1 [lindex $notch 1] }
            }
            set spacing [[$tech findLayer $layer] getSpacing]
            dict lappend holes $layer [odb::bloatSet [odb::newSetFromRect $x0 $y0 $x1 $y1] $spacing]
        }
    }
    lappend lines "    END" "  END $name"
    lappend pin_text {*}$lines
}

# SUPPLY PINS
# The M8 and M9 straps as routed. The bumps land on M9.
set supply_text {}
set straps [dict create M8 {} M9 {}]
foreach net_name {VDD VSS} use {POWER GROUND} {
    set net [$block findNet $net_name]
    set shapes [dict create M8 {} M9 {}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {![dict exists $shapes $layer]} continue
            dict lappend shapes $layer [odb::newSetFromRect [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
    dict for {layer sets} $shapes {
        if {![llength $sets]} { error "$net_name has no straps on $layer" }
        lappend lines "      LAYER $layer ;"
        dict lappend straps $layer {*}$sets
        foreach rect [odb::getRectangles [odb::orSets $sets]] {
            lappend lines "        [rect_line $rect]"
        }
    }
    lappend lines "    END" "  END $net_name"
    lappend supply_text {*}$lines
}

# OBSTRUCTIONS
# M1 to M7 are covered over the L, less a hole around each pin that is one spacing wider than it.
# M8 and M9 are covered over the L up to the edges of the straps, so that no chip signal can be
# routed there. The obstruction abuts the straps with no spacing gap, because the chip connects to
# them from above, within their 1.9 um width, and never beside them. Full cover also lets the notch
# check require every point of the L to be strap or obstruction.
set obstruction_text [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set covered $shape
    if {[dict exists $holes $layer]} {
        set covered [odb::subtractSet $covered [odb::orSets [dict get $holes $layer]]]
    }
    if {[dict exists $straps $layer]} {
        set covered [odb::subtractSet $covered [odb::orSets [dict get $straps $layer]]]
    }
    lappend obstruction_text "    LAYER $layer ;"
    foreach rect [odb::getRectangles $covered] {
        lappend obstruction_text "      [rect_line $rect]"
    }
}
lappend obstruction_text "  END"

# LEF
set top [$block getName]
set stream [open $::env(HANDOFF_LEF) w]
puts $stream "# Generated by make handoff (flow/handoff_abstract.tcl) from the final routed database; do not edit."
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream ""
puts $stream "MACRO $top"
puts $stream "  CLASS BLOCK ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  FOREIGN $top 0 0 ;"
puts $stream "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $stream [join $pin_text \n]
puts $stream [join $supply_text \n]
puts $stream [join $obstruction_text \n]
puts $stream "END $top"
puts $stream ""
puts $stream "END LIBRARY"
close $stream

# The GDS stream takes the same outline, in database units.
set stream [open $::env(HANDOFF_OUTLINE) w]
puts $stream "x0=[$die xMin] y0=[$die yMin] x1=[$die xMax] y1=[$die yMax] notch_x=[lindex $notch 0] notch_y=[lindex $notch 1]"
close $stream

puts "abstract: [llength [lsearch -all $pin_text {  PIN *}]] signal pins, notch [lmap value $notch {um $value}] um"
