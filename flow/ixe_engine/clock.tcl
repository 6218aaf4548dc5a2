# ============================================================================
# clock.tcl : ixe_engine clock tree and repair after it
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
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]

# The platform's clock wire is 51 ohm/um. The tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The root feeds the ungated branch and the engine gate, which feeds the four
# unit gates and the register-level gates below them. Skew is bounded, or
# the builder spends it on data paths. The SRAM clock pins stay on the nets
# of their gates, and the builder gives each macro a leaf buffer of its own
# at the registers' latency. Hanging them on register leaves after the tree
# put them 160 ps late and took half again as many hold buffers.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_slew $clock_slew \
    -max_skew $clock_skew

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 > $out/latency_$corner.txt
    report_clock_skew -corner $corner -digits 1 > $out/skew_$corner.txt
}
report_checks -corner SS -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -corner FF -path_delay min -group_path_count 10 -format full_clock_expanded \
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
