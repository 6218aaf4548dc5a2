# ============================================================================
# reports.tcl : stage figures, timing and threshold share
# ============================================================================

proc core_area_um2 {block} {
    set core [$block getCoreArea]
    set unit [$block getDbUnitsPerMicron]
    expr {double([$core dx]) * [$core dy] / $unit / $unit}
}

# Area of instances in um2, as macros, taps and other standard cells.
# Filler cells count in none.
proc instance_areas {block} {
    set unit [$block getDbUnitsPerMicron]
    set areas [dict create macro 0.0 tap 0.0 cell 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            dict set areas macro [expr {[dict get $areas macro] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict set areas tap [expr {[dict get $areas tap] + $area}]
        } else {
            dict set areas cell [expr {[dict get $areas cell] + $area}]
        }
    }
    return $areas
}

# Cells by threshold flavour, from the ASAP7 name suffix
proc threshold_counts {block} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} { dict incr counts $flavour }
    }
    return $counts
}

proc stage_report {stage file} {
    set block [ord::get_db_block]
    set areas [instance_areas $block]
    set core [core_area_um2 $block]
    set counts [threshold_counts $block]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set report [open $file w]
    puts $report "stage             $stage"
    puts $report [format "core_um2          %.1f" $core]
    puts $report [format "cell_um2          %.1f" [dict get $areas cell]]
    puts $report [format "tap_um2           %.1f" [dict get $areas tap]]
    puts $report [format "macro_um2         %.1f" [dict get $areas macro]]
    puts $report [format "utilization_pct   %.2f" [expr {100.0 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $core}]]
    puts $report "cells             $cells"
    foreach {flavour name} {L lvt R rvt SL slvt} {
        puts $report [format "%-17s %.1f" ${name}_pct [expr {100.0 * [dict get $counts $flavour] / max(1, $cells)}]]
    }
    puts $report [format "setup_wns_ps      %.1f" [worst_slack -max]]
    puts $report [format "setup_tns_ps      %.1f" [total_negative_slack -max]]
    close $report
}

# ----------------------------------------------------------------------------
# Worst setup paths by endpoint
# ----------------------------------------------------------------------------
# Unit is the first level of a flattened instance name (u_compare for
# u_compare.match_q[3]). Depth counts the gates between the launching
# register or port and the endpoint.
proc path_unit {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name [$pin instance]]
    if {[string first . $name] < 0} { return top }
    return [lindex [split $name .] 0]
}

proc worst_path_table {count file} {
    set report [open $file w]
    puts $report "slack_ps\tdepth\tstart_unit\tend_unit\tstart\tend"
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set pins [lreverse [[$path_end path] pins]]
        set first 0
        for {set index 0} {$index < [llength $pins]} {incr index} {
            if {[get_property [lindex $pins $index] is_register_clock]} { set first $index }
        }
        set start [lindex $pins $first]
        set end [lindex $pins end]
        set depth 0
        foreach pin [lrange $pins [expr {$first + 1}] end-1] {
            if {![$pin is_top_level_port] && [$pin is_driver]} { incr depth }
        }
        if {![$start is_top_level_port]} { incr depth -1 }
        puts $report [format "%.1f\t%d\t%s\t%s\t%s\t%s" [sta::time_sta_ui [$path_end slack]] $depth \
            [path_unit $start] [path_unit $end] [get_full_name $start] [get_full_name $end]]
    }
    close $report
}

# Written before extraction, which drops the router's patches.
proc write_stage_results {out design removed_cells} {
    write_db $out/$design.odb
    write_def $out/$design.def
    write_verilog -remove_cells $removed_cells $out/$design.v
}

# The stage's own reports read the router's extraction. The parasitics that
# the views, the ECO round and the checks read are extracted from the DEF
# afterwards, as sign-off extracts them. ASAP7 has one set of extraction
# rules, so every corner reads the same file.
proc extract_and_report {out design rules corners} {
    extract_parasitics -ext_model_file $rules
    write_spef $out/$design.router.spef
    read_spef $out/$design.router.spef
    foreach corner $corners {
        report_checks -corner $corner -path_delay max -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1 > $out/setup_$corner.txt
        report_checks -corner $corner -path_delay min -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1 > $out/hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt
}
