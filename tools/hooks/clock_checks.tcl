# ============================================================================
# clock_checks.tcl : checks that end the router's clock tree run
# ============================================================================

check_run {placement power_grid clocked timed}
