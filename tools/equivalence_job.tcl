# ============================================================================
# equivalence_job.tcl : job file of a netlist against its RTL
# ============================================================================

# Words: job, golden, candidate, top, hints, constants as name=value pairs,
# then the Liberty files. Golden, candidate and hints are given relative to
# the job's folder.
lassign $argv job golden candidate top hints constants
set libraries [lrange $argv 6 end]

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set held {}
foreach pair $constants {
    lassign [split $pair =] name value
    lappend held "$name: $value"
}

set file [open $job w]
puts $file "input_paths:"
puts $file "  - [quoted [list $golden $golden.boxes]]"
puts $file "  - [quoted [list $candidate $golden.boxes]]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: [quoted $libraries]"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: \['clk'\]"
puts $file "constants: \{[join $held {, }]\}"
puts $file "hints: [quoted [list $hints]]"
puts $file "threads: 8"
puts $file "budget_wall_s: 1800"
puts $file "report_json: report.json"
close $file
