# ============================================================================
# route_checks.tcl : checks that end the router's routing run
# ============================================================================

check_run {placement power_grid routed route_violations antennas clocked timed}
