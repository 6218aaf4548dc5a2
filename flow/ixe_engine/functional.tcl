# ============================================================================
# functional.tcl : ixe_engine functional ECO on the released layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/functional
file mkdir $out

# ----------------------------------------------------------------------------
# Released layout and constraints
# ----------------------------------------------------------------------------
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set cells_before [eco_cell_snapshot $block]
source [file join [file dirname $flow_dir] eco edits.tcl]
source [file join [file dirname $flow_dir] eco spares.tcl]

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
eco_remove_unloaded
eco_place_new_cells

# Unchanged cells stay where they are; new ones are legalized around them.
# The released layout's last round left the macros placed, not fixed, which
# later legalization refuses, so they are fixed again.
lassign [eco_legalize_and_unwire $block $cells_before] changed_count rerouted
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
eco_clock_new_flops
puts "eco: [llength $::eco_new_cells] cells added, [llength $::eco_removed] removed, $changed_count placed"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# About 1% of the cells, in groups over the core, for a later metal-only fix
set spare_groups 23
spare_cells_place $block $spare_groups spare
puts "eco: [eco_clock_spare_flops spare] spare flops on the nearest clock leaf"

# ----------------------------------------------------------------------------
# Route, fill and results
# ----------------------------------------------------------------------------
set unwired [eco_unwire_touched]
puts "eco: $unwired touched nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The new cones come from synthesis at their smallest sizes and unbuffered,
# so they are repaired on global routes before the detailed route, as the
# full flow repairs them.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
set cells_before [eco_cell_snapshot $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
lassign [eco_legalize_and_unwire $block $cells_before] changed_count rerouted
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
puts "eco: repair on global routes, $changed_count new or changed cells"
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

detailed_route -output_drc $out/route_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement

flow_hook final_checks
eco_write_chains $::env(ECO_BASE_CHAINS) $out/scan_chains.tsv
set file [open $out/removed.txt w]
foreach name [lsort $::eco_removed] { puts $file $name }
close $file
write_stage_results $out $design [list $tap_cell {*}$filler_cells]

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
extract_and_report $out $design $platform/rcx_patterns.rules $corners
stage_report functional $out/report.txt
