set three_corners 1
source flow/load.tcl

set mode $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)
set scenes {slow SS typical TT fast FF}

set faults 0
set lines {}
proc say {text} {
    lappend ::lines $text
    puts $text
}
proc fault {text} {
    incr ::faults
    say "FAIL $text"
}

# The numbers of the report commands are parsed, since the timer's own getters give the worst over
# both corners and the check needs each corner apart.
proc scene_report {command} {
    sta::redirect_string_begin
    {*}$command
    sta::redirect_string_end
}

proc run_checks {} {
    global mode scenes

    read_db $::env(CLOCK_DB)
    set ::clock_tree_built 1
    set sdc constraints/$::env(FLOW_TOP).$mode.sdc
    if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} { set sdc $::env(CLOCK_SDC) }
    read_sdc $sdc
    source $::platform/setRC.tcl
    set_propagated_clock [all_clocks]
    if {[design_is_routed]} {
        # The router's last shorts stay in its report and in the sign-off DRC; extraction goes on past them.
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
        set spef [file rootname $::report_file].spef
        write_spef $spef
        read_spef $spef
        set wires "extracted"
    } else {
        estimate_parasitics -placement
        set wires "estimated from placement"
    }
    say "clock check, mode $mode, [file tail $::env(CLOCK_DB)], wires $wires"

    # CLOCK TREE
    set block [ord::get_db_block]
    set sources {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] { lappend sources $port }
    }
    set tree [get_fanout -from $sources]
    set buffers 0
    set sinks {}
    foreach pin $tree {
        if {[get_property $pin is_port]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[get_property $pin is_register_clock]} {
            dict set sinks $pin 1
        } elseif {[$iterm isOutputSignal] && [regexp {^(BUF|HB|CKINV|INV)} [$master getName]]} {
            incr buffers
        }
    }
    say "clock tree: [llength $tree] pins, $buffers buffers and inverters, [dict size $sinks] register and macro clock pins"
    if {$buffers == 0} {
        fault "no clock tree in $::env(CLOCK_DB)"
        return
    }

    # PORT REGISTERS
    if {$mode eq "func"} {
        port_registers
    }

    # CLOCK SLEW
    set limit [sdc_clock_slew_limit $sdc]
    if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
        set limit $::env(CLOCK_SLEW_LIMIT)
        say "clock slew limit $limit ps, forced by CLOCK_SLEW_LIMIT"
    } elseif {$limit eq ""} {
        say "clock slew limit: none, since the $mode constraints set no set_max_transition on clock paths, so the slew is reported without a verdict"
    } else {
        say "clock slew limit $limit ps, from [file tail $sdc]"
    }
    # The clock pins and the inputs on their own nets are held to the limit like every other pin, and
    # their slews are also given one by one, since the chip's driver sets them.
    set port_net_pins {}
    foreach port $sources {
        dict set port_net_pins [get_full_name $port] 1
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
            dict set port_net_pins [get_full_name $load] 1
        }
    }
    foreach {scene corner} $scenes {
        set worst 0.0
        set worst_pin ""
        set port_slews {}
        set worst_sink 0.0
        set worst_sink_pin ""
        set over {}
        foreach pin $tree {
            set text [scene_report [list report_slews -scenes $scene -digits 2 $pin]]
            if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
                fault "no slew at [get_full_name $pin] at $corner: [string trim $text]"
                return
            }
            set slew [expr {max($rise, $fall)}]
            if {[dict exists $port_net_pins [get_full_name $pin]]} {
                lappend port_slews [format "%s %.1f ps" [get_full_name $pin] $slew]
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $worst_sink && [dict exists $sinks $pin]} {
                set worst_sink $slew
                set worst_sink_pin [get_full_name $pin]
            }
            if {$limit ne "" && $slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
        }
        say [format "clock slew %s %s: worst %.1f ps at %s, worst clock pin %.1f ps at %s" \
            $mode $corner $worst $worst_pin $worst_sink $worst_sink_pin]
        if {[llength $port_slews] != [dict size $port_net_pins]} {
            fault "the clock pins' own nets have [dict size $port_net_pins] pins, and [llength $port_slews] of them lie in the tree at $corner"
        }
        say "clock slew $mode $corner at the clock pins' own nets: [join $port_slews {, }]"
        if {[llength $over]} {
            fault "[llength $over] clock pins over $limit ps in $mode at $corner"
            foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
                say [format "  %-60s %7.1f ps" {*}$entry]
            }
        }
    }
}

# A clock-path limit is set_max_transition with -clock_path, or on clocks without -data_path. The
# mode's file and the constraint files that it sources are read.
proc sdc_clock_slew_limit {sdc} {
    set limit ""
    set files [list $sdc]
    foreach file $files {
        set stream [open $file]
        set text [read $stream]
        close $stream
        foreach line [split $text "\n"] {
            if {[regexp {^\s*source\s+(constraints/\S+)} $line -> other]} { lappend files $other }
            if {![regexp {^\s*set_max_transition\s} $line]} continue
            set clock_path [regexp -- {-clock_path} $line]
            set on_clocks [expr {[regexp {get_clocks|all_clocks} $line] && ![regexp -- {-data_path} $line]}]
            if {!$clock_path && !$on_clocks} continue
            if {![regexp {\s([0-9]+(\.[0-9]+)?)\s} "$line " -> value]} {
                error "clock slew limit in $file has no plain number: $line"
            }
            if {$limit eq "" || $value < $limit} { set limit $value }
        }
    }
    return $limit
}

# Registers and macros with a path from or to a port of an interface, by clock, at each corner. The
# late arrival of the rising clock edge is taken, derates included.
proc port_registers {} {
    global scenes
    set interfaces {
        hp_ {hp_*}
        nt_ {nt_*}
        mo_ {mo_*}
        AHB-Lite {h*}
        bist_ {bist_*}
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] { dict set clock_ports [get_full_name $port] 1 }
    }
    set skew_limit ""
    if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
        set skew_limit $::env(CLOCK_SKEW_LIMIT)
        say "port register skew limit $skew_limit ps, forced by CLOCK_SKEW_LIMIT"
    } else {
        say "port register skew and insertion delay: no limit in the plan, so they are reported without a verdict"
    }
    say ""
    say [format "%-9s %-9s %-6s %6s %8s %8s %8s %8s" interface clock corner flops min max mean skew]

    foreach {name pattern} $interfaces {
        set inputs {}
        set outputs {}
        foreach port [get_ports $pattern] {
            set port_name [get_full_name $port]
            if {[dict exists $clock_ports $port_name]} continue
            if {$name eq "AHB-Lite" && [string match hp_* $port_name]} continue
            if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
        }
        set clock_pins {}
        if {[llength $inputs]} {
            foreach pin [get_fanout -from $inputs -endpoints_only] {
                if {[get_property $pin is_port]} continue
                foreach clock_pin [register_clock_pins $pin] { dict set clock_pins $clock_pin 1 }
            }
        }
        if {[llength $outputs]} {
            foreach pin [get_fanin -to $outputs -startpoints_only] {
                if {![get_property $pin is_port] && [get_property $pin is_register_clock]} { dict set clock_pins $pin 1 }
            }
        }
        if {![dict size $clock_pins]} {
            fault "interface $name has no port registers"
            continue
        }

        set by_clock {}
        foreach pin [dict keys $clock_pins] {
            foreach clock [get_property $pin clocks] { dict lappend by_clock [get_full_name $clock] $pin }
        }
        dict for {clock pins} $by_clock {
            foreach {scene corner} $scenes {
                set arrivals {}
                foreach pin $pins {
                    set text [scene_report [list report_arrival -scene $scene -digits 2 $pin]]
                    if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
                        fault "no arrival of $clock at [get_full_name $pin] at $corner"
                        continue
                    }
                    lappend arrivals $late
                }
                if {![llength $arrivals]} continue
                set low [tcl::mathfunc::min {*}$arrivals]
                set high [tcl::mathfunc::max {*}$arrivals]
                set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
                set skew [expr {$high - $low}]
                say [format "%-9s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $name $clock $corner [llength $arrivals] $low $high $mean $skew]
                if {$skew_limit ne "" && $skew > $skew_limit} {
                    fault [format "skew of the %s registers on %s at %s is %.1f ps, over %s ps" $name $clock $corner $skew $skew_limit]
                }
            }
        }
    }
    say "(insertion delay in ps from the clock port, late arrival of the rising edge; skew is max less min)"
    say ""
}

# The clock pins of the register or macro that holds an endpoint pin.
proc register_clock_pins {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { return {} }
    set inst [$iterm getInst]
    set found {}
    foreach other [$inst getITerms] {
        if {![$other isInputSignal]} continue
        set sta_pin [sta::db_to_sta_pin $other]
        if {[get_property $sta_pin is_register_clock]} { lappend found $sta_pin }
    }
    return $found
}

if {[catch run_checks message]} {
    fault "the clock check could not run: $message"
}
set stream [open $report_file w]
puts $stream [join $lines "\n"]
if {$faults} {
    puts $stream "clock check $mode: $faults faults"
} else {
    puts $stream "clock check $mode: passed"
}
close $stream
if {$faults} {
    puts "clock check $mode: $faults faults"
    exit 1
}
puts "clock check $mode: passed"
exit 0
