# ============================================================================
# floorplan_faults.tcl : placed partition with three floorplan faults
# ============================================================================

# Sourced by the floorplan check after the placed DEF is read. It turns a
# stream A macro's pins away from the compare array, drops one M6 band and
# cuts chain 0 after its first flop. The check must fail on all three, and
# on the keep-out as well, since the turned macro covers placed cells.
set block [ord::get_db_block]

set macro [lindex [macros_matching $stream_a] 0]
$macro setPlacementStatus PLACED
$macro setOrient R0

foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

set record [open $build/place/scan_chains.tsv]
foreach line [split [read $record] \n] {
    lassign [split $line \t] chain position name
    if {$chain eq "0" && $position eq "1"} { [[$block findInst $name] findITerm SI] disconnect }
}
close $record
