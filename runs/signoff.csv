name,figure,value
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
