# sif implementation constraints
set clk_period 8.695
set scan_shift 0

# scan_en and scan_mode are left free, unlike in every sign-off mode, so that
# the flow repairs hold on the shift paths.
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/io.sdc
source $constraints/crossings.sdc
