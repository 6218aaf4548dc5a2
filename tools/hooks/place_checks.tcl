# ============================================================================
# place_checks.tcl : checks that end the router's placement run
# ============================================================================

check_run {placement power_grid clocked timed}
