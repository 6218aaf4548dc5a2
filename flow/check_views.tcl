# ============================================================================
# check_views.tcl : hand-off views of one level read back
# ============================================================================

set platform  $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] platform.tcl]
set design    $::env(CHECK_DESIGN)
set views     $::env(CHECK_VIEWS)
set step      $::env(CHECK_STEP)
set partition $::env(CHECK_PARTITION)
set instances $::env(CHECK_PARTITION_INSTANCES)
set ports     $::env(CHECK_PORTS)
set report    [open $::env(CHECK_REPORT) w]
set failed    0

proc verdict {pass text} {
    set line "[expr {$pass ? "PASS" : "FAIL"}] $text"
    puts $::report $line
    puts $line
    if {!$pass} { set ::failed 1 }
}

# ============================================================================
# Netlist, parasitics and the constraints of one mode, by the timer
# ============================================================================
if {$step eq "netlist"} {
    set mode  $::env(CHECK_MODE)
    set ports [file rootname $ports].$mode.tsv

    read_cell_liberty $platform SS
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

    # Netlists, every leaf bound to a library cell
    read_verilog $views/$design.v
    if {$partition ne ""} { read_verilog $views/$partition.v }
    link_design -hier $design
    set unbound {}
    foreach cell [get_cells -hier *] {
        if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} { lappend unbound [get_full_name $cell] }
    }
    verdict [expr {![llength $unbound]}] "netlist $design.v: [llength [get_cells -hier *]] instances, [llength $unbound] without a library cell [lrange $unbound 0 4]"

    # Parasitics of every net that has a load
    read_spef $views/${design}_ss.spef
    foreach instance $instances {
        read_spef -path $instance $views/${partition}_ss.spef
    }
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unwired {}
    set dangling 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
        if {[llength $loads]} { lappend unwired $name } else { incr dangling }
    }
    regexp {Found (\d+) partially} $text -> partial
    verdict [expr {![llength $unwired] && $partial == 0}] \
        "parasitics ${design}_ss.spef[expr {$partition ne "" ? " and ${partition}_ss.spef under [llength $instances] instances" : ""}]: [llength $unwired] loaded nets without wires [lrange $unwired 0 4], $partial in part, $dangling drivers without a load"

    # Constraints: plain SDC, every endpoint and port timed
    set file [open $views/$design.$mode.sdc]
    set text [read $file]
    close $file
    set sourced [regexp -line {^\s*(source|proc)\s} $text]
    read_sdc $views/$design.$mode.sdc
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    set text [string trim $text]
    verdict [expr {!$sourced && $text eq ""}] "constraints $design.$mode.sdc: [expr {$sourced ? "sources a script, " : ""}][expr {$text eq "" ? "every endpoint constrained" : [string range [regsub -all {\s+} $text " "] 0 300]}]"
    puts $report [format "  worst setup slack %.1f ps, worst hold slack %.1f ps at SS" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Port list for the abstract and the timing models, each port marked
    # timed when a path of the mode runs through it. A port without one
    # (unconnected inside, driven by a constant, or held by case analysis)
    # has no check or arc to model.
    set file [open $ports w]
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set slack [get_property [get_ports $port] slack_max]
        set timed [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
        puts $file "$port\t[get_property [get_ports $port] direction]\t$timed"
    }
    close $file
}

# ============================================================================
# Abstract by the layout tool, timing models by the timer
# ============================================================================
if {$step eq "models"} {
    set layers   $::env(CHECK_SUPPLY_LAYERS)
    set ports    [file rootname $ports].func.tsv
    set port_list {}
    set file [open $ports]
    foreach line [split [string trim [read $file]] \n] {
        lappend port_list [split $line \t]
    }
    close $file

    # Abstract
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        verdict 0 "abstract $design.lef: no macro $design"
    } else {
        set unit   [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set width  [$master getWidth]
        set height [$master getHeight]
        set missing {}
        set sides {}
        foreach entry $port_list {
            lassign $entry name direction
            set mterm [$master findMTerm $name]
            set boxes {}
            if {$mterm ne "NULL"} {
                foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
            }
            if {![llength $boxes]} { lappend missing $name; continue }
            foreach box $boxes {
                set side [expr {[$box yMin] <= 0 ? "south" : [$box yMax] >= $height ? "north" : [$box xMin] <= 0 ? "west" : [$box xMax] >= $width ? "east" : "inside"}]
                dict incr sides "[[$box getTechLayer] getName] $side"
            }
        }
        set names [lmap entry $port_list { lindex $entry 0 }]
        set extra 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] ni $names && [$mterm getSigType] ni {POWER GROUND}} { incr extra }
        }
        verdict [expr {[$master getType] eq "BLOCK" && ![llength $missing] && ![llength [lsearch -all [dict keys $sides] "* inside"]]}] \
            "abstract $design.lef: [$master getType] [expr {double($width) / $unit}] x [expr {double($height) / $unit}] um, [llength $port_list] ports, [llength $missing] without a pin [lrange $missing 0 4], $extra pins beyond the ports, pins by layer and side: $sides"
        foreach {supply use} {VDD POWER VSS GROUND} {
            set mterm [$master findMTerm $supply]
            set found {}
            if {$mterm ne "NULL"} {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] { dict incr found [[$box getTechLayer] getName] }
                }
            }
            set pass [expr {$mterm ne "NULL" && [$mterm getSigType] eq $use}]
            foreach layer $layers { if {![dict exists $found $layer]} { set pass 0 } }
            verdict $pass "abstract $design.lef: $supply shapes by layer $found, on $layers"
        }
        set closed {}
        foreach box [$master getObstructions] { dict incr closed [[$box getTechLayer] getName] }
        verdict [expr {[dict size $closed] > 0}] "abstract $design.lef: obstructions by layer $closed"
    }

    # Timing models: every port, with a check or an arc against the clock
    foreach corner {ss tt ff} {
        read_liberty $views/${design}_$corner.lib
        set cell [get_lib_cells -quiet ${design}_$corner/$design]
        if {$cell eq ""} {
            verdict 0 "model ${design}_$corner.lib: no cell $design"
            continue
        }
        set roles {}
        foreach arc_set [$cell timing_arc_sets] {
            set to [$arc_set to]
            set names [list [$to name]]
            if {[$to is_bus]} {
                set names {}
                set members [$to member_iterator]
                while {[$members has_next]} { lappend names [[$members next] name] }
                $members finish
            }
            foreach name $names { dict set roles $name [$arc_set role] 1 }
        }
        set missing {}
        set unchecked {}
        set untimed {}
        foreach entry $port_list {
            lassign $entry name direction timed
            if {[get_lib_pins -quiet ${design}_$corner/$design/$name] eq ""} { lappend missing $name; continue }
            if {$name eq "clk"} continue
            if {!$timed} { lappend untimed $name; continue }
            set need [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
            foreach role $need {
                if {![dict exists $roles $name $role]} { lappend unchecked "$name ($role)" }
            }
        }
        verdict [expr {![llength $missing] && ![llength $unchecked]}] \
            "model ${design}_$corner.lib: [llength $port_list] ports, [llength $missing] without a pin [lrange $missing 0 4], [llength $unchecked] without their check or arc [lrange $unchecked 0 4], [llength $untimed] without a path in the netlist's timing either [lrange $untimed 0 4]"
    }
}

close $report
if {$failed} { error "check_views: $design $step failed, see $::env(CHECK_REPORT)" }
