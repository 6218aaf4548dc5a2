# ============================================================================
# clock_report.tcl : insertion delay, skew and clock slew at one corner
# ============================================================================

source [file join [file dirname [info script]] ixe_engine setup.tcl]
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}
set corner [lindex $corners 0]

# ----------------------------------------------------------------------------
# Arrivals at the clock pins of registers and macros
# ----------------------------------------------------------------------------
# Each pin's latency is the midpoint of its early and late arrival, with the
# 5% derates of the constraints, as sign-off counts it for port budgets.
set latencies {}
set slews {}
set worst_slew_pin {}
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    lappend latencies [expr {($early + $late) / 2}]
    set slew [get_property $pin slew_max]
    if {![llength $slews] || $slew > [tcl::mathfunc::max {*}$slews]} { set worst_slew_pin [get_full_name $pin] }
    lappend slews $slew
}
set count     [llength $latencies]
set earliest  [tcl::mathfunc::min {*}$latencies]
set latest    [tcl::mathfunc::max {*}$latencies]
set mean      [expr {[tcl::mathop::+ {*}$latencies] / $count}]
set worst     [tcl::mathfunc::max {*}$slews]

# ----------------------------------------------------------------------------
# Slew at every pin of the tree
# ----------------------------------------------------------------------------
# Buffers, gates and sinks alike, for the slowest edge anywhere on a clock net.
set tree_worst 0.0
set tree_pin {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $tree_worst} {
        set tree_worst $slew
        set tree_pin [get_full_name $pin]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set file [open $::env(CLOCK_REPORT) w]
puts $file [format "corner               %s (%s wires)" $corner $wires]
puts $file [format "sinks                %d" $count]
puts $file [format "latency_min_ps       %.1f" $earliest]
puts $file [format "latency_max_ps       %.1f" $latest]
puts $file [format "latency_mean_ps      %.1f" $mean]
puts $file [format "skew_ps              %.1f" [expr {$latest - $earliest}]]
puts $file [format "sink_slew_max_ps     %.1f  %s" $worst $worst_slew_pin]
puts $file [format "tree_slew_max_ps     %.1f  %s" $tree_worst $tree_pin]
close $file
