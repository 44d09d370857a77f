# Global route, antenna repair and detailed route
source flow/open.tcl
open_design $::env(INPUT)
set_dont_use $place(dont_use)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Global route
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
write_stage 6_groute
source flow/report.tcl
report_stage groute

# Detailed route
detailed_route -or_seed $route(seed) -output_drc $out/route_drc.rpt -verbose 1
write_stage 6_route
