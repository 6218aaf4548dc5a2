# ============================================================================
# macoma_ixe.views.sdc : cluster constraints for its timing views
# ============================================================================

# The views carry no driving cell. The timing model would count it into
# every arc from the clock port, and the chip gives the real driver.
create_clock -name core_clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks core_clk]

# Scan is off in functional mode and in capture.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates as in sign-off
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM macro has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256*]
