set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_db $::env(HANDOFF_DB)

# The kit has one set of extraction rules for every corner. Nets that the router left touching
# another are extracted as they stand, as in the ECO stage, so that each still has its parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $::env(HANDOFF_SPEF)
