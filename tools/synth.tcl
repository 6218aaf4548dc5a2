# ============================================================================
# synth.tcl : block synthesis at the slow corner
# ============================================================================

# The words are pairs of key and value. The keys param, file, blackbox,
# boxlib and ungated may repeat.
set parameters {}
set sources {}
set boxes {}
set box_libraries {}
set ungated {}
foreach {key value} $argv {
    switch -- $key {
        param    { lappend parameters $value }
        file     { lappend sources $value }
        blackbox { lappend boxes $value }
        boxlib   { lappend box_libraries $value }
        ungated  { lappend ungated $value }
        default  { set option($key) $value }
    }
}
set top $option(top)
set out $option(out)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# The macro library is in ns and pF, so it must not come first.
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
foreach library $box_libraries { read_liberty $library }
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Scan flops come in at the floorplan. DFFHQx4, the falling-edge flops, the
# set/reset flop and the latches have no scan twin, so they are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count $option(threads)
set_register_policy keep
if {![info exists option(keep_registers)] || $option(keep_registers) ne "no"} { set_keep_registers }
set_design_rules -same_polarity
set min_bits 8
if {[info exists option(min_bits)]} { set min_bits $option(min_bits) }
set gating [list -cells $option(clock_gate) -min_bits $min_bits]
if {[llength $ungated]} { lappend gating -except $ungated }
set_clock_gating {*}$gating

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach parameter $parameters { lappend read_options -parameter $parameter }
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $option(sdc)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
set effort medium
set seed   0
if {[info exists option(effort)]} { set effort $option(effort) }
if {[info exists option(seed)]}   { set seed $option(seed) }
synthesize -effort $effort -seed $seed -stages $out/stages
write_hints $out/hints

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv

set count(all) 0
foreach vt {SL L R} { set count($vt) 0 }
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
        incr count($vt)
        incr count(all)
    }
}
set report [open $out/vt_share.txt w]
puts $report [format "%-6s %8s %7s" flavour cells share]
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts $report [format "%-6s %8d %6.1f%%" $name $count($vt) [expr {100.0 * $count($vt) / max(1, $count(all))}]]
}
puts $report [format "%-6s %8d" total $count(all)]
close $report

write_netlist $out/$top.v
