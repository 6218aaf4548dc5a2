# ============================================================================
# macoma_ixe.shift.sdc : cluster constraints, scan shift mode
# ============================================================================

set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set clock scan_clk

# Shift holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] macoma_ixe.common.sdc]
