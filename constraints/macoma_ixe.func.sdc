# ============================================================================
# macoma_ixe.func.sdc : cluster constraints, functional mode
# ============================================================================

set period 1176
create_clock -name core_clk -period $period [get_ports clk]
set clock core_clk

# Scan is off in functional mode and in capture.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] macoma_ixe.common.sdc]
