# ============================================================================
# unscanned.tcl : placed netlist without scan outputs or taps
# ============================================================================

# For equivalence with scan held off. The reference has no scan outputs, so
# they are removed here too, with the buffers that drive them.
source [file join [file dirname [info script]] setup.tcl]
set start $build/place/$design.odb
if {[info exists ::env(UNSCANNED_DB)]} { set start $::env(UNSCANNED_DB) }
read_db $start

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    odb::dbNet_destroy $net
}
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $::env(UNSCANNED)
