# ============================================================================
# metal_results.tcl : ixe_engine metal-only ECO, database and reports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $::env(METAL_OUT)

# ----------------------------------------------------------------------------
# Spliced layout and constraints
# ----------------------------------------------------------------------------
read_def $out/$design.def
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports scan_en]
check_placement

flow_hook final_checks
write_db $out/$design.odb
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $out/$design.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
extract_and_report $out $design $platform/rcx_patterns.rules $corners
stage_report metal $out/report.txt
