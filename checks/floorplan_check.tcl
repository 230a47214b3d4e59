set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set stage [expr {[info exists ::env(CHECK_LAYOUT_STAGE)] ? $::env(CHECK_LAYOUT_STAGE) : "placed"}]

set faults {}
# Faults are printed at the end, as failures or as listed misses.
proc fault {text} {
    lappend ::faults $text
}

proc run_checks {} {
    global platform def_file stage
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $def_file

    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set notch_x [expr {$width / 2.0}]
    set notch_y [expr {$height / 2.0}]
    set nx [expr {round($notch_x * $dbu)}]
    set ny [expr {round($notch_y * $dbu)}]
    set touches_notch [list apply {{box nx ny} { expr {[$box xMax] > $nx && [$box yMax] > $ny} }}]

    # OUTLINE
    if {abs($width / $height - 1.6) > 0.01} { fault "outline is [format %.2f $width] x [format %.2f $height] um, not 1.6:1" }
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] == $nx && [$box yMin] == $ny && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            dict set covered [[$box getTechLayer] getName] 1
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
            fault "notch has no routing obstruction on [$layer getName]"
        }
    }
    set hard 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $nx && [$box yMin] <= $ny && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set hard 1 }
    }
    if {!$hard} { fault "notch has no hard placement blockage" }

    # NOTCH KEEP-OUT
    foreach row [$block getRows] {
        if {[{*}$touches_notch [$row getBBox] $nx $ny]} { fault "row [$row getName] reaches into the notch" }
    }
    foreach inst [$block getInsts] {
        if {[{*}$touches_notch [$inst getBBox] $nx $ny]} { fault "instance [$inst getName] lies in the notch" }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[{*}$touches_notch $box $nx $ny]} { fault "[$net getName] has a grid shape in the notch"; break }
            }
        }
    }

    # UTILIZATION OF THE L
    # The core margin is where the rows begin at the west edge, and the L is the core less the notch
    # pulled back by the same margin.
    set margin 1e9
    foreach row [$block getRows] { set margin [expr {min($margin, [[$row getBBox] xMin] / double($dbu))}] }
    set l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $height / 4.0}]
    # Fill is left out, so that the routed layout counts as the placed one does.
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set used [expr {$used + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
    set utilization [expr {100.0 * $used / $l_area}]
    puts "utilization of the L: [format %.2f $utilization]% ([format %.0f $used] of [format %.0f $l_area] um2)"
    # The 63% target holds up to placement. The tree and the repairs add cells after it, and the
    # plan sets no bound for the routed layout, so there the figure is only reported.
    if {$stage eq "final"} {
        puts "utilization of the L is not judged at the final stage"
    } elseif {$utilization < 62.0 || $utilization > 66.0} {
        fault "utilization of the L is [format %.1f $utilization]%, outside 62 to 66%"
    }

    # PINS
    set top_signal_layer [[$tech findLayer M7] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin $pins {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M9"} { fault "bump of $name off M9" }
                    if {[{*}$touches_notch $box $nx $ny]} { fault "bump of $name touches the notch" }
                }
            }
            continue
        }
        if {[llength $pins] != 1} { fault "$name has [llength $pins] pins"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} { fault "$name is above M7" }
        switch -glob $name {
            nt_* { set side [expr {[$box xMin] == 0 && [$box yMin] >= $ny}] }
            mo_* { set side [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $nx}] }
            hp_* { set side [expr {[$box xMax] <= $nx && [$box xMax] >= $nx - $dbu && [$box yMin] >= $ny}] }
            default { set side [expr {[$box yMin] == 0}] }
        }
        if {!$side} { fault "$name is off its edge" }
    }
    # Both clock pins enter near the middle of the south edge, each below the root rows at the bottom
    # of the elbow channel, which hold the root buffers right above the pins.
    set root_rows {}
    foreach row [$block getRows] {
        if {[string match ROOT_ROW_* [$row getName]]} { lappend root_rows [$row getBBox] }
    }
    if {![llength $root_rows]} { fault "no root rows at the bottom of the elbow channel" }
    foreach clock_pin {core_clk hclk} {
        set clock_box [lindex [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBoxes] 0]
        set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
        set clock_um [format %.1f [expr {$clock_x / double($dbu)}]]
        if {abs($clock_x / double($dbu) - $width / 2.0) > 0.05 * $width} { fault "$clock_pin enters at x = $clock_um um, away from the middle of the south edge" }
        set below 0
        foreach row $root_rows {
            if {[$row xMin] <= $clock_x && $clock_x <= [$row xMax]} { set below 1 }
        }
        if {[llength $root_rows] && !$below} { fault "$clock_pin enters at x = $clock_um um, below no root row" }
    }

    # MACROS
    set macros 0
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr macros
        set name [$inst getName]
        if {[$inst getOrient] ni {R0 MY}} { fault "macro $name has orientation [$inst getOrient], not R0 or MY" }
        if {![regexp {^u_queue([0-3])\.u_(data[0-3]|desc)\.u_macro$} $name -> queue]} { fault "macro $name belongs to no queue"; continue }
        set box [$inst getBBox]
        if {$queue < 2} {
            set arm [expr {[$box xMax] <= $nx && [$box yMax] <= $ny}]
        } else {
            set arm [expr {[$box xMin] >= $nx && [$box yMax] <= $ny}]
        }
        if {!$arm} { fault "macro $name is outside the arm of queue $queue" }
        dict lappend spans $queue [$box xMin] [$box xMax]
    }
    if {$macros != 20} { fault "$macros macros, not 20" }
    dict for {queue edges} $spans {
        set from [tcl::mathfunc::min {*}$edges]
        set to [tcl::mathfunc::max {*}$edges]
        dict for {other other_edges} $spans {
            if {$other == $queue} continue
            foreach {left right} $other_edges {
                if {$left < $to && $right > $from} { fault "queue $other has a macro between those of queue $queue" }
            }
        }
    }

    # SCAN CHAINS
    set domains {}
    set on_chain {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set chain_domains {}
        set last ""
        set ends 0
        while {$net ne "NULL" && $length <= 100000} {
            lassign [scan_next $net "scan_out\[$chain\]"] next_si reached_out
            if {$reached_out} { set ends 1 }
            if {$next_si eq ""} break
            set last [$next_si getInst]
            dict set on_chain $last 1
            dict set chain_domains [clock_port [$last findITerm CLK]] 1
            set net [[$last findITerm QN] getNet]
            incr length
        }
        if {$length == 0 || !$ends} { fault "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"; continue }
        if {[dict size $chain_domains] != 1} { fault "chain $chain crosses clock domains ([dict keys $chain_domains])"; continue }
        set domain [lindex [dict keys $chain_domains] 0]
        if {($chain == 15) != ($domain eq "hclk")} { fault "chain $chain runs on $domain" }
        if {[captures_other_domain $last $domain]} { fault "chain $chain ends on [$last getName], which captures from the other domain" }
        puts "chain $chain: $length flops on $domain"
    }
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
            fault "scan flop [$inst getName] is on no chain"
        }
    }
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The next SI pin and whether the scan output is reached, through the buffers and inverter pairs
# that repair may add.
proc scan_next {net port} {
    set front [list [list $net 0]]
    set si ""
    set reached 0
    for {set level 0} {$level < 16 && [llength $front]} {incr level} {
        set next {}
        foreach entry $front {
            lassign $entry net inverted
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port && !$inverted} { set reached 1 }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
                    set si $iterm
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next [list $output [expr {$inverted ^ [string match *INV* $master]}]]
                    }
                }
            }
        }
        set front $next
    }
    list $si $reached
}

proc captures_other_domain {inst domain} {
    set front [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[$source findITerm CLK] ne "NULL"} {
                if {[clock_port [$source findITerm CLK]] ne $domain} { return 1 }
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} { lappend next [$input getNet] }
            }
        }
        set front $next
    }
    return 0
}

if {[catch run_checks message]} {
    foreach text $faults { puts "FAIL $text" }
    puts "FAIL the check could not run: $message"
    exit 2
}

# LISTED MISSES
# A fault that the project has not mended stays a fault, and is listed in the misses file with the
# stage at which it shows and its reason: "stage | fault text | reason". A listed fault must come out
# in exactly those words, so a changed figure fails again until it is judged anew, and a listed miss
# that no longer shows fails too, so that the list stays true. Every other fault fails the check.
set misses_file [expr {[info exists ::env(CHECK_FLOORPLAN_MISSES)] ? $::env(CHECK_FLOORPLAN_MISSES) : "checks/floorplan_misses.txt"}]
set listed {}
set misses_faults {}
if {![file exists $misses_file]} {
    lappend misses_faults "no misses file $misses_file"
} else {
    set stream [open $misses_file]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [lmap field [split [string map {" | " "\x1f"} $line] "\x1f"] {string trim $field}]
        if {[llength $fields] != 3 || [lindex $fields 2] eq ""} {
            lappend misses_faults "$misses_file line $number is not 'stage | fault | reason': $line"
            continue
        }
        if {[lindex $fields 0] eq $stage} { lappend listed [lrange $fields 1 2] }
    }
    close $stream
}
set unlisted {}
foreach text $faults {
    set reason ""
    foreach entry $listed {
        if {[lindex $entry 0] eq $text} { set reason [lindex $entry 1] }
    }
    if {$reason eq ""} {
        lappend unlisted $text
        puts "FAIL $text"
    } else {
        puts "MISS listed: $text ($reason)"
    }
}
foreach entry $listed {
    if {[lsearch -exact $faults [lindex $entry 0]] < 0} {
        lappend misses_faults "listed miss not seen at the $stage stage: [lindex $entry 0]"
    }
}
foreach text $misses_faults { puts "FAIL $text" }
set failed [expr {[llength $unlisted] + [llength $misses_faults]}]
if {$failed} {
    puts "floorplan check: $failed faults"
    exit 1
}
if {[llength $faults]} {
    set count [llength $faults]
    puts "floorplan check: no fault outside the list, $count listed [expr {$count == 1 ? "miss" : "misses"}]"
} else {
    puts "floorplan check: passed"
}
exit 0
