# ============================================================================
# bumps.tcl : sign-off feed points of the cluster's supply bumps
# ============================================================================

# Words: the layout's DEF and the sign-off configuration, whose [power]
# table gets the feed points in place of those it had.
lassign $argv def_file config_file

# ----------------------------------------------------------------------------
# Bump plan, in um
# ----------------------------------------------------------------------------
# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating
# like a checkerboard. Each bump is taken as a 16 um pad over the M9 straps
# of its net, fed at three points along every strap under it.
set bump_pitch   50.0
set pad_size     16.0
set point_offset 5.0
set strap_layer  M9

# ----------------------------------------------------------------------------
# Die and straps from the DEF
# ----------------------------------------------------------------------------
set file [open $def_file]
set text [read $file]
close $file

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> unit
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set die_width  [expr {double($die_x1 - $die_x0) / $unit}]
set die_height [expr {double($die_y1 - $die_y0) / $unit}]

set special [string range $text [string first "\nSPECIALNETS" $text] [string first "\nEND SPECIALNETS" $text]]
set net {}
foreach line [split $special \n] {
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
    if {[regexp "$strap_layer \\d+ \\+ SHAPE STRIPE \\( (\\d+) (\\d+) \\) \\( \\1 (\\d+) \\)" $line -> x y0 y1]} {
        lappend straps($net) [list [expr {double($x) / $unit}] [expr {double($y0) / $unit}] [expr {double($y1) / $unit}]]
    }
}
foreach supply {VDD VSS} {
    if {![info exists straps($supply)]} { error "bumps: no $strap_layer straps of $supply in $def_file" }
}

# ----------------------------------------------------------------------------
# Feed points under each bump
# ----------------------------------------------------------------------------
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set points(VDD) {}
set points(VSS) {}
set bumps 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set supply [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$first_x + $column * $bump_pitch}]
        set bump_y [expr {$first_y + $row * $bump_pitch}]
        set fed 0
        foreach strap $straps($supply) {
            lassign $strap x y0 y1
            if {abs($x - $bump_x) > $pad_size / 2} continue
            foreach offset [list -$point_offset 0 $point_offset] {
                set y [expr {$bump_y + $offset}]
                if {$y < $y0 || $y > $y1} continue
                lappend points($supply) [format {["%s", %.3f, %.3f]} $strap_layer $x $y]
                incr fed
            }
        }
        if {$fed == 0} { error "bumps: the $supply bump at $bump_x $bump_y has no strap under it" }
        incr bumps
    }
}

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
# The entries follow a marker line at the end of the [power] table, which
# must be the file's last table.
set marker "# Bump feed points, written by flow/macoma_ixe/bumps.tcl"
set file [open $config_file]
set config [read $file]
close $file
set at [string first $marker $config]
if {$at >= 0} { set config [string range $config 0 [expr {$at - 1}]] }
set config "[string trimright $config]\n\n$marker\n"
foreach supply {VDD VSS} {
    append config "sources.$supply = \[\n    [join $points($supply) ",\n    "],\n\]\n"
}
set file [open $config_file w]
puts -nonewline $file $config
close $file
puts "bumps: $bumps bumps in $rows rows of $columns, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"
