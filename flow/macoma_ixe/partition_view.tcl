# ============================================================================
# partition_view.tcl : partition abstract as the cluster routes over it
# ============================================================================

# Words: the partition's abstract and the file to write. The copy blocks M1
# to M5 and the M6 strips over the whole partition, so that the cluster's
# routes cross it only in the three free M6 bands. Within edge_clearance of
# the north and south edges the partition's own M5 and M6 shapes are kept,
# so that its M5 pins stay open to the strips and a via up from a pin stays
# legal. M1 to M4 stay blocked up to the edge, which keeps the router from
# dropping into a pin from below, where the partition's own M4 wires run
# close under it.
lassign $argv source_file view_file

set edge_clearance 1.08
set blocked_layers {M1 M2 M3 M4 M5}
set pin_layers     {M5 M6}
set band_layer     M6
set bands          3
set free_share     [expr {1.0 / 3}]

set file [open $source_file]
set text [read $file]
close $file

if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} { error "partition_view: no SIZE in $source_file" }

# ----------------------------------------------------------------------------
# M6 bands
# ----------------------------------------------------------------------------
# Three bands of a ninth of the height each, between four equal strips, as
# the partition's floorplan lays them. No supply pin may lie in a band.
set band_height  [expr {$height * $free_share / $bands}]
set strip_height [expr {($height - $bands * $band_height) / ($bands + 1)}]
set free {}
for {set band 0} {$band < $bands} {incr band} {
    set y0 [expr {($band + 1) * $strip_height + $band * $band_height}]
    lappend free [list $y0 [expr {$y0 + $band_height}]]
}

set start [string first "\n  OBS" $text]
set stop  [string first "\n  END\nEND " $text $start]
if {$start < 0 || $stop < 0} { error "partition_view: no OBS section in $source_file" }

set layer {}
foreach line [split [string range $text 0 $start] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {$layer ne $band_layer || ![regexp {^\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+) ;} $line -> y0 y1]} continue
    foreach band $free {
        if {$y1 > [lindex $band 0] && $y0 < [lindex $band 1]} { error "partition_view: an M6 pin lies in the band $band" }
    }
}

# ----------------------------------------------------------------------------
# New obstructions
# ----------------------------------------------------------------------------
set kept {}
set layer {}
foreach line [split [string range $text $start $stop] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} continue
    if {$layer in $blocked_layers || $layer eq $band_layer} {
        if {$layer ni $pin_layers} continue
        if {$y0 >= $edge_clearance && $y1 <= $height - $edge_clearance} continue
        set y1 [expr {$y0 < $edge_clearance ? min($y1, $edge_clearance) : $y1}]
        set y0 [expr {$y1 > $height - $edge_clearance ? max($y0, $height - $edge_clearance) : $y0}]
    }
    dict lappend kept $layer [format "      RECT %s %s %s %s ;" $x0 $y0 $x1 $y1]
}
foreach name $blocked_layers {
    if {$name in $pin_layers} {
        dict lappend kept $name [format "      RECT 0 %.3f %s %.3f ;" $edge_clearance $width [expr {$height - $edge_clearance}]]
    } else {
        dict lappend kept $name [format "      RECT 0 0 %s %s ;" $width $height]
    }
}
set y $edge_clearance
foreach band $free {
    dict lappend kept $band_layer [format "      RECT 0 %.3f %s %.3f ;" $y $width [lindex $band 0]]
    set y [lindex $band 1]
}
dict lappend kept $band_layer [format "      RECT 0 %.3f %s %.3f ;" $y $width [expr {$height - $edge_clearance}]]

set obstructions "\n  OBS"
dict for {name rects} $kept {
    append obstructions "\n    LAYER $name ;\n[join $rects \n]"
}

set file [open $view_file w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $stop end]"
close $file
puts "partition_view: $view_file, M6 free in [llength $free] bands of [format %.2f $band_height] um"
