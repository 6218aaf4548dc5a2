# ============================================================================
# power.tcl : cell power and SRAM enables of one run
# ============================================================================

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] ../../flow/platform.tcl]
set out      $::env(POWER_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
read_cell_liberty $platform SS
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# No LEF is read. With a layout database behind the netlist, read_spef -path
# annotated none of the partition's nets, which the parasitics report shows.

# ----------------------------------------------------------------------------
# Netlists, constraints and parasitics
# ----------------------------------------------------------------------------
read_verilog $::env(POWER_ENGINE_NETLIST)
read_verilog $::env(POWER_CLUSTER_NETLIST)
link_design -hier macoma_ixe
read_sdc constraints/macoma_ixe.func.sdc

# The partition's parasitics serve each of its eight instances.
foreach engine [get_cells -filter "ref_name == ixe_engine" u_engine*] {
    read_spef -path [get_full_name $engine] $::env(POWER_ENGINE_SPEF)
}
if {$::env(POWER_CLUSTER_SPEF) ne ""} {
    read_spef $::env(POWER_CLUSTER_SPEF)
}
report_parasitic_annotation > $out/parasitics.txt

# ----------------------------------------------------------------------------
# Activity of the measurement window
# ----------------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt

# A fault case alters the activity here, after the file is read.
if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
    source $::env(POWER_CASE)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_power -digits 5 > $out/power.txt
report_power -digits 5 -format json > $out/power.json

# Nothing in the design drives the clock port's net, so the timer leaves out
# its switching. It is added as C V^2 f at the SS supply, with the mean of
# the rise and fall pin loads.
set supply 0.63
with_output_to_variable text { report_net -digits 4 [get_nets clk] }
regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high
set period [get_property [get_clocks core_clk] period]
set clock_net_w [expr {($low + $high) / 2 * 1e-15 * $supply * $supply / ($period * 1e-12)}]
set file [open $out/clock_net.txt w]
puts $file [format "clock_net_mw %.4f\ncapacitance_ff %.1f" [expr {$clock_net_w * 1000}] [expr {($low + $high) / 2}]]
close $file

# The SRAMs are counted from their enables, not from their Liberty power.
set table [open $out/sram_enables.tsv w]
puts $table "instance\tduty"
foreach macro [get_cells -hier -filter "ref_name == fakeram7_64x256"] {
    set enable [get_pins -of_objects $macro -filter "lib_pin_name == ce_in"]
    lassign [get_property $enable activity] density duty origin
    if {$origin ne "saif" && $origin ne "user"} {
        error "[get_full_name $enable] has no recorded activity ($origin)"
    }
    puts $table "[get_full_name $macro]\t$duty"
}
close $table

# ----------------------------------------------------------------------------
# Cell power by level and group
# ----------------------------------------------------------------------------
# A cell whose every output carries a clock is part of the clock tree (the
# buffers and the clock gates), any other sequential cell is a register, and
# the rest is logic. The timer groups its report in the same way, so the
# sums are checked against it. The SRAMs are left to their enables.
set scene [sta::cmd_scene]
set split {}
foreach cell [get_cells -hier *] {
    if {![$cell is_leaf]} continue
    set library_cell [$cell liberty_cell]
    if {$library_cell eq "NULL" || [get_property $library_cell is_macro] || [get_property $library_cell is_memory]} continue

    set path  [split [get_full_name $cell] /]
    set level [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]

    set clock_tree 1
    set outputs 0
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_driver]} continue
        incr outputs
        if {![sta::is_clock $pin]} { set clock_tree 0 }
    }
    $pins finish
    if {$outputs && $clock_tree} {
        set group clock_tree
    } elseif {[get_property $library_cell is_sequential]} {
        set group registers
    } else {
        set group logic
    }

    lassign [sta::instance_power $cell $scene] internal switching leakage total
    foreach kind {internal switching leakage} value [list $internal $switching $leakage] {
        dict set split $level $group $kind [expr {[dict exists $split $level $group $kind] ? [dict get $split $level $group $kind] + $value : $value}]
    }
}

# The clock port's net belongs to the top's clock tree.
dict set split top clock_tree switching [expr {[dict get $split top clock_tree switching] + $clock_net_w}]

set table [open $out/split.tsv w]
puts $table "level\tgroup\tinternal_w\tswitching_w\tleakage_w"
foreach level [lsort -dictionary [dict keys $split]] {
    foreach group {clock_tree registers logic} {
        if {![dict exists $split $level $group]} continue
        set values [lmap kind {internal switching leakage} {
            expr {[dict exists $split $level $group $kind] ? [dict get $split $level $group $kind] : 0.0}
        }]
        puts $table [join [concat $level $group [lmap value $values { format %.6e $value }]] \t]
    }
}
close $table
