# ============================================================================
# repair_options.tcl : router's own options for hold repair
# ============================================================================

# Without it the repair goes on padding ends that already meet the margin.
set hold_repair_options {-hold_missed_only}
