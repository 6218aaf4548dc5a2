# ============================================================================
# route.tcl : macoma_ixe global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/route
file mkdir $out

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $build/clock/$design.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The port budgets' register is picked on estimated wires, and again on the
# global routes (see the clock tree step).
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_func
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
estimate_parasitics -placement
read_constraints

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Over the partitions only the M6 bands are open, which the abstract shows.
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $out/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Timing only, and only on the paths that fail. A repair of the design rules
# here found 2 slew violations but put 11,183 buffers on nets into and over
# the partitions, for the router's own margin against switching neighbours,
# which sign-off does not time. A full setup repair resizes every cell
# together and then closes a near miss at any price: in run C14 it kept
# 14,395 buffers (7.2% more area) for 0.06% of the period, most of them to
# sharpen edges against that same margin.
estimate_parasitics -global_routing
read_constraints
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$global_setup_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/global_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $out/global_hold_paths.txt
stage_report global_route $out/global_report.txt
write_db $out/${design}_global.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# The router leaves markers where it drops into a partition pin from below
# the partition's edge. Mending them is a pass of its own.
flow_hook route_finish
check_antennas -report_file $out/antenna.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
flow_hook route_checks
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $out/$design.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/hold_paths.txt
worst_path_table 20 $out/worst_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
stage_report route $out/report.txt
