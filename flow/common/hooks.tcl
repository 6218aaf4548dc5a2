# ============================================================================
# hooks.tcl : tool-specific steps at named points of the flow
# ============================================================================

# FLOW_HOOKS names a folder of scripts, one for each point (place_reports.tcl
# for the point place_reports). A point without a script is passed over.
proc flow_hook {point} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set script [file join $::env(FLOW_HOOKS) $point.tcl]
    if {[file exists $script]} { uplevel #0 [list source $script] }
}
