# Corncrake-SIF top level
include = "signoff/sif.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sif/synth.v"
odb = "build/sif/final.odb"
gds = "build/sif/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sif/func.sdc", "constraints/sif/clocks.sdc", "constraints/sif/io.sdc", "constraints/sif/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sif/shift.sdc", "constraints/sif/clocks.sdc", "constraints/sif/io.sdc", "constraints/sif/crossings.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sif/bist.sdc", "constraints/sif/clocks.sdc", "constraints/sif/io.sdc", "constraints/sif/crossings.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/sif_tb_sram_2p.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sif_tb_sram_1p.sv"

[[macro]]
name = "sif_lane"
lef = "build/sif_lane/sif_lane.lef"
gds = "build/sif_lane/final.gds"
lib = { slow = "build/sif_lane/sif_lane_slow.lib", typical = "build/sif_lane/sif_lane_typ.lib", fast = "build/sif_lane/sif_lane_fast.lib" }

# Ports that the locked budgets leave out of func and bist
[[timing.port]]
name = ["clk", "rst_n"]
driver = "sg13g2_buf_2"
modes = ["func", "bist"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
modes = ["func", "bist"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.9]
load_ff = 20
modes = ["func", "bist"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with scan_mode high each reset synchronizer passes its port straight through, so the tester controls every flop's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "the ring's request is a level, synchronized into clk by the core's request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge"]
reason = "the core's acknowledge is a level, synchronized into ring_clk by the ring's acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_word"]
reason = "the request word is held from the update until the acknowledge, and the core reads it only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_word"]
reason = "the status word is held from its capture until the next request, and the ring loads it only once its synchronized acknowledge is high"

# Coverage
[[coverage.exclude]]
module = "sif_reset_sync"
text = ["scan_mode ? rst_n : held"]
reason = "scan_mode is 1 only in scan shift, which scripts/scan_shift simulates through every chain of the netlist, and the functional bench holds it at 0"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop after synthesis and stitches the top's flops into the chains: the east strip's between lane 3 and scan_out[7:0], which the RTL joins, and the ring's and the west strip's from scan_in[8] and scan_in[9] to scan_out[8] and scan_out[9], which the RTL ties low"

# Supply taps, as the top's power grid stage prints them
[power]
sources.VDD = [["TopMetal2", 685.80, 1573.68], ["TopMetal2", 3544.68, 1573.68], ["TopMetal2", 6353.16, 1573.68],
               ["TopMetal2", 2115.24, 13.92], ["TopMetal2", 4923.72, 13.92]]
sources.VSS = [["TopMetal2", 2090.04, 1573.68], ["TopMetal2", 4948.92, 1573.68],
               ["TopMetal2", 711.00, 13.92], ["TopMetal2", 3519.48, 13.92], ["TopMetal2", 6327.96, 13.92]]

# Release 2.0's speed grade: clk at 8.000 ns (125 MHz) in func and bist,
# inside the specification's 8.695 ns bound
[[goal]]
figure = "period_ns"
max = 8.0
