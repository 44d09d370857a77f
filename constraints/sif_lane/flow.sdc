# sif_lane implementation constraints
set clk_period 8.695
set scan_shift 0

# scan_en, scan_mode and bist_en are left free, unlike in func and bist, so
# that the flow repairs hold on the shift paths and times both sides of the
# BIST muxes.
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/io.sdc
