# Corncrake-SIF lane partition: limits from the block's requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the 18,000-instance estimate of a lane

[limits]
ir_drop_pct = 0.8              # 2% at 1.25x peak is 1.6% at the workload's power, half of it in the lane

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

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

[[goal]]
figure = "die_area_um2"        # held outline at RTL freeze: 1,440.00 x 1,402.38 um, lane at 54% utilization
max = 2019430
