# ============================================================================
# scan_faults.tcl : placed partition with two broken scan chains
# ============================================================================

# Sourced after the placed DEF is read, before the netlist is written. In
# chain 1 the flop at position 101 takes its scan input from position 99, so
# the chain is one flop short and of the other polarity. In chain 3 the flop
# at position 50 loses its scan input. The shift check must fail on both
# chains and pass on chains 0 and 2.
set block [ord::get_db_block]

set stages [dict create]
set record [open $::env(SCAN_RECORD)]
foreach line [split [read $record] \n] {
    lassign [split $line \t] chain position name
    if {[string is integer -strict $position]} { dict set stages $chain $position $name }
}
close $record

proc stage {chain position} {
    set name [string map {\\ {}} [dict get $::stages $chain $position]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "scan_faults: no instance $name" }
    return $inst
}

set skipped_in [[[stage 1 100] findITerm SI] getNet]
set next_in [[stage 1 101] findITerm SI]
$next_in disconnect
$next_in connect $skipped_in

[[stage 3 50] findITerm SI] disconnect
