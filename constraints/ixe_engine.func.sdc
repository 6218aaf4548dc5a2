# ============================================================================
# ixe_engine.func.sdc : partition constraints, functional mode
# ============================================================================

create_clock -name core_clk -period 1176 [get_ports clk]
set clock core_clk

# Scan is off in functional mode and in capture.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ixe_engine.common.sdc]
