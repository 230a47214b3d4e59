read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]

# MACRO
# The second macro from the west is moved half a width onto the first and 13 nm up, which puts its
# pins between the M4 tracks (48 nm apart).
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
lassign $macros first second
set box [$first getBBox]
$second setPlacementStatus PLACED
$second setLocation [expr {[$box xMin] + [$box getDX] / 2}] [expr {[$box yMin] + 13}]
$second setPlacementStatus FIRM
puts "damaged macro: [$second getName] onto [$first getName]"

# SUPPLY PIN
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} break
}
$pin disconnect
puts "damaged supply: [$inst getName]/VDD"

# A piece of VDD metal on M5 that joins nothing, in the notch.
set die [$block getDieArea]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set layer [[[ord::get_db] getTech] findLayer M5]
set x [expr {[$die xMax] - 2000}]
set y [expr {[$die yMax] - 2000}]
odb::dbSBox_create $swire $layer $x $y [expr {$x + 200}] [expr {$y + 1000}] STRIPE
puts "damaged grid: VDD"

# WIRES
# A net between two standard cells loses its wires.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    set near_macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set near_macro 1 }
    }
    if {!$near_macro} break
}
odb::dbWire_destroy [$net getWire]
puts "damaged wires: [$net getName]"

write_db $::env(DAMAGE_COPY)
