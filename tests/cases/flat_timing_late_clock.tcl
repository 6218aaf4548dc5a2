# ============================================================================
# flat_timing_late_clock.tcl : one partition clocked 400 ps late
# ============================================================================

# Sourced by the flat timing script after the constraints. The registers of
# u_engine3 get their ideal clock 400 ps after all others, as an unbalanced
# branch of the top's clock tree would give them. The setup slack of every
# path out of the partition falls by that much, which the partition's own
# timing run cannot see. Clock latency on pins acts on ideal clocks only, so
# this case serves the runs before the clock tree.
set late {}
foreach pin [all_registers -clock_pins] {
    if {[string match u_engine3/* [get_full_name $pin]]} { lappend late $pin }
}
set_clock_latency 400 $late
