name,figure,value
ixe_engine,bench_compares_per_kcycle,977.7
ixe_engine,bench_cycles,15583
ixe_engine,bench_window_end_ns,10202.4
ixe_engine,bench_window_start_ns,673.26
ixe_engine,cell_area_um2,5650.61
ixe_engine,core_area_um2,23210.9
ixe_engine,die_area_um2,23914.8
ixe_engine,excepted_endpoints,0
ixe_engine,exceptions,2
ixe_engine,hold_slack_ns,0.009944
ixe_engine,period_ns,1.176
ixe_engine,power_mw,34.8912
ixe_engine,setup_slack_ns,0.101168
ixe_engine,synth_cells,28015
ixe_engine,timed_endpoints,38953
ixe_engine,wire_length_um,314161
