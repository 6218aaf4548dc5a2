# ============================================================================
# edits.tcl : netlist edits of a functional ECO on a routed database
# ============================================================================

# The patch that flow/eco/netlist_patch.py writes is a list of calls to these
# procedures. Every net that gains or loses a pin is recorded, so that its
# wire can be removed and routed again.
set ::eco_block     [ord::get_db_block]
set ::eco_touched   [dict create]
set ::eco_new_cells {}
set ::eco_new_flops {}
set ::eco_removed   {}
set ::eco_chain     {}

proc eco_touch {net} {
    if {$net ne "NULL"} { dict set ::eco_touched [$net getName] $net }
}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}

proc eco_new_net {name} {
    if {[$::eco_block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    odb::dbNet_create $::eco_block $name
}

proc eco_new_cell {name master pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::eco_block $cell $name]
    foreach {pin name} $pins {
        set net [eco_net $name]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    lappend ::eco_new_cells $inst
    return $inst
}

proc eco_move_pin {inst_name pin net_name} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [eco_net $net_name]
    $iterm connect $net
    eco_touch $net
}

proc eco_move_port {port net_name} {
    set bterm [$::eco_block findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port" }
    eco_touch [$bterm getNet]
    $bterm disconnect
    set net [eco_net $net_name]
    $bterm connect $net
    eco_touch $net
}

# A new register is the layout's scan flop, clocked and enabled for scan as
# its first peer, and joins that peer's chain right behind it. Its clock
# moves to the leaf of the nearest peer once it is placed.
proc eco_new_register {name qn_name peers} {
    set peer [eco_inst [lindex $peers 0]]
    set inst [odb::dbInst_create $::eco_block [$peer getMaster] $name]
    set qn [eco_net $qn_name]
    [$inst findITerm QN] connect $qn
    foreach pin {CLK SE} {
        set net [[$peer findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    set chain [[$peer findITerm QN] getNet]
    foreach iterm [$chain getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $qn
        }
    }
    [$inst findITerm SI] connect $chain
    eco_touch $chain
    eco_touch $qn
    lappend ::eco_new_cells $inst
    lappend ::eco_new_flops [list $inst $peers]
    lappend ::eco_chain [list [$peer getName] [$inst getName]]
}

proc eco_remove_register {name} {
    set inst [eco_inst $name]
    set previous [[$inst findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    foreach iterm [$qn getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $previous
        }
    }
    eco_remove_cell $inst
}

proc eco_remove_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { eco_touch $net }
    }
    lappend ::eco_removed [$inst getName]
    odb::dbInst_destroy $inst
}

# Logic whose outputs no longer reach a pin is removed, over and over until
# none is left. Registers, clock gates, macros and the cells of the clock
# tree stay.
proc eco_remove_unloaded {} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$::eco_block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set name [$master getName]
            if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $name]} continue
            if {[string match spare* [$inst getName]]} continue
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0} { set loaded 1; continue }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} { set loaded 1 }
                }
            }
            if {$outputs > 0 && !$loaded} {
                eco_remove_cell $inst
                set removed 1
            }
        }
    }
    foreach net [$::eco_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::eco_touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
}

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the placed pins it connects to, and
# cells that see only other new cells take theirs in later passes.
proc eco_place_new_cells {} {
    set pending $::eco_new_cells
    for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
        set left {}
        foreach inst $pending {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                    lassign [$other_inst getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count == 0} {
                lappend left $inst
                continue
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
        set pending $left
    }
    if {[llength $pending]} { error "eco: [llength $pending] new cells have no placed neighbour" }
}

# A new register takes the clock leaf of its nearest peer
proc eco_clock_new_flops {} {
    foreach entry $::eco_new_flops {
        lassign $entry inst peers
        lassign [$inst getLocation] x y
        set best ""
        foreach name $peers {
            set peer [eco_inst $name]
            lassign [$peer getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $peer] }
        }
        set leaf [[[lindex $best 1] findITerm CLK] getNet]
        set iterm [$inst findITerm CLK]
        eco_touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $leaf
        eco_touch $leaf
    }
}

# Chain table: each new register right behind its peer
proc eco_write_chains {base_table table} {
    set inserted [dict create]
    foreach pair $::eco_chain {
        lassign $pair peer name
        dict lappend inserted $peer $name
    }
    set removed [dict create]
    foreach name $::eco_removed { dict set removed $name 1 }
    set input [open $base_table]
    set output [open $table w]
    set position -1
    set chain -1
    while {[gets $input line] >= 0} {
        if {[string match #* $line] || [string match chain* $line]} {
            puts $output $line
            continue
        }
        lassign [split $line \t] line_chain line_position name
        if {$line_chain != $chain} {
            set chain $line_chain
            set position 0
        }
        if {[dict exists $removed $name]} continue
        puts $output "$chain\t$position\t$name"
        incr position
        if {[dict exists $inserted $name]} {
            foreach new [dict get $inserted $name] {
                puts $output "$chain\t$position\t$new"
                incr position
            }
        }
    }
    close $input
    close $output
}

# Every touched net loses its wire, so that the router draws it again
proc eco_unwire_touched {} {
    set count 0
    dict for {name net} $::eco_touched {
        if {[$::eco_block findNet $name] eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# A spare flop takes the clock leaf of the nearest register, so that a later
# metal-only fix needs no clock route. The run's checks refuse a register
# without a clock.
proc eco_clock_spare_flops {prefix} {
    set registers {}
    set spares {}
    foreach inst [$::eco_block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        if {[string match ${prefix}* [$inst getName]]} {
            lappend spares $inst
        } elseif {[$clock getNet] ne "NULL"} {
            lappend registers [concat [$inst getLocation] [list [$clock getNet]]]
        }
    }
    foreach inst $spares {
        lassign [$inst getLocation] x y
        set best ""
        foreach entry $registers {
            lassign $entry rx ry net
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect [lindex $best 1]
        eco_touch [lindex $best 1]
    }
    return [llength $spares]
}
