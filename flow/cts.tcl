# Clock tree, port budgets against it, and timing repair at both corners
source flow/open.tcl
open_design $::env(INPUT)
set_dont_use $place(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
estimate_parasitics -placement

# Clock tree
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter_um) \
  -distance_between_buffers $cts(buffer_distance_um) -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Port budgets
# The constraints are read again once the tree exists, so that every port
# delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Timing repair
repair_timing -setup -setup_margin $cts(setup_margin_ns) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $cts(hold_margin_ns)
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
write_stage 5_cts
source flow/report.tcl
report_stage cts
report_delay_cells $out/cts_delay.rpt
report_chain_delays $out/cts_delay.rpt $place(chain_inputs)
report_clock_arrivals $out/cts_clock.rpt
