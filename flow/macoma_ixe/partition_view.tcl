# ============================================================================
# partition_view.tcl : check and copy of the partition abstract
# ============================================================================

# Words: the partition's abstract and the file to write. The abstract is
# taken as it is. It must close M1 to M3 over the whole partition, M4 and M5
# outside the pin access bands along the north and south edges, and M6
# outside the three free bands, with no supply pin in a free band.
lassign $argv source_file view_file

set band_layer M6
set bands      3
set free_share [expr {1.0 / 3}]

set file [open $source_file]
set text [read $file]
close $file

if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} { error "partition_view: no SIZE in $source_file" }

# ----------------------------------------------------------------------------
# Free M6 bands
# ----------------------------------------------------------------------------
# Three bands of a ninth of the height each, between four equal strips, as
# the partition's floorplan lays them.
set band_height  [expr {$height * $free_share / $bands}]
set strip_height [expr {($height - $bands * $band_height) / ($bands + 1)}]
set free {}
for {set band 0} {$band < $bands} {incr band} {
    set y0 [expr {($band + 1) * $strip_height + $band * $band_height}]
    lappend free [list $y0 [expr {$y0 + $band_height}]]
}

set start [string first "\n  OBS" $text]
if {$start < 0} { error "partition_view: no OBS section in $source_file" }

# ----------------------------------------------------------------------------
# Supply pins and obstructions
# ----------------------------------------------------------------------------
set layer {}
foreach line [split [string range $text 0 $start] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {$layer ne $band_layer || ![regexp {^\s*RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+) ;} $line -> y0 y1]} continue
    foreach band $free {
        if {$y1 > [lindex $band 0] && $y0 < [lindex $band 1]} { error "partition_view: an M6 pin lies in the band $band" }
    }
}

set closed {}
set layer {}
foreach line [split [string range $text $start end] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} {
        dict lappend closed $layer [list $x0 $y0 $x1 $y1]
    }
}

# M1 to M5 closed across the whole width at mid-height
foreach name {M1 M2 M3 M4 M5} {
    set whole 0
    foreach rect [expr {[dict exists $closed $name] ? [dict get $closed $name] : {}}] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0 && $x1 >= $width && $y0 <= $height / 2 && $y1 >= $height / 2} { set whole 1 }
    }
    if {!$whole} { error "partition_view: $name is open over the partition" }
}

# M6 open in the free bands and closed at the middle of every strip
foreach band $free {
    foreach rect [dict get $closed $band_layer] {
        lassign $rect x0 y0 x1 y1
        if {$y1 > [lindex $band 0] + 0.001 && $y0 < [lindex $band 1] - 0.001} { error "partition_view: M6 is closed in the band $band" }
    }
}
for {set strip 0} {$strip <= $bands} {incr strip} {
    set y [expr {$strip * ($strip_height + $band_height) + $strip_height / 2}]
    set whole 0
    foreach rect [dict get $closed $band_layer] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= 0 && $x1 >= $width && $y0 <= $y && $y1 >= $y} { set whole 1 }
    }
    if {!$whole} { error "partition_view: M6 is open at y = $y" }
}

file copy -force $source_file $view_file
puts "partition_view: $view_file, M6 free in [llength $free] bands of [format %.2f $band_height] um"
