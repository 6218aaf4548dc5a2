# ============================================================================
# power_enables_stuck.tcl : idle activity with clock and SRAM enables high
# ============================================================================

# Sourced by the power session after the idle activity is read. Every clock
# gate passes the clock to all its loads and every SRAM chip enable is held
# high, as if the enables were stuck. The idle budget must then fail.
foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
    set_power_activity -pins [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] -activity 0 -duty 1
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    set_power_activity -pins [get_pins -of_objects $gated] -activity 2 -duty 0.5
}

set macros [get_cells -hier -filter "ref_name == fakeram7_64x256"]
set_power_activity -pins [get_pins -of_objects $macros -filter "lib_pin_name == ce_in"] -activity 0 -duty 1
