# ============================================================================
# repair_options.tcl : router's own options for hold and setup repair
# ============================================================================

# Without it the repair goes on padding ends that already meet the margin.
set hold_repair_options {-hold_missed_only}

# On global routes the setup repair changes only the cells of failing paths.
# Without it, it resized every cell together and, in run C14, kept 14,395
# buffers for 0.06% of the period.
set global_setup_options {-few_cells}
