source flow/load.tcl
load_stage 2_4_taps

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold. Both store on the rising edge and
# drive QN, so the function is unchanged while scan_en is low. SI stays open until the chains are
# stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set inst_name [$inst getName]
        $inst rename "${inst_name}_plain"
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        lappend kept [list [$inst getName] $name]
    }
}

# Only the two reset synchronizers may keep a flop with an asynchronous reset.
foreach entry $kept {
    lassign $entry inst_name master
    if {![regexp {^DFFASRHQNx1_} $master] || ![regexp {^u_(core|fabric)_reset_sync\.} $inst_name]} {
        error "$inst_name ($master) can't take part in scan"
    }
}
puts "scan swap: $swapped flops, [llength $kept] reset synchronizer flops left plain"

save_stage 2_5_scan_swap
