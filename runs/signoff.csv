name,figure,value
tce,bench_drain_cycles,128
tce,bench_hazard_latency_cycles,2
tce,bench_snapshot_cycles,64
tce,bench_staged_restore_cycles,64
tce,cell_area_um2,16184.6
tce,core_area_um2,49725.4
tce,die_area_um2,50753
tce,excepted_endpoints,8
tce,exceptions,12
tce,hold_slack_ns,0.006618
tce,max_delays_ns,0.714
tce,period_ns,0.714
tce,power_mw,171.983
tce,setup_slack_ns,0.03957
tce,synth_cells,80067
tce,timed_endpoints,102804
tce,wire_length_um,1.21391e+06
tce_eco1,bench_drain_cycles,128
tce_eco1,bench_hazard_latency_cycles,2
tce_eco1,bench_snapshot_cycles,64
tce_eco1,bench_staged_restore_cycles,64
tce_eco1,cell_area_um2,16297.2
tce_eco1,core_area_um2,49725.4
tce_eco1,die_area_um2,50753
tce_eco1,excepted_endpoints,8
tce_eco1,exceptions,12
tce_eco1,hold_slack_ns,0.007579
tce_eco1,max_delays_ns,0.714
tce_eco1,period_ns,0.714
tce_eco1,power_mw,171.93
tce_eco1,setup_slack_ns,0.022801
tce_eco1,synth_cells,79872
tce_eco1,timed_endpoints,102804
tce_eco1,wire_length_um,1.24458e+06
tce_eco2,bench_drain_cycles,128
tce_eco2,bench_hazard_latency_cycles,2
tce_eco2,bench_snapshot_cycles,64
tce_eco2,bench_staged_restore_cycles,64
tce_eco2,cell_area_um2,16304.1
tce_eco2,core_area_um2,49725.4
tce_eco2,die_area_um2,50753
tce_eco2,excepted_endpoints,8
tce_eco2,exceptions,12
tce_eco2,hold_slack_ns,0.007578
tce_eco2,max_delays_ns,0.714
tce_eco2,period_ns,0.714
tce_eco2,power_mw,171.93
tce_eco2,setup_slack_ns,0.023006
tce_eco2,synth_cells,81110
tce_eco2,timed_endpoints,102804
tce_eco2,wire_length_um,1.24519e+06
