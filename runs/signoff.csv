name,figure,value
pfu,bench_busy_end_ns,1.42103e+06
pfu,bench_busy_start_ns,1.35049e+06
pfu,bench_idle_end_ns,1.4338e+06
pfu,bench_idle_start_ns,1.42188e+06
pfu,bench_profile_cycles,1038
pfu,bench_profiles,8
pfu,cell_area_um2,718722
pfu,cell_power_mw,39.4795
pfu,core_area_um2,3.70225e+06
pfu,die_area_um2,3.78627e+06
pfu,excepted_endpoints,347
pfu,exceptions,9
pfu,hold_slack_ns,0.075197
pfu,max_delays_ns,8.51
pfu,period_ns,8.51
pfu,power_mw,61.9332
pfu,setup_slack_ns,0.033861
pfu,synth_cells,40085
pfu,timed_endpoints,22086
pfu,wire_length_um,2.69955e+06
pfu_125,bench_busy_end_ns,1.41625e+06
pfu_125,bench_busy_start_ns,1.34994e+06
pfu_125,bench_idle_end_ns,1.42826e+06
pfu_125,bench_idle_start_ns,1.41705e+06
pfu_125,bench_profile_cycles,1038
pfu_125,bench_profiles,8
pfu_125,cell_area_um2,735458
pfu_125,cell_power_mw,41.7778
pfu_125,core_area_um2,3.70225e+06
pfu_125,die_area_um2,3.78627e+06
pfu_125,excepted_endpoints,347
pfu_125,exceptions,9
pfu_125,hold_slack_ns,0.071957
pfu_125,max_delays_ns,8
pfu_125,period_ns,8
pfu_125,power_mw,65.6652
pfu_125,setup_slack_ns,0.02863
pfu_125,synth_cells,40390
pfu_125,timed_endpoints,22086
pfu_125,wire_length_um,2.70169e+06
pfu_125_eco,bench_busy_end_ns,1.41625e+06
pfu_125_eco,bench_busy_start_ns,1.34994e+06
pfu_125_eco,bench_idle_end_ns,1.42826e+06
pfu_125_eco,bench_idle_start_ns,1.41705e+06
pfu_125_eco,bench_profile_cycles,1038
pfu_125_eco,bench_profiles,8
pfu_125_eco,cell_area_um2,735458
pfu_125_eco,cell_power_mw,41.7825
pfu_125_eco,core_area_um2,3.70225e+06
pfu_125_eco,die_area_um2,3.78627e+06
pfu_125_eco,eco_cells_added,0
pfu_125_eco,eco_cells_moved,0
pfu_125_eco,eco_cells_resized,0
pfu_125_eco,excepted_endpoints,347
pfu_125_eco,exceptions,9
pfu_125_eco,hold_slack_ns,0.071971
pfu_125_eco,max_delays_ns,8
pfu_125_eco,period_ns,8
pfu_125_eco,power_mw,65.6712
pfu_125_eco,setup_slack_ns,0.027192
pfu_125_eco,synth_cells,40427
pfu_125_eco,timed_endpoints,22102
pfu_125_eco,wire_length_um,2.71585e+06
pfu_eco,bench_busy_end_ns,1.42103e+06
pfu_eco,bench_busy_start_ns,1.35049e+06
pfu_eco,bench_idle_end_ns,1.4338e+06
pfu_eco,bench_idle_start_ns,1.42188e+06
pfu_eco,bench_profile_cycles,1038
pfu_eco,bench_profiles,8
pfu_eco,cell_area_um2,718722
pfu_eco,core_area_um2,3.70225e+06
pfu_eco,die_area_um2,3.78627e+06
pfu_eco,eco_cells_added,0
pfu_eco,eco_cells_moved,0
pfu_eco,eco_cells_resized,0
pfu_eco,excepted_endpoints,347
pfu_eco,exceptions,9
pfu_eco,hold_slack_ns,0.075197
pfu_eco,max_delays_ns,8.51
pfu_eco,period_ns,8.51
pfu_eco,power_mw,61.9371
pfu_eco,setup_slack_ns,0.026158
pfu_eco,synth_cells,40197
pfu_eco,timed_endpoints,22102
pfu_eco,wire_length_um,2.71277e+06
pfu_outlier,bench_busy_end_ns,1.42093e+06
pfu_outlier,bench_busy_start_ns,1.35039e+06
pfu_outlier,bench_idle_end_ns,1.4337e+06
pfu_outlier,bench_idle_start_ns,1.42178e+06
pfu_outlier,bench_profile_cycles,1038
pfu_outlier,bench_profiles,8
pfu_outlier,cell_area_um2,730267
pfu_outlier,core_area_um2,3.70225e+06
pfu_outlier,die_area_um2,3.78627e+06
pfu_outlier,eco_cells_changed,283
pfu_outlier,excepted_endpoints,347
pfu_outlier,exceptions,9
pfu_outlier,hold_slack_ns,0.021851
pfu_outlier,max_delays_ns,8.51
pfu_outlier,period_ns,8.51
pfu_outlier,power_mw,61.9165
pfu_outlier,setup_slack_ns,-0.717501
pfu_outlier,synth_cells,40022
pfu_outlier,timed_endpoints,22442
pfu_outlier,wire_length_um,2.72052e+06
