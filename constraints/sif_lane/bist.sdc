# sif_lane, memory BIST mode
set clk_period 8.000
set scan_shift 0

# BIST runs in normal operation with scan idle, as in func.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The controller holds bist_en high from two cycles before the first macro
# access until two after the last, so only the BIST side of the macro inputs
# and the compare logic is timed here. Its rise and fall are timed in func.
set_case_analysis 1 [get_ports bist_en]
