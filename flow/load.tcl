set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

set_thread_count $::env(FLOW_THREADS)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
# The stages from the clock tree on also repair hold at the fast corner, so they read both corners.
# The clock check reads the typical corner between them.
if {[info exists three_corners]} {
    foreach name {LIBS_SLOW LIBS_TYPICAL LIBS_FAST} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set, so the three corners cannot be read" }
    }
    define_corners slow typical fast
    foreach {corner name} {slow LIBS_SLOW typical LIBS_TYPICAL fast LIBS_FAST} {
        foreach lib $::env($name) {
            read_liberty -corner $corner $lib
        }
    }
} elseif {[info exists ::env(LIBS_FAST)] && [info exists two_corners]} {
    define_corners slow fast
    foreach lib $::env(LIBS_SLOW) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIBS_FAST) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIBS_SLOW) {
        read_liberty $lib
    }
}
set_dont_use $::env(DONT_USE)

# The stages after the clock tree time the built tree, and the port budgets count from its mean
# arrival, so the constraints are read with the tree flag set.
proc load_stage {name} {
    read_db $::build/$name.odb
    if {[info exists ::tree_built]} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::tree_built]} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
}

source flow/read_extracted.tcl

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Hooks of the tool in use, such as its own repair settings, are kept apart from the flow.
if {[info exists ::env(STAGE_HOOKS)] && $::env(STAGE_HOOKS) ne ""} {
    source $::env(STAGE_HOOKS)
}
proc run_hook {name} {
    if {[llength [info commands hook_$name]]} { hook_$name }
}
