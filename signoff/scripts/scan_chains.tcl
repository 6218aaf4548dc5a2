# ============================================================================
# scan_chains.tcl : chain lengths and inversions from the chain records
# ============================================================================

lassign $argv table netlists top top_record partition partition_record partition_chains

# ----------------------------------------------------------------------------
# Cells of every instance, by module
# ----------------------------------------------------------------------------
set cells [dict create]
foreach path $netlists {
    set file [open $path]
    set module {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+(\w+)} $line -> module]} continue
        if {[regexp {^\s*endmodule} $line]} { set module {}; continue }
        if {$module ne {} && [regexp {^\s*(\w+)\s+\\?(\S+)\s*\(} $line -> cell instance]} {
            dict set cells $module $instance $cell
        }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Stages of each chain
# ----------------------------------------------------------------------------
proc read_record {path module} {
    global cells
    if {![dict exists $cells $module]} { error "no module $module in the netlists" }
    set chains [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {$line eq "" || [string match #* $line] || [string match chain* $line]} continue
        lassign [split $line \t] chain position instance
        set instance [string map {\\ {}} $instance]
        if {![dict exists $cells $module $instance]} {
            error "$path: $instance is not an instance of $module"
        }
        set cell [dict get $cells $module $instance]
        if {![string match SDF* $cell]} { error "$path: $instance is a $cell, not a scan flop" }
        dict incr chains $chain
    }
    close $file
    return $chains
}

# Every stage must be a scan flop of the module that the record names.
# ASAP7's scan flops drive QN alone, so each stage inverts.
set lengths [read_record $top_record $top]

# Cluster chain i runs through top segment i and then through chain i mod 4
# of partition i/4, so its length adds the two.
if {$partition ne {}} {
    set segments [read_record $partition_record $partition]
    dict for {chain flops} $lengths {
        dict incr lengths $chain [dict get $segments [expr {$chain % $partition_chains}]]
    }
}

# ----------------------------------------------------------------------------
# Table: chain, stages, inverting stages
# ----------------------------------------------------------------------------
set file [open $table w]
foreach chain [lsort -integer [dict keys $lengths]] {
    set flops [dict get $lengths $chain]
    puts $file "$chain $flops $flops"
}
close $file
puts "scan chains: [dict size $lengths] chains of [lsort -integer -unique [dict values $lengths]] flops"
