# ============================================================================
# utilization_unplaced.tcl : level with one cell taken out of its row
# ============================================================================

# Sourced by the utilization script after the DEF is read. A DEF with an
# unplaced cell is not a final layout, so the figure must not be reported.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus NONE
        break
    }
}
