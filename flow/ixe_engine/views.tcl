# ============================================================================
# views.tcl : ixe_engine abstract and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/handoff
file mkdir $out
set corner [lindex $corners 0]
set stage $::env(VIEW_STAGE)

read_db $build/$stage/$design.odb
read_sdc constraints/ixe_engine.views.sdc
read_spef $build/$stage/$design.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -corner $corner -library_name ${design}_[string tolower $corner] \
    $out/${design}_[string tolower $corner].lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Written once, from the slow session. The M6 bands must show as free M6 to
# the cluster, so the routing blockages that keep them free are dropped from
# this session's copy before the abstract is written.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} { odb::dbObstruction_destroy $obstruction }
    }
    write_abstract_lef $out/$design.lef
}
