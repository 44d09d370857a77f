name,figure,value
sif,bench_ping_cycles,272
sif,cell_area_um2,384685
sif,core_area_um2,1.02846e+07
sif,die_area_um2,1.11792e+07
sif,excepted_endpoints,5726
sif,exceptions,12
sif,hold_slack_ns,0.078728
sif,max_delays_ns,8
sif,period_ns,8
sif,power_mw,217.106
sif,setup_slack_ns,0.332131
sif,synth_cells,16084
sif,timed_endpoints,26623
sif,wire_length_um,1.9055e+06
sif_lane,bench_ping_cycles,272
sif_lane,cell_area_um2,505717
sif_lane,core_area_um2,1.99649e+06
sif_lane,die_area_um2,2.01943e+06
sif_lane,excepted_endpoints,0
sif_lane,exceptions,7
sif_lane,hold_slack_ns,0.039294
sif_lane,period_ns,8
sif_lane,power_mw,51.7569
sif_lane,setup_slack_ns,0.105531
sif_lane,synth_cells,26436
sif_lane,timed_endpoints,30845
sif_lane,wire_length_um,1.64506e+06
