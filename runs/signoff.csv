name,figure,value
saft,bench_burst_cycles,4096
saft,bench_burst_sums,4096
saft,bench_cycles,11553
saft,bench_voxel_latency_max,24
saft,cell_area_um2,538179
saft,core_area_um2,4.07309e+06
saft,die_area_um2,4.09526e+06
saft,excepted_endpoints,340
saft,exceptions,19
saft,hold_slack_ns,0.111721
saft,logic_power_mw,22.2117
saft,max_delays_ns,12.5
saft,period_ns,12.5
saft,power_mw,117.941
saft,setup_slack_ns,0.120535
saft,synth_cells,37153
saft,timed_endpoints,29136
saft,voxel_sums_per_cycle,1
saft,wire_length_um,2.31763e+06
saft_channel_offset,bench_burst_cycles,4096
saft_channel_offset,bench_burst_sums,4096
saft_channel_offset,bench_cycles,11553
saft_channel_offset,bench_voxel_latency_max,24
saft_channel_offset,cell_area_um2,539654
saft_channel_offset,core_area_um2,4.07309e+06
saft_channel_offset,die_area_um2,4.09526e+06
saft_channel_offset,excepted_endpoints,340
saft_channel_offset,exceptions,19
saft_channel_offset,hold_slack_ns,0.055369
saft_channel_offset,max_delays_ns,12.5
saft_channel_offset,period_ns,12.5
saft_channel_offset,power_mw,120.367
saft_channel_offset,setup_slack_ns,0.255667
saft_channel_offset,synth_cells,37513
saft_channel_offset,timed_endpoints,29132
saft_channel_offset,voxel_sums_per_cycle,1
saft_channel_offset,wire_length_um,2.36195e+06
