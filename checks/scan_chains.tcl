read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# CHAIN TRACE
# Each chain is followed from its scan input through the SI pins, counting the flops and the
# inversions on the way (every SDFH inverts, and repair may add inverters), so the testbench knows
# each chain's length and polarity. A chain that leaves its scan output unreached is written as
# broken, with the flops counted so far, and the simulation then runs with the flow's length.
proc next_stage {net} {
    set front [list [list $net 0]]
    set found {}
    set port ""
    for {set level 0} {$level < 16 && [llength $front]} {incr level} {
        set next {}
        foreach entry $front {
            lassign $entry net inverted
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out*} [$bterm getName]]} { set port [list [$bterm getName] $inverted] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list $inst $inverted]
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
    list $found $port
}

set record [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts $record "chain $chain broken 0 0 none"
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set inversions 0
    set visited {}
    set state broken
    set end none
    while {$flops <= 100000} {
        lassign [next_stage $net] found port
        if {[llength $found] == 0 && $port ne ""} {
            lassign $port end inverted
            incr inversions $inverted
            set state complete
            break
        }
        if {[llength $found] != 1} break
        lassign [lindex $found 0] inst inverted
        if {[dict exists $visited $inst]} break
        dict set visited $inst 1
        incr flops
        incr inversions [expr {$inverted + 1}]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    puts $record "chain $chain $state $flops [expr {$inversions % 2}] $end"
}
close $record

# NETLIST
# Cells without a signal pin (taps, fill, decap) have no model and are left out.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { set signal 1; break }
    }
    if {!$signal} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $::env(SCAN_NETLIST)
