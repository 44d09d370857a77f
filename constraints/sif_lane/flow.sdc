# sif_lane implementation constraints
set clk_period 8.000
set scan_shift 0

# scan_en, scan_mode and bist_en are left free, unlike in func and bist, so
# that the flow repairs hold on the shift paths and times both sides of the
# BIST muxes.
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/io.sdc

# Scan controls
# scan_en and scan_mode are static in every sign-off mode: held by case
# analysis in func and bist, and held at 1 for the whole shift at 40 ns. Their
# setup is therefore relaxed to four periods (32.0 ns, inside one shift
# period), so that repair does not size the scan enable and reset bypass
# trees for a transition that never happens at speed. The hold check stays
# at the launch edge, so the shift paths still get hold repair.
set_multicycle_path -setup 4 -from [get_ports {scan_en scan_mode}]
set_multicycle_path -hold 3 -from [get_ports {scan_en scan_mode}]
