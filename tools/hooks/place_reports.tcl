# ============================================================================
# place_reports.tcl : router's own report of failing paths
# ============================================================================

report_failing_paths -format tsv -slack_max 0 -max_count 50 -file $out/failing_paths.tsv
