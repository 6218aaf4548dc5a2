# ============================================================================
# views.tcl : ixe_engine abstract and timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/handoff
file mkdir $out
set corner [lindex $corners 0]
set stage $::env(VIEW_STAGE)

read_db $build/$stage/$design.odb
read_sdc constraints/ixe_engine.views.sdc
read_spef $build/$stage/$design.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -corner $corner -library_name ${design}_[string tolower $corner] \
    $out/${design}_[string tolower $corner].lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Written once, from the slow session. The cluster may route over the
# partition only in the three M6 bands and in the pin access bands along the
# north and south pins, which the partition keeps free of its own M4 and M6.
# The partition's shapes on M1 to M6 are therefore replaced by obstructions
# of everything else. Behind each pin the partition's wire to it runs on the
# pin's own M5 track, which stays closed from two spacings past the pin.
if {$corner eq "SS"} {
    set block  [ord::get_db_block]
    set unit   [$block getDbUnitsPerMicron]
    set height [expr {double([[$block getDieArea] yMax]) / $unit}]
    set width  [expr {double([[$block getDieArea] xMax]) / $unit}]
    set gap    0.048

    # Free M6 bands and pin access bands
    set bands  {}
    set access {}
    foreach obstruction [$block getObstructions] {
        set box   [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        set rect  [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}]
        lassign $rect x0 y0 x1 y1
        if {$layer eq "M6" && $y0 > 0 && $y1 < $height} { lappend bands [list $y0 $y1] }
        if {$layer eq "M4" && ($y0 == 0 || $y1 == $height)} { lappend access $rect }
    }
    set bands [lsort -real -index 0 $bands]

    # Rects that close y0 to y1 across the width, less the access bands
    proc closed_span {y0 y1} {
        upvar access access width width
        set rects {}
        set low  $y0
        set high $y1
        foreach box $access {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1} continue
            lappend rects [list 0 $by0 $bx0 $by1] [list $bx1 $by0 $width $by1]
            if {$by0 <= $low} { set low [expr {max($low, $by1)}] }
            if {$by1 >= $high} { set high [expr {min($high, $by0)}] }
        }
        lappend rects [list 0 $low $width $high]
    }

    set closed {}
    foreach layer {M1 M2 M3} {
        dict set closed $layer [list [list 0 0 $width $height]]
    }
    dict set closed M4 [closed_span 0 $height]
    dict set closed M5 [closed_span 0 $height]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set x0 [expr {double([$box xMin]) / $unit}]
        set x1 [expr {double([$box xMax]) / $unit}]
        if {[$box yMin] == 0} {
            dict lappend closed M5 [list $x0 [expr {double([$box yMax]) / $unit + $gap}] $x1 $pin_keepout]
        } else {
            dict lappend closed M5 [list $x0 [expr {$height - $pin_keepout}] $x1 [expr {double([$box yMin]) / $unit - $gap}]]
        }
    }
    set y 0
    dict set closed M6 {}
    foreach band $bands {
        dict set closed M6 [concat [dict get $closed M6] [closed_span $y [lindex $band 0]]]
        set y [lindex $band 1]
    }
    dict set closed M6 [concat [dict get $closed M6] [closed_span $y $height]]

    # Shapes on other layers stay as written
    write_abstract_lef $out/$design.shapes.lef
    set file [open $out/$design.shapes.lef]
    set text [read $file]
    close $file
    file delete $out/$design.shapes.lef
    set start [string first "\n  OBS\n" $text]
    set stop  [string first "\n  END\nEND $design" $text $start]
    if {$start < 0 || $stop < 0} { error "views: no obstructions in the abstract" }

    set obstructions "\n  OBS"
    set layer {}
    foreach line [split [string range $text [expr {$start + 7}] $stop] \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            if {![dict exists $closed $layer]} { append obstructions "\n$line" }
        } elseif {$line ne "" && ![dict exists $closed $layer]} {
            append obstructions "\n$line"
        }
    }
    dict for {layer rects} $closed {
        append obstructions "\n    LAYER $layer ;"
        foreach rect $rects {
            append obstructions "\n     RECT [join [lmap value $rect {format %.3f $value}]] ;"
        }
    }

    set file [open $out/$design.lef w]
    puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $stop end]"
    close $file
}
