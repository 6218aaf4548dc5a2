# ============================================================================
# final.tcl : ixe_engine filler cells, final database and parasitics
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/final
file mkdir $out

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $build/route/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires.
filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
flow_hook final_checks
write_stage_results $out $design [list $tap_cell {*}$filler_cells]

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
extract_and_report $out $design $platform/rcx_patterns.rules $corners
stage_report final $out/report.txt
