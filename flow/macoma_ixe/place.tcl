# ============================================================================
# place.tcl : macoma_ixe port buffers, scan segments and placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/place
file mkdir $out

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $build/floorplan/$design.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set_dont_use $dont_use

# The layout is timed with scan_en free, so that the shift paths from QN to
# SI get hold repair. Sign-off holds scan_en at 0 or 1 in each mode, so its
# own paths to SE across the die are left out of setup.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The bank ports pass straight through the cluster. Their buffers land in the
# south strip between the die edge and the partition pins.
buffer_ports -buffer_cell $port_buffer

# Each bank port buffer starts straight below its partition pin, and the
# south strip is closed to every other cell while the placer spreads the
# top logic, which would otherwise drift into it.
set block     [ord::get_db_block]
set unit      [$block getDbUnitsPerMicron]
set row       [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $unit}]
set strip_y0  [expr {$margin_rows * $row}]
set strip_y1  [expr {$strip_y0 + $south_rows * $row}]
set strip_mid [expr {round(($strip_y0 + $strip_y1) / 2 / $row) * $row}]
set master    [[lindex [macros_matching $partitions] 0] getMaster]
set bank_cell [[ord::get_db] findMaster $bank_port_buffer]
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match bank_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $master} continue
        $inst swapMaster $bank_cell
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {round($strip_mid * $unit)}]
        $inst setPlacementStatus LOCKED
        lappend port_buffers $inst
    }
}
puts "place: [llength $port_buffers] bank port buffers below their pins"
set core_x1   [expr {double([[$block getCoreArea] xMax]) / $unit}]
set strip [create_blockage -region [list $margin_x $strip_y0 $core_x1 $strip_y1]]

# ----------------------------------------------------------------------------
# Top scan segments
# ----------------------------------------------------------------------------
# Cluster chain c runs from scan_in[c] through top segment c into chain
# c mod 4 of partition c/4. Each slice's flops are cut into four segments
# by x. The central flops are dealt out in x order so that every chain ends
# up with the same count, within one flop.
set density 0.6
global_placement -density $density

# ----------------------------------------------------------------------------
# Dispatch slices above their partitions
# ----------------------------------------------------------------------------
# Synthesis keeps the names of registers alone, so a slice is taken as its
# registers, the clock gates that clock nothing else, and every gate whose
# loads all lie in the slice. Each slice is held in the lowest rows of the
# north strip above its partition while the rest is placed, so that the long
# wire from the central logic ends on the slice's own registers.
proc slice_members {seed} {
    set members [dict create]
    foreach inst $seed { dict set members [$inst getName] $inst }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [dict values $members] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    if {[dict exists $members [$cell getName]]} continue
                    if {[[$cell getMaster] isBlock] || [string match SDFH* [[$cell getMaster] getName]]} continue
                    set inside 1
                    foreach output [$cell getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { set inside 0 }
                        }
                    }
                    if {$inside} {
                        dict set members [$cell getName] $cell
                        set grown 1
                    }
                }
            }
        }
    }
    dict values $members
}

set engines     [macros_matching $partitions]
set slice_cells {}
for {set index 0} {$index < [llength $engines]} {incr index} {
    set engine [lindex $engines $index]
    set box    [$engine getBBox]
    set y      [expr {[$box yMax] + round(($edge_rows + 1) * $row * $unit)}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]

    set seed {}
    foreach inst [scan_flops $block] {
        if {[regexp [format $slice_pattern $index] [$inst getName]]} { lappend seed $inst }
    }

    # A cell with a partition pin on one of its nets goes straight above it,
    # the others above the middle of the partition.
    set members [slice_members $seed]
    foreach inst $members {
        set x $middle
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] eq $engine} {
                    set pin [$other getBBox]
                    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                }
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend slice_cells $inst
    }
    puts "place: slice $index has [llength $members] cells, [llength $seed] of them registers"
}

# A slice's cells stand on the x of their partition pins, where the pins'
# wires turn from M5 to M4, so each keeps a free site on either side.
set padded {}
foreach inst $slice_cells { lappend padded [$inst getName] }
set_placement_padding -instances [get_cells $padded] -left 1 -right 1

set flops   [scan_flops $block]
set total   [llength $flops]

set central {}
foreach inst $flops {
    set name [$inst getName]
    set owner -1
    for {set index 0} {$index < [llength $engines]} {incr index} {
        if {[regexp [format $slice_pattern $index] $name]} { set owner $index }
    }
    lassign [$inst getLocation] x y
    if {$owner < 0} {
        lappend central [list $x $inst]
    } else {
        lappend slice($owner) [list $x $inst]
    }
}

for {set index 0} {$index < [llength $engines]} {incr index} {
    set sorted [lsort -integer -index 0 $slice($index)]
    set size [llength $sorted]
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
        set first [expr {$chain * $size / $partition_chains}]
        set last  [expr {($chain + 1) * $size / $partition_chains - 1}]
        set segment([expr {$index * $partition_chains + $chain}]) [lrange $sorted $first $last]
    }
}

set central [lsort -integer -index 0 $central]
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set target [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
    set share  [expr {$target - [llength $segment($chain)]}]
    set own($chain) [lrange $central $taken [expr {$taken + $share - 1}]]
    incr taken $share
}
if {$taken != [llength $central]} { error "scan: $taken of [llength $central] central flops dealt out" }

# A segment must not end on a flop whose value may equal that of another
# pin of the same partition, because the partition's timing model cannot
# hold two of its pins to one value. The last flop therefore reaches no
# partition pin, directly or through one buffer or inverter, has no constant
# input and shares its input with no other segment's last flop.
proc reaches_partition {inst master} {
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[$cell getMaster] eq $master} { return 1 }
        if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} continue
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach next [[$output getNet] getITerms] {
                if {[[$next getInst] getMaster] eq $master} { return 1 }
            }
        }
    }
    return 0
}

set ending {}
set record [open $out/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set engine [lindex $engines [expr {$chain / $partition_chains}]]
    set pin    [$engine findITerm "scan_in\[[expr {$chain % $partition_chains}]\]"]

    # The segment starts at the central flops farthest from its partition
    # and ends with the slice flops beside the partition pin.
    lassign [$engine getLocation] engine_x engine_y
    set order [lsort -integer -index 0 $own($chain)]
    if {[llength $order] && [lindex $order 0 0] > $engine_x} { set order [lreverse $order] }
    set order [concat $order $segment($chain)]
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        set candidate [lindex $order $last 1]
        set input [[$candidate findITerm D] getNet]
        set constant 0
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set constant 1 }
        }
        if {$constant || [dict exists $ending [$input getName]]} continue
        if {![reaches_partition $candidate $master]} break
    }
    dict set ending [[[[lindex $order $last 1] findITerm D] getNet] getName] $chain
    if {$last < 0} { error "scan: every flop of segment $chain reaches the partition" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [$pin getNet]
    set position 0
    foreach entry $order {
        set inst [lindex $entry 1]
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block $inst]
        puts $record "$chain\t$position\t[$inst getName]"
        incr position
    }
    $pin disconnect
    $pin connect $previous
    puts "scan: top segment $chain has $position flops"
}
close $record

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $density
odb::dbBlockage_destroy $strip
foreach inst [concat $port_buffers $slice_cells] { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# Buffers added since the floorplan need their supply pins joined.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.txt
worst_path_table 20 $out/worst_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
stage_report place $out/report.txt
flow_hook place_reports

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
flow_hook place_checks
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
