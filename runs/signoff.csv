name,figure,value
tce,bench_drain_cycles,128
tce,bench_hazard_latency_cycles,2
tce,bench_snapshot_cycles,64
tce,bench_staged_restore_cycles,64
tce,cell_area_um2,16205.5
tce,core_area_um2,49725.4
tce,die_area_um2,50753
tce,excepted_endpoints,8
tce,exceptions,12
tce,hold_slack_ns,0.007579
tce,max_delays_ns,0.714
tce,period_ns,0.714
tce,power_mw,171.657
tce,setup_slack_ns,0.033799
tce,synth_cells,80135
tce,timed_endpoints,102472
tce,wire_length_um,1.23222e+06
