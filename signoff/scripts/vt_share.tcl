# ============================================================================
# vt_share.tcl : SLVT share of the cells over every level
# ============================================================================

lassign $argv limit report top
set netlists [lrange $argv 3 end]

# ----------------------------------------------------------------------------
# Instances of each module
# ----------------------------------------------------------------------------
set modules [dict create]
foreach path $netlists {
    set file [open $path]
    set module {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
            dict set modules $module {}
            continue
        }
        if {[regexp {^\s*endmodule} $line]} { set module {}; continue }
        if {$module ne {} && [regexp {^\s*(\w+)\s+\\?\S+\s*\(} $line -> cell]} {
            dict lappend modules $module $cell
        }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Copies of each module and its own cells by flavour
# ----------------------------------------------------------------------------
# Taps, fill and decap are physical cells and do not count, as in sign-off's
# cell count. A partition without its netlist stops the count, so that its
# cells are never left out unnoticed.
if {![dict exists $modules $top]} { error "no module $top in $netlists" }

proc count_copies {module copies} {
    global modules levels
    dict incr levels $module $copies
    foreach cell [dict get $modules $module] {
        if {[dict exists $modules $cell]} { count_copies $cell $copies }
    }
}
set levels [dict create]
count_copies $top 1

set totals [dict create L 0 R 0 SL 0]
set file [open $report w]
puts $file [format "%-12s %6s %8s %8s %8s %8s %8s" level copies lvt rvt slvt cells slvt_pct]
dict for {module copies} $levels {
    set counts [dict create L 0 R 0 SL 0]
    foreach cell [dict get $modules $module] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
            dict incr counts $flavour
        } elseif {![dict exists $modules $cell] && ![string match fakeram7_* $cell]} {
            error "$module: $cell is neither a kit cell, a macro nor a module of the netlists"
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    dict for {flavour count} $counts { dict incr totals $flavour [expr {$copies * $count}] }
    puts $file [format "%-12s %6d %8d %8d %8d %8d %7.1f%%" $module $copies \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $cells \
        [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
}
set cells [tcl::mathop::+ {*}[dict values $totals]]
set total_share [expr {100.0 * [dict get $totals SL] / max(1, $cells)}]
puts $file [format "%-12s %6s %8d %8d %8d %8d %7.1f%%" all "" \
    [dict get $totals L] [dict get $totals R] [dict get $totals SL] $cells $total_share]

# ----------------------------------------------------------------------------
# Verdict on the whole design
# ----------------------------------------------------------------------------
set verdict [expr {$total_share <= $limit ? "PASS" : "FAIL"}]
puts $file [format "\n%s SLVT share %.1f%% of the %d cells of %s, limit %s%%" $verdict $total_share $cells $top $limit]
close $file

set file [open $report]
puts -nonewline [read $file]
close $file
exit [expr {$verdict eq "PASS" ? 0 : 1}]
