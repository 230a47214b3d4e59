source flow/load.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set chains 16

# CLOCK DOMAINS
# A flop's domain is the clock port behind its CLK pin, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set input $candidate; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The flops that capture from the other domain (a synchronizer's first stage, a word taken on its
# request) are found by a short walk back from D through the logic, which covers the reset gate
# before each synchronizer flop.
proc source_flops {iterm} {
    set found {}
    set visited {}
    set front [list [$iterm getNet]]
    for {set level 0} {$level < 4 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $visited $net]} continue
            dict set visited $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend next [$input getNet] }
            }
        }
        set front $next
    }
    return $found
}

set domain_of {}
set core {}
set fabric {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    dict set domain_of $inst $port
    switch $port {
        core_clk { lappend core $inst }
        hclk { lappend fabric $inst }
        default { error "scan flop [$inst getName] is clocked from '$port'" }
    }
}
set first_stages {}
foreach inst [concat $core $fabric] {
    foreach source [source_flops [$inst findITerm D]] {
        set domain [expr {[dict exists $domain_of $source] ? [dict get $domain_of $source] : [clock_port [$source findITerm CLK]]}]
        if {$domain ne [dict get $domain_of $inst]} {
            dict set first_stages $inst 1
        }
    }
}

# ORDER BY LOCATION
# Chain 15 holds the fabric domain. The core flops are shared out over chains 0 to 14 as vertical
# strips of equal count, and each chain runs up the west half of its strip and down the east half,
# so that both of its ends lie near the south edge.
proc location {inst} { lassign [$inst getLocation] x y; list $x $y }
proc by_x {a b} { expr {[lindex [location $a] 0] - [lindex [location $b] 0]} }
proc by_y {a b} { expr {[lindex [location $a] 1] - [lindex [location $b] 1]} }

proc snake {insts} {
    set sorted [lsort -command by_x $insts]
    set half [expr {[llength $sorted] / 2}]
    concat [lsort -command by_y [lrange $sorted 0 [expr {$half - 1}]]] \
           [lreverse [lsort -command by_y [lrange $sorted $half end]]]
}

set core [lsort -command by_x $core]
set strip [expr {double([llength $core]) / ($chains - 1)}]
set members {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    set from [expr {int(round($chain * $strip))}]
    set to [expr {int(round(($chain + 1) * $strip)) - 1}]
    dict set members $chain [snake [lrange $core $from $to]]
}
dict set members [expr {$chains - 1}] [snake $fabric]

# A chain must not end on a flop that captures from the other domain, such as a synchronizer's
# first stage.
dict for {chain insts} $members {
    set last [expr {[llength $insts] - 1}]
    for {set index $last} {$index >= 0 && [dict exists $first_stages [lindex $insts $index]]} {incr index -1} {}
    if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
    if {$index != $last} {
        set tail [lindex $insts $index]
        set insts [lreplace $insts $index $index]
        lappend insts $tail
        dict set members $chain $insts
    }
}

# STITCHING
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set record [open $build/scan_chains.txt w]
dict for {chain insts} $members {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties each scan output low through a buffer, which goes once the chain drives the port.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set tie_net [[[$driver getInst] findITerm A] getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                set tie [[$tie_net getFirstOutput] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
    }
    $bterm connect $previous

    set domain [dict get $domain_of [lindex $insts 0]]
    puts $record "chain $chain $domain [llength $insts] flops, first [[lindex $insts 0] getName], last [[lindex $insts end] getName]"
}
puts $record "flops that capture from the other domain: [dict size $first_stages]"
close $record

save_stage 3_2_scan_stitch
