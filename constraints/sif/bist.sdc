# sif, memory BIST mode
set clk_period 8.000
set scan_shift 0

# BIST runs in normal operation with scan idle, as in func.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The top has no port or static control that selects BIST. The controller's
# enable is a register that toggles at speed, and holding it by case analysis
# would drop the timing of its own transitions, so this mode times the same
# paths as func at the same period.
