read_db $::env(VT_DB)
set block [ord::get_db_block]
set limit $::env(VT_SLVT_LIMIT)

# COUNT BY THRESHOLD
# Taps, fill and decap have no signal pin and no threshold that matters for leakage or speed, so
# they are left out, as are the macros. Tie cells count like any other cell.
set counts [dict create L 0 R 0 SL 0]
set cells 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { set signal 1; break }
    }
    if {!$signal} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        puts "FAIL cell [$inst getName] has no threshold in its name ([$master getName])"
        exit 2
    }
    dict incr counts $vt
    incr cells
}
if {$cells == 0} {
    puts "FAIL no cells in $::env(VT_DB)"
    exit 2
}

# SHARES
puts "cells: $cells, with $physical taps, fill and decap left out"
dict for {vt count} $counts {
    puts [format "%-4s %7d  %5.2f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.2f%% is over the limit of %s%%" $share $limit]
    exit 1
}
puts [format "vt share: SLVT %.2f%%, limit %s%%" $share $limit]
exit 0
