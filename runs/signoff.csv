name,figure,value
ixe_engine,bench_compares_per_kcycle,998.7
ixe_engine,bench_cycles,14547
ixe_engine,bench_end_mixes_idle,0
ixe_engine,bench_idle_between_ends,1
ixe_engine,bench_rate_after_port_drop,0.999
ixe_engine,bench_rate_late_after_port_drop,0.999
ixe_engine,bench_thread_end_idle_cycles,3
ixe_engine,bench_window_end_ns,9928.38
ixe_engine,bench_window_start_ns,400.428
ixe_engine,cell_area_um2,5934.93
ixe_engine,core_area_um2,23210.9
ixe_engine,die_area_um2,23914.8
ixe_engine,excepted_endpoints,0
ixe_engine,exceptions,2
ixe_engine,hold_slack_ns,0.013796
ixe_engine,period_ns,1.176
ixe_engine,power_mw,35.5055
ixe_engine,setup_slack_ns,0.107882
ixe_engine,synth_cells,28602
ixe_engine,timed_endpoints,40263
ixe_engine,wire_length_um,323458
ixe_engine_eco,bench_compares_per_kcycle,977.1
ixe_engine_eco,bench_cycles,15722
ixe_engine_eco,bench_thread_end_idle_cycles,4
ixe_engine_eco,bench_window_end_ns,9928.38
ixe_engine_eco,bench_window_start_ns,400.428
ixe_engine_eco,cell_area_um2,5955.13
ixe_engine_eco,core_area_um2,23210.9
ixe_engine_eco,die_area_um2,23914.8
ixe_engine_eco,excepted_endpoints,0
ixe_engine_eco,exceptions,2
ixe_engine_eco,hold_slack_ns,0.014714
ixe_engine_eco,period_ns,1.176
ixe_engine_eco,power_mw,35.4229
ixe_engine_eco,setup_slack_ns,0.048576
ixe_engine_eco,synth_cells,27953
ixe_engine_eco,timed_endpoints,38961
ixe_engine_eco,wire_length_um,339686
macoma_ixe,bench_compares_per_kcycle,998.7
macoma_ixe,bench_cycles,14547
macoma_ixe,bench_end_mixes_idle,0
macoma_ixe,bench_idle_between_ends,1
macoma_ixe,bench_rate_after_port_drop,0.999
macoma_ixe,bench_rate_late_after_port_drop,0.999
macoma_ixe,bench_thread_end_idle_cycles,3
macoma_ixe,bench_window_end_ns,9928.38
macoma_ixe,bench_window_start_ns,400.428
macoma_ixe,cell_area_um2,5402.04
macoma_ixe,core_area_um2,262383
macoma_ixe,die_area_um2,266539
macoma_ixe,excepted_endpoints,4
macoma_ixe,exceptions,4
macoma_ixe,hold_slack_ns,0.010875
macoma_ixe,max_delays_ns,11.176
macoma_ixe,period_ns,1.176
macoma_ixe,power_mw,288.044
macoma_ixe,setup_slack_ns,0.019496
macoma_ixe,synth_cells,19344
macoma_ixe,timed_endpoints,40238
macoma_ixe,wire_length_um,967518
macoma_ixe_eco,bench_compares_per_kcycle,977.1
macoma_ixe_eco,bench_cycles,15722
macoma_ixe_eco,bench_thread_end_idle_cycles,4
macoma_ixe_eco,bench_window_end_ns,9928.38
macoma_ixe_eco,bench_window_start_ns,400.428
macoma_ixe_eco,cell_area_um2,5352.13
macoma_ixe_eco,core_area_um2,262383
macoma_ixe_eco,die_area_um2,266539
macoma_ixe_eco,excepted_endpoints,4
macoma_ixe_eco,exceptions,4
macoma_ixe_eco,hold_slack_ns,0.012012
macoma_ixe_eco,max_delays_ns,11.176
macoma_ixe_eco,period_ns,1.176
macoma_ixe_eco,power_mw,287.564
macoma_ixe_eco,setup_slack_ns,0.044584
macoma_ixe_eco,synth_cells,19269
macoma_ixe_eco,timed_endpoints,40238
macoma_ixe_eco,wire_length_um,823736
