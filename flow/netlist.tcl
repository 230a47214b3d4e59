read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# DAMAGED COPY
# For the check's own test, one AND2, OR2, NAND2 or NOR2 in the logic cone of the named flop takes the
# master of its twin (AND2 for OR2, NAND2 for NOR2) at the same drive and threshold. The database
# keeps the brackets of a flop's name escaped, so the name is compared without backslashes.
if {[info exists ::env(NETLIST_DAMAGE)]} {
    set prefix $::env(NETLIST_DAMAGE)
    set target NULL
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string equal -length [string length $prefix] $prefix $name]} {
            set target $inst
            break
        }
    }
    if {$target eq "NULL"} { error "no flop named $prefix*" }

    set twins {AND2 OR2 OR2 AND2 NAND2 NOR2 NOR2 NAND2}
    set front [list [[$target findITerm D] getNet]]
    set visited {}
    set damaged ""
    while {$damaged eq "" && [llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(AND2|OR2|NAND2|NOR2)(x.*)$} $master -> kind rest]} {
            set twin [[ord::get_db] findMaster [dict get $twins $kind]$rest]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                set damaged "[$inst getName] $master -> [$twin getName]"
                break
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend front [$iterm getNet] }
        }
    }
    if {$damaged eq ""} { error "no gate to change in the cone of [$target getName]" }
    puts "damaged: $damaged, in the cone of [$target getName]"
}

# SCAN OUTPUTS
# The RTL ties scan_out low, so the ports go from this copy, and each chain ends on its last flop.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "scan outputs removed: $removed"

# PHYSICAL CELLS
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { set signal 1; break }
    }
    if {!$signal} { dict set physical [$master getName] 1 }
}
puts "cells left out: [dict keys $physical]"

write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_VERILOG)
