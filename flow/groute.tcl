# Global route, timing repair on routed parasitics, antenna repair and decap
source flow/open.tcl
source flow/decap.tcl
source flow/repair.tcl
open_design $::env(INPUT)
set_dont_use $place(dont_use)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Diodes at hardened blocks' edges, where a level asks for them
if {[file exists flow/$level/block_antennas.tcl]} {
  source flow/$level/block_antennas.tcl
  block_antennas_place
  detailed_placement
  global_connect
}

# Global route
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out/groute_congestion.rpt
estimate_parasitics -global_routing

# A level's own steps on the first global route
if {[file exists flow/$level/groute.tcl]} {
  source flow/$level/groute.tcl
}

# Timing repair
# Moved and new cells are routed again incrementally.
global_route -start_incremental
# A level that gives route(max_wire_um) has repeaters put on longer wires.
set wire_args {}
if {[info exists route(max_wire_um)]} {
  set wire_args [list -max_wire_length $route(max_wire_um)]
}
repair_design -slew_margin $route(slew_margin_pct) -cap_margin $route(cap_margin_pct) {*}$wire_args
repair_timing -setup -setup_margin $route(setup_margin_ns) -repair_tns 100 -skip_buffer_removal
# A level that asks for it has the chains of rebuffer cells that the first
# repair strung taken out, between incremental routes since remove_buffers
# inside one crashed on the lane. Later setup repairs then only size and swap,
# because they strung the chain again.
set rebuffer {}
if {[info exists route(remove_chains)] && $route(remove_chains)} {
  global_route -end_incremental
  set removed [remove_rebuffer_chains]
  global_route -start_incremental
  if {$removed > 0} {
    repair_design -slew_margin $route(slew_margin_pct) -cap_margin $route(cap_margin_pct) {*}$wire_args
  }
  set rebuffer -skip_buffering
  repair_timing -setup -setup_margin $route(setup_margin_ns) -repair_tns 100 -skip_buffer_removal {*}$rebuffer
}
repair_timing -hold -hold_margin $route(hold_margin_ns)
repair_timing -setup -setup_margin $route(setup_margin_ns) -repair_tns 100 -skip_buffer_removal {*}$rebuffer
# A level whose long nets pass hardened blocks lets repair buffers that land
# over a block move further, to the nearest rows beside it.
if {[info exists groute(max_displacement_um)]} {
  detailed_placement -max_displacement $groute(max_displacement_um)
} else {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $out/groute_congestion_repair.rpt
estimate_parasitics -global_routing

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# Decap
# Placed before detailed routing, so that the router sees their Metal1.
decap_place
check_placement -verbose
global_connect

write_stage 6_groute
estimate_parasitics -global_routing
source flow/report.tcl
report_stage groute
report_delay_cells $out/groute_delay.rpt
report_chain_delays $out/groute_delay.rpt $place(chain_inputs)
report_clock_arrivals $out/groute_clock.rpt
