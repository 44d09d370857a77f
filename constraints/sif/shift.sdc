# sif, scan shift at 25 MHz
set clk_period 40.0
set scan_shift 1

# The tester holds both scan controls high for the whole shift, so every flop
# takes its scan input, every gated bank runs from the free clock and the
# reset ports reach the flops past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
