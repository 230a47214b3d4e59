set two_corners 1
set tree_built 1
source flow/load.tcl
load_stage 6_1_fill

set reports $build/reports
file mkdir $reports

# NAMES
# The clock tree stage gave each macro's clock feed buffer the name of the net it drives. A netlist
# reader takes both into one name space and stops, so the buffers are renamed.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        $inst rename "${name}_buffer"
        incr renamed
    }
}
puts "instances renamed apart from their nets: $renamed"

# FINAL VIEWS AS ROUTED
# Extraction drops the router's patches, so the views are written before it and again only after
# an edit.
proc write_final {} {
    write_db $::build/final.odb
    write_def $::build/final.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::build/final.v
    save_stage 6_2_eco
}
write_final

# TIMING ON EXTRACTED WIRES
# The timer takes extracted wires only through a SPEF, read once for each corner, from the open
# extractor's reading of the final DEF (read_extracted in the stage loader), which write_final has
# just written.
proc extract_and_report {name} {
    read_extracted $::build/final.def $::build/$name.spef
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set file $::reports/${name}_wns.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::reports/${name}_paths.txt
    report_checks -path_delay min -group_path_count 5 -corner fast > $::reports/${name}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${name}_electrical.txt
    report_design_area > $::reports/${name}_area.txt
}
extract_and_report routed

# ECO
# The layout tool's own routed repair, where it has one, mends setup, hold and limits on extracted
# wires and reroutes only the nets it changes. Otherwise only hold misses are repaired, and the router
# then goes on from its own wires: in the congested elbow the incremental global route of a full setup
# repair moved thousands of nets, which the router could not take in again.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "eco: setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps"
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[llength [info commands hook_eco_repair]]} {
    remove_fillers
    # The routed repair runs under the functional case of scan_en: with the case lifted it also timed
    # the scan chains' paths between the two clocks and chased a miss of 2.3 ns on them. The scan
    # enable's tree is repaired for slew at placement and global route.
    hook_eco_repair
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 900
} else {
    if {$hold_slack < 0} {
        remove_fillers
        global_route -start_incremental
        repair_timing -hold -hold_margin 2
        detailed_placement
        global_route -end_incremental
        filler_placement $fillers
        global_connect
        check_placement
    }
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 900
}
write_final
extract_and_report eco

# REPAIR ON THE SIGN-OFF READING
# The routed repair times on the layout tool's own extraction, which reads setup about 6 ps worse and
# hold at the fast corner better than the open extractor that sign-off uses. What is left under the
# margins on this reading is repaired here with an incremental route: setup first (sizing on the few
# ends left), then hold by delay cells, and the router goes on from its own wires. On the fourth
# layout a hold repair to 4 ps here padded two hairpin inputs 2.5 ps past their setup window (the
# input registers' clock arrives later than the mean at FF and earlier at SS), hence the small hold
# margin; the swaps below then take back what is over-padded.
set eco_setup_margin 1.0
set eco_hold_margin 1.5
set eco_setup_before [sta::worst_slack -max]
set eco_hold_before [sta::worst_slack -min]
if {$eco_setup_before < $eco_setup_margin || $eco_hold_before < $eco_hold_margin} {
    remove_fillers
    global_route -start_incremental
    if {$eco_setup_before < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {[sta::worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
    }
    detailed_placement
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 900
    write_final
    extract_and_report eco
    puts "eco: repair on the sign-off reading took setup [format %.1f $eco_setup_before] to\
        [format %.1f [sta::worst_slack -max]] ps and hold [format %.1f $eco_hold_before] to\
        [format %.1f [sta::worst_slack -min]] ps"
}

# SLEW ON THE SIGN-OFF READING
# Sign-off checks slew on the nets of scan_en and test_mode too, which the functional case leaves
# untimed here. It read 322.5 ps at SS on the sixth layout, against the 320 ps limit, on a 29 um net
# that an INVxp33 drives from test_mode, and this reading gave 322.3 ps once the cases were lifted.
# The cases are lifted for this repair, and nets within a tenth of the limit are repaired, as at the
# global route.
set eco_slew_margin 10
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set slew_slack [sta::max_slew_check_slack]
set slew_limit [sta::max_slew_check_limit]
if {$slew_slack < $eco_slew_margin / 100.0 * $slew_limit} {
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin
    detailed_placement
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 900
    write_final
    extract_and_report eco
    unset_case_analysis $test_ports
    puts "eco: slew repair within $eco_slew_margin% of the limit took the worst slew slack from\
        [format %.1f $slew_slack] to [format %.1f [sta::max_slew_check_slack]] ps"
}
set_case_analysis 0 $test_ports

# LAST VIOLATIONS BY THRESHOLD VOLTAGE
# What the routed repair leaves is mended by giving cells on the failing paths another threshold
# voltage of the same footprint, which moves no cell and changes no wire: a faster one on a path that
# misses setup, a slower one for a delay cell on a path that misses hold. On the fourth layout the
# routed repair left the hairpin inputs over-padded (bits 34 ps over hold and 8 ps short of setup).
# This reading stays within about 1 ps of sign-off's on the same layout, hence the small targets.
# Clock tree cells are left alone.
set vt_setup_target 1.0
set vt_hold_target 1.0
set vt_speed {SL L R}

proc vt_twin {master_name step} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavor]} { return "" }
    set index [expr {[lsearch $::vt_speed $flavor] + $step}]
    if {$index < 0 || $index >= [llength $::vt_speed]} { return "" }
    set twin [[ord::get_db] findMaster "$stem[lindex $::vt_speed $index]"]
    expr {$twin eq "NULL" ? "" : $twin}
}

proc in_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match ICG* [[$inst getMaster] getName]]
}

# The instances along the worst path to an endpoint, each once.
proc path_insts {path_end} {
    set insts {}
    foreach pin [[$path_end path] pins] {
        if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} { lappend insts $inst }
    }
    return $insts
}

proc endpoint_slack {pin kind} {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    expr {$slack eq "" ? 1e9 : $slack}
}

set vt_log [open $reports/eco_vt.txt w]
set vt_swaps 0
set vt_tried {}
# kind, step towards, own target, other check and its floor
foreach {kind step target other floor} [list max -1 $vt_setup_target min $vt_hold_target \
                                             min 1 $vt_hold_target max $vt_setup_target] {
    for {set round 0} {$round < 300} {incr round} {
        set ends [find_timing_paths -path_delay $kind -slack_max $target -group_path_count 1000 \
            -endpoint_path_count 1 -sort_by_slack]
        set done 0
        foreach path_end $ends {
            set end_pin [[$path_end vertex] pin]
            set end_name [get_full_name $end_pin]
            if {[dict exists $vt_tried $kind,$end_name]} continue
            foreach inst [path_insts $path_end] {
                if {[in_clock_network $inst]} continue
                set master [$inst getMaster]
                if {$kind eq "min" && ![regexp {^(HB|BUF)} [$master getName]]} continue
                set twin [vt_twin [$master getName] $step]
                if {$twin eq ""} continue
                set before [endpoint_slack $end_pin $kind]
                set worst_other [sta::worst_slack -$other]
                $inst swapMaster $twin
                set after [endpoint_slack $end_pin $kind]
                set other_after [sta::worst_slack -$other]
                if {$after <= $before || ($other_after < $floor && $other_after < $worst_other)} {
                    $inst swapMaster $master
                    continue
                }
                puts $vt_log [format "%s %s %s -> %s, %s %.1f -> %.1f ps" $kind $end_name [$master getName] \
                    [$twin getName] [$inst getName] $before $after]
                incr vt_swaps
                set done 1
                break
            }
            if {!$done} { dict set vt_tried $kind,$end_name 1 } else break
        }
        if {!$done} break
    }
}
puts $vt_log "swaps: $vt_swaps"
close $vt_log
puts "eco: $vt_swaps threshold voltage swaps"
if {$vt_swaps > 0} {
    write_final
    set file $reports/eco_wns.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/eco_paths.txt
    report_checks -path_delay min -group_path_count 5 -corner fast > $reports/eco_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
}

# CLOCK GATES AT THEIR OWN ENABLE CHECK
# A clock gate whose enable misses its gating check is a clock tree cell, which the swaps above leave
# alone. The egress gates take their enables from mo_tready, whose budget counts from the registers'
# mean clock arrival, about 110 ps after the gates' own, across some 330 um of wire (tenth layout:
# -3.7 ps at u_egress.g_skid[0].u_skid_gate.u_icg_copy30, an ICGx1 of LVT with 49 ps of setup, and
# -0.1 ps at u_egress.u_output_gate.u_icg_copy21, an ICGx3 of SLVT with 43 ps). Such a gate is tried
# as its faster twin of the same footprint and as each SLVT gate that fits in its place, whose setup
# at these slews is up to 3 ps shorter. Each also moves its gated branch by a few ps, so a change
# stays only where its own end gains most and the worst setup of the other ends and the worst hold
# stay met or where they were. The hold that a later branch takes is then repaired to the margin
# above with delay cells, and a narrower gate moves its pins, so the nets are routed again. On the
# tenth layout an ICGx1 at copy21 gave +0.4 ps there and took hold to 0.5 ps.
proc worst_other_setup {pin} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_full_name [[$path_end vertex] pin]] ne [get_full_name $pin]} { return [expr {[$path_end slack] * 1e12}] }
    }
    return 1e9
}

proc gate_candidates {master} {
    set candidates {}
    set twin [vt_twin [$master getName] -1]
    if {$twin ne ""} { lappend candidates $twin }
    foreach size {1 2 3 4 5} {
        set other [[ord::get_db] findMaster "ICGx${size}_ASAP7_75t_SL"]
        if {$other eq "NULL" || [$other getName] eq [$master getName] || [$other getWidth] > [$master getWidth]} continue
        lappend candidates $other
    }
    return $candidates
}

set gate_log [open $reports/eco_gates.txt w]
set gate_swaps 0
set gate_moved_pins 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1 \
        -sort_by_slack] {
    set end_pin [[$path_end vertex] pin]
    set end_name [get_full_name $end_pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end_pin]]]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
    set master [$inst getMaster]
    set before [endpoint_slack $end_pin max]
    set other_before [worst_other_setup $end_pin]
    set hold_before [sta::worst_slack -min]
    set best ""
    set best_slack $before
    foreach candidate [gate_candidates $master] {
        $inst swapMaster $candidate
        set after [endpoint_slack $end_pin max]
        set other_after [worst_other_setup $end_pin]
        set hold_after [sta::worst_slack -min]
        set fits [expr {!($other_after < 0 && $other_after < $other_before) &&
                        !($hold_after < 0 && $hold_after < $hold_before)}]
        puts $gate_log [format "%s: %s -> %s, end %.1f -> %.1f ps, other setup %.1f -> %.1f ps, hold %.1f -> %.1f ps%s" \
            $end_name [$master getName] [$candidate getName] $before $after $other_before $other_after \
            $hold_before $hold_after [expr {$fits ? "" : ", outside the targets"}]]
        if {$fits && $after > $best_slack} {
            set best $candidate
            set best_slack $after
        }
        $inst swapMaster $master
    }
    if {$best eq ""} {
        puts $gate_log "$end_name: [$master getName] kept"
        continue
    }
    $inst swapMaster $best
    incr gate_swaps
    if {[$best getWidth] != [$master getWidth]} { incr gate_moved_pins }
    puts $gate_log "$end_name: [$best getName] taken, end [format %.1f [endpoint_slack $end_pin max]] ps"
}
puts $gate_log "clock gates changed: $gate_swaps, $gate_moved_pins of them narrower"
close $gate_log
puts "eco: $gate_swaps clock gates changed at their own enable check"
if {$gate_moved_pins > 0 || ($gate_swaps > 0 && [sta::worst_slack -min] < $eco_hold_margin)} {
    remove_fillers
    global_route -start_incremental
    if {[sta::worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
    }
    detailed_placement
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 900
}
if {$gate_swaps > 0} {
    write_final
    extract_and_report eco
}

# USEFUL SKEW AT THE LAST SETUP ENDS
# An end that still misses setup after the swaps runs through cells of the fastest threshold voltage
# already: on the fifth layout only u_arbiter.promised_over_depth[10] (-1.7 ps, 32 levels of SLVT
# logic), whose clock arrives 58 ps before that of the register that launches its worst path. Such a
# register gets its clock later by one buffer before its clock pin, where every path that it launches
# keeps more than skew_room of setup and its own data input more than skew_room of hold. Registers
# that take an input port or drive an output port are left alone, so that the port budgets keep
# counting from the tree's arrival. The new cell is legalized and routed as the repairs' cells are.
set skew_cell BUFx2_ASAP7_75t_SL
set skew_room 30.0
set skew_log [open $reports/eco_skew.txt w]
set skew_inserted 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1 \
        -sort_by_slack] {
    set d_pin [[$path_end vertex] pin]
    set end_name [get_full_name $d_pin]
    set cell_name [get_full_name [get_cells -of_objects $d_pin]]
    set clk_pin [get_pins -quiet "$cell_name/CLK"]
    if {$clk_pin eq "" || ![regexp {^(SDF|DFF)} [get_property [get_cells $cell_name] ref_name]]} {
        puts $skew_log "$end_name: not a register's data input, left alone"
        continue
    }
    set from_port [expr {[llength [get_ports -quiet [get_full_name [lindex [[$path_end path] pins] 0]]]] > 0}]
    set to_port [llength [find_timing_paths -from $clk_pin -to [all_outputs] -path_delay max]]
    if {$from_port || $to_port} {
        puts $skew_log "$end_name: a port register, left alone"
        continue
    }
    set launched [lindex [find_timing_paths -from $clk_pin -path_delay max] 0]
    set launch_slack [expr {$launched eq "" ? 1e9 : [$launched slack] * 1e12}]
    set hold_slack [get_property $d_pin slack_min]
    set setup_slack [get_property $d_pin slack_max]
    if {$launch_slack <= $skew_room || $hold_slack <= $skew_room} {
        puts $skew_log [format "%s: setup %.1f ps, launched paths %.1f ps, hold %.1f ps: no room, left alone" \
            $end_name $setup_slack $launch_slack $hold_slack]
        continue
    }
    set box [[[ord::get_db_block] findInst $cell_name] getBBox]
    set buffer [insert_buffer -buffer_cell $skew_cell -load_pins $clk_pin -buffer_name skew_buf -net_name skew_net \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
    incr skew_inserted
    puts $skew_log [format "%s: setup %.1f ps, launched paths %.1f ps, hold %.1f ps: %s before %s/CLK, setup now %.1f ps" \
        $end_name $setup_slack $launch_slack $hold_slack [get_full_name $buffer] $cell_name \
        [get_property $d_pin slack_max]]
}
puts $skew_log "clock buffers inserted: $skew_inserted"
close $skew_log
puts "eco: $skew_inserted clock buffers for useful skew"
if {$skew_inserted > 0} {
    remove_fillers
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 900
    write_final
    extract_and_report eco
}

# ROUTER VIOLATIONS
# A violation that the router leaves between a cell's pin and a wire beside it (an end-of-line
# keep-out on M2 at u_egress.mo_tkeep[49] on the eleventh layout, after every round of every
# detailed_route above) is a knot of pin access that rerouting its nets alone did not open. Each
# cell that the report names is moved six sites east, or west where that leaves the knot, and its
# nets are routed again.
proc router_violations {} {
    set cells {}
    set count 0
    set report [open $::reports/eco_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {^violation type:} $line]} { incr count }
        foreach name [regexp -all -inline {inst:(\S+)} $line] {
            if {[string match inst:* $name]} continue
            if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
        }
    }
    close $report
    list $count $cells
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set site_width 0.054
foreach sites {6 -6} {
    lassign [router_violations] violations cells
    if {$violations == 0} break
    puts "eco: $violations router violations at cells $cells, moving them by $sites sites"
    remove_fillers
    global_route -start_incremental
    foreach name $cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "eco: router violation at unknown cell $name" }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + round($sites * $site_width * $dbu)}] $y
    }
    detailed_placement
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 900
    write_final
    extract_and_report eco
}
