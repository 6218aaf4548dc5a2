# ============================================================================
# macoma_ixe.common.sdc : cluster margins and port budgets, both modes
# ============================================================================

# The mode file has created $clock on port clk and set $period before
# sourcing this file.

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 35 [get_clocks $clock]
set_clock_uncertainty -hold  8  [get_clocks $clock]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM macro has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set bank_inputs     [get_ports {bank_rd_req_ready[*] bank_rd_rsp_valid[*] bank_rd_rsp_data[*] bank_wr_ready[*]}]
set bank_outputs    [get_ports {bank_rd_req_valid[*] bank_rd_req_addr[*] bank_rd_rsp_ready[*] bank_wr_valid[*] bank_wr_addr[*] bank_wr_data[*]}]
set channel_inputs  [get_ports {cmd_valid cmd_data[*] cpl_ready scan_en scan_in[*]}]
set channel_outputs [get_ports {cmd_ready cpl_valid cpl_data[*] scan_out[*]}]

# ----------------------------------------------------------------------------
# Outside drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets against the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Bank ports, south edge, next to the TSV field. bank_rd_req_ready and
# bank_wr_ready act on their own output registers in the cycle they arrive.
set_input_delay  {*}$outside -max 470 $bank_inputs
set_input_delay  {*}$outside -min 0   $bank_inputs
set_output_delay {*}$outside -max 470 $bank_outputs
set_output_delay {*}$outside -min 0   $bank_outputs

# Command, completion and scan ports, north edge, from the channel controller
# across the die. cpl_ready acts on the completion output register.
set_input_delay  {*}$outside -max 590 $channel_inputs
set_input_delay  {*}$outside -min 0   $channel_inputs
set_output_delay {*}$outside -max 590 $channel_outputs
set_output_delay {*}$outside -min 0   $channel_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and meets the two-flop synchronizer in
# ixe_reset_ctl. Its path is bounded by one period and has no hold check.
# The input delay of 0 only ties the port to the clock, so that the
# synchronizer's first flop is a constrained endpoint in every tool.
set_input_delay 0 -clock $clock [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
