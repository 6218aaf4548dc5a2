# ============================================================================
# flat_timing.tcl : cluster timed flat with every partition inside
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set out       $::env(FLAT_OUT)
set final     [expr {$::env(FLAT_STAGE) eq "final"}]
set instances [lsort -dictionary [split $::env(FLAT_PARTITION_INSTANCES)]]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The kit's clock gate views put a condition on the falling CLK to GCLK arc
# that disables the default arc once ENA or SE is held at 1. A gate held open
# in shift would then pass no rising edge and leave its registers untimed, so
# the condition is dropped in a run-time copy.
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set file [open $platform/lib/NLDM/$name]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set file [open $out/$name w]
    puts -nonewline $file $text
    close $file
    read_liberty $out/$name
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design -hier macoma_ixe

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
set sources [list \
    "top $::env(FLAT_PARASITICS) ($::env(FLAT_TOP_SPEF))" \
    "partitions $::env(FLAT_PARASITICS) ($::env(FLAT_PARTITION_SPEF))"]

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival only once the tree is built.
if {$final} { set ::clock_tree_built 1 }
read_sdc constraints/macoma_ixe.$mode.sdc
if {$final} {
    set_propagated_clock [all_clocks]
    lappend sources "clocks propagated"
} else {
    lappend sources "clocks ideal"
}

# FLAT_CASE names a script that alters the timing first, such as a fault
# case from tests/cases.
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} { source $::env(FLAT_CASE) }

# ----------------------------------------------------------------------------
# Worst slack, and the worst paths across a partition edge
# ----------------------------------------------------------------------------
proc level_of {pin} {
    set name [get_full_name $pin]
    set level [lindex [split $name /] 0]
    expr {$level in $::instances ? $level : "top"}
}

proc picoseconds {value} {
    if {$value eq "none"} { return none }
    format %.1f $value
}

proc crossing_paths {delay count file} {
    set boundary [get_pins [lmap instance $::instances { string cat $instance /* }]]
    set worst none
    puts $file [format "%-10s %-8s %-8s %s" slack_ps from to "startpoint -> endpoint"]
    foreach path_end [find_timing_paths -path_delay $delay -through $boundary \
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        if {$worst eq "none"} { set worst $slack }
        puts $file [format "%-10.1f %-8s %-8s %s -> %s" $slack [level_of $start] [level_of $end] \
            [get_full_name $start] [get_full_name $end]]
    }
    return $worst
}

set setup     [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold      [sta::time_sta_ui [sta::worst_slack_cmd min]]

set report [open $out/$corner.$mode.txt w]
puts $report "corner $corner, mode $mode"
foreach source $sources { puts $report "  $source" }
puts $report [format "\nworst setup slack   %8.1f ps\ntotal negative      %8.1f ps\nworst hold slack    %8.1f ps" \
    $setup $setup_tns $hold]
puts $report "\nworst setup endpoints"
with_output_to_variable endpoints { report_checks -path_delay max -group_path_count 5 -format end }
puts $report [string trim $endpoints]
puts $report "\nworst hold endpoints"
with_output_to_variable endpoints { report_checks -path_delay min -group_path_count 5 -format end }
puts $report [string trim $endpoints]
puts $report "\nsetup paths across a partition edge"
set crossing_setup [crossing_paths max 10 $report]
puts $report "\nhold paths across a partition edge"
set crossing_hold [crossing_paths min 10 $report]
close $report

# ----------------------------------------------------------------------------
# Summary line, read by the make rule
# ----------------------------------------------------------------------------
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
set summary [open $out/$corner.$mode.summary w]
puts $summary [format "%-3s %-6s %9.1f %9.1f %9s %9s  %s" $corner $mode $setup $hold \
    [picoseconds $crossing_setup] [picoseconds $crossing_hold] $verdict]
close $summary
puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps, %s" $corner $mode $setup $hold $verdict]
