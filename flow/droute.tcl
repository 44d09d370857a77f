# Detailed route
source flow/open.tcl
open_design $::env(INPUT) 0
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

detailed_route -or_seed $route(seed) -output_drc $out/droute_drc.rpt \
  -droute_end_iter $route(end_iteration) -verbose 1
write_stage 6_route
