name,figure,value
sif,bench_ping_cycles,272
sif,cell_area_um2,371836
sif,core_area_um2,1.02846e+07
sif,die_area_um2,1.11792e+07
sif,excepted_endpoints,5728
sif,exceptions,12
sif,hold_slack_ns,0.070667
sif,max_delays_ns,8
sif,period_ns,8.695
sif,power_mw,198.151
sif,setup_slack_ns,0.193949
sif,synth_cells,15884
sif,timed_endpoints,26641
sif,wire_length_um,1.87163e+06
sif_eco1,bench_ping_cycles,272
sif_eco1,cell_area_um2,371836
sif_eco1,core_area_um2,1.02846e+07
sif_eco1,die_area_um2,1.11792e+07
sif_eco1,excepted_endpoints,5736
sif_eco1,exceptions,12
sif_eco1,hold_slack_ns,0.006152
sif_eco1,max_delays_ns,8
sif_eco1,period_ns,8.695
sif_eco1,power_mw,198.162
sif_eco1,setup_slack_ns,0.024635
sif_eco1,synth_cells,15895
sif_eco1,timed_endpoints,26656
sif_eco1,wire_length_um,1.87318e+06
sif_eco2,bench_ping_cycles,272
sif_eco2,cell_area_um2,371836
sif_eco2,core_area_um2,1.02846e+07
sif_eco2,die_area_um2,1.11792e+07
sif_eco2,excepted_endpoints,5738
sif_eco2,exceptions,12
sif_eco2,hold_slack_ns,0.010279
sif_eco2,max_delays_ns,8
sif_eco2,period_ns,8.695
sif_eco2,power_mw,198.168
sif_eco2,setup_slack_ns,0.032211
sif_eco2,synth_cells,15894
sif_eco2,timed_endpoints,26665
sif_eco2,wire_length_um,1.87332e+06
sif_lane,bench_ping_cycles,272
sif_lane,cell_area_um2,500402
sif_lane,core_area_um2,1.99649e+06
sif_lane,die_area_um2,2.01943e+06
sif_lane,excepted_endpoints,0
sif_lane,exceptions,7
sif_lane,hold_slack_ns,0.049374
sif_lane,period_ns,8.695
sif_lane,power_mw,47.1883
sif_lane,setup_slack_ns,0.142323
sif_lane,synth_cells,26353
sif_lane,timed_endpoints,30692
sif_lane,wire_length_um,1.61376e+06
