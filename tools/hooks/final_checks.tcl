# ============================================================================
# final_checks.tcl : checks that end the router's final run
# ============================================================================

check_run {placement power_grid routed route_violations clocked timed}
