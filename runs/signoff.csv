name,figure,value
saft,bench_burst_cycles,4096
saft,bench_burst_sums,4096
saft,bench_cycles,11553
saft,bench_voxel_latency_max,24
saft,cell_area_um2,552868
saft,core_area_um2,4.07309e+06
saft,die_area_um2,4.09526e+06
saft,excepted_endpoints,340
saft,exceptions,19
saft,hold_slack_ns,0.055683
saft,logic_power_mw,22.5555
saft,max_delays_ns,12.5
saft,period_ns,12.5
saft,power_mw,118.284
saft,setup_slack_ns,1.61523
saft,synth_cells,41482
saft,timed_endpoints,29226
saft,voxel_sums_per_cycle,1
saft,wire_length_um,2.44481e+06
saft_100mhz,bench_burst_cycles,4096
saft_100mhz,bench_burst_sums,4096
saft_100mhz,bench_cycles,11553
saft_100mhz,bench_voxel_latency_max,24
saft_100mhz,cell_area_um2,552868
saft_100mhz,core_area_um2,4.07309e+06
saft_100mhz,die_area_um2,4.09526e+06
saft_100mhz,excepted_endpoints,340
saft_100mhz,exceptions,19
saft_100mhz,hold_slack_ns,0.055683
saft_100mhz,max_delays_ns,10
saft_100mhz,period_ns,10
saft_100mhz,power_mw,130.248
saft_100mhz,setup_slack_ns,0.115227
saft_100mhz,synth_cells,41482
saft_100mhz,timed_endpoints,29226
saft_100mhz,voxel_sums_per_cycle,1
saft_100mhz,wire_length_um,2.44481e+06
saft_fit_eco,bench_burst_cycles,4096
saft_fit_eco,bench_burst_sums,4096
saft_fit_eco,bench_cycles,11553
saft_fit_eco,bench_voxel_latency_max,24
saft_fit_eco,cell_area_um2,547116
saft_fit_eco,core_area_um2,4.07309e+06
saft_fit_eco,die_area_um2,4.09526e+06
saft_fit_eco,excepted_endpoints,340
saft_fit_eco,exceptions,19
saft_fit_eco,hold_slack_ns,0.035982
saft_fit_eco,logic_power_mw,22.0552
saft_fit_eco,max_delays_ns,12.5
saft_fit_eco,period_ns,12.5
saft_fit_eco,power_mw,117.784
saft_fit_eco,setup_slack_ns,1.77093
saft_fit_eco,synth_cells,37994
saft_fit_eco,timed_endpoints,29222
saft_fit_eco,voxel_sums_per_cycle,1
saft_fit_eco,wire_length_um,2.37794e+06
saft_fit_eco_100mhz,bench_burst_cycles,4096
saft_fit_eco_100mhz,bench_burst_sums,4096
saft_fit_eco_100mhz,bench_cycles,11553
saft_fit_eco_100mhz,bench_voxel_latency_max,24
saft_fit_eco_100mhz,cell_area_um2,547116
saft_fit_eco_100mhz,core_area_um2,4.07309e+06
saft_fit_eco_100mhz,die_area_um2,4.09526e+06
saft_fit_eco_100mhz,excepted_endpoints,340
saft_fit_eco_100mhz,exceptions,19
saft_fit_eco_100mhz,hold_slack_ns,0.035982
saft_fit_eco_100mhz,max_delays_ns,10
saft_fit_eco_100mhz,period_ns,10
saft_fit_eco_100mhz,power_mw,129.625
saft_fit_eco_100mhz,setup_slack_ns,0.038384
saft_fit_eco_100mhz,synth_cells,37994
saft_fit_eco_100mhz,timed_endpoints,29222
saft_fit_eco_100mhz,voxel_sums_per_cycle,1
saft_fit_eco_100mhz,wire_length_um,2.37794e+06
saft_rx7,bench_burst_cycles,4096
saft_rx7,bench_burst_sums,4096
saft_rx7,bench_cycles,11555
saft_rx7,bench_voxel_latency_max,24
saft_rx7,cell_area_um2,591941
saft_rx7,core_area_um2,4.98277e+06
saft_rx7,die_area_um2,5.00749e+06
saft_rx7,excepted_endpoints,388
saft_rx7,exceptions,19
saft_rx7,hold_slack_ns,0.062172
saft_rx7,max_delays_ns,12.5
saft_rx7,period_ns,12.5
saft_rx7,power_mw,135.781
saft_rx7,setup_slack_ns,1.54251
saft_rx7,synth_cells,43715
saft_rx7,timed_endpoints,30982
saft_rx7,voxel_sums_per_cycle,1
saft_rx7,wire_length_um,2.90151e+06
saft_rx7_100mhz,bench_burst_cycles,4096
saft_rx7_100mhz,bench_burst_sums,4096
saft_rx7_100mhz,bench_cycles,11555
saft_rx7_100mhz,bench_voxel_latency_max,24
saft_rx7_100mhz,cell_area_um2,591941
saft_rx7_100mhz,core_area_um2,4.98277e+06
saft_rx7_100mhz,die_area_um2,5.00749e+06
saft_rx7_100mhz,excepted_endpoints,388
saft_rx7_100mhz,exceptions,19
saft_rx7_100mhz,hold_slack_ns,0.062172
saft_rx7_100mhz,max_delays_ns,10
saft_rx7_100mhz,period_ns,10
saft_rx7_100mhz,power_mw,149.61
saft_rx7_100mhz,setup_slack_ns,0.042507
saft_rx7_100mhz,synth_cells,43715
saft_rx7_100mhz,timed_endpoints,30982
saft_rx7_100mhz,voxel_sums_per_cycle,1
saft_rx7_100mhz,wire_length_um,2.90151e+06
