# WIRING FAULTS
# check_wiring lists each fault as "Kind net layer (x, y)", with kinds such as Open, DeadEnd and Loop,
# and ends with a count under DRT-9905. Each fault comes back as {kind net layer location}, with the
# kind in lower-case words (open, dead end), and an unread line stops the check.
proc hook_wiring_faults {} {
    with_output_to_variable text { check_wiring -verbose }
    set faults {}
    set counted ""
    foreach line [split $text \n] {
        if {[regexp {^([A-Z][A-Za-z]*) (\S+) (\S+) (\([-0-9.]+, [-0-9.]+\))$} $line -> kind net layer location]} {
            set words [string tolower [string trim [regsub -all {([A-Z])} $kind { \1}]]]
            lappend faults [list $words $net $layer $location]
        } elseif {[regexp {^\[INFO DRT-9905\] check_wiring: (\d+) faults?\.$} $line -> counted]} {
        } elseif {[regexp {^\[INFO LPN-0001\] check_wiring:} $line] || [string trim $line] eq ""} {
        } else {
            error "unread line of check_wiring: $line"
        }
    }
    if {$counted eq "" || $counted != [llength $faults]} {
        error "check_wiring counted '$counted' faults and listed [llength $faults]"
    }
    return $faults
}
