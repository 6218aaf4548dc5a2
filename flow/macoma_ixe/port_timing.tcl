# ============================================================================
# port_timing.tcl : cluster port timing, flat or by its model
# ============================================================================

set platform  $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] ../platform.tcl]
set side      $::env(PORT_SIDE)
set corner    $::env(PORT_CORNER)
set views     $::env(PORT_VIEWS)
set out       $::env(PORT_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
read_cell_liberty $platform $corner
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Flat cluster, or one instance of the model
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
    read_verilog $views/macoma_ixe.v
    read_verilog $views/ixe_engine.v
    link_design -hier macoma_ixe
    read_spef $views/macoma_ixe_[string tolower $corner].spef
    foreach instance $::env(PORT_PARTITION_INSTANCES) {
        read_spef -path $instance $views/ixe_engine_[string tolower $corner].spef
    }
} else {
    # The shell has the cluster's ports, taken from its netlist, and the
    # model's cell inside.
    read_liberty $views/macoma_ixe_[string tolower $corner].lib
    set file [open $views/macoma_ixe.v]
    set text [read $file]
    close $file
    set declarations {}
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        }
    }
    set shell [open $out/shell.v w]
    puts $shell "module macoma_ixe_shell ([join $names {, }]);"
    puts $shell [join $declarations \n]
    puts $shell "  macoma_ixe u_cluster ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $out/shell.v
    link_design macoma_ixe_shell
}

# Both sides read the views' constraints. The model's checks hold the
# derates already and its arcs are written without them, so the derates
# apply to the arcs as to any cell, as in the chip's own timing.
read_sdc constraints/macoma_ixe.views.sdc
set period [get_property [get_clocks core_clk] period]

# ----------------------------------------------------------------------------
# Ports timed against the clock edge
# ----------------------------------------------------------------------------
set inputs [get_ports -filter "direction == input" *]
set inputs [lsearch -all -inline -not -exact [lmap port $inputs { get_full_name $port }] clk]
set_input_delay 0 -clock core_clk [get_ports $inputs]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 10 [all_outputs]

# Setup and hold of an input and the clock-to-output of an output, in ps,
# from the slacks of the worst paths through the port.
set table [open $out/$side.$corner.tsv w]
foreach port [lsort -dictionary [lmap port [concat [get_ports $inputs] [all_outputs]] { get_full_name $port }]] {
    set object [get_ports $port]
    set late  [get_property $object slack_max]
    set early [get_property $object slack_min]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        puts $table "$port\t-\t-"
        continue
    }
    if {[get_property $object direction] eq "input"} {
        puts $table [format "%s\t%.1f\t%.1f" $port [expr {$period - $late}] [expr {-$early}]]
    } else {
        puts $table [format "%s\t%.1f\t%.1f" $port [expr {$period - $late}] $early]
    }
}
close $table
if {$side eq "model"} {

    # ----------------------------------------------------------------------------
    # Difference, model less flat
    # ----------------------------------------------------------------------------
    proc read_table {name} {
        set file [open $name]
        set rows {}
        foreach line [split [string trim [read $file]] \n] {
            lassign [split $line \t] port first second
            dict set rows $port [list $first $second]
        }
        close $file
        return $rows
    }
    set flat  [read_table $out/flat.$corner.tsv]
    set model [read_table $out/model.$corner.tsv]

    set table [open $out/$corner.txt w]
    puts $table [format "%-28s %-6s %10s %10s %8s %10s %10s %8s" port kind flat_late model_late diff flat_early model_early diff]
    set groups {}
    set untimed {}
    dict for {port values} $flat {
        lassign $values flat_late flat_early
        lassign [expr {[dict exists $model $port] ? [dict get $model $port] : {- -}}] model_late model_early
        set kind [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
        if {"-" in [list $flat_late $flat_early $model_late $model_early]} {
            if {$flat_late ne "-" || $model_late ne "-"} { lappend untimed $port }
            puts $table [format "%-28s %-6s %10s %10s %8s %10s %10s %8s" $port $kind $flat_late $model_late - $flat_early $model_early -]
            continue
        }
        set late  [expr {$model_late - $flat_late}]
        set early [expr {$model_early - $flat_early}]
        puts $table [format "%-28s %-6s %10.1f %10.1f %8.1f %10.1f %10.1f %8.1f" $port $kind $flat_late $model_late $late $flat_early $model_early $early]
        set group "[regsub {\[\d+\]$} $port {}] $kind"
        foreach {column value} [list late $late early $early] {
            set key "$group $column"
            if {![dict exists $groups $key] || abs($value) > abs([dict get $groups $key])} { dict set groups $key $value }
        }
    }
    close $table

    # Summary: the largest difference of each bus, for setup (or the latest
    # output) and hold (or the earliest output)
    set summary [open $out/$corner.summary w]
    puts $summary "$corner, model less flat in ps, largest of each port group (setup and hold of inputs, latest and earliest clock-to-output of outputs)"
    puts $summary [format "  %-24s %-7s %10s %10s" ports kind setup/late hold/early]
    foreach key [lsort -unique [lmap key [dict keys $groups] { lrange $key 0 1 }]] {
        puts $summary [format "  %-24s %-7s %10.1f %10.1f" {*}$key [dict get $groups "$key late"] [dict get $groups "$key early"]]
    }
    puts $summary "  [dict size $flat] ports, [llength $untimed] timed on one side only [lrange $untimed 0 4]"
    close $summary
    if {[llength $untimed]} { error "port_timing: [llength $untimed] ports are timed on one side only" }
}
