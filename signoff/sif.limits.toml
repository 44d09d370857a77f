# Corncrake-SIF top level: limits from the block's requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 25000                  # twice the 12,500-instance estimate of the top

[limits]
ir_drop_pct = 0.8              # 2% at 1.25x peak is 1.6% at the workload's power, half of it in the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0             # crossings and asynchronous inputs, under one core period

[[timing.clock]]
name = "clk"
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.26]
modes = ["func", "bist"]

[[timing.clock]]
name = "clk"
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]
modes = ["shift"]

[[timing.clock]]
name = "ring_clk"
period_ns = 40.0               # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.26]
modes = ["func", "shift", "bist"]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["func", "shift", "bist"]

[[timing.port]]
name = "echo_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["func", "bist"]

[[timing.port]]
name = "img_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["func", "bist"]

[[timing.port]]
name = "*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["shift"]

[[goal]]
figure = "bench_ping_cycles"   # FIGURE ping_cycles from the workload run
max = 272

[[goal]]
figure = "die_area_um2"        # held outline at RTL freeze: 7,041.60 x 1,587.60 um, four lanes with 40 um channels
max = 11179250
