# ============================================================================
# floorplan_checks.tcl : checks that end the router's floorplan run
# ============================================================================

check_run {clocked timed}
