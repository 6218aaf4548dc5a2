# ============================================================================
# scan.tcl : scan flop swap and location-based chain stitching
# ============================================================================

proc scan_enable_net {block port} {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} { error "scan: port $port has no net" }
    return $net
}

# ----------------------------------------------------------------------------
# Swap every flop for its scan twin
# ----------------------------------------------------------------------------
# DFFHQNx<n> and SDFHx<n> both drive QN only, so the stored value keeps its
# polarity. swapMaster needs equal pin lists, so each flop is made anew under
# its own name, which keeps register names for equivalence checking. SI takes
# the flop's own QN until the chains are stitched, so that no pin is left
# open and untimed.
proc scan_swap_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_enable_net $block $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
        if {$scan_master eq "NULL"} { error "scan: no scan twin for $master_name" }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set nets $pin $net }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SE] connect $enable_net
        [$scan_flop findITerm SI] connect [scan_output_net $block $scan_flop]
        incr swapped
    }

    # Synthesis ties the test pin of the gates it infers low. Every gate must
    # open in shift, so the pin moves to scan_en and the tie cells go.
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_pin [$inst findITerm SE]
        set old [$test_pin getNet]
        if {$old eq $enable_net} continue
        if {$old ne "NULL"} {
            $test_pin disconnect
            lappend ties $old
        }
        $test_pin connect $enable_net
    }
    foreach net [lsort -unique $ties] { scan_remove_undriven_ties $net }

    set flops [llength [scan_flops $block]]
    if {$flops == 0} { error "scan: the design has no scan flops" }
    puts "scan: $swapped flops swapped, $flops scan flops in all"
    return $swapped
}

# A tie net whose last load has gone takes its tie cell with it.
proc scan_remove_undriven_ties {net} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Stitch chains by location
# ----------------------------------------------------------------------------
# The flops are cut into equal vertical strips, one chain each. A chain runs
# down the west half of its strip and back up the east half, so it starts and
# ends near the scan pins on the north edge. Flops whose names match one of
# avoid_end never end a chain.
proc scan_stitch {chain_count scan_in scan_out buffer_master record {avoid_end {}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops $block] {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]

    set file [open $record w]
    puts $file "# Each SDFH stores the complement of the flop before it (QN to SI),"
    puts $file "# and scan_out is the complement of the last stored value."
    puts $file "chain\tposition\tinstance"

    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {($chain + 1) * $total / $chain_count}]
        set strip [lrange $flops $first [expr {$last - 1}]]
        set first $last

        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set up   [lsort -integer -increasing -index 1 [lrange $strip $half end]]
        set order [lmap entry [concat $down $up] { lindex $entry 2 }]
        foreach pattern $avoid_end {
            if {[string match $pattern [[lindex $order end] getName]]} {
                set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            }
        }

        set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        set position 0
        foreach inst $order {
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $block $inst]
            puts $file "$chain\t$position\t[$inst getName]"
            incr position
        }
        scan_drive_output $block "$scan_out\[$chain\]" $previous $buffer_master $chain
        puts "scan: chain $chain has $position flops"
    }
    close $file
}

proc scan_output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# The scan output is tied low in the RTL. The port moves to a new net driven
# by a buffer from the last flop, and the tie cell goes once nothing reads it.
proc scan_drive_output {block port source buffer_master chain} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    scan_remove_undriven_ties $old
    set name [expr {[$block findNet $port] eq "NULL" ? $port : "${port}_chain"}]
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
}
