# ============================================================================
# check_floorplan.tcl : placed partition against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] ixe_engine setup.tcl]
read_def $::env(CHECK_DEF)

# CHECK_CASE names a script that alters the design first, such as a fault
# case from tests/cases.
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set block    [ord::get_db_block]
set unit     [$block getDbUnitsPerMicron]
set failures 0

proc check {name passed detail} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

proc um {value} { expr {double($value) / $::unit} }

# ----------------------------------------------------------------------------
# Outline and start utilization
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
check aspect [expr {abs($die_w / $die_h - 2.0) < 0.02}] [format "die %.2f x %.2f um" $die_w $die_h]

# The core was fixed from the first synthesis at width 4, so a layout of
# another size means the settings or the DEF are stale.
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
check core_size [expr {abs($core_w - $core_width) < 0.001 && abs($core_h - $core_height) < 0.001}] \
    [format "core %.2f x %.2f um (%.2f x %.2f um fixed)" $core_w $core_h $core_width $core_height]

set start [dict create]
foreach line [split [string trim [read [set file [open $build/floorplan/start.txt]]]] \n] {
    dict set start [lindex $line 0] [lindex $line 1]
}
close $file
set utilization [dict get $start utilization_pct]
check start_utilization [expr {abs($utilization - 53.0) <= 1.0}] "$utilization% of the core (53% planned)"

# ----------------------------------------------------------------------------
# Macros: sides, orientation and keep-outs
# ----------------------------------------------------------------------------
# R0 has the pins on the west edge, MY on the east edge.
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {group pattern orient side} [list \
        stream_a $stream_a MY west \
        stream_b $stream_b R0 east \
        output_queue $output_queue MY south] {
    foreach inst [macros_matching $pattern] {
        set box [$inst getBBox]
        switch $side {
            west  { set placed [expr {abs([$box xMin] - [$core xMin]) <= $unit}] }
            east  { set placed [expr {abs([$box xMax] - [$core xMax]) <= $unit}] }
            south { set placed [expr {[$box yMax] <= $middle_y + $unit}] }
        }
        check $group [expr {$placed && [$inst getOrient] eq $orient}] "[$inst getName] [$inst getOrient] $side"
    }
}

set halo [expr {round($macro_halo * $unit)}]
set intruders 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
    }
}
check keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set edge [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "side")}]
    switch -glob $name {
        bank_rd_* { set right [expr {$edge eq "south" && $x <= $center_x}] }
        bank_wr_* { set right [expr {$edge eq "south" && $x >= $center_x}] }
        clk       { set right [expr {$edge eq "north" && abs($x - $center_x) <= $unit}] }
        default   { set right [expr {$edge eq "north"}] }
    }
    if {!$right} { lappend misplaced $name }
}
check pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Routing layers and M6 bands
# ----------------------------------------------------------------------------
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$net getName]/[$layer getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
check routing_layers [expr {$top_layer eq "M6" && ![llength $high]}] "signals $signal_layers, [llength $high] shapes above M6"

set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} { lappend bands [list [$box yMin] [$box yMax]] }
}
set free 0
foreach band $bands { set free [expr {$free + [lindex $band 1] - [lindex $band 0]}] }
set share [expr {double($free) / [$die dy]}]
set crossing 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
            foreach band $bands {
                if {[$shape yMax] > [lindex $band 0] && [$shape yMin] < [lindex $band 1]} { incr crossing }
            }
        }
    }
}
check m6_bands [expr {[llength $bands] == $m6_bands && $share >= $m6_free_share - 0.005 && $crossing == 0}] \
    [format "%d bands, %.1f%% of the M6 tracks free, %d straps inside" [llength $bands] [expr {100 * $share}] $crossing]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from scan_in through buffers and inverters to SI,
# then from QN of that flop on, until scan_out is reached.
proc chain_next {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return {none {}}
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last {}
    while 1 {
        lassign [chain_next $net] kind item
        if {$kind ne "flop" || $length > 100000} break
        incr length
        set last $item
        set net [[$item findITerm QN] getNet]
    }
    if {$kind ne "port" || $item ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $kind $item" }
    if {$last ne {} && [string match *first_stage* [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
set flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops } }
set chained [tcl::mathop::+ {*}$lengths]
check scan_chains [expr {![llength $chain_faults] && $spread <= 5.0 && $chained == $flops}] \
    [format "lengths %s, spread %.1f%%, %d of %d flops %s" $lengths $spread $chained $flops [join $chain_faults {; }]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
