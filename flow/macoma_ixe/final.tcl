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
# Written before extraction, which drops the router's patches.
flow_hook final_checks
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $out/$design.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out/setup_$corner.txt
    report_checks -corner $corner -path_delay min -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out/hold_$corner.txt
}
worst_path_table 20 $out/worst_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
stage_report final $out/report.txt
