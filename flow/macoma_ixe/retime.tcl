# ============================================================================
# retime.tcl : macoma_ixe timing on the partition's new views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $::env(RETIME_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Released layout, its parasitics and the partition's new timing views
# ----------------------------------------------------------------------------
read_db $::env(RETIME_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {slow fast} { read_spef -corner $corner $::env(RETIME_SPEF) }
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The layout is not edited. The run fails where the release's 10 ps of
# setup or hold is not kept, so that a repair on the top's spares is then
# called for.
set margin 10.0
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out/setup_$corner.txt
    report_checks -corner $corner -path_delay min -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "retime: worst setup %.1f ps, worst hold %.1f ps, at least %.1f ps each" $setup $hold $margin]
stage_report retime $out/report.txt
if {$setup < $margin || $hold < $margin} {
    error "retime: a margin is not kept on the partition's new views"
}
if {[file size $out/design_rules.txt] > 0} {
    error "retime: slew, capacitance or fanout limits broken, see $out/design_rules.txt"
}
