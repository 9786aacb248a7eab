name,figure,value
willamette_etx,bench_cycles,89275
willamette_etx,bench_lane_bin_rate,0.9929
willamette_etx,bench_window_busy_pct,99.99
willamette_etx,bench_window_end_ns,105981
willamette_etx,bench_window_start_ns,1606.9
willamette_etx,cell_area_um2,19459.2
willamette_etx,core_area_um2,55522.6
willamette_etx,die_area_um2,56566
willamette_etx,excepted_endpoints,442
willamette_etx,exceptions,7
willamette_etx,hold_slack_ns,0.011103
willamette_etx,max_delays_ns,1.25
willamette_etx,period_ns,1.25
willamette_etx,power_mw,65.397
willamette_etx,setup_slack_ns,0.054467
willamette_etx,synth_cells,118484
willamette_etx,timed_endpoints,121512
willamette_etx,wire_length_um,695876
willamette_etx_3lane,bench_cycles,89564
willamette_etx_3lane,bench_error_clear_gap_cycles,1
willamette_etx_3lane,bench_lane_bin_rate,0.9927
willamette_etx_3lane,bench_window_busy_pct,99.59
willamette_etx_3lane,bench_window_end_ns,106261
willamette_etx_3lane,bench_window_start_ns,1686.9
willamette_etx_3lane,cell_area_um2,28015.1
willamette_etx_3lane,core_area_um2,78023.2
willamette_etx_3lane,die_area_um2,79259.3
willamette_etx_3lane,excepted_endpoints,446
willamette_etx_3lane,exceptions,7
willamette_etx_3lane,hold_slack_ns,0.00918
willamette_etx_3lane,max_delays_ns,1.25
willamette_etx_3lane,period_ns,1.25
willamette_etx_3lane,power_mw,93.8508
willamette_etx_3lane,setup_slack_ns,0.043115
willamette_etx_3lane,synth_cells,171082
willamette_etx_3lane,timed_endpoints,174066
willamette_etx_3lane,wire_length_um,1.05881e+06
willamette_etx_900,bench_cycles,88989
willamette_etx_900,bench_error_clear_gap_cycles,1
willamette_etx_900,bench_lane_bin_rate,0.9929
willamette_etx_900,bench_window_busy_pct,99.9
willamette_etx_900,bench_window_end_ns,94834.2
willamette_etx_900,bench_window_start_ns,1469.5
willamette_etx_900,cell_area_um2,19805.6
willamette_etx_900,core_area_um2,55522.6
willamette_etx_900,die_area_um2,56566
willamette_etx_900,excepted_endpoints,590
willamette_etx_900,exceptions,10
willamette_etx_900,hold_slack_ns,0.010701
willamette_etx_900,max_delays_ns,2.361
willamette_etx_900,period_ns,1.111
willamette_etx_900,power_mw,73.8698
willamette_etx_900,setup_slack_ns,0.081398
willamette_etx_900,synth_cells,120437
willamette_etx_900,timed_endpoints,123407
willamette_etx_900,wire_length_um,695612
willamette_etx_eco,bench_cycles,90388
willamette_etx_eco,bench_error_clear_gap_cycles,1
willamette_etx_eco,bench_lane_bin_rate,0.9634
willamette_etx_eco,bench_window_busy_pct,99.96
willamette_etx_eco,bench_window_end_ns,107372
willamette_etx_eco,bench_window_start_ns,1606.9
willamette_etx_eco,cell_area_um2,18910.6
willamette_etx_eco,core_area_um2,55522.6
willamette_etx_eco,die_area_um2,56566
willamette_etx_eco,excepted_endpoints,316
willamette_etx_eco,exceptions,8
willamette_etx_eco,hold_slack_ns,0.009071
willamette_etx_eco,max_delays_ns,1.25
willamette_etx_eco,period_ns,1.25
willamette_etx_eco,power_mw,63.9055
willamette_etx_eco,setup_slack_ns,0.049147
willamette_etx_eco,synth_cells,114300
willamette_etx_eco,timed_endpoints,95166
willamette_etx_eco,wire_length_um,686049
