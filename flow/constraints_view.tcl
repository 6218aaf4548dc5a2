# ============================================================================
# constraints_view.tcl : plain SDC of one mode for hand-off
# ============================================================================

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] platform.tcl]
set design   $::env(VIEW_DESIGN)
set mode     $::env(VIEW_MODE)
set boxes    $::env(VIEW_PARTITION_VIEW)

# ----------------------------------------------------------------------------
# Libraries at the slow and fast corners
# ----------------------------------------------------------------------------
# The layout was closed with both corners loaded, and the register that the
# port budgets count from is chosen over both, so the same is done here. A
# partition is a block of its own timing views, as in the layout flow.
define_corners SS FF
foreach corner {SS FF} {
    read_cell_liberty $platform $corner $corner
    if {$boxes ne ""} { read_liberty -corner $corner ${boxes}_[string tolower $corner].lib }
}

# A library can belong to one corner only. The macro's typical view is read
# under its own name at SS and as a renamed copy at FF, and the copy's name
# is taken out of the written derates.
read_liberty -corner SS $platform/lib/NLDM/fakeram7_64x256.lib
set file [open $platform/lib/NLDM/fakeram7_64x256.lib]
set text [read $file]
close $file
set macro_copy [file rootname $::env(VIEW_SDC)].fakeram7_64x256_FF.lib
set file [open $macro_copy w]
puts -nonewline $file [regsub {^library\(fakeram7_64x256\)} $text "library(fakeram7_64x256_FF)"]
close $file
read_liberty -corner FF $macro_copy

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode, written out
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the routed layout,
# which the sign-off command's SDC procedures find while the SDC is read. The
# written file holds the chosen register and the budgets as plain numbers, so
# that it can be read without them.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
write_sdc $::env(VIEW_SDC)

set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set text [regsub -all -line {^set_timing_derate .*fakeram7_64x256_FF/.*\n} $text ""]
set file [open $::env(VIEW_SDC) w]
puts -nonewline $file $text
close $file
file delete $macro_copy

if {[regexp -line {^\s*(source|proc)\s} $text]} { error "constraints_view: $::env(VIEW_SDC) is not plain SDC" }
regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference
puts "constraints_view: $::env(VIEW_SDC), mode $mode, port budgets from [expr {[info exists reference] ? $reference : "the clock edge"}]"
