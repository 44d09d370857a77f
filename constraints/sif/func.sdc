# sif, functional mode
set clk_period 8.000
set scan_shift 0

# Scan is idle in normal operation. Holding the scan enable and the clock-gate
# test enable low leaves only the functional paths through the scan muxes and
# keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
