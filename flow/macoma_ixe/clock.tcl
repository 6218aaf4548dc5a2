# ============================================================================
# clock.tcl : macoma_ixe clock tree and repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/clock
file mkdir $out

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $build/place/$design.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# clk enters at the middle of the north edge. The partitions' clk pins are
# sinks whose insertion delay comes from their timing model, so the builder
# balances the top's registers against the partitions' own registers.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_slew $clock_slew \
    -max_skew $clock_skew

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the register nearest the mean clock arrival,
# which is picked when the constraints are read, so the wires are estimated
# first. Picked on a tree without wires, the register was once clocked 78 ps
# after the mean at FF, and hold repair padded the bank outputs with 5,451
# hold cells.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $out/latency_$corner.txt
    report_clock_skew -corner $corner -digits 1 > $out/skew_$corner.txt
}
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/hold_paths.txt
worst_path_table 20 $out/worst_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
stage_report clock $out/report.txt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
flow_hook clock_checks
write_db $out/$design.odb
write_def $out/$design.def
