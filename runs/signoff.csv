name,figure,value
ixe_engine,bench_compares_per_kcycle,977.7
ixe_engine,bench_cycles,15583
ixe_engine,bench_window_end_ns,10202.4
ixe_engine,bench_window_start_ns,673.26
ixe_engine,cell_area_um2,5732.78
ixe_engine,core_area_um2,23210.9
ixe_engine,die_area_um2,23914.8
ixe_engine,excepted_endpoints,0
ixe_engine,exceptions,2
ixe_engine,hold_slack_ns,0.013215
ixe_engine,period_ns,1.176
ixe_engine,power_mw,34.911
ixe_engine,setup_slack_ns,0.101253
ixe_engine,synth_cells,28015
ixe_engine,timed_endpoints,38953
ixe_engine,wire_length_um,314901
macoma_ixe,bench_compares_per_kcycle,977.7
macoma_ixe,bench_cycles,15583
macoma_ixe,bench_window_end_ns,10202.4
macoma_ixe,bench_window_start_ns,673.26
macoma_ixe,cell_area_um2,5312.79
macoma_ixe,core_area_um2,262383
macoma_ixe,die_area_um2,266539
macoma_ixe,excepted_endpoints,4
macoma_ixe,exceptions,4
macoma_ixe,hold_slack_ns,0.011409
macoma_ixe,max_delays_ns,11.176
macoma_ixe,period_ns,1.176
macoma_ixe,power_mw,283.466
macoma_ixe,setup_slack_ns,0.042289
macoma_ixe,synth_cells,19269
macoma_ixe,timed_endpoints,40238
macoma_ixe,wire_length_um,823501
