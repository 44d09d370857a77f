# Clock branches balanced again on the routed layout
# The tree stage balanced the strips and image memories against the lanes
# on placement estimates, which read the strips' trees about 1 ns slower than
# extraction and the trunk to the lanes about 0.45 ns slower, so the routed
# strips came out about 0.55 ns ahead of the lanes' registers (a flat spread
# of 0.968 ns). Each branch is delayed again at its head, now on extracted
# parasitics.
source flow/sif/clock_procs.tcl
set insertion [lane_insertion]
set branches {}
foreach name {clk_strip_west_1 clk_strip_east_1 clk_image0_1 clk_image1_1} {
  lappend branches [list $name/A strip ${name}_net]
}
foreach index {0 1 2 3} {
  lappend branches [list clk_trunk_lane${index}_1/A lane u_lane$index/clk]
}
set target 0.0
foreach branch $branches {
  set target [expr {max($target, [branch_arrival {*}[lrange $branch 1 2]])}]
}
set serial [llength [get_cells -quiet clk_balance_*]]
foreach branch $branches {
  balance_branch $branch $target {}
}

# Rebuffer chains
# Setup repair strung chains of up to 30 rebuffer cells on the combiner's
# carry paths. They are taken out and setup is repaired again. Removing
# buffers inside an incremental global route stops it (GRT-0703), so the
# incremental route is closed first, and the whole design is routed globally
# again before the next one opens.
source flow/repair.tcl
global_route -end_incremental
if {[remove_rebuffer_chains] > 0} {
  repair_timing -setup -setup_margin $route(setup_margin_ns) -repair_tns 100 -skip_buffer_removal
}
global_route -congestion_iterations 50 -verbose
global_route -start_incremental
