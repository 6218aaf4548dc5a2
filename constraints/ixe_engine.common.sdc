# ============================================================================
# ixe_engine.common.sdc : partition margins and port budgets, both modes
# ============================================================================

# The mode file has created $clock on port clk before sourcing this file.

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
set bank_read_inputs   [get_ports {bank_rd_req_ready bank_rd_rsp_valid bank_rd_rsp_data[*]}]
set bank_read_outputs  [get_ports {bank_rd_req_valid bank_rd_req_addr[*] bank_rd_rsp_ready}]
set bank_write_inputs  [get_ports {bank_wr_ready}]
set bank_write_outputs [get_ports {bank_wr_valid bank_wr_addr[*] bank_wr_data[*]}]
set north_inputs       [get_ports {rst_n disp_valid disp_data[*] done_ready cfg_thread_limit[*] scan_en scan_in[*]}]
set north_outputs      [get_ports {disp_ready done_valid done_data[*] done_compare scan_out[*]}]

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

# Bank ports, south edge: the cluster's 470 ps plus the port buffer and wire
# of the south strip. bank_rd_req_ready and bank_wr_ready reach their own
# output registers in the cycle they arrive and are timed like the rest.
set_input_delay  {*}$outside -max 520 $bank_read_inputs
set_input_delay  {*}$outside -min 0   $bank_read_inputs
set_output_delay {*}$outside -max 520 $bank_read_outputs
set_output_delay {*}$outside -min 0   $bank_read_outputs

set_input_delay  {*}$outside -max 520 $bank_write_inputs
set_input_delay  {*}$outside -min 0   $bank_write_inputs
set_output_delay {*}$outside -max 520 $bank_write_outputs
set_output_delay {*}$outside -min 0   $bank_write_outputs

# Dispatch, completion, configuration, reset and scan, north edge: 30% of the
# core period, the dispatch slice's share. done_ready acts on the completion
# output register in the cycle it arrives, with no exception.
set_input_delay  {*}$outside -max 353 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 353 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs
