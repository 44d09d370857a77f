# Global placement, scan stitching, electrical repair and legal placement
source flow/open.tcl
source flow/scan.tcl
open_design $::env(INPUT)

set_dont_use $place(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Global placement
set placement_args [list -density $place(density) -skip_io]
lappend placement_args [expr {$place(timing_driven) ? "-timing_driven" : "-disable_timing_driven"}]
global_placement {*}$placement_args

# Scan chains
scan_stitch_chains $place(scan_column_um)

# Electrical and setup repair
# Setup is repaired here against ideal clocks already, since fanout repair
# leaves long chains of small buffers that the tree stage would inherit.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
write_stage 4_place
source flow/report.tcl
report_stage place
