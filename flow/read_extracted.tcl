# TIMING ON EXTRACTED WIRES
# The routed layout is written as DEF and extracted by the open layout tool, and the timer reads that
# file at both corners. The layout tool's own extraction read about 9% more capacitance on the same
# layout and rules, and setup 6 to 7 ps worse than sign-off (tools/README.rst).
proc read_extracted {def spef} {
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    exec {*}$::env(FLOW_EXTRACT) > $spef.log 2>@1
    if {![file exists $spef]} { error "extraction wrote no $spef (see $spef.log)" }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
