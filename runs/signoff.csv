name,figure,value
saft,bench_burst_cycles,4096
saft,bench_burst_sums,4096
saft,bench_cycles,11553
saft,bench_voxel_latency_max,24
saft,cell_area_um2,550288
saft,core_area_um2,4.07309e+06
saft,die_area_um2,4.09526e+06
saft,excepted_endpoints,340
saft,exceptions,19
saft,hold_slack_ns,0.10402
saft,max_delays_ns,12.5
saft,period_ns,12.5
saft,power_mw,120.488
saft,setup_slack_ns,0.55031
saft,synth_cells,37238
saft,timed_endpoints,28932
saft,voxel_sums_per_cycle,1
saft,wire_length_um,2.39368e+06
