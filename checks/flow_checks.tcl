set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set mode $::env(FLOW_CHECK_MODE)
set work $::env(FLOW_CHECK_WORK)
set layout_checks [expr {[info exists ::env(FLOW_CHECK_LAYOUT)] && $::env(FLOW_CHECK_LAYOUT)}]
file mkdir $work

# Routed timing reads the open extractor's file, as the flow's own last reading does.
source flow/read_extracted.tcl

# Commands of the layout tool's own are reached through its hooks.
if {[info exists ::env(CHECK_HOOKS)] && $::env(CHECK_HOOKS) ne ""} {
    source $::env(CHECK_HOOKS)
}

set report [open $::env(FLOW_CHECK_REPORT) w]
set failed {}
set shown [dict create]

# Every line goes to the report, and the first ten of each item to the log as well.
proc result {state item text} {
    global report failed shown
    puts $report "$state $item: $text"
    if {$state eq "FAIL" && $item ni $failed} { lappend failed $item }
    dict incr shown "$state $item"
    set count [dict get $shown "$state $item"]
    if {$count <= 10} {
        puts "$state $item: $text"
    } elseif {$count == 11} {
        puts "$state $item: more in $::env(FLOW_CHECK_REPORT)"
    }
}
proc note {item text} { result note $item $text }

# PENDING ROWS
# A row is a key and its reason. Keys without a colon belong to the project's own checks.
set pending {}
set pending_file $::env(FLOW_CHECK_PENDING)
if {![file exists $pending_file]} {
    note pending "no $pending_file, so nothing is pending"
} else {
    set stream [open $pending_file]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
            result FAIL pending "$pending_file line $number has no reason: $line"
            continue
        }
        lappend pending $key
    }
    close $stream
}

# The pending key that covers a check (and one of its items), or an empty string.
proc pending_key {check items} {
    foreach key $::pending {
        set parts [split $key :]
        if {[llength $parts] < 2} continue
        lassign $parts name pending_check
        if {![string match $name $::top] || $pending_check ne $check} continue
        if {[llength $parts] == 2} { return $key }
        foreach wanted $items {
            if {[string match [join [lrange $parts 2 end] :] $wanted]} { return $key }
        }
    }
    return ""
}

# VIEWS AND DATABASE
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# Each object query is wrapped, so that one that returns nothing is recorded with its arguments,
# -quiet or not. The helpers that the constraints source make queries of their own, which count too.
set empty_queries {}
namespace eval ::query {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    if {![llength [info commands ::$command]]} continue
    rename ::$command ::query::$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set found [::query::@COMMAND@ {*}$args]
        if {![llength $found]} { lappend ::empty_queries "@COMMAND@ $args" }
        return $found
    }]
}

set clock_tree_built 1
if {[catch {read_sdc $::env(FLOW_CHECK_SDC)} message]} {
    result FAIL constraints/$mode "$::env(FLOW_CHECK_SDC) stopped: $message"
}
foreach query $empty_queries {
    result FAIL constraints/$mode "\[$query\] matches nothing"
}
if {"constraints/$mode" ni $failed} {
    result PASS constraints/$mode "every object query of $::env(FLOW_CHECK_SDC) matched"
}
set_propagated_clock [all_clocks]

# UNCONSTRAINED ENDPOINTS
# The timer also lists input ports that drive no cell. No path starts there, so they are noted and
# not failed. Any other line of its output is an endpoint without a check.
set endpoint_file $work/unconstrained_$mode.txt
file delete $endpoint_file
check_setup -verbose -unconstrained_endpoints > $endpoint_file
if {![file exists $endpoint_file]} {
    result FAIL endpoints/$mode "check_setup wrote no $endpoint_file"
} else {
    set stream [open $endpoint_file]
    set expected 0
    set listed 0
    set unread {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
            set expected [expr {$expected + $count}]
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            incr listed
            set port [$block findBTerm $name]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
                lappend unread $name
            } else {
                result FAIL endpoints/$mode "$name is not constrained"
            }
        } elseif {[string trim $line] ne ""} {
            result FAIL endpoints/$mode "unparsed line in $endpoint_file: $line"
        }
    }
    close $stream
    if {$listed != $expected} {
        result FAIL endpoints/$mode "check_setup counted $expected unconstrained endpoints and listed $listed"
    }
    if {[llength $unread]} {
        note endpoints/$mode "[llength $unread] input ports drive no cell: [join $unread { }]"
    }
    if {"endpoints/$mode" ni $failed} {
        result PASS endpoints/$mode "no unconstrained endpoint"
    }
}

# MACRO PLACEMENT
# A macro must be fixed, inside the core, on the manufacturing grid, with each signal pin on a track
# of its layer, and clear of the hard placement blockages and of every other macro. Its orientation
# is the floorplan check's.
proc overlap {a b} {
    expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}
}

# Pins that lie off the tracks of their layer, across the layer's direction.
proc pins_off_track {macro} {
    set off {}
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$::block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$grid getGridY]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$grid getGridX]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} { lappend off [$mterm getName] }
    }
    return $off
}

if {$layout_checks} {
    set core [$block getCoreArea]
    set tech [[ord::get_db] getTech]
    set step [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    if {![llength $macros]} {
        result FAIL macros "no macro in the database"
    }
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        set at "([format %.3f [expr {double([$box xMin]) / $dbu}]], [format %.3f [expr {double([$box yMin]) / $dbu}]]) um"
        if {![$macro isFixed]} {
            result FAIL macros "$name is [$macro getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            result FAIL macros "$name at $at reaches outside the core"
        }
        if {[$box xMin] % $step || [$box yMin] % $step} {
            result FAIL macros "$name at $at is off the manufacturing grid"
        }
        set off [pins_off_track $macro]
        if {[llength $off]} {
            result FAIL macros "$name at $at has [llength $off] pins off their tracks ([lindex $off 0] first)"
        }
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft] && [overlap $box [$blockage getBBox]]} {
                result FAIL macros "$name at $at overlaps a placement blockage"
            }
        }
        foreach other $macros {
            if {[$other getName] > $name && [overlap $box [$other getBBox]]} {
                result FAIL macros "$name at $at overlaps [$other getName]"
            }
        }
    }
    if {"macros" ni $failed} {
        result PASS macros "[llength $macros] macros fixed inside the core with their pins on tracks, clear of blockages and of each other"
    }

    # CELL PLACEMENT
    set placement_file $work/placement.json
    file delete $placement_file
    if {[catch {check_placement -verbose -report_file_name $placement_file} message]} {
        result FAIL placement "check_placement: $message (faults in $placement_file)"
    } else {
        result PASS placement "check_placement found no fault"
    }

    # SUPPLY PINS
    # Each supply pin must sit on a supply net of its own kind, and every shape of each supply net
    # must join the rest.
    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net }
    }
    if {![llength $supplies]} {
        result FAIL supply "no power or ground net in the database"
    }
    set pins 0
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
            if {$net eq "NULL"} {
                lappend loose "$pin is on no net"
            } elseif {[$net getSigType] ne $kind} {
                lappend loose "$pin is on [$net getName], which is no $kind net"
            }
        }
    }
    if {[llength $loose]} {
        result FAIL supply "[llength $loose] of $pins supply pins are not on a supply net of their kind"
    }
    foreach text $loose {
        result FAIL supply $text
    }
    foreach net $supplies {
        if {[catch {check_power_grid -net [$net getName] -error_file $work/grid_[$net getName].txt} message]} {
            result FAIL supply "shapes of [$net getName] are not all joined: $message"
        }
    }
    if {"supply" ni $failed} {
        result PASS supply "$pins supply pins on [join [lmap net $supplies {$net getName}] { and }], and every shape of each joined"
    }

    # UNROUTED NETS
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            result FAIL wires "[$net getName] has no wires ([llength [$net getITerms]] cell pins, [llength [$net getBTerms]] ports)"
        } else {
            incr routed
        }
    }
    if {"wires" ni $failed} {
        result PASS wires "$routed nets of two pins or more, each with wires"
    }

    # OPENS IN THE METAL
    # Whether the wires of a net join all its pins is asked of the layout tool through its hooks.
    if {![llength [info commands hook_wiring_faults]]} {
        result FAIL opens "the tool hooks have no hook_wiring_faults"
    } elseif {[catch {hook_wiring_faults} faults]} {
        result FAIL opens "the wiring check stopped: $faults"
    } else {
        set other [dict create]
        foreach fault $faults {
            lassign $fault kind net layer location
            if {$kind eq "open"} {
                result FAIL opens "$net is open on $layer at $location"
            } else {
                dict incr other $kind
            }
        }
        dict for {kind count} $other {
            note opens "$count faults of the kind '$kind', which are not opens"
        }
        if {"opens" ni $failed} {
            result PASS opens "every routed net joins its pins in metal"
        }
    }

    # ROUTER VIOLATIONS
    set router_file $::env(FLOW_CHECK_ROUTER_REPORT)
    if {![file exists $router_file]} {
        result FAIL router "no router report $router_file"
    } else {
        set kinds [dict create]
        set stream [open $router_file]
        while {[gets $stream line] >= 0} {
            if {[regexp {^violation type: (.+)$} $line -> kind]} {
                dict incr kinds [string trim $kind]
            } elseif {![regexp {^\s+(srcs:|bbox =|comment:)} $line] && [string trim $line] ne ""} {
                result FAIL router "unparsed line in $router_file: $line"
            }
        }
        close $stream
        set count [tcl::mathop::+ 0 {*}[dict values $kinds]]
        set summary [join [lmap {kind number} $kinds { string cat $number " " $kind }] ", "]
        set key [pending_key routing {}]
        if {"router" in $failed} {
            note router "$count violations read ($summary)"
        } elseif {$count == 0} {
            result PASS router "no violation left by the router"
            if {$key ne ""} { note router "pending still lists $key" }
        } elseif {$key ne ""} {
            result PASS router "$count violations ($summary), listed in pending as $key"
        } else {
            result FAIL router "$count violations ($summary), and pending lists no routing row"
        }
    }
}

# SLACK ON EXTRACTED WIRES
# The layout is written as DEF and read by the open extractor, as the flow's own last reading is
# (read_extracted in the stage loader). An extraction that stops fails the slack items.
set spef $work/$mode.spef
if {[catch {
    write_def $work/$mode.def
    read_extracted $work/$mode.def $spef
    file delete $spef $work/$mode.def
    # The port budgets count from the mean clock arrival, which the constraints find when they are
    # read: they are read again on the extracted wires, as sign-off and the ECO stage read them.
    read_sdc $::env(FLOW_CHECK_SDC)
    set_propagated_clock [all_clocks]
} message]} {
    result FAIL slack/$mode "extraction stopped: $message"
} else {
    foreach {side check} {max setup min hold} {
        set slack [sta::worst_slack -$side]
        if {abs($slack) > 1e6} {
            result FAIL $check/$mode "no timed path"
            continue
        }
        set text "worst $check slack [format %+.1f $slack] ps over SS and FF"
        set key [pending_key slack [lmap corner {SS TT FF} { string cat $check / $mode / $corner }]]
        if {$slack >= 0} {
            result PASS $check/$mode $text
        } elseif {$key ne ""} {
            result PASS $check/$mode "$text, listed in pending as $key"
        } else {
            result FAIL $check/$mode "$text, and pending lists no slack row"
        }
    }
}

# VERDICT
close $report
if {[llength $failed]} {
    puts "flow checks ($mode): failed [join $failed {, }]"
    exit 1
}
puts "flow checks ($mode): passed"
