# ============================================================================
# floorplan.tcl : ixe_engine die, macros, pins, taps and scan swap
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
# Die and rows
# ----------------------------------------------------------------------------
set core_top   [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Start utilization
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set start [instance_areas $block]
set start_utilization [expr {100.0 * ([dict get $start cell] + [dict get $start macro]) / [core_area_um2 $block]}]
set figures [open $out/start.txt w]
puts $figures [format "cell_um2          %.1f" [dict get $start cell]]
puts $figures [format "macro_um2         %.1f" [dict get $start macro]]
puts $figures [format "core_um2          %.1f" [core_area_um2 $block]]
puts $figures [format "utilization_pct   %.2f" $start_utilization]
close $figures

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The macro's pins are on its west edge, so stream A and the output queue
# are mirrored (MY) to turn their pins east. place_macro snaps the pins onto
# M4 tracks and can move a macro up by a few tens of nm, so the north macros
# start 0.1 um low to stay inside the core.
set unit         [$block getDbUnitsPerMicron]
set sram         [[lindex [macros_matching $stream_a] 0] getMaster]
set macro_width  [expr {double([$sram getWidth]) / $unit}]
set macro_height [expr {double([$sram getHeight]) / $unit}]
set column_ys    [list $core_margin [expr {$core_top - $macro_height - 0.1}]]

foreach inst [macros_matching $stream_a] y $column_ys {
    place_macro -macro_name [$inst getName] -location [list $core_margin $y] -orientation MY
}
foreach inst [macros_matching $stream_b] y $column_ys {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $macro_width}] $y] -orientation R0
}
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
foreach inst [macros_matching $output_queue] {
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$center_x - $macro_width / 2}] [expr {$center_y - $macro_height}]] -orientation MY
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# M6 bands for the top
# ----------------------------------------------------------------------------
# Three horizontal bands, a ninth of the die height each, are kept free of
# M6 so the cluster can route its command buses across the partition. They
# lie between four equal strips that carry the M6 supply straps.
set m6 [[ord::get_db_tech] findLayer M6]
set band_height  [expr {$die_height * $m6_free_share / $m6_bands}]
set strip_height [expr {($die_height - $m6_bands * $band_height) / ($m6_bands + 1)}]
set m6_strips {}
for {set band 0} {$band < $m6_bands} {incr band} {
    set y0 [expr {($band + 1) * $strip_height + $band * $band_height}]
    set y1 [expr {$y0 + $band_height}]
    odb::dbObstruction_create $block $m6 0 [expr {round($y0 * $unit)}] \
        [expr {round($die_width * $unit)}] [expr {round($y1 * $unit)}]
    lappend m6_strips [list [expr {$y0 - $strip_height}] $y0]
}
lappend m6_strips [list [expr {$die_height - $strip_height}] $die_height]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Bank pins stay off the spans of the macro columns so that they route
# straight into the logic between them.
set inner_left  [expr {$core_margin + $macro_width + $macro_halo}]
set inner_right [expr {$core_right - $macro_width - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports bank_rd_*] -region bottom:$inner_left-$center_x
set_io_pin_constraint -pin_names [get_ports bank_wr_*] -region bottom:$center_x-$inner_right
set_io_pin_constraint -pin_names [get_ports {rst_n disp_* done_* cfg_* scan_*}] -region top:$inner_left-$inner_right
place_pin -pin_name clk -layer $pin_layer -location [list $center_x $die_height] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layer

# ----------------------------------------------------------------------------
# Pin access for the cluster
# ----------------------------------------------------------------------------
# The cluster's router turns from each M5 pin to M4 or M6 inside the
# partition. Every pin is drawn pin_length deep, and a band of pin_keepout
# along the pins of each edge holds no M4 or M6 of the partition, so that
# those turns never meet the partition's own wires. The partition reaches
# each pin on M5 from its inner end.
set spans {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    if {[$box yMin] == 0} {
        set edge south
        set y [expr {$pin_length / 2}]
    } else {
        set edge north
        set y [expr {$die_height - $pin_length / 2}]
    }
    place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_length]
    dict lappend spans $edge $x
}

set keepout [expr {round($pin_keepout * $unit)}]
set height  [expr {round($die_height * $unit)}]
dict for {edge xs} $spans {
    set x0 [expr {round(([tcl::mathfunc::min {*}$xs] - $pin_keepout) * $unit)}]
    set x1 [expr {round(([tcl::mathfunc::max {*}$xs] + $pin_keepout) * $unit)}]
    set y0 [expr {$edge eq "south" ? 0 : $height - $keepout}]
    foreach layer {M4 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 [expr {$y0 + $keepout}]
    }
}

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
flow_hook floorplan_checks
stage_report floorplan $out/report.txt
write_db $out/$design.odb
write_def $out/$design.def
