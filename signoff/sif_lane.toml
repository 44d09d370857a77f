# Corncrake-SIF lane partition
include = "signoff/sif_lane.limits.toml"
design = "designs/sif_lane.json"

[files]
synth = "build/sif_lane/synth.v"
odb = "build/sif_lane/final.odb"
gds = "build/sif_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sif_lane/func.sdc", "constraints/sif_lane/clocks.sdc", "constraints/sif_lane/io.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sif_lane/shift.sdc", "constraints/sif_lane/clocks.sdc", "constraints/sif_lane/io.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sif_lane/bist.sdc", "constraints/sif_lane/clocks.sdc", "constraints/sif_lane/io.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/sif_tb_sram_2p.sv"

# The image macros sit in the top's part of the bench
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sif_tb_sram_1p.sv"

# Port budgets, from the top's hop and corridor timing (specification, Timing)
[[timing.port]]
name = ["ech_i_*", "drn_i_*", "scan_in*"]
input_ns = [-0.4, 4.0]
driver = "sg13g2_buf_2"
modes = ["func", "bist"]

[[timing.port]]
name = ["ech_o_*", "drn_o_*", "scan_out*"]
output_ns = [0.2, 5.0]
load_ff = 20
modes = ["func", "bist"]

[[timing.port]]
name = ["rst_n", "lane_id*", "drn_hold", "bist_en", "bist_wr", "bist_rd", "bist_addr*", "bist_wdata", "bist_expect", "bist_clear", "scan_en", "scan_mode"]
input_ns = [-0.4, 4.5]
driver = "sg13g2_buf_2"
modes = ["func", "bist"]

[[timing.port]]
name = ["ping_done", "bist_fail*"]
output_ns = [0.2, 4.5]
load_ff = 20
modes = ["func", "bist"]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"
modes = ["func", "bist"]

[[timing.port]]
name = "*"
input_ns = [-0.4, 20.0]
output_ns = [0.2, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20
modes = ["shift"]

# Coverage
[[coverage.exclude]]
module = "sif_reset_sync"
text = ["scan_mode ? rst_n : held"]
reason = "scan_mode is 1 only in scan shift, which scripts/scan_shift simulates through every chain of the netlist, and the functional bench holds it at 0"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the chains after synthesis, so the RTL only declares the scan ports and ties the outputs low"

# Release 2.0's speed grade: clk at 8.000 ns (125 MHz) in func and bist,
# inside the specification's 8.695 ns bound
[[goal]]
figure = "period_ns"
max = 8.0
