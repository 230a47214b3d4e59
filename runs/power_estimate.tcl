# Run by the open timer (openroad) on a stage's DEF, with the activity files of
# runs/power_estimate.py. Prints the power of the clock network and the rest by class.
set platform $::env(PLATFORM_DIR)
set_thread_count 4

# VIEWS AT TT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz
                   SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $::env(POWER_MACRO_LIB)
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance pF -resistance kOhm

# DATA PINS BY NAME
source $::env(POWER_ACTIVITY_DIR)/data.tcl
source $::env(POWER_ACTIVITY_DIR)/gates.tcl
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set pin_of($name) $pin
    if {[info exists a($name)]} {
        sta::set_power_pin_activity $pin {*}$a($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists a($name)]} { sta::set_power_input_port_activity $port {*}$a($name) }
}
puts "annotated pins: $annotated"

# GATED CLOCK NETS
# Every pin below a gate copy, through the buffers of its branch, switches with the gate's output.
set block [ord::get_db_block]
proc mark_branch {net activity} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [string map {\\ {} / .} "[$inst getName].[[$iterm getMTerm] getName]"]
        if {[info exists ::pin_of($name)]} { sta::set_power_pin_activity $::pin_of($name) {*}$activity }
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set ::below_gate([string map {\\ {} / .} [$inst getName]]) 1
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ne $net} { mark_branch $output $activity }
        }
    }
}
set gated 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    regsub {_copy\d+$} [string map {\\ {} / .} [$inst getName]] {} gate
    if {![info exists g($gate)]} { error "no activity for clock gate $gate" }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    mark_branch $net $g($gate)
    incr gated
}
puts "gate copies marked: $gated"

# POWER BY CLASS
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {} / .} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} continue
    if {[string match fakeram* $cell]} {
        set class macro_pins
    } elseif {[regexp {clkbuf|_clock_feed|_clock_driver} $name]} {
        set class [expr {[info exists below_gate($name)] ? "tree_below_gates" : "tree_shared"}]
    } elseif {[string match ICG* $cell]} {
        set class clock_gate
    } elseif {[regexp {^(DFF|SDF)} $cell]} {
        set class flop
    } elseif {[string match hold* $name]} {
        set class hold
    } elseif {[regexp {^(rebuffer|split|load_slew|max_length|wire|max_cap|input\d|output\d)} $name]} {
        set class repeater
    } else {
        set class logic
    }
    if {![info exists sum($class)]} {
        set sum($class) {0 0 0}
        set count($class) 0
    }
    set sum($class) [lmap total $sum($class) part [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2] {expr {$total + $part}}]
    incr count($class)
}
foreach class [lsort [array names sum]] {
    lassign $sum($class) internal switching leakage
    puts [format "estimate %-16s %7d cells %8.2f mW (internal %.2f, switching %.2f, leakage %.3f)" $class $count($class) \
        [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
