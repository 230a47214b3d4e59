set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_db $::env(HANDOFF_DB)

# The kit has one set of extraction rules for every corner. The layout is written as DEF and
# extracted by the open extractor, as the ECO stage's last reading and sign-off are
# (flow/extract.tcl); the layout tool's own extraction read about 9% more capacitance.
set def $::env(HANDOFF_SPEF).def
write_def $def
set ::env(EXTRACT_DEF) $def
set ::env(EXTRACT_SPEF) $::env(HANDOFF_SPEF)
file delete -force $::env(HANDOFF_SPEF)
exec {*}$::env(FLOW_EXTRACT) > $::env(HANDOFF_SPEF).log 2>@1
if {![file exists $::env(HANDOFF_SPEF)]} { error "extraction wrote no $::env(HANDOFF_SPEF)" }
file delete $def
