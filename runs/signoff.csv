name,figure,value
sif,bench_ping_cycles,272
sif,cell_area_um2,379424
sif,core_area_um2,1.02846e+07
sif,die_area_um2,1.11792e+07
sif,excepted_endpoints,5726
sif,exceptions,12
sif,hold_slack_ns,0.066557
sif,max_delays_ns,8
sif,period_ns,8
sif,power_mw,216.346
sif,setup_slack_ns,0.120465
sif,synth_cells,16078
sif,timed_endpoints,26623
sif,wire_length_um,1.90691e+06
sif_lane,bench_ping_cycles,272
sif_lane,cell_area_um2,503908
sif_lane,core_area_um2,1.99649e+06
sif_lane,die_area_um2,2.01943e+06
sif_lane,excepted_endpoints,0
sif_lane,exceptions,7
sif_lane,hold_slack_ns,0.055951
sif_lane,period_ns,8
sif_lane,power_mw,51.5808
sif_lane,setup_slack_ns,0.191307
sif_lane,synth_cells,26436
sif_lane,timed_endpoints,30845
sif_lane,wire_length_um,1.64299e+06
