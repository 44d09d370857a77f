# sif_lane_accumulate implementation constraints
set clk_period 8.000
set scan_shift 0

set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/io.sdc

# Scan controls
# scan_en and scan_mode are left free, as in the lane's implementation
# constraints, so that repair sees both sides of the scan muxes. They are
# static in every sign-off mode, so their setup is relaxed to four periods
# and repair does not size their trees for a transition that never happens
# at speed. Hold stays at the launch edge.
set_multicycle_path -setup 4 -from [get_ports {scan_en scan_mode}]
set_multicycle_path -hold 3 -from [get_ports {scan_en scan_mode}]
