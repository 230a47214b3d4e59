read_db $::env(VT_DB)
set db [ord::get_db]

# Every RVT cell that has an SLVT twin takes it, which lifts the SLVT share far over the limit.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
    }
}
if {$swapped == 0} {
    puts "FAIL no cell could be swapped"
    exit 1
}
puts "swapped to SLVT: $swapped cells"
write_db $::env(VT_COPY)
