# ============================================================================
# ixe_engine.shift.sdc : partition constraints, scan shift mode
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]
set clock scan_clk

# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ixe_engine.common.sdc]
