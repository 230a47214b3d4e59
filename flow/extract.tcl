# PARASITICS FOR THE FLOW'S TIMING READING
# Run by the open layout tool (OpenROAD) on the DEF that the flow writes. The flow's slack figures,
# its last threshold voltage swaps and its own CI check read the file that this writes; tools/README.rst
# says why this extraction is not the layout tool's own. The cut resistances are the kit's (the
# platform's RC settings give them in kilohms); its technology LEF has none.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(EXTRACT_DEF)

set cuts 0
set stream [open $platform/setRC.tcl]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $stream
if {$cuts == 0} { error "no cut resistance found in $platform/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: [llength [[ord::get_db_block] getNets]] nets, $cuts cut resistances"
