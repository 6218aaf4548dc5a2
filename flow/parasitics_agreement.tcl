# ============================================================================
# parasitics_agreement.tcl : worst paths on two extractions of one layout
# ============================================================================

set level $::env(AGREE_LEVEL)
source [file join [file dirname [info script]] $level setup.tcl]
read_db $::env(AGREE_DB)

set count  $::env(AGREE_COUNT)
set first  $::env(AGREE_FIRST)
set second $::env(AGREE_SECOND)

# ----------------------------------------------------------------------------
# Worst endpoints on the first extraction
# ----------------------------------------------------------------------------
proc read_parasitics {file} {
    foreach corner [sta::corners] { read_spef -corner [$corner name] $file }
}

proc endpoint_slacks {delay count} {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend slacks [get_full_name [get_property $path_end endpoint]] \
            [get_property $path_end slack]
    }
    return $slacks
}

# The port budgets count from the register nearest the mean clock arrival,
# which is picked on the first extraction when the constraints are read, and
# kept for the second.
read_parasitics $first
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set setup_first [endpoint_slacks max $count]
set hold_first  [endpoint_slacks min $count]

# ----------------------------------------------------------------------------
# The same endpoints on the second
# ----------------------------------------------------------------------------
read_parasitics $second
proc pin_slack {name delay} {
    set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports $name] }
    get_property $object $property
}

set report [open $::env(AGREE_OUT) w]
puts $report "check\tendpoint\tfirst_ps\tsecond_ps\tdifference_ps"
foreach {check slacks delay} [list setup $setup_first max hold $hold_first min] {
    set total 0.0
    set largest 0.0
    set number 0
    dict for {name slack} $slacks {
        set other [pin_slack $name $delay]
        set difference [expr {$other - $slack}]
        puts $report [format "%s\t%s\t%.1f\t%.1f\t%+.1f" $check $name $slack $other $difference]
        set total [expr {$total + $difference}]
        if {abs($difference) > abs($largest)} { set largest $difference }
        incr number
    }
    puts [format "agreement %s %s: %d endpoints, mean difference %+.1f ps, largest %+.1f ps" \
        $level $check $number [expr {$number ? $total / $number : 0}] $largest]
}
close $report
