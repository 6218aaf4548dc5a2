# ============================================================================
# place.tcl : ixe_engine scan stitching and placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/place
file mkdir $out

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $build/floorplan/$design.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# The layout is timed with scan_en free, so that shift paths (QN to SI and
# scan_en to SE) are repaired too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A first placement gives the flop locations that the chains are cut by.
set density 0.6
global_placement -density $density
scan_stitch $scan_chains scan_in scan_out $scan_buffer $out/scan_chains.tsv

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer between every switching input and the logic. The
# ready, valid and reset inputs reach gates straight from their pins, so
# every input but the clock gets one here, next to its pin.
buffer_ports -inputs

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# Buffers added since the floorplan need their supply pins joined.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
worst_path_table 20 $out/worst_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
stage_report place $out/report.txt
flow_hook place_reports

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
flow_hook place_checks
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
