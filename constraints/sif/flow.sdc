# sif implementation constraints
set clk_period 8.000
set scan_shift 0

# scan_en and scan_mode are left free, unlike in every sign-off mode, so that
# the flow repairs hold on the shift paths.
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/io.sdc
source $constraints/crossings.sdc

# Scan controls into the ring's flops
# The controls are left free here and budgeted against clk, so the crossing
# bound would also carry that budget, mean clk arrival included, to the
# ring_clk flops. They are static in every functional mode and held by case
# analysis in sign-off, so the ring's flops take them against ring_clk.
set_input_delay {*}$ring_edge -add_delay -max 20.0 $scan_controls
set_input_delay {*}$ring_edge -add_delay -min 0.0 $scan_controls
set_false_path -from [get_clocks clk] -through $scan_controls -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $scan_controls -to [get_clocks clk]
