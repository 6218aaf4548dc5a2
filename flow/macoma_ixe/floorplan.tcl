# ============================================================================
# floorplan.tcl : macoma_ixe row of partitions, strips, pins and scan swap
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set out $build/floorplan
file mkdir $out

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
read_verilog $build/synth/$design.v
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Die from the partition size
# ----------------------------------------------------------------------------
set block   [ord::get_db_block]
set unit    [$block getDbUnitsPerMicron]
set engines [macros_matching $partitions]
set master  [[lindex $engines 0] getMaster]
set row     [expr {double([[[lindex [[ord::get_db] getLibs] 0] findSite $site] getHeight]) / $unit}]

set partition_width  [expr {double([$master getWidth]) / $unit}]
set partition_height [expr {double([$master getHeight]) / $unit}]
set partition_rows   [expr {int(ceil($partition_height / $row - 0.001))}]
set partition_pitch  [expr {$pitch_grid * ceil(($partition_width + $channel_least) / $pitch_grid)}]
set channel_width    [expr {$partition_pitch - $partition_width}]
set count            [llength $engines]

set core_width  [expr {($count - 1) * $partition_pitch + $partition_width}]
set core_rows   [expr {$south_rows + $partition_rows + $north_rows}]
set core_bottom [expr {$margin_rows * $row}]
set core_top    [expr {$core_bottom + $core_rows * $row}]
set core_right  [expr {$margin_x + $core_width}]
set die_width   [expr {$core_right + $margin_x}]
set die_height  [expr {$core_top + $margin_rows * $row}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions in one row, west to east
# ----------------------------------------------------------------------------
# Each partition's south edge lies on the south strip, and its bank pins face
# the strip. The instances are taken in the order of their names.
set band_bottom [expr {$core_bottom + $south_rows * $row}]
set band_top    [expr {$band_bottom + $partition_rows * $row}]
set index 0
foreach inst $engines {
    set x [expr {$margin_x + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $band_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}

# The band between the strips holds partitions and plain channels only, so
# its rows go and the channels are blocked for placement. Two rows on either
# side of the band go too. The outer rail would otherwise lie on the
# partitions' M1 and M2 obstructions, and the router needs the room to turn
# from a partition pin on M5 to M4 outside the partition.
foreach site_row [$block getRows] {
    set y [expr {double([lindex [$site_row getOrigin] 1]) / $unit}]
    if {$y >= $band_bottom - $edge_rows * $row - 0.001 && $y < $band_top + $edge_rows * $row - 0.001} {
        odb::dbRow_destroy $site_row
    }
}
for {set index 1} {$index < $count} {incr index} {
    set x1 [expr {$margin_x + $index * $partition_pitch}]
    create_blockage -region [list [expr {$x1 - $channel_width}] $band_bottom $x1 $band_top]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each bank pin goes on the south edge straight below the partition pin that
# its net reaches.
set bank_pins 0
foreach bterm [$block getBTerms] {
    if {![string match bank_* [$bterm getName]]} continue
    set target {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $master} { set target $iterm }
    }
    if {$target eq {}} { error "[$bterm getName] reaches no partition pin" }
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    incr bank_pins
}
puts "pins: $bank_pins bank pins below their partitions"

set center_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list $center_x $die_height] -force_to_die_boundary

set channel_span 60.0
set_io_pin_constraint -pin_names [get_ports {cmd_* cpl_* rst_n scan_en}] \
    -region top:[expr {$center_x - $channel_span}]-[expr {$center_x + $channel_span}]
for {set index 0} {$index < $count} {incr index} {
    set x0 [expr {$margin_x + $index * $partition_pitch}]
    set chains {}
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
        set bit [expr {$index * $partition_chains + $chain}]
        lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set_io_pin_constraint -pin_names [get_ports $chains] -region top:$x0-[expr {$x0 + $partition_width}]
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_layer

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap_flops scan_en

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source [file join $flow_dir pdn.tcl]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set figures [open $out/start.txt w]
puts $figures [format "partition_um      %.3f x %.3f" $partition_width $partition_height]
puts $figures [format "channel_um        %.3f" $channel_width]
puts $figures [format "die_um            %.3f x %.3f" $die_width $die_height]
puts $figures [format "south_strip_um    %.2f" [expr {$south_rows * $row}]]
puts $figures [format "north_strip_um    %.2f" [expr {$north_rows * $row}]]
close $figures

flow_hook floorplan_checks
stage_report floorplan $out/report.txt
write_db $out/$design.odb
write_def $out/$design.def
