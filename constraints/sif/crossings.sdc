# Crossings between clk and ring_clk

# A ring update reaches the core as a held request word under a level request
# that is synchronized into clk. Only the word's skew against the request needs
# a bound. The synchronizer's second stage sees the request at least one whole
# core period after its first stage can, so a skew of up to one period (8.0 ns
# at 125 MHz) still leaves the word settled when the core reads it.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The status word and the acknowledge return the same way, the word held in
# the core and the acknowledge synchronized into ring_clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets

# Both resets assert asynchronously and are released through a two-flop
# synchronizer in their own domain, so their port paths get a bound and no
# hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
