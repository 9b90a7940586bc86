name,figure,value
pfu,bench_busy_end_ns,1.42093e+06
pfu,bench_busy_start_ns,1.35039e+06
pfu,bench_idle_end_ns,1.4337e+06
pfu,bench_idle_start_ns,1.42178e+06
pfu,bench_profile_cycles,1038
pfu,bench_profiles,8
pfu,cell_area_um2,714944
pfu,cell_power_mw,38.6093
pfu,core_area_um2,3.70225e+06
pfu,die_area_um2,3.78627e+06
pfu,excepted_endpoints,347
pfu,exceptions,9
pfu,hold_slack_ns,0.077075
pfu,max_delays_ns,8.51
pfu,period_ns,8.51
pfu,power_mw,61.0631
pfu,setup_slack_ns,0.509166
pfu,synth_cells,39798
pfu,timed_endpoints,22188
pfu,wire_length_um,2.55086e+06
pfu_eco,bench_busy_end_ns,1.42093e+06
pfu_eco,bench_busy_start_ns,1.35039e+06
pfu_eco,bench_idle_end_ns,1.4337e+06
pfu_eco,bench_idle_start_ns,1.42178e+06
pfu_eco,bench_profile_cycles,1038
pfu_eco,bench_profiles,8
pfu_eco,cell_area_um2,717690
pfu_eco,core_area_um2,3.70225e+06
pfu_eco,die_area_um2,3.78627e+06
pfu_eco,eco_cells,194
pfu_eco,excepted_endpoints,347
pfu_eco,exceptions,9
pfu_eco,hold_slack_ns,0.077468
pfu_eco,max_delays_ns,8.51
pfu_eco,period_ns,8.51
pfu_eco,power_mw,61.1151
pfu_eco,setup_slack_ns,0.509168
pfu_eco,synth_cells,40005
pfu_eco,timed_endpoints,22220
pfu_eco,wire_length_um,2.5633e+06
