# ============================================================================
# utilization.tcl : utilization of one level from its final DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] ../../flow/platform.tcl]
set report   $::env(UTILIZATION_REPORT)
set target   $::env(UTILIZATION_TARGET)

read_platform_lefs $platform $::env(UTILIZATION_LEFS)
read_def $::env(UTILIZATION_DEF)

# UTILIZATION_CASE names a script that alters the design first, such as a
# fault case from tests/cases.
if {[info exists ::env(UTILIZATION_CASE)] && $::env(UTILIZATION_CASE) ne ""} {
    source $::env(UTILIZATION_CASE)
}

# ----------------------------------------------------------------------------
# Areas as sign-off counts them
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core. Fill and decap (class CORE SPACER)
# are left out. A partition at the top is a macro.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

set areas [dict create cell 0.0 tap 0.0 macro 0.0]
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        continue
    } else {
        set kind cell
    }
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set used [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0.0}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The target is the start utilization that sized the core, so a final figure
# above it is expected and is reported, not judged. The figure fails only
# where it cannot be measured.
set file [open $report w]
puts $file "level             [$block getName]"
puts $file "def               $::env(UTILIZATION_DEF)"
puts $file [format "core_um2          %.1f" $core_area]
puts $file [format "cell_um2          %.1f" [dict get $areas cell]]
puts $file [format "tap_um2           %.1f" [dict get $areas tap]]
puts $file [format "macro_um2         %.1f" [dict get $areas macro]]
puts $file [format "utilization_pct   %.2f" $utilization]
if {$target ne ""} {
    puts $file [format "start_target_pct  %.2f" $target]
    puts $file [format "above_target_pct  %+.2f" [expr {$utilization - $target}]]
}
if {[llength $unplaced]} {
    puts $file "FAIL unplaced instances: [llength $unplaced], such as [lrange $unplaced 0 2]"
} elseif {$core_area <= 0} {
    puts $file "FAIL the DEF has no rows, so the core is unknown"
} else {
    puts $file "PASS measured"
}
close $file

set file [open $report]
set text [read $file]
close $file
puts -nonewline $text
if {![string match "*PASS measured*" $text]} { exit 1 }
