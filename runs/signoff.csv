name,figure,value
baryte,bench_burst_cycles,5274
baryte,bench_burst_end_ns,143024
baryte,bench_burst_start_ns,98193
baryte,cell_area_um2,869876
baryte,core_area_um2,3.93788e+06
baryte,die_area_um2,7.74509e+06
baryte,excepted_endpoints,10618
baryte,exceptions,28
baryte,hold_slack_ns,0.062371
baryte,max_delays_ns,122
baryte,period_ns,8.5
baryte,power_mw,57.9829
baryte,setup_slack_ns,1.1106
baryte,synth_cells,34484
baryte,timed_endpoints,79495
baryte,wire_length_um,2.80942e+06
baryte8,bench_burst_cycles,10474
baryte8,bench_burst_end_ns,187224
baryte8,bench_burst_start_ns,98193
baryte8,cell_area_um2,889332
baryte8,core_area_um2,3.98338e+06
baryte8,die_area_um2,7.74509e+06
baryte8,excepted_endpoints,10652
baryte8,exceptions,28
baryte8,hold_slack_ns,0.055575
baryte8,max_delays_ns,122
baryte8,period_ns,8.5
baryte8,power_mw,58.1523
baryte8,setup_slack_ns,0.810419
baryte8,synth_cells,36355
baryte8,timed_endpoints,81371
baryte8,wire_length_um,2.97547e+06
baryte_125,bench_burst_cycles,5276
baryte_125,bench_burst_end_ns,140404
baryte_125,bench_burst_start_ns,98193
baryte_125,cell_area_um2,869876
baryte_125,core_area_um2,3.93788e+06
baryte_125,die_area_um2,7.74509e+06
baryte_125,excepted_endpoints,10618
baryte_125,exceptions,28
baryte_125,hold_slack_ns,0.062371
baryte_125,max_delays_ns,121
baryte_125,period_ns,8
baryte_125,power_mw,60.9794
baryte_125,setup_slack_ns,0.610603
baryte_125,synth_cells,34484
baryte_125,timed_endpoints,79495
baryte_125,wire_length_um,2.80942e+06
baryte_125_eco31,bench_burst_cycles,5276
baryte_125_eco31,bench_burst_end_ns,140404
baryte_125_eco31,bench_burst_start_ns,98193
baryte_125_eco31,cell_area_um2,880746
baryte_125_eco31,core_area_um2,3.93788e+06
baryte_125_eco31,die_area_um2,7.74509e+06
baryte_125_eco31,excepted_endpoints,10966
baryte_125_eco31,exceptions,28
baryte_125_eco31,hold_slack_ns,0.135512
baryte_125_eco31,max_delays_ns,68
baryte_125_eco31,period_ns,8
baryte_125_eco31,power_mw,60.6339
baryte_125_eco31,setup_slack_ns,0.536632
baryte_125_eco31,synth_cells,34502
baryte_125_eco31,timed_endpoints,71839
baryte_125_eco31,wire_length_um,2.76357e+06
baryte_c,bench_burst_cycles,5274
baryte_c,bench_burst_end_ns,143024
baryte_c,bench_burst_start_ns,98193
baryte_c,cell_area_um2,856232
baryte_c,core_area_um2,2.87918e+06
baryte_c,die_area_um2,6.7081e+06
baryte_c,excepted_endpoints,10644
baryte_c,exceptions,28
baryte_c,hold_slack_ns,0.06239
baryte_c,max_delays_ns,122
baryte_c,period_ns,8.5
baryte_c,power_mw,57.5955
baryte_c,setup_slack_ns,1.16635
baryte_c,synth_cells,34450
baryte_c,timed_endpoints,79011
baryte_c,wire_length_um,2.65902e+06
baryte_eco1,bench_burst_cycles,5274
baryte_eco1,bench_burst_end_ns,143024
baryte_eco1,bench_burst_start_ns,98193
baryte_eco1,cell_area_um2,936762
baryte_eco1,core_area_um2,4.07418e+06
baryte_eco1,die_area_um2,7.74509e+06
baryte_eco1,excepted_endpoints,10542
baryte_eco1,exceptions,28
baryte_eco1,hold_slack_ns,0.138795
baryte_eco1,max_delays_ns,68.5
baryte_eco1,period_ns,8.5
baryte_eco1,power_mw,75.9094
baryte_eco1,setup_slack_ns,0.327713
baryte_eco1,synth_cells,43562
baryte_eco1,timed_endpoints,71495
baryte_eco1,wire_length_um,2.96302e+06
baryte_eco31,bench_burst_cycles,5274
baryte_eco31,bench_burst_end_ns,143024
baryte_eco31,bench_burst_start_ns,98193
baryte_eco31,cell_area_um2,880746
baryte_eco31,core_area_um2,3.93788e+06
baryte_eco31,die_area_um2,7.74509e+06
baryte_eco31,excepted_endpoints,10966
baryte_eco31,exceptions,28
baryte_eco31,hold_slack_ns,0.135512
baryte_eco31,max_delays_ns,68.5
baryte_eco31,period_ns,8.5
baryte_eco31,power_mw,57.6573
baryte_eco31,setup_slack_ns,1.03663
baryte_eco31,synth_cells,34502
baryte_eco31,timed_endpoints,71839
baryte_eco31,wire_length_um,2.76357e+06
