# ============================================================================
# eco.tcl : macoma_ixe repair round on the final database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/eco
if {[info exists ::env(ECO_OUT)]} { set out $::env(ECO_OUT) }
file mkdir $out

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
set start $build/final/$design.odb
if {[info exists ::env(ECO_DB)]} { set start $::env(ECO_DB) }
read_db $start
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The final layout's parasitics, extracted as sign-off extracts them
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }

# The port budgets count from the register nearest the mean clock arrival,
# which is picked when the constraints are read. They are read on the
# extracted layout, so that the round picks the same register as sign-off.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Flat timing picks the ports' reference register among the partitions'
# registers too, and in run S14 it read hold from the scan inputs 11.7 ps
# worse than the cluster alone (-0.8 against +10.9 ps at FF). The round
# repairs their hold as if they came 15 ps earlier than the constraints'
# budget, against the same reference register.
set_input_delay -min -15 {*}$outside [get_ports {scan_in[*]}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules_before.txt

# Pins over their slew limit
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    return $pins
}
set strong_buffer BUFx12f_ASAP7_75t_R
stage_report before $out/before.txt

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
# Unchanged cells are held in place and only new and resized ones are
# legalized, so the routes of untouched nets stay as they are. A net that
# the final extraction takes over the slew limit gets a strong driver
# first. repair_design is not used here, since on the extracted layout it
# buffers thousands of nets and costs 56 ps of setup. The round keeps 12 ps
# of setup and hold on the final layout's extraction, so that its own
# edits, once routed and extracted again, leave 10 ps.
set block [ord::get_db_block]
set cells_before [eco_cell_snapshot $block]

remove_fillers
global_route -start_incremental
foreach pin_name [slew_violators] {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {![string match BUF* $master]} {
            error "eco: $pin_name is over its slew limit and its driver [get_full_name $inst] ($master) is no buffer"
        }
        replace_cell $inst $strong_buffer
        puts "eco: [get_full_name $inst] $master to $strong_buffer for $pin_name"
    }
}
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
set_dont_use $hold_cells

# A round on an ECO's layout gives the macros and taps their fixed status
# back after the legalization, for the round that may follow.
set fixed [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "FIRM" ? $inst : [continue]} }]
lassign [eco_legalize_and_unwire $block $cells_before] changed_count rerouted
if {[info exists ::env(ECO_DB)]} {
    foreach inst $fixed { $inst setPlacementStatus FIRM }
}
puts "eco: $changed_count new or changed cells, $rerouted nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/route_drc.rpt -verbose 1
flow_hook route_finish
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
stage_report eco $out/report.txt
