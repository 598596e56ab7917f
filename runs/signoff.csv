name,figure,value
saft,bench_burst_cycles,4096
saft,bench_burst_sums,4096
saft,bench_cycles,11553
saft,bench_voxel_latency_max,24
saft,cell_area_um2,537304
saft,core_area_um2,4.07309e+06
saft,die_area_um2,4.09526e+06
saft,excepted_endpoints,340
saft,exceptions,19
saft,hold_slack_ns,0.047525
saft,logic_power_mw,21.8609
saft,max_delays_ns,12.5
saft,period_ns,12.5
saft,power_mw,117.589
saft,setup_slack_ns,0.339561
saft,synth_cells,37153
saft,timed_endpoints,29136
saft,voxel_sums_per_cycle,1
saft,wire_length_um,2.26603e+06
