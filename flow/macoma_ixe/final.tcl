# ============================================================================
# final.tcl : macoma_ixe filler cells, final database and parasitics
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
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fillers in every threshold flavour fill the rows. Decap cells placed
# after routing could break spacing to the wires.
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
extract_and_report $out $design $platform/rcx_patterns.rules {slow fast}
worst_path_table 20 $out/worst_paths.tsv
stage_report final $out/report.txt
