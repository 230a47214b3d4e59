source flow/load.tcl
load_stage 2_6_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_y [expr {[$die yMax] / 2}]
set margin [expr {round(2.16 * $dbu)}]
set halo [expr {round(0.54 * $dbu)}]

# MACRO REGISTERS
# Left to itself the placer draws the registers at the macro pins towards the elbow, and half of the
# macro pins then reached cells over 40 um away along the arm. Those wires can cross the macro row only
# on M6, which overflowed there. The registers that drive a macro pin or take its output (through one
# inverter or buffer at most) are therefore kept in the strip above their own queue's five macros,
# from the macro tops to the line of the notch. The rest of each queue stays free.
proc macro_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro} continue
            if {[$inst findITerm CLK] ne "NULL"} {
                dict set found $inst 1
                continue
            }
            set next [$inst findITerm [expr {[$other isOutputSignal] ? "A" : "Y"}]]
            if {$next eq "NULL" || [$next getNet] eq "NULL"} continue
            foreach beyond [[$next getNet] getITerms] {
                if {[[$beyond getInst] findITerm CLK] ne "NULL"} { dict set found [$beyond getInst] 1 }
            }
        }
    }
    dict keys $found
}

foreach queue {0 1 2 3} {
    set x1 [$die xMax]
    set x2 0
    set y1 0
    set members {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match "u_queue$queue.*" [$inst getName]]} continue
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax] + $halo)}]
        foreach register [macro_registers $inst] { dict set members $register 1 }
    }
    set region [odb::dbRegion_create $block "queue$queue"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 [expr {$notch_y - $margin}]
    set group [odb::dbGroup_create $region "queue$queue"]
    foreach inst [dict keys $members] { $group addInst $inst }
    puts "queue $queue region [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {($notch_y - $margin) / double($dbu)}]: [dict size $members] registers"
}

# The cells fill under a third of the room that the macros leave, so the target density keeps them
# nearer their pins than an even spread would.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

save_stage 3_1_global_place
