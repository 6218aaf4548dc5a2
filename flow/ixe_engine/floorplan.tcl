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
