# ============================================================================
# spares.tcl : spare cell groups placed into free sites
# ============================================================================

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Kind, master and count in each group. The flop kind takes the x1 RVT flop
# that the layout already uses (the scan flop once the chains are stitched).
set spare_group_cells {
    inv    INVx1_ASAP7_75t_R     2
    buf    BUFx2_ASAP7_75t_R     1
    nand2  NAND2x1_ASAP7_75t_R   2
    nor2   NOR2x1_ASAP7_75t_R    2
    aoi21  AOI21x1_ASAP7_75t_R   1
    oai21  OAI21x1_ASAP7_75t_R   1
    flop   {}                    1
}
set spare_tie_cell   TIELOx1_ASAP7_75t_R
set spare_flop_cells {SDFHx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# The logic cells are cut into equal shares, first into vertical strips and
# then each strip by height, so that the groups follow the logic and not the
# core. A group's site is the logic cell nearest the centroid of its share,
# which keeps it off macros and blockages. With basis registers, only
# clocked flops are shared out, so that every group's flop lies beside a
# clock leaf. Returns x y pairs in DBU.
proc spare_group_sites {block group_count {basis logic}} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {$basis eq "registers"} {
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {^(SDF|DFF)} [$master getName]]} continue
        }
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set total [llength $cells]
    if {$total < $group_count} { error "spares: $total logic cells for $group_count groups" }
    set cells [lsort -integer -index 0 [lsort -integer -index 1 $cells]]

    set xs [lmap cell $cells { lindex $cell 0 }]
    set ys [lsort -integer [lmap cell $cells { lindex $cell 1 }]]
    set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set strips [expr {min($group_count, max(1, round(sqrt(double($group_count) * $width / $height))))}]

    set sites {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first_group [expr {$strip * $group_count / $strips}]
        set groups [expr {($strip + 1) * $group_count / $strips - $first_group}]
        set first [expr {$total * $first_group / $group_count}]
        set last  [expr {$total * ($first_group + $groups) / $group_count}]
        set column [lsort -integer -index 1 [lrange $cells $first [expr {$last - 1}]]]

        for {set part 0} {$part < $groups} {incr part} {
            set share [lrange $column [expr {[llength $column] * $part / $groups}] [expr {[llength $column] * ($part + 1) / $groups - 1}]]
            set sum_x 0.0
            set sum_y 0.0
            foreach cell $share {
                set sum_x [expr {$sum_x + [lindex $cell 0]}]
                set sum_y [expr {$sum_y + [lindex $cell 1]}]
            }
            set centre_x [expr {$sum_x / [llength $share]}]
            set centre_y [expr {$sum_y / [llength $share]}]

            set nearest {}
            set best Inf
            foreach cell $share {
                set distance [expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $cell
                }
            }
            lappend sites $nearest
        }
    }
    return $sites
}

# ----------------------------------------------------------------------------
# Spare cell groups
# ----------------------------------------------------------------------------
# Places group_count groups of spare cells on a placed or routed block whose
# fillers are removed, and returns the names of the new instances. Every
# instance and net is named prefix_gN_..., each group has one tie cell on
# all its inputs, outputs stay open and the flop's clock pin is left free
# for the tree builder. Every other cell is locked while the spares are
# legalized, so the round's own new cells must be legal before the call.
proc spare_cells_place {block group_count prefix {basis logic}} {
    set db [ord::get_db]
    set unit [$block getDbUnitsPerMicron]

    # Flop of the layout
    set uses {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} { error "spares: [$inst getName] already exists" }
        dict incr uses [[$inst getMaster] getName]
    }
    set flop_master {}
    set most 0
    foreach name $::spare_flop_cells {
        if {[dict exists $uses $name] && [dict get $uses $name] > $most} {
            set most [dict get $uses $name]
            set flop_master $name
        }
    }
    if {$flop_master eq ""} { error "spares: the layout uses none of $::spare_flop_cells" }

    # Existing cells, held in place
    set held {}
    foreach inst [$block getInsts] {
        lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus LOCKED
    }

    # Groups at their sites
    set names {}
    set members {}
    set group 0
    foreach site [spare_group_sites $block $group_count $basis] {
        lassign $site x y
        set tie_name ${prefix}_g${group}_tielo
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] $tie_name]
        set tie_net [odb::dbNet_create $block ${prefix}_g${group}_tie]
        foreach mterm [[$tie getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { [$tie findITerm [$mterm getName]] connect $tie_net }
        }
        set cells [list $tie]
        lappend names $tie_name

        foreach {kind master_name count} $::spare_group_cells {
            if {$kind eq "flop"} { set master_name $flop_master }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            for {set index 0} {$index < $count} {incr index} {
                set name ${prefix}_g${group}_${kind}_${index}
                set inst [odb::dbInst_create $block $master $name]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { [$inst findITerm [$mterm getName]] connect $tie_net }
                }
                lappend cells $inst
                lappend names $name
            }
        }

        foreach inst $cells {
            $inst setOrient R0
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
        lappend members [list $group $x $y $cells]
        incr group
    }

    # Only the new cells are movable, so each takes the nearest free sites
    # around its group's site. The status of every other cell is put back
    # afterwards, and a moved one stops the run.
    detailed_placement
    set moved 0
    foreach entry $held {
        lassign $entry inst status location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
        $inst setPlacementStatus $status
    }
    if {$moved > 0} { error "spares: $moved existing cells moved" }

    # Supplies
    global_connect
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { error "spares: $name has no [[$iterm getMTerm] getName] supply" }
        }
    }

    # The resizer may size or remove cells that nothing reads, so the ties and
    # the logic spares are marked dont_touch. Spare flops stay free, because
    # the tree builder cannot connect the clock pin of a dont_touch cell.
    foreach name $names {
        if {![string match *_flop_* $name]} { [$block findInst $name] setDoNotTouch 1 }
    }

    # Spread of each group
    foreach entry $members {
        lassign $entry group x y cells
        set reach 0
        foreach inst $cells {
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            set reach [expr {max($reach, $distance)}]
        }
        puts [format "spares: group %-3d at %8.2f %7.2f um, %2d cells within %5.2f um" $group \
            [expr {double($x) / $unit}] [expr {double($y) / $unit}] [llength $cells] [expr {double($reach) / $unit}]]
    }
    puts "spares: [llength $names] cells in $group_count groups, flop $flop_master"
    return $names
}
