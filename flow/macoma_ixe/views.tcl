# ============================================================================
# views.tcl : macoma_ixe abstract and timing view of one corner
# ============================================================================

set design   macoma_ixe
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] ../platform.tcl]
set build    $::env(BUILD_DIR)
set views    $::env(PARTITION_VIEWS)
set stage    $::env(VIEW_STAGE)
set corner   $::env(VIEW_CORNER)
set out      $build/handoff
file mkdir $out

# ----------------------------------------------------------------------------
# Layout and libraries of the corner
# ----------------------------------------------------------------------------
# One corner a session, because with several loaded every view takes the
# slow clock-to-output. The partitions are timed by their own views.
read_db $build/$stage/$design.odb

read_cell_liberty $platform $corner
read_liberty $views/ixe_engine_[string tolower $corner].lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_sdc constraints/macoma_ixe.views.sdc
read_spef $build/$stage/$design.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set name ${design}_[string tolower $corner]
write_timing_model -library_name $name $out/$name.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Written once, from the slow session. M1 to M7 are closed over the whole
# cluster but for the signal pins, which keep one spacing of their layer
# free round them, so that the chip can reach each pin from the edge. The supply pins
# are the M8 and M9 straps, where the bumps land.
if {$corner eq "SS"} {

    set block    [ord::get_db_block]
    set unit     [$block getDbUnitsPerMicron]
    set die      [$block getDieArea]
    set width    [expr {double([$die xMax] - [$die xMin]) / $unit}]
    set height   [expr {double([$die yMax] - [$die yMin]) / $unit}]
    set gap      0.024
    set closed   {M1 M2 M3 M4 M5 M6 M7}
    set supply   {M8 M9}

    proc microns {box} {
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {double($value) / $::unit}]
        }
    }

    # Signal pins, and the pins of each edge on their layer
    set pins {}
    set edge_pins {}
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set rect  [microns $box]
                lappend shapes [list $layer $rect]
                lassign $rect x0 y0 x1 y1
                if {$y0 <= 0} {
                    dict lappend edge_pins $layer,south $rect
                } elseif {$y1 >= $height} {
                    dict lappend edge_pins $layer,north $rect
                } elseif {$x0 <= 0} {
                    dict lappend edge_pins $layer,west $rect
                } elseif {$x1 >= $width} {
                    dict lappend edge_pins $layer,east $rect
                } else {
                    error "views: [$bterm getName] is not on an edge"
                }
            }
        }
        if {![llength $shapes]} { error "views: [$bterm getName] has no pin shape" }
        lappend pins [list [$bterm getName] [$bterm getIoType] $shapes]
    }

    # Supply straps on M8 and M9
    set straps {}
    foreach net {VDD VSS} {
        set found 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply} continue
                dict lappend straps $net [list $layer [microns $box]]
                incr found
            }
        }
        if {!$found} { error "views: $net has no strap on $supply" }
    }

    # Obstructions: whole layers, on a pin layer less a band along each edge
    # that has pins, which is closed again between the pins. A band runs
    # from start to end along its edge, between low and high across it.
    proc band {layer low high start end pins along} {
        set rects {}
        set at $start
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin pin_start pin_end
            if {$pin_start - $::gap > $at} { lappend rects [list $at [expr {$pin_start - $::gap}]] }
            set at [expr {$pin_end + $::gap}]
        }
        if {$at < $end} { lappend rects [list $at $end] }
        lmap rect $rects {
            lassign $rect from to
            expr {$along eq "x" ? [list $layer $from $low $to $high] : [list $layer $low $from $high $to]}
        }
    }

    set obstructions {}
    foreach layer $closed {
        array set depth {south 0 north 0 west 0 east 0}
        array set spans {south {} north {} west {} east {}}
        foreach side {south north west east} {
            if {![dict exists $edge_pins $layer,$side]} continue
            foreach rect [dict get $edge_pins $layer,$side] {
                lassign $rect x0 y0 x1 y1
                if {$side in {south north}} {
                    set depth($side) [expr {max($depth($side), $y1 - $y0 + $gap)}]
                    lappend spans($side) [list $x0 $x1]
                } else {
                    set depth($side) [expr {max($depth($side), $x1 - $x0 + $gap)}]
                    lappend spans($side) [list $y0 $y1]
                }
            }
        }
        set top    [expr {$height - $depth(north)}]
        set right  [expr {$width - $depth(east)}]
        lappend obstructions [list $layer $depth(west) $depth(south) $right $top]
        if {$depth(south)} { lappend obstructions {*}[band $layer 0 $depth(south) 0 $width $spans(south) x] }
        if {$depth(north)} { lappend obstructions {*}[band $layer $top $height 0 $width $spans(north) x] }
        if {$depth(west)}  { lappend obstructions {*}[band $layer 0 $depth(west) $depth(south) $top $spans(west) y] }
        if {$depth(east)}  { lappend obstructions {*}[band $layer $right $width $depth(south) $top $spans(east) y] }
    }

    # LEF text
    set file [open $out/$design.lef w]
    puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $file "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;"
    puts $file [format "  SIZE %.3f BY %.3f ;" $width $height]
    foreach pin $pins {
        lassign $pin name direction shapes
        puts $file "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT"
        foreach shape $shapes {
            lassign $shape layer rect
            puts $file "      LAYER $layer ;\n        RECT [join $rect] ;"
        }
        puts $file "    END\n  END $name"
    }
    foreach {net use} {VDD POWER VSS GROUND} {
        puts $file "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
        foreach layer $supply {
            puts $file "      LAYER $layer ;"
            foreach strap [dict get $straps $net] {
                if {[lindex $strap 0] eq $layer} { puts $file "        RECT [join [lindex $strap 1]] ;" }
            }
        }
        puts $file "    END\n  END $net"
    }
    puts $file "  OBS"
    foreach layer $closed {
        puts $file "    LAYER $layer ;"
        foreach rect $obstructions {
            if {[lindex $rect 0] eq $layer} { puts $file [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lrange $rect 1 end]] }
        }
    }
    puts $file "  END\nEND $design\n\nEND LIBRARY"
    close $file
    puts "views: $out/$design.lef, [llength $pins] signal pins, [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps"
}
