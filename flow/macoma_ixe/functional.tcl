# ============================================================================
# functional.tcl : macoma_ixe spare cells on the released layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/functional
file mkdir $out

# ----------------------------------------------------------------------------
# Released layout and constraints
# ----------------------------------------------------------------------------
# The cluster's netlist is that of release 1.0. Only the partition's views
# change, which the repair round that follows times.
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
source [file join [file dirname $flow_dir] eco edits.tcl]

# The released layout's last round left the partitions placed, not fixed,
# which legalization refuses
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
source [file join [file dirname $flow_dir] eco spares.tcl]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# About 1% of the top's cells. The groups are shared out over the top's
# registers, not over all its logic, because the channels hold repeaters far
# from any clock leaf. A spare flop there put up to 180 um of wire on its
# leaf, and the leaf's pins broke the clock slew limit.
remove_fillers
global_route -start_incremental
set spare_groups 34
spare_cells_place $block $spare_groups spare registers
puts "eco: [eco_clock_spare_flops spare] spare flops on the nearest clock leaf"
global_connect
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# ----------------------------------------------------------------------------
# Route, fill and results
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/route_drc.rpt -verbose 1
flow_hook route_finish
filler_placement $filler_cells
global_connect
check_placement

flow_hook final_checks
write_stage_results $out $design [list $tap_cell {*}$filler_cells]

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
extract_and_report $out $design $platform/rcx_patterns.rules {slow fast}
stage_report functional $out/report.txt
