# ============================================================================
# macros.tcl : macro queries by instance name pattern
# ============================================================================

proc macros_matching {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend names [$inst getName] }
    }
    if {![llength $names]} { error "no macro matches $pattern" }
    lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }
}
